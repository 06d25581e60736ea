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
five worst setup paths. [`doc/routed.png`](doc/routed.png) is the routed
block: run K's database after the detailed route and the antenna round
(`runs/route_10_routed_database.rst`), drawn by `scripts/layout_picture.py`.

## Status

The block is **not signed off**. No sign-off run has yet been made of a
database that the flow carries through its ECO stage on the current floorplan.
The figures below come from run K (`runs/route_10_routed_database.rst`), whose
flow up to the detailed route is that of this commit, and from the sign-off run
of its antenna-round database.

Run K routed the open-corridor floorplan in detail to 0 violations after pass
45, the same counts as run J pass for pass, and this time saved the route. The
antenna round, now a stage of its own, inserted 173 diodes for 105 nets over
the ratio, legalized them alone with the padding in force, and routed again to
0 violations, leaving 6 nets over the ratio. But its incremental route wrote
clock trunk nets back with pieces missing: sign-off found 154 clock nets open,
and the ECO stage's router stopped on 112 of them (DRT-0206) in each of its
three runs, so run K has no ECO or final database. The detailed route's own
database had every net whole when routed again. The antenna round and the ECO
stage now destroy the trunk nets' wires and route them afresh from their
guides before they route. Run L, the same flow with that change, routed
both without a broken net and built the first final database of this
floorplan; its sign-off run had not finished when this commit was made, and
its final report shows the ECO stage's repair breaking setup (below).

The antenna round's database went through the final stage and `signoff run`
unrepaired, as a measurement of every class on this floorplan: LVS, routing
and parasitics fail only on the 154 open clock nets and the stray trunk
pieces they leave (310 Min_Area markers on Metal4 and Metal5); antenna 6 nets; setup
-0.332 ns at the slow corner (2 endpoints); hold -0.500 ns at the slow corner
at the accumulators' SRAM address and data inputs, which the ECO stage's
repair had not reached; 3 pins 0.003 ns over the slew limit and 1 over the
capacitance limit; 6 of 11,656 clock pins over 150 ps at the typical corner.
IR drop, power, grid, macros, placement, crossings, equivalence, structure,
gate simulation, bench, mutants and coverage pass. DRC finds minimum-area
markers only: 81 on Metal2 at the port pins of the south and north edges, and
310 on Metal4 and Metal5 at the stray trunk pieces.

The flow's timing of a routed database now agrees with sign-off's. The
extractor does not annotate the timer, so the flow had timed routed databases
without their wires (the first full pass's +0.777 ns against -4.718 ns); and
the kit's extraction rules are nominal, which sign-off scales by 1.12 and 0.88
at the slow and fast corners. With each corner extracted, scaled and read back,
the final report gives setup -0.332 ns and hold -0.500 ns (slow) and -0.199 ns
(fast) on the measured database, against sign-off's -0.332, -0.500 and -0.183
ns.

The RTL changed once after its freeze, at 6004835, to fix a fault in the
tracker's completion that a new bench case showed: firmware that acknowledged
a completion record at once let the next stripe reopen its sequence number,
and the completion then released a relocated page's handle in place of an old
member's. The outline stays as frozen.

The bench figures are from `make ci` on a clean checkout of 0225a59, whose
RTL, bench and checks are those of this commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | -0.332 ns, 2 endpoints (sign-off of run K's antenna-round database, before ECO repair); +0.859 ns at global route | `runs/route_10_routed_database.rst` |
| hold, every corner | no violation | -0.500 ns slow, -0.288 ns typical, -0.183 ns fast (same sign-off run, before the ECO stage's hold repair) | same |
| global route | no overflow, TopMetal1 at its real pitch | 0 on every layer, 7.68 m of wire (runs J and K) | `runs/route_09_open_corridors.rst` |
| routing budget | every cut line within half its tracks | column gap 49.0%, map row 30.5%, band top edge 28.5%, row channels 34.0% | `make routing-budget` |
| detailed route | no violation | 0 after pass 45 (runs J and K); antenna round 0 after 7 passes, but 154 clock nets open in its database | `runs/route_10_routed_database.rst` |
| LVS, routing | clean | 154 opens, all on clock nets, from trunk pieces that the antenna round's incremental route dropped; nothing else | same |
| antenna | no net over the ratio | 6 nets (up to 268.8 against 200) | same |
| DRC | clean | minimum area only: M2.d 81 at the port pins on the south and north edges, M4.d 141 and M5.d 169 at the stray trunk pieces | `runs/route_10_routed_database.rst` |
| IR drop, power, grid, macros | pass | pass | same |
| electrical | no violation | 3 pins 0.003 ns over 2.507 ns slew, 1 pin at 345 fF against 300 fF (slow corner) | same |
| clock pins | at most 150 ps slew at the typical corner | 6 of 11,656 over, up to 181 ps | same |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | placed database: clean (floorplan check); antenna round's diodes: padding clean; routed layout not yet checked by `make check-layout` | `make check-floorplan` |
| scan shift, four-state reset run | pass on the final netlist | not run on the current floorplan | `make scan-sim`, `make xsim` |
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
in CI, the constraints of both modes, and the flow through detailed route of
the current floorplan: zero overflow on every layer at global route with
TopMetal1 at its real pitch, setup met at global route, a routing budget that
counts every cut line from the RTL, and a detailed route that converges to 0
violations and repeats exactly at a pinned thread count. The flow's timing of
a routed database agrees with sign-off's. The die is the 1.6:1 rectangle of
the frozen area around the same core. The hand-off views, their checks and the
integration notes are written; the views were built and checked on an earlier
placed database of the previous floorplan and on the first floorplan's routed
one.

### Open

Each open item has its cause in `runs/` and `signoff/pending`.

- The ECO stage's repair round fixes fanout violations with buffers sized
  without wire parasitics: in run L's final database a new `sg13g2_buf_1`
  takes 3.93 ns on `scan_en`'s tree, and the final report gives setup
  -2.841 ns, 147 slew and 22 capacitance violations (hold is met at both
  corners). Sign-off did not count those fanout violations on run K's
  database. The repair must keep to what sign-off counts and estimate the new
  nets' wires.
- Routing the trunk nets afresh in the antenna round and the ECO stage kept
  them whole in run L (both routes ended without a connectivity error), where
  run K's antenna round had left 154 clock nets open.
- No database after the ECO stage exists on the current floorplan, so the ECO
  stage's repair (hold at the accumulators' SRAM inputs, review row O2; the
  two setup endpoints; the few slew and capacitance pins), the final
  database, `make check-layout` and `make clock-report` on a routed layout,
  the scan shift and reset runs on the final netlist, and a sign-off run of
  the flow's own product are all still to come.
- Six nets stay over the antenna ratio after one antenna round (run K; ten in
  run L's antenna round).
- The port pins' Metal2 shapes on the south and north edges break the
  minimum-area rule M2.d (81 markers in run K's measurement).
- The clock gates sit near their enable logic, each above its own subtree,
  and see the clock up to 1.202 ns before the free-running flops' mean arrival
  (final report on run K's antenna-round database), with at least 1.657 ns of
  setup slack on their enables; 6 clock pins exceed 150 ps.
- The east corridor below the member table takes little logic (about 9% of
  its rows in trial OC1), so about 288,000 um2 stay empty (review row O8).
- The hand-off views and their checks ran on an earlier placed database of
  the previous floorplan and on the first floorplan's routed one, not yet on
  the current floorplan's routed database. Release 1.0 waits for the closure
  to end.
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
