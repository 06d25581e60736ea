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
five worst setup paths. [`doc/final.png`](doc/final.png) is run W's final
database, the routed block that its sign-off run judged (`make
final-picture`; `runs/route_14_detoured_eco_nets.rst`).

## Status

The block is **not signed off**. Sign-off of the flow's final database of run
W (run record "Route 14: detoured ECO nets and the padding of new SRAM clock
buffers", `runs/route_14_detoured_eco_nets.rst`; figures in `runs/signoff.csv`)
fails on one item: 8 of 11,656 clock pins over 150 ps at the typical corner,
up to 282.7 ps. Setup (+0.160 ns) and hold (+0.086 ns) are met at every
corner, and slew, capacitance, antennas, DRC, LVS and the rest pass. That
run's slack item failed only on the pending row kept for run M's misses,
which no longer occur; this commit removes the row. Run W is run T's routed database (flow of
e74c6d4, rebuilt from an empty folder; no stage up to the routed database has
changed since), the first ECO round of run V (`make signoff` of 5d2967f) and
the second ECO round, final stage and sign-off steps of commit 7c12f22. `make signoff` of this commit runs both rounds with 7c12f22's stage;
that run has not been made.

Route 14 found the causes of run T1's misses (route 13): the ECO round's
incremental global route sent some of the nets that it rerouted hundreds of
um round the crowding (hold buffers with 0.65 pF for loads 100 um away), and
two SRAM clock buffers were legalized before their padding was set. The ECO
stage now routes such detoured nets directly, pads and legalizes the clock
buffers, runs its antenna rounds in a session of its own, and buffers nets
whose driver has no stronger cell. Run U (run T's first round, second round
of 5d2967f) met setup (+0.208 ns) and hold (+0.089 ns) at sign-off, with DRC
and LVS clean, and failed on 15 slew pins and 5 clock pins; run V (both
rounds of 5d2967f) met setup (+0.162 ns) and hold (+0.085 ns) and failed on
14 slew pins (the four weak drivers) and 8 clock pins, up to 282.7 ps.

What run W's sign-off passes: setup and hold at every corner in both modes,
electrical (slew, capacitance, fanout) at every corner, DRC, LVS, the router's
rules, parasitics, corners, antennas, IR drop, power, grid, macros,
placement, crossings, equivalence, structure, gate simulation, the bench,
mutants and coverage, constraints and exceptions. Its `make signoff` steps:
scan shift and the four-state reset run pass on its netlist, current density
and the views' checks pass; the layout check fails on trunk shapes off Metal4
and Metal5, and the clock report on two clock leaf nets over 8 loads (see
Open). What it fails:

- 8 of 11,656 clock pins over 150 ps at the typical corner. Four are the
  flops of `clknet_2_0__leaf_u_tracker.g_entry[10].u_entry.misc_clk`, a leaf
  net that the ECO stage's clock session rerouted after swapping its driver
  for `sg13g2_buf_16`; its guides run down to the die's south edge, 2.05 mm
  of wire (0.39 pF) for six flops within 446 by 148 um. The stage routes
  detoured signal nets directly, but its check takes signal nets only and
  measures the guides' span, which for this net is under its limit. The other four sit
  on a branch net and two leaf nets, one of them (`u_regs.g_cq[8]`) with six
  flops spread over 726 um behind the strongest buffer.

The ECO stage no longer repairs fanout, which sign-off does not count: each
net over the slew or capacitance limit gets a stronger driver of the same
family on its extracted parasitics, or a buffer at its driver where the
family has none (7c12f22), and antenna rounds follow its route. That
took run L's 147 slew and 3 capacitance pins, its 29 antenna nets and its
0.854 ns setup miss to none, none and 0.008 ns.

The RTL changed once after its freeze, at 6004835, to fix a fault in the
tracker's completion that a new bench case showed: firmware that acknowledged
a completion record at once let the next stripe reopen its sequence number,
and the completion then released a relocated page's handle in place of an old
member's. The outline stays as frozen.

The bench figures are from `make ci` on a clean checkout of 0225a59, whose
RTL, bench and checks are those of this commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | +0.160 ns, met (sign-off of run W's final database; run M -0.008 ns); +0.560 ns at global route (run T) | `runs/route_14_detoured_eco_nets.rst`, `runs/signoff.csv` |
| hold, every corner | no violation | met, +0.086 ns (run W sign-off; run M -0.052 ns at the fast corner) | same |
| global route | no overflow, TopMetal1 at its real pitch | 0 on every layer, 7.68 m of wire (runs J and K) | `runs/route_09_open_corridors.rst` |
| routing budget | every cut line within half its tracks | column gap 49.0%, map row 30.5%, band top edge 28.5%, row channels 34.0% | `make routing-budget` |
| detailed route | no violation | 0 after pass 54 (run T's routed database, 1 before its antenna stage); run V's first ECO round 0 after 28 passes and its antenna rounds 0 after 18, run W's second round 0 after 7 and its antenna round 0 after 8 | `runs/route_13_split_eco_sessions.rst`, `runs/route_14_detoured_eco_nets.rst` |
| LVS, router rules, parasitics | clean | clean (run W sign-off) | `runs/route_14_detoured_eco_nets.rst` |
| antenna | no net over the ratio | 0 nets (run W sign-off) | same |
| DRC | clean | clean (run W sign-off; runs U and V too) | same |
| IR drop, power, grid, macros, equivalence, gate simulation | pass | pass (run W sign-off) | same |
| electrical | no violation | none at any corner (run W sign-off; run U 15 slew pins, run V 14) | same |
| clock pins | at most 150 ps slew at the typical corner | 8 of 11,656 over, up to 282.7 ps (run W sign-off; run M 22, up to 275.9 ps); path skew 2.034 ns slow; every SRAM leads its capture flops by 0.456 ns or more (slow) and 0.183 ns or more (fast) against 0.1 ns (`make clock-report`) | same |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | reserved tracks, TopMetal2, padding and the trunk rule's width, spacing and tracks clean; 12,245 trunk shapes off Metal4 and Metal5 (run W, `make check-layout`) | same |
| scan shift, four-state reset run | pass on the final netlist | both pass on run W's final netlist | `make scan-sim`, `make xsim` |
| hand-off views | every view built and held to the layout and the RTL's ports | built from run W's final database; `make views-check` passes (LEF size, pins, order, reserved tracks, TopMetal2; Liberty and netlist ports) and its bad cases fail | `make views`, `make views-check` |
| cells, buffers and ties aside | about 33,000 | 33,150 at `REISSUE_DEPTH` 2 | `runs/synth_01_reissue_depth.rst` |
| outline | 1.6:1 at 52% starting utilization | core 2,425.44 x 1,515.78 um at 51.92%, die 2,504.16 x 1,564.92 um (1.600:1, 3,918,810 um2) | floorplan report |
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
constraints of both modes. The flow builds the current floorplan from RTL to
GDS with `make signoff` and no manual switch: zero overflow at global route
with TopMetal1 at its real pitch, a detailed route that converges and repeats
exactly at a pinned thread count, antenna rounds and an ECO stage that keep
every net whole, and a final database that meets setup and hold at every
corner, is clean for DRC, LVS, the router's rules, parasitics, slew,
capacitance and antennas, keeps every SRAM's clock ahead of its capture flops
by more than 0.1 ns, and passes IR drop and the scan and reset simulations
(run W). The flow's timing of a routed database agrees with
sign-off's. The die is the 1.6:1 rectangle of the frozen area around the same
core. The hand-off views are built from the final database and pass their
checks, and the integration notes carry run M's final database's figures (run W's are not yet copied in).

### Open

Each open item has its cause in `runs/route_14_detoured_eco_nets.rst`, the
earlier route records and `signoff/pending`.

- 8 clock pins over 150 ps at the typical corner (run W), above. Two fixes
  are not yet made: a detour check on the guides' length over clock nets
  without a non-default rule too, with the direct route that signal nets get,
  and splitting a leaf net whose driver is already `sg13g2_buf_16`.
- `make signoff` of this commit (both ECO rounds with 7c12f22's stage) has not
  been run; run W took its first ECO round from run V (5d2967f), whose stage
  lacked the buffer at weak drivers and counted detours by cell outlines.
- Clock fanout (own clock report): two leaf nets drive 18 and 9 loads, antenna
  diodes counted (`clknet_2_0__leaf_u_tracker.g_entry[7].u_entry.misc_clk`
  and `clknet_1_1__leaf_u_regs.g_cq[4].gclk`, run W).
- Clock tree: path skew 2.034 ns at the slow corner (run W; run M 1.666 ns),
  and 12,245 trunk shapes off Metal4 and Metal5 where only the via stacks at
  the nets' pins may leave them; the detailed router has no per-net layer
  range.
- The clock gates sit near their enable logic, each above its own subtree,
  and see the clock up to 1.319 ns before the free-running flops' mean arrival
  (run W's final report), with at least 1.407 ns of setup slack on their
  enables.
- Release 1.0 waits for the closure to end. A full build from an empty
  folder takes about 3 h 15 min to the routed database (run T), then about
  70 min for the first ECO round with its antenna rounds (run V), 37 min for
  the second (run W), a minute for the final stage, and about an hour for the
  sign-off steps, 43 min of it the sign-off run's DRC.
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
| `make ci` | the test command: lock, design and bench checks, mutants and coverage, the flow through placement with the floorplan check, the routing budget and the scan hop check, each with its bad case, and the early sign-off run |
| `make signoff` | the whole flow to GDS, the project's own checks of the final netlist and layout with their bad cases, the full sign-off run in both modes (which records its figures in `runs/signoff.csv`), and the hand-off views with their checks |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF abstract, Liberty at slow, typical and fast, netlists with and without supply pins, the scan-chain file, SPEF per corner, and the `func` and `shift` SDCs; `make views-check` holds them to the layout, the pin order and the RTL's ports |
| `make bench` | the bench on the RTL |
| `make place`, `make cts`, `make route`, `make final` | the flow up to placement, the clock tree, detailed routing, and the final database and GDS |
| `make routing-budget` | the nets that must cross each cut line of the floorplan, counted from the RTL, against the tracks there |
| `make scan-sim`, `make xsim` | scan shift through every chain and the four-state reset run, on `build/flow/6_final.v` |
| `make check-layout`, `make clock-report`, `make current-density` | reserved tracks, trunk rule, padding and TopMetal2; utilization, skew, insertion delay, SRAM clock order and clock fanout; current density against the kit's DC limits from the sign-off run's current files |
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
