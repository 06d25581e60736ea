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

The picture is the placed block (commit 80bb371, ideal clocks, before the
clock tree): six accumulator macros in two columns and three rows at R0 with
their pins facing south, the bad-block map and member table in the north band,
and the Metal5 and TopMetal1 straps of the power grid.
[`doc/placed_paths.png`](doc/placed_paths.png) draws the five worst setup
paths over it.

## Status

The block is **not signed off**. The full RTL, its bench, the models and the
flow through placement are in place. The clock tree, routing, GDS and a full
sign-off run have not been run. The figures below come from `make ci` on a
clean checkout of commit 80bb371. Later commits change only the bench,
documents, run records and the pictures, and the function checks of `make ci`
(lock, design, bench, coverage, mutants) pass on them too.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | WNS +0.062 ns, TNS 0 after placement, ideal clocks | `runs/place_07_setup_repair.rst` |
| hold, fast corner | no violation | WNS -0.268 ns after placement, before hold repair (open) | same |
| scan shift at 25 MHz | 40 ns | setup WNS +31.37 ns, hold +0.115 ns after placement | same |
| cells, buffers and ties aside | about 33,000 | 33,150 at `REISSUE_DEPTH` 2 | `runs/synth_01_reissue_depth.rst` |
| outline | 1.6:1 at 52% starting utilization | core 2,425.44 x 1,515.78 um at 51.91%, die 2,485.92 x 1,576.26 um (3,918,456 um2) | floorplan report |
| page pass, first AR to last accumulator write | at most 540 cycles | 524 | bench `test=workload` |
| fail status to relocated command | at most 7 cycles | 6 | bench `test=workload` |
| host page, first to last data beat | at most 512 cycles | 512 | bench `test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, coverage passes, 26 of 30 and 16 of 20 mutants | `make ci`, `doc/verification.rst` |
| static IR drop per rail | at most 3% | not run | |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | grid and track grid clean, padding clean after placement; no routing yet | floorplan check |

Closed: the specification and interface specification, the review table,
the Murphi models of the page protocol and of the fail-to-requeue pipeline,
the reference model, the RTL of every unit at full size with all eight macros,
the self-checking bench with its figures, mutants and coverage in CI, the
constraints of both modes, and the flow through placement with its floorplan
check and the early sign-off run.

Open, each with its cause in `runs/` and `signoff/pending`:

- Placed setup meets with only 0.06 ns to spare, after setup repair at
  placement. The worst paths run from the tracker's decide stage to the
  relocation unit's allocators, which the flat placer put about 0.7 mm apart.
  Placement regions for the units make the global placer diverge (`GPL-0305`).
- Hold misses by 0.27 ns at the fast corner (SRAM write data), for repair
  after the clock tree.
- The global route probe overflows by 9,043, mostly on Metal5, because the
  placer does not keep the channel sequencers beside their pins.
- Clock tree, hold repair, routing with the reserved-track obstructions,
  antenna repair, GDS, the full sign-off run, static drop and current density,
  the manufacturability results on a routed layout, the project's scan-shift
  and four-state simulations, and the hand-off views.
- Flat timing needs no script of its own while the block has one level.

## Using it

The sign-off command `signoff` (installed on the machine, configured in
`signoff/monohull_pvr.toml`) is the project's sign-off; only `SIGNOFF PASS`
is signed off. The tools it needs are on the machine: OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, and the IHP SG13G2 kit.
`make model` needs the Debian package `rumur`, which it installs.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through placement, the early sign-off run and the floorplan check |
| `make bench` | the bench on the RTL |
| `make place` | synthesis, floorplan, pins, macros, power grid, scan, placement |
| `make model` | the Murphi models (outside CI) |
| `make model-test` | the reference model's cases |
| `make picture` | the layout picture, `doc/placed.png` |

`build/` holds every result and is rebuilt from committed files.

## Documents

- `doc/specification.rst`: units, their timing, floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers, error codes and figures.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/model_checking.rst`: what the Murphi models check and leave out.
- `doc/integration.rst`: what the blocks around Monohull-PVR must do.
- `doc/verification.rst`: the bench's runs, results, surviving mutants and
  what is not checked.
- `runs/`: the run table and a record of each run that decided something.
