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

The picture is the placed block of the current flow (commit b040685,
`make picture`): the six accumulator macros in two columns and three rows at
the top of the core, pins facing south, the bad-block map and member table
beside the lowest row with the corridors above them kept empty of logic
(except the register port's pocket at the north-west), and all other logic in
one band above the south pins. [`doc/placed_paths.png`](doc/placed_paths.png)
adds the five worst setup paths.

## Status

The block is **not signed off**. No sign-off run has been made of the current
floorplan and RTL. The last full sign-off run (SIGNOFF FAIL, 14 passed) was of
the first floorplan, whose route did not converge; its figures stay in
`runs/route_04_first_full_pass.rst`, `runs/signoff.csv` and `signoff/pending`.

The current floorplan puts the accumulator array at the top of the core and all
other logic in one band above the south pins (`runs/route_05_array_at_top.rst`).
Since commit b040685, soft placement blockages keep global placement out of the
corridors above the bad-block map and the member table, except for the
register port's pocket under its pins, and `scan_en` and `test_mode` enter
beside `clk_core` (`runs/route_08_map_crossing.rst`). Before, about 68,000 um2
of the relocation unit and registers stood above the map and 315 placed nets
crossed it, where only TopMetal1 is open, and the last violations of the
previous trial (run D, 69 after seventeen passes) were wires over the map. Now
111 nets cross there. Run H of b040685 has no global-route overflow on any
layer (7.58 m), setup +1.078 ns and hold -0.040 ns at global route.

Detailed routing of run H was still running when these figures were taken:
75,565, 21,882, 19,566, 3,948, 2,080, 1,556, 1,240, 1,092, 886, 740 and
450 violations after passes 0 to 10, against run C's 67,929 to 881 after passes 0
to 7 (`runs/route_08_map_crossing.rst`). After pass 4 one marker lies over the
bad-block map, against 74 of run D's after pass 6. The band is fuller than
before (60 to 80% of its rows per 100 um bin after global route), because it
took the logic that left the corridors, and its crowded patches hold most of
the markers.
No stage after detailed routing, and no sign-off run, exists yet for this
floorplan.

The RTL changed once after its freeze, at 6004835, to fix a fault in the
tracker's completion that a new bench case showed: firmware that acknowledged
a completion record at once let the next stripe reopen its sequence number,
and the completion then released a relocated page's handle in place of an old
member's. The outline stays as frozen.

The figures below name the stage and run they come from. The bench figures
are from `make ci` on a clean checkout of 26677ab, whose flow, scripts and RTL
are those of this commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | +1.078 ns after global route (estimated parasitics, run H of b040685, the flow of this commit); sign-off not run | `runs/route_08_map_crossing.rst`, run H |
| hold, every corner | no violation | -0.040 ns at the fast corner after global route, before the ECO stage's hold repair | same |
| global route | no overflow, TopMetal1 at its real pitch | 0 on every layer, 7.58 m of wire | same |
| routing budget | every cut line within half its tracks | column gap 49.0%, band top edge 22.8%, corridors 30.5% and 0%, row channels 34.0% | `make routing-budget` |
| detailed route | no violation | not converged: 450 after eleven passes (run H, b040685, still running) | `runs/route_08_map_crossing.rst` |
| antenna, LVS, DRC, IR, current density, clocks, electrical | clean | not measured on this floorplan; the previous floorplan's figures are in `signoff/pending` | `runs/route_04_first_full_pass.rst` |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | placed database: no supply shape on a reserved track, TopMetal2 empty, padding held (floorplan check); routed layout not yet checked | `make check-floorplan` |
| scan shift, four-state reset run | pass on the final netlist | not run on this floorplan | `make scan-sim`, `make xsim` |
| cells, buffers and ties aside | about 33,000 | 33,150 at `REISSUE_DEPTH` 2 | `runs/synth_01_reissue_depth.rst` |
| outline | 1.6:1 at 52% starting utilization | core 2,425.44 x 1,515.78 um at 51.92%, die 2,504.16 x 1,564.92 um (1.600:1, 3,918,810 um2) | floorplan report |
| page pass, first AR to last accumulator write | at most 540 cycles | 524 | bench `test=workload` |
| fail status to relocated command | at most 7 cycles | 6 | bench `test=workload` |
| host page, first to last data beat | at most 512 cycles | 512 | bench `test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 99.5% lines and 99.0% branches, 26 of 30 and 18 of 20 mutants | `make ci`, `doc/verification.rst` |

### Closed

The specification and interface specification, the review tables (the plan's
first and second reviews, and the review of the floorplan change), the Murphi
models, the reference model, the RTL of every unit at full size with all
eight macros, the self-checking bench with its figures, mutants and coverage
in CI, the constraints of both modes, and the flow through global route of the
current floorplan: zero overflow on every layer with TopMetal1 at its real
pitch, setup met at global route, and a routing budget that counts every cut
line from the RTL (`runs/route_05_array_at_top.rst`). The die is the 1.6:1
rectangle of the frozen area around the same core. The hand-off views, their
checks and the integration notes are written; the views were built and
checked on this floorplan's placed database and on the previous floorplan's
routed one.

### Open

Each open item has its cause in `runs/` and `signoff/pending`.

- Detailed routing of the current floorplan has not converged. Run H (b040685)
  reached 450 violations after pass 10 and was still running when
  these figures were taken; the wiring over the bad-block map, where run D
  stopped, is gone. What is left lies in about six patches of the band, the
  same places as before, where the tracker's entry clock gates, their clock
  buffers and dense decode stand together (0.16 to 0.22 signal pins per um2).
  The band carries 60 to 80% of its rows per 100 um bin, while the corridors
  above the map and the table, about 570,000 um2 of rows, stand empty. The
  next floorplan step is to give that area back to logic that does not cross
  the macros (the map and the table at the corridors' far ends, or the row 1
  and 2 slices there), and to place the clock gates beside their flops
  (`runs/route_08_map_crossing.rst`).
- The scan stitch still hops from flops in the band to flops in the register
  port's pocket across the map, on one net that also drives a map pin (review
  row C6).
- Everything after detailed routing is therefore unmeasured on this
  floorplan: the ECO stage's repair round (it repairs on parasitics from a
  separate extraction session, with no manual switch), the trunk rule,
  reserved tracks and padding of the routed layout, the SRAM clock order and
  clock fanout, the comparison of the flow's timing with sign-off's,
  antennas, DRC, LVS, IR drop and current density, and the sign-off run
  itself. `signoff/pending` keeps the first floorplan's figures until a
  sign-off run replaces them.
- The clock gates sit near their enable logic, each above its own subtree,
  and see the clock up to 0.968 ns before the free-running flops' mean
  arrival. Their enable paths keep at least +0.950 ns of setup slack on
  placement parasitics of run H's global-route database; the routed figure
  is not yet measured.
- The hand-off views and their checks ran on an earlier placed database of
  this floorplan (all checks pass) and on the first floorplan's routed one,
  not yet on a routed database of this floorplan. The integration notes'
  figures come from the clock-tree stage and say so.
- Release 1.0 waits for the closure to end.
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
| `make ci` | the test command: lock, design and bench checks, mutants and coverage, the flow through placement with the floorplan check and the routing budget, and the early sign-off run |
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
