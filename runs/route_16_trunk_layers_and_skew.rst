Route 16: the trunk nets' layers and the skew budget, judged and probed
=======================================================================

Route 15 closed sign-off (run Y4, SIGNOFF PASS) and left two of the
specification's own targets open: clock trunk shapes off Metal4 and Metal5,
and the skew budget, which the clock report printed without judging. This
record makes the clock report judge the budget (a58b4d5, 402bc49), finds
where the skew comes from, tries four changes of the tree stage against it,
and probes the detailed router's layer range for the trunk nets three ways.
Every probe reads run Y4's databases in a folder of its own and writes
nothing back; none is a flow change.

The skew budget, judged
-----------------------

The 2.090 ns that the clock report printed as path skew is the timer's worst
setup pair over all sinks (``report_clock_skew``), and that pair is an SRAM
address path: ``u_parity.u_acc2.in_addr[7]`` launches at 2.831 ns and the
SRAM ``u_parity.u_acc2.u_lo.u_macro`` is clocked at 0.741 ns (slow). The
SRAMs' clocks lead on purpose (the specification's SRAM clock rule), and
their address paths have the slack for it.

The specification allows 0.3 ns between the launching and the capturing flop
of an ordinary path. The clock report now reads each register endpoint's
worst setup path and worst hold path at both corners and compares the clock
arrivals at its two flops like with like: on a setup path the launch's late
arrival less the capture's late arrival, on a hold path the capture's early
arrival less the launch's early arrival. Paths from or to an SRAM, into a
clock gate's enable, and from input ports are left out; other paths into the
same endpoint are not read. The first form of the check (a58b4d5) took the
timer's clock skew of each path, which sets the launch's late arrival against
the capture's early one and so also counts the 5% derates: for the worst setup
path, from ``u_tracker.comp_mask[5]`` (late arrival 3.288 ns) to
``u_regs.g_cq[4].record[10]`` (2.542 ns), it gave 1.248 ns for 0.745 ns of
arrivals. The derates are part of the timing targets, not of the tree, so the
check now compares like arrivals. On run Y4's final database (``make
clock-report``, extracted parasitics):

==========  =======  ==========  ============================================  ==============
Corner      Check    Worst (ns)  Into                                          Endpoints over
==========  =======  ==========  ============================================  ==============
slow        setup    0.845       ``u_parity.u_acc2.wr_data[23]`` SCD           927 / 24,139
slow        hold     0.794       ``u_tracker.comp_mask[5]`` SCD                412 / 23,985
fast        setup    0.405       ``u_reloc.table_word[2]`` SCD                 18 / 23,983
fast        hold     0.370       ``u_tracker.comp_mask[5]`` SCD                1 / 23,985
==========  =======  ==========  ============================================  ==============

So the tree misses the budget, by 0.545 ns at the slow corner, while setup
(+0.155 ns) and hold (+0.085 ns) are met at sign-off. The worst paths are
scan shift hops between distant flops of different subtrees. The check's bad
case (``make clock-report-negative``) now also puts three delay cells in front
of one register flop's clock pin (``u_regs.c_rdata[17]``, which no offender
of the built tree names) and asks that the hold verdict at the slow corner
name that flop as the worst; it does (1.634 ns).

Where the spread is
~~~~~~~~~~~~~~~~~~~

A probe read the rising clock arrival (slow, extracted) at every register and
clock-gate clock pin of run Y4's final database and counted the gates and
buffers between each pin and its clock port:

================================  ======  ================================================
Sinks                             Count   Arrival, slow (min / p10 / median / p90 / max)
================================  ======  ================================================
``hclk`` flops                    100     0.498 / 0.501 / 0.512 / 0.521 / 0.524 ns
``clk_core`` flops, no gate       2,224   2.573 / 2.712 / 2.787 / 2.847 / 3.288 ns
flops behind one clock gate       9,332   2.300 / 2.493 / 2.682 / 2.936 / 3.273 ns
clock gates                       318     1.377 / 1.927 / 2.181 / 2.360 / 2.688 ns
================================  ======  ================================================

The free-running flops lie within 0.14 ns of each other from p10 to p90. The
gated flops spread over 0.44 ns from p10 to p90 and about 1 ns in all: the
tree builder builds each of the 318 gated trees on its own below its gate,
from 10 to 18 buffers deep from the port, and the gate's place in the
register tree does not make up for its subtree's depth. Most of the paths
over the budget run between a free-running flop and a gated one, or between
two gated trees.

Four changes of the tree stage were tried on run Y4's placed database, each
measured by the same comparison right after the tree and the SRAM clock
hook-up, before repair, on placement parasitics. The stage as it stands
(probe C0) gives a worst of 0.643 ns (setup side) and 0.583 ns (hold side)
at the slow corner, with 248 and 147 endpoints over the budget, and 0.470 and
0.418 ns at the fast corner; routing and the ECO rounds take that to run Y4's
figures above.

* C1: ``clock_tree_synthesis -balance_levels`` added to the stage's
  settings. It gave the same tree and the same figures: the option balances
  the number of levels across the gates, not their latency.
* G1 and G2: after the tree, each clock gate whose subtree's median flop
  arrival lay more than 0.05 ns from the free-running flops' median (2.821 ns,
  slow) was hooked to the free-running net whose arrival, plus 0.18 ns for
  each buffer of a chain at most 150 um apart, came nearest to what the gate
  needed, and the buffers that drove only its old connection were removed.
  The subtrees' medians lay from -0.257 to +0.316 ns around the free-running
  median before; the first pass moved 220 gates through 302 chain buffers and
  left them from -0.461 to +0.574 ns, and the second pass moved 271 gates; the
  third stopped on an arrival that the timer could not give (G2). The worst
  skew after two passes (G1, measured as the first form of the check measured
  it) was 1.465 ns against 1.144 ns for C0. The moves change the loads, and
  so the arrivals, of the very nets that the pick relies on, and a pick made
  for all gates at once does not converge.

* G3: the same pick one gate at a time, the largest miss first, with the
  parasitics estimated again and the arrivals read afresh after each move
  (within 600 um of the gate, tolerance 0.08 ns). It moved 263 gates through
  182 chain buffers, and after legalization the subtrees' medians lay from
  -0.241 to +0.222 ns around the free-running median (p10 -0.056, p90
  +0.123 ns). The endpoints over the budget at the slow corner fell from 248
  to 171 (setup side) and from 147 to 39 (hold side), but the worst stayed
  (0.645 and 0.592 ns), and at the fast corner the setup side rose from 52 to
  72 endpoints. The free-running flops themselves spread from 2.646 to
  3.282 ns (slow) after the tree, and the worst paths lie there and inside
  single subtrees, which re-hooking the gates does not reach.

* G4: as G3, with the free-running leaf buffers re-hooked by the same rule
  as the gates (555 clusters, 281 moved through 245 chain buffers). After
  legalization the clusters' medians lay from -0.241 to +0.248 ns around the
  free-running median (p10 -0.055, p90 +0.112 ns). At the slow corner the
  worst fell to 0.574 ns (setup side, 40 endpoints over) and 0.460 ns (hold
  side, 16 over); at the fast corner it stayed at 0.481 and 0.436 ns (17 and
  31 over). The worst paths that remain are scan shift hops.

So four changes of the tree stage have been tried, and none meets the
budget; G4 comes closest. A tree that meets it would have to be built to a target latency for
every sink, the free-running tree included, and a change of the tree stage
rebuilds every stage after it (about six hours from the tree to the final
database in run Y's build). The miss stands in ``signoff/pending`` with run
Y4's figures.

The trunk nets' layers
----------------------

``make check-layout`` counts 12,969 trunk shapes off Metal4 and Metal5 away
from the nets' pins on run Y4's final database. The global router holds clock
nets to Metal4 and Metal5 (since route 1), but the detailed router does not
take that range. Three probes tried to make it, each on a copy of run Y4's
fourth ECO round (``5_6_eco4.odb``) at 4 threads, beside the release build.
On that database 1,303 of the 1,374 nets that carry the trunk rule have
10,167 wire segments off Metal4 and Metal5 (every wire segment, pin jogs
included; vias not counted; the layout check counts 1,359 trunk nets, those
of the clock network that drive a buffer or a gate).

* P2: those nets' wires removed and the clock layer range Metal4-Metal5 set
  (``set_routing_layers -clock``), the signal range as in the flow. The
  detailed route took 21 minutes and ended with 0 violations, with 10,177 wire
  segments off Metal4 and Metal5 on the same 1,303 nets: the detailed router
  does not read the clock range.
* P1: the signal range Metal4-Metal5 for the whole run. It stopped at once::

    [ERROR DRT-0155] Guide in net _00148_ uses layer TopMetal1 (12) that is outside the allowed routing range [Metal4 (8), Metal5 (10)] with via access on [Metal1 (2)].

  The router checks every net's guides, routed or not.
* P1b and P1c: as P1, with the other nets' guides cleared. DRT-0155 came again
  on ``clk_core``, whose port guide is on TopMetal1. Keeping out every net
  with a guide outside Metal1, Metal4 and Metal5 left 7 of the 1,303 nets
  (P1c, stopped): the global router's via stacks at the pins put guides on
  Metal2 and Metal3.
* P1d: as P1b, with the trunk nets' Metal2 and Metal3 guides removed. It
  stopped on ``[ERROR DRT-0218] Guide is not connected to design``.
* P1e: as P1b, the 1,270 trunk nets without a TopMetal1 guide routed alone
  with the range Metal4-Metal5 and via access up to Metal3
  (``-via_access_layer Metal3``). The first pass left 34,068 violations, the
  second 25,315 at 80% of its work; it was stopped after 65 minutes as not
  converging. The router writes its violation report only at its end, so the
  kinds of violation were not read; the likely cause is that the trunk nets'
  via stacks down to their pins meet the other nets' wires on Metal2 and
  Metal3, which cannot move out of the way within the range.

So the three ways that the tools offer on a routed database (the global
router's clock range, the detailed router's clock range, the detailed
router's layer range on the trunk nets alone) have been tried, and none gives
a clean route of the trunk nets on Metal4 and Metal5. The miss stands in
``signoff/pending`` with run Y4's figure.

One more probe (TF) routed the trunk nets first, before any other net: on run
Y4's global-routed database (``5_1_grt.odb``), with the detailed-route stage's
trunk rule, reserved tracks and SRAM obstructions set as the stage sets them,
every other net's guides cleared, and the 1,345 trunk nets without a
TopMetal1 guide routed with the range Metal4-Metal5 and via access up to
Metal3 (4 threads, 20 passes). It took 636 s and left 50 violations (40
shorts, 10 spacing), all on the four nets that feed SRAM clock pins, where
the doubled width meets the macros' Metal4 pins, the Metal4 obstruction over
the macros and the supply beside them; its trunk wires lie on Metal4 and
Metal5 alone (17,112 segments, none off them). So a route that puts the trunk
nets down first, on their layers, and the other nets after them is within
reach, but it is not a flow yet: the SRAM clock pins need their own access,
the 29 trunk nets with a TopMetal1 guide (``clk_core`` and some of its upper
nets) need another way, the other nets' route after the trunk nets has not
been run, and the antenna and ECO rounds, which route every trunk net afresh
with the full range (route 10), would have to keep the trunk nets' wires or
route them the same way.

The release bars on run Y4's final database
-------------------------------------------

To learn what the release run asks beyond a full sign-off run before the
release build reaches it, ``signoff run signoff/monohull_pvr.toml --release``
(4 jobs, its own output folder) was run on a copy of run Y4's build folder
with the files of commit 593d0d6, whose ``signoff/pending`` lists the two own
checks above. It took 21 minutes and gave ``SIGNOFF PASS monohull_pvr: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with setup
+0.155 ns and hold +0.085 ns as in run Y4. The project's own rows in
``signoff/pending`` do not hold it. At a release of over 10,000 cells the DRC
check leaves out the kit's extra rules (its note: "the kit's extra rules were
not run: this is a release of over 10,000 cells", and "density was not
checked"); run Y4's full sign-off run ran the extra rules, clean, and did
not check density either. The release itself is still to be run on the
build of the release commit from an empty folder.

The release build so far
------------------------

``make signoff`` of commit b689415 began in a checkout of its own with an
empty build folder, router at 12 threads, beside the probes above.
Its stages took 470 s from synthesis to global route (stage times summed;
no overflow, 7,717,190 um of wire, as run T), 5,575 s for
the detailed route and 4,422 s for the antenna stage, and repeated run T's
counts at every detailed-route pass (74,630 violations in the first pass to
1 in the last) and in the antenna stage (100 nets, 163 diodes, 6 nets, 9
diodes, 0). The DEF of its routed database (``5_2_route.odb``) equals that of
run Y4's folder except in the names of 12 nets, which Yosys builds from the
source file's absolute path (``u_tracker.lowest32$func$<checkout>/rtl/...``
here), so those names follow the checkout's folder.
