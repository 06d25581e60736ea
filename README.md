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
five worst setup paths. [`doc/final.png`](doc/final.png) is run L's final
database, the routed block that its sign-off run judged (`make
final-picture`; `runs/route_10_routed_database.rst`).

## Status

The block is **not signed off**: sign-off of the flow's final database fails
on setup (2 endpoints), slew and capacitance, antennas, clock-pin slew and
minimum area at the port pins. The figures below come from run L
(`runs/route_10_routed_database.rst`), the first run that carries the current
floorplan through the ECO stage to a final database, and from its sign-off run
(`signoff run --record`, figures in `runs/signoff.csv`). Run L is the flow of
commit 8aab6b3, whose stages are those of this commit.

What run L's sign-off passes: LVS, the router's rules, parasitics (every net
whole), hold at every corner in both modes (worst +0.033 ns; review row O2 is
closed), IR drop, power, grid, macros, placement, crossings, equivalence,
structure, gate simulation, the bench, mutants and coverage, constraints and
exceptions. What it fails:

- setup -0.854 ns at the slow corner, 2 endpoints, on a register read-back
  path through a buffer that the ECO stage's fanout repair added;
- 147 pins over the slew limit and 3 over the capacitance limit at the slow
  corner, behind the same stage's fanout buffers (an `sg13g2_buf_1` of 3.93
  ns on `scan_en`'s tree): the repair sized them without wire parasitics;
- 29 nets over the antenna ratio (10 after the antenna round, the rest after
  the ECO stage's reroute, which does not repair antennas);
- 6 of 11,656 clock pins over 150 ps at the typical corner (193.6 ps);
- DRC M2.d, 81 minimum-area markers at the port pins' Metal2 shapes on the
  south and north edges; no other rule.

Getting there took three flow fixes in this round. The detailed route's
database is saved before the antenna round, which is now a stage of its own
and legalizes its diodes with the padding in force (run J had lost a converged
route there). The antenna round and the ECO stage route the clock trunk nets
afresh from their guides, since an incremental route of their existing wires
wrote them back with pieces missing (run K: 154 clock nets open, and the ECO
router stopped on them). And the flow now times routed databases as sign-off
does: the extractor does not annotate the timer, so the flow had timed them
without their wires, and sign-off scales the kit's nominal capacitance by 1.12
and 0.88 at the slow and fast corners. On run K's antenna-round database the
final report and sign-off then agree: setup -0.332 and -0.332 ns, hold -0.500
and -0.500 ns (slow), -0.199 and -0.183 ns (fast).

The RTL changed once after its freeze, at 6004835, to fix a fault in the
tracker's completion that a new bench case showed: firmware that acknowledged
a completion record at once let the next stripe reopen its sequence number,
and the completion then released a relocated page's handle in place of an old
member's. The outline stays as frozen.

The bench figures are from `make ci` on a clean checkout of 0225a59, whose
RTL, bench and checks are those of this commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | -0.854 ns, 2 endpoints (sign-off of run L's final database); +0.859 ns at global route | `runs/route_10_routed_database.rst`, `runs/signoff.csv` |
| hold, every corner | no violation | met in both modes at every corner, worst +0.033 ns (run L sign-off) | same |
| global route | no overflow, TopMetal1 at its real pitch | 0 on every layer, 7.68 m of wire (runs J and K) | `runs/route_09_open_corridors.rst` |
| routing budget | every cut line within half its tracks | column gap 49.0%, map row 30.5%, band top edge 28.5%, row channels 34.0% | `make routing-budget` |
| detailed route | no violation | 0 after pass 45 (runs J and K), antenna round 0 after 8 passes and ECO stage 0 after 10 (run L) | `runs/route_10_routed_database.rst` |
| LVS, router rules, parasitics | clean | clean (run L sign-off) | same |
| antenna | no net over the ratio | 29 nets (up to 314.0 against 200; 10 after the antenna round) | same |
| DRC | clean | M2.d 81 at the port pins on the south and north edges, nothing else | same |
| IR drop, power, grid, macros, equivalence, gate simulation | pass | pass (run L sign-off) | same |
| electrical | no violation | 147 pins over the slew limit (up to 6.16 ns) and 3 over 300 fF at the slow corner, behind the ECO stage's fanout buffers | same |
| clock pins | at most 150 ps slew at the typical corner | 6 of 11,656 over, up to 193.6 ps (run L sign-off); register-tree path skew 1.120 ns slow (`make clock-report`) | same |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | reserved tracks, TopMetal2, padding and the trunk rule's width, spacing and tracks clean; 11,506 trunk shapes off Metal4 and Metal5 (run L, `make check-layout`) | same |
| scan shift, four-state reset run | pass on the final netlist | both pass on run L's final netlist | `make scan-sim`, `make xsim` |
| cells, buffers and ties aside | about 33,000 | 33,150 at `REISSUE_DEPTH` 2 | `runs/synth_01_reissue_depth.rst` |
| outline | 1.6:1 at 52% starting utilization | core 2,425.44 x 1,515.78 um at 51.92%, die 2,504.16 x 1,564.92 um (1.600:1, 3,918,810 um2) | floorplan report |
| page pass, first AR to last accumulator write | at most 540 cycles | 524 | bench `test=workload` |
| fail status to relocated command | at most 7 cycles | 6 | bench `test=workload` |
| host page, first to last data beat | at most 512 cycles | 512 | bench `test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | bench check 16 of 16 items, 99.5% lines and 99.0% branches, 26 of 30 and 18 of 20 mutants | `make ci`, `doc/verification.rst` |

### Closed

The specification and interface specification, the review tables (the plan's
first and second reviews, and the reviews of each floorplan change), the
Murphi models, the reference model, the RTL of every unit at full size with all
eight macros, the self-checking bench with its figures, mutants and coverage
in CI, and the constraints of both modes. The flow builds the current
floorplan from RTL to GDS with `make signoff` and no manual switch: zero
overflow at global route with TopMetal1 at its real pitch, a detailed route
that converges and repeats exactly at a pinned thread count, an antenna round
and an ECO stage that keep every net whole, and a final database that is clean
for LVS, the router's rules and parasitics, meets hold at every corner, and
passes IR drop and the scan and reset simulations. The flow's timing of a
routed database agrees with sign-off's. The die is the 1.6:1 rectangle of the
frozen area around the same core. The hand-off views, their checks and the
integration notes are written.

### Open

Each open item has its cause in `runs/route_10_routed_database.rst` and
`signoff/pending`.

- The ECO stage's repair round fixes fanout violations that sign-off does not
  count, with buffers sized without wire parasitics (EST-0027), and so causes
  run L's setup miss (-0.854 ns), its 147 slew and 3 capacitance violations.
  A trial that estimated every net from the placement before the repair
  (trial ECO-P, `runs/route_10_routed_database.rst`) left hold at -0.308 ns (slow) with 19 hold buffers and
  setup at -0.859 ns, so the stage is as in run L; the next change is to keep
  its repair to what sign-off counts.
- 29 nets over the antenna ratio: the ECO stage's reroute is not followed by
  an antenna repair, and one antenna round leaves 10.
- DRC M2.d at the port pins: their Metal2 shapes are under the minimum area.
- Clock tree (review item on skew): register-tree path skew 1.120 ns at the
  slow corner, 6 clock pins over 150 ps, accumulator 0's two SRAMs clocked up
  to 0.234 ns after their capture flops, and 11,506 trunk shapes off Metal4 and
  Metal5, where only the via stacks at the nets' pins may leave them.
- The clock gates sit near their enable logic, each above its own subtree,
  and see the clock up to 1.269 ns before the free-running flops' mean arrival
  (run L's final report), with at least 1.661 ns of setup slack on their
  enables.
- The east corridor below the member table takes little logic (about 9% of
  its rows in trial OC1), so about 288,000 um2 stay empty (review row O8).
- The hand-off views and their checks have not yet run on this floorplan's
  final database. Release 1.0 waits for the closure to end.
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
