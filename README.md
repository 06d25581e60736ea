# Monohull-PVR

Monohull-PVR is the program-verify retry and stripe-parity manager of an
archival flash controller. It tracks every page that the controller programs
over eight SLC NAND channels, retries the pages that fail their program status
or their read check on fresh blocks, and keeps the parity of three open stripes
(seven data pages and one parity page each) in six two-port SRAM pairs. It is
one flat block, `monohull_pvr`, in IHP SG13G2 at 115 MHz, with its wide
interfaces on the south edge and its AHB-Lite register port and clocks on the
north edge.

![Placed block](doc/placed.png)

The picture is the placed block of the current flow (trial OC2, which run J
repeats up to global route, of
`runs/route_09_open_corridors.rst`, `make picture`): the six accumulator
macros in two columns and three rows at the top of the core, pins facing
south, the bad-block map at the north end of the west corridor under the
register port's pocket, the member table at the north end of the east
corridor, and the logic in the band above the south pins and in the corridors
below the two macros. [`doc/placed_paths.png`](doc/placed_paths.png) adds the
five worst setup paths. [`doc/final.png`](doc/final.png) is run Y4's final
database, the routed block that its sign-off run passed (`make
final-picture`; `runs/route_15_clock_net_split.rst`).

## Status

The RTL changed after its freeze a second time, at f208fc8, to mend the read
check: a read-back is its page's own only if the page's pass status was taken
on the channel of its command no later than the read-back's first beat, and
no read-back of the page has come since. Any other read-back, such as a copy
of a page's read-back a few cycles after it or one that comes before the
page's pass status, is reported as `UNEXPECTED_READBACK` at once. Before, a
failed lookup was retried for 127 cycles and a lookup could see an entry's
stale CHECK state, so both were read-checked as the page's own. The bench's
`firmware` run has the cases (`readback_owner`). CI's placed-timing step,
which had no rule and so ran nothing, runs again in both modes with a bad
case.

**The layout of the current RTL is not complete, so the current RTL is not
signed off.** Run AA is `make signoff` of commit 8c60333 from an empty build
folder, with the ECO stage of 18d5b8b from its first ECO round on. Its global
route had no overflow and +0.908 ns of setup slack, its detailed route ended
with no violation after 33 passes, and its antenna stage left no net over
the ratio. Its first ECO round ended with setup +0.353 ns, hold -0.008 ns and
no slew or capacitance pin on extracted parasitics, and its second round was
in its detailed route when this README was written (12:40). Two changes to
the ECO stage came out of that round: the global routes of the moved SRAMs'
nets and of the clock session now take the trunk nets' non-default rule off
and give it back for the detailed router, since the first stopped with
GRT-0183 and the second did not end (0944ebd, 18d5b8b). Its figures so far are in the run record "Route 17: the
read-back claim laid out from an empty folder",
`runs/route_17_readback_claim_layout.rst`. A first start at f208fc8 was
stopped in detailed routing, because the floorplan stage sized the core from
the larger synthesized area, one row taller, and the die (3,937,312 um2) left
the frozen outline. The floorplan stage now keeps the frozen core. The
layout rows of the table below are run Y4's, for the RTL before f208fc8,
unless they name run AA.

Sign-off of run Y4's final database (RTL before f208fc8) gives **SIGNOFF
PASS** in both modes
(run record "Route 15: clock nets split, detours measured by length, and a
last ECO round that leaves the clock alone",
`runs/route_15_clock_net_split.rst`; figures in `runs/signoff.csv`). Run Y4
is `make signoff` of commit 0040417 over a build folder whose stages up to
the third ECO round's result were already current by their content stamps:
the routed database of run T (flow of e74c6d4, built from an empty folder; no
stage up to it has changed since), the first two ECO rounds of run Y (commit
8caba97, whose ECO stage is 0040417's) and the third of run Y2 (commit
59f53e2). The commits after 0040417 change the header comment of
`flow/eco.tcl`, write the four rounds' make rules as one rule set (`make -n`
prints the same commands), make the clock report judge the skew budget, and
change `signoff/pending` and the documents; since the stamps follow the
scripts' content, that comment makes a build of this commit redo the four
ECO rounds.

The closure is **not complete**: two of the project's own checks of the
final layout fail, and both stand in `signoff/pending` with their figures and
causes (run record "Route 16: the trunk nets' layers and the skew budget,
judged and probed", `runs/route_16_trunk_layers_and_skew.rst`). 12,969 clock
trunk shapes lie off Metal4 and Metal5 away from the nets' pins, which the
specification's trunk rule forbids; the detailed router takes no layer range
per net, and the three ways that the tools offer have been tried. The clock
report now judges the specification's 0.3 ns skew budget: on run Y4's final
database (the clock report of this commit) the worst register path sees
0.845 ns at the slow corner (0.405 ns fast), since the tree builder
builds the gated trees apart from the free-running tree; four changes of
the tree stage have been tried, and none meets the budget. So the block is **not signed off
against its own targets**, although the sign-off command passes it.

Route 15 closed the clock pins. The eight clock pins over 150 ps of run W
were on a clock leaf net that an ECO round's global route had detoured, which
the detour check missed (it measured the guides' span and took signal nets
only), and on nets whose driver was already the strongest buffer. The ECO
stage now measures detours by the guides' length over clock nets too, routes
them directly on the clock layers, and splits a clock net whose slow sinks
the strongest buffer drives (a copy of the driver takes the far group; a
branch net's slow flop gets a leaf buffer). A round's repair cannot see the
wires of its own clock changes (run X: hold -0.020 ns at sign-off, on a flop
whose clock a split made 0.24 ns later), so the flow runs four ECO rounds,
the last of which changes no clock net.

The ECO stage no longer repairs fanout (sign-off's fanout items pass in run
Y4 without it): each
net over the slew or capacitance limit gets a stronger driver of the same
family on its extracted parasitics, or a buffer at its driver where the
family has none (7c12f22), and antenna rounds follow each round's route. That
took run L's 147 slew and 3 capacitance pins, its 29 antenna nets and its
0.854 ns setup miss to none, none and 0.008 ns.

The first change after the freeze, at 6004835, fixed a fault in the
tracker's completion that a new bench case showed: firmware that acknowledged
a completion record at once let the next stripe reopen its sequence number,
and the completion then released a relocated page's handle in place of an old
member's. The outline stays as frozen through both changes.

The bench figures are from `make ci` on a clean checkout of 49ed159, whose
RTL, bench and checks are those of this commit. The commits after it change
the ECO stage and the documents.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | +0.155 ns, met (sign-off of run Y4's final database; run W +0.160 ns); +0.560 ns at global route (run T) | `runs/route_15_clock_net_split.rst`, `runs/signoff.csv` |
| hold, every corner | no violation | met, +0.085 ns (run Y4 sign-off; run X -0.020 ns at the fast corner, before the third and fourth rounds) | same |
| global route | no overflow, TopMetal1 at its real pitch | 0 on every layer, 7.68 m of wire (runs J and K) | `runs/route_09_open_corridors.rst` |
| routing budget | every cut line within half its tracks | column gap 49.0%, map row 30.5%, band top edge 28.5%, row channels 34.0% | `make routing-budget` |
| detailed route | no violation | 0 after pass 32 (run AA's routed database of the current RTL) and after its first ECO round; 0 after pass 54 (run T's routed database, 1 before its antenna stage); each ECO round of run Y's build and its antenna rounds end at 0 | `runs/route_13_split_eco_sessions.rst`, `runs/route_15_clock_net_split.rst` |
| LVS, router rules, parasitics | clean | clean (run Y4 sign-off) | `runs/route_15_clock_net_split.rst` |
| antenna | no net over the ratio | 0 nets (run Y4 sign-off) | same |
| DRC | clean | clean (run Y4 sign-off; runs W, X and Z too) | same |
| IR drop, power, grid, macros, equivalence, gate simulation | pass | pass (run Y4 sign-off; static drop 0.10%) | same |
| electrical | no violation | none at any corner (run Y4 sign-off) | same |
| clock pins | at most 150 ps slew at the typical corner | none over, worst 149.96 ps (run Y4 sign-off; run W 8 over, up to 282.7 ps); every SRAM leads its capture flops by 0.445 ns or more (slow) and 0.180 ns or more (fast) against 0.1 ns; no clock net over 8 loads; path skew between register flops 0.845 ns slow and 0.405 ns fast against 0.3 ns, not met (`make clock-report`, route 16) | same |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | reserved tracks, TopMetal2, padding and the trunk rule's width, spacing and tracks clean; 12,969 trunk shapes off Metal4 and Metal5, not met (run Y4, `make check-layout`) | same |
| scan shift, four-state reset run | pass on the final netlist | both pass on run Y4's final netlist | `make scan-sim`, `make xsim` |
| hand-off views | every view built and held to the layout and the RTL's ports | built from run Y4's final database; `make views-check` passes (LEF size, pins, order, reserved tracks, TopMetal2; Liberty and netlist ports) and its bad cases fail | `make views`, `make views-check` |
| cells, buffers and ties aside | about 33,000 | 34,400 at `REISSUE_DEPTH` 2 with the read-back claim (run AA's floorplan database; 33,150 before it) | `runs/route_17_readback_claim_layout.rst`, `runs/synth_01_reissue_depth.rst` |
| outline | 1.6:1 at 52% starting utilization, fixed at RTL freeze | core 2,425.44 x 1,515.78 um kept from the freeze, now at 52.30% (51.92% at the freeze), die 2,504.16 x 1,564.92 um (1.600:1, 3,918,810 um2) | floorplan report (run AA) |
| page pass, first AR to last accumulator write | at most 540 cycles | 524 | bench `test=workload` |
| fail status to relocated command | at most 7 cycles | 6 | bench `test=workload` |
| host page, first to last data beat | at most 512 cycles | 512 | bench `test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | bench check 16 of 16 items, 99.5% lines and 99.0% branches, 26 of 30 and 18 of 20 mutants | `make ci`, `doc/verification.rst` |

### Closed

The specification and interface specification, the review tables (the plan's
first and second reviews, and the reviews of each floorplan change; row O8 is
closed with the detailed route's convergence), the Murphi models, the
reference model, the RTL of every unit at full size with all eight macros, the
self-checking bench with its figures, mutants and coverage in CI, and the
constraints of both modes. For the RTL before f208fc8 the flow built the
current floorplan from RTL to GDS with `make signoff` and no manual switch: zero overflow at global route
with TopMetal1 at its real pitch, a detailed route that converges and repeats
exactly at a pinned thread count, antenna rounds and an ECO stage that keep
every net whole, and a final database that meets setup and hold at every
corner, is clean for DRC, LVS, the router's rules, parasitics, slew,
capacitance and antennas, keeps every SRAM's clock ahead of its capture flops
by more than 0.1 ns, keeps every clock pin within 150 ps, and passes IR drop
and the scan and reset simulations: sign-off passes it (run Y4, SIGNOFF
PASS). The same flow, with the frozen core kept, has taken the current RTL
through detailed routing, its antenna stage and its first ECO round with no router violation (run AA). The flow's timing of a routed database agrees with sign-off's. The die
is the 1.6:1 rectangle of the frozen area around the same core. The hand-off
views are built from the final database and pass their checks, and the
integration notes carry run Y4's final database's figures.

### Open

Each open item has its cause in `runs/route_17_readback_claim_layout.rst`,
`runs/route_16_trunk_layers_and_skew.rst`,
`runs/route_15_clock_net_split.rst` and the earlier route records.
`signoff/pending` lists the two own checks that fail; the sign-off command
itself has no open item.

- Trunk rule (own layout check): 12,969 trunk shapes off Metal4 and Metal5
  away from the nets' pins (run Y4). The global router holds clock nets to
  Metal4 and Metal5, but the detailed router has no per-net layer range: it
  does not read the clock layer range, and a route of the trunk nets alone
  within Metal4 and Metal5 among the other nets' wires did not converge. A
  probe that routed the trunk nets first, before any other net, within
  Metal4 and Metal5 came within 50 violations, all at SRAM clock pins; the
  flow does not route that way yet (route 16). In `signoff/pending`.
- Clock tree skew (own clock report): 0.845 ns (setup side) and 0.794 ns
  (hold side) at the slow corner, 0.405 and 0.370 ns at the fast one, on the
  register endpoints' worst paths, against the specification's 0.3 ns (run
  Y4). The gated trees' flops arrive from 2.30 to 3.27 ns at the slow corner
  and the free-running flops from 2.57 to 3.29 ns. The tree builder's level
  balancing changed nothing, re-hooking every gate at once diverged, and
  re-hooking the gates and the free-running leaf buffers one at a time
  brought the worst after the tree from 0.643 to 0.574 ns at the slow
  corner but not the fast corner's 0.48 ns (route 16). Timing is met at every corner with this skew. In
  `signoff/pending`.
- Clock pins pass with no margin: the worst is 149.96 ps against 150 ps
  (run Y4). The ECO stage's clock-sink limit (0.18 ns at the slow corner)
  lets sinks just under it stand.
- Layout of the current RTL: run AA (above) has to finish its second ECO
  round and go on through the third and fourth, the final stage and the
  sign-off steps, and then `make views`. Its build folder resumes at the
  second round. Its detailed route took 3 h 10 min, its antenna stage
  2 h 20 min and its first ECO round with its antenna round 2 h 24 min,
  about twice as long as in runs T and Y.
  A full build from an empty folder took about 3 h 15 min to the routed
  database in run T, then the four ECO rounds with their antenna rounds
  (about 2 h 50 min in run Y's build, beside other runs), a minute for the
  final stage, and about an hour for the sign-off steps, most of it the
  sign-off run's DRC.
- Release 1.0: not made. A build of commit b689415 from an empty folder
  reproduced run T's routed database exactly, but stopped in its first ECO
  round and was not kept. The release now waits for a build of the current
  RTL that passes, and then the release run (`signoff run
  signoff/monohull_pvr.toml --release`), which passed on run Y4's final
  database with commit 593d0d6's files (route 16).
- Twelve net names of the netlist carry the absolute path of the checkout's
  RTL (`u_tracker.lowest32$func$<checkout>/rtl/pvr_page_tracker.v:712$636...`):
  the flow gives Yosys the RTL files by absolute path, and Yosys names a
  function's result after its source file. A build in another folder
  therefore differs from run Y4's in those names alone (route 16).
- Static IR drop is judged with a source at every TopMetal1 supply pin. The
  integration notes ask the chip to connect every strap and give our own
  estimate of the drop with fewer feeds.

## Using it

The sign-off command `signoff` (installed on the machine, configured in
`signoff/monohull_pvr.toml`) is the project's sign-off; only `SIGNOFF PASS`
is signed off. The tools it needs are on the machine: OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, and the IHP
SG13G2 kit. `make model` needs the Debian package `rumur`, which it installs.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants and coverage, the flow through placement with the floorplan check, the routing budget, the scan hop check and the placed setup and hold of both sign-off modes, each with its bad case, and the early sign-off run |
| `make signoff` | the whole flow to GDS, the project's own checks of the final netlist and layout with their bad cases, the full sign-off run in both modes (which records its figures in `runs/signoff.csv`), and the hand-off views with their checks |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF abstract, Liberty at slow, typical and fast, netlists with and without supply pins, the scan-chain file, SPEF per corner, and the `func` and `shift` SDCs; `make views-check` holds them to the layout, the pin order and the RTL's ports |
| `signoff run signoff/monohull_pvr.toml --release` | the release bars, after `make signoff` and `make views` of the release commit in one build folder that started empty |
| `make bench` | the bench on the RTL |
| `make place`, `make cts`, `make route`, `make final` | the flow up to placement, the clock tree, detailed routing, and the final database and GDS |
| `make routing-budget` | the nets that must cross each cut line of the floorplan, counted from the RTL, against the tracks there |
| `make scan-sim`, `make xsim` | scan shift through every chain and the four-state reset run, on `build/flow/6_final.v` |
| `make check-layout`, `make clock-report`, `make current-density` | reserved tracks, trunk rule, padding and TopMetal2; utilization and insertion delay (printed, not judged: the specification sets no limit on them), path skew against the budget, SRAM clock order and clock fanout; current density against the kit's DC limits from the sign-off run's current files |
| `make integration-figures`, `make ir-estimate` | the figures of the integration notes from the final database, and our own estimate of the static drop under a partial TopMetal1 feed |
| `make model`, `make model-test` | the Murphi models (outside CI) and the reference model's cases |
| `make picture`, `make final-picture` | the layout pictures, `doc/placed.png` and `doc/final.png` |

Each own check has a target with the suffix `-negative` that runs it on its
bad input and passes only when the check fails with the expected message.
`build/` holds every result and is rebuilt from committed files.

## Documents

- `doc/specification.rst`: units, their timing, floorplan with its routing
  budget, and clocking.
- `doc/interface.rst`: ports, formats, registers, error codes and figures.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/model_checking.rst`: what the Murphi models check and leave out.
- `doc/integration.rst`: pins, clocks, resets, power, scan and the views, for
  the chip.
- `doc/verification.rst`: the bench's runs, results, surviving mutants and
  what is not checked.
- `runs/`: the run table and a record of each run that decided something.
