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
five worst setup paths.

## Status

The block is **not signed off**. No sign-off run has been made of the current
floorplan. The last full sign-off run (SIGNOFF FAIL, 14 passed) was of the
first floorplan, whose route did not converge; its figures stay in
`runs/route_04_first_full_pass.rst`, `runs/signoff.csv` and `signoff/pending`.

The floorplan changed at this commit's flow. The bad-block map and the member
table moved from beside the array's lowest row to the north ends of the west
and east corridors, pins facing south into the corridors, and the soft
placement blockages that kept the corridors above them empty are gone
(`runs/route_09_open_corridors.rst`). Before, the corridors were about
570,000 um2 of empty rows while the band carried 60 to 80% of its rows per
100 um bin and held the detailed router's last violations. The change was
reviewed before its first full run (rows O1 to O8 of `doc/design_review.rst`),
and its two major findings changed the SRAM clock hookup: an SRAM's clock now
comes no later than the flops that launch its inputs, and a clock net more
than 150 um away reaches it through a buffer chain. The scan stitch keeps its
hops across a macro off nets that drive a macro pin (review row C6).

Run J is the first full run of the current flow (commit 0225a59, `make
signoff`, 8 threads with the router at 12). Up to global route it matches
trial OC2 of the same record: no overflow on any layer (7.68 m), setup +0.859
ns, hold -0.105 ns at the fast corner and -0.411 ns at the slow corner, 44
instead of run H's 109 40 um bins over 80% cell area after the clock tree, and
at most 0.135 ns of slew on any SRAM clock pin at the slow corner. A fresh
global route of its database puts the slow corner's hold misses at 138
accumulator SRAM inputs, whose hold time there is about 0.74 ns. They go to the
ECO stage's hold repair (review row O2).
Run J's detailed route converged, the first of any floorplan here: 3,081
violations after pass 3 against run H's 3,948, 295 after pass 8 against 886,
29 after pass 16 and 0 after pass 45 (2 hours 37 minutes). The stage then
lost it. Its antenna round inserted 173 diodes for 105 nets, and its placement
check failed on 51 padding violations around them (DPL-0033), so the stage
stopped before it saved its database. The stage must save the routed database
before that round and legalize the diodes with the padding in force. Neither
change has been made or run, so no database after global route, and no
sign-off run, exists yet for this floorplan.

The previous floorplan (commit b040685's corridor blockages) was routed in
detail by run H at 8 threads and run I at 12 (e781bf9). Both left the same
counts, 75,565 after pass 0 down to 740 after pass 9, and run H 450 after pass
10. Neither finished: what was left stood in the band's crowded patches, the
cause of the floorplan change (`runs/route_08_map_crossing.rst`).

The RTL changed once after its freeze, at 6004835, to fix a fault in the
tracker's completion that a new bench case showed: firmware that acknowledged
a completion record at once let the next stripe reopen its sequence number,
and the completion then released a relocated page's handle in place of an old
member's. The outline stays as frozen.

The figures below name the stage and run they come from. The bench figures
are from `make ci` on a clean checkout of 0225a59, whose flow, scripts and RTL
are those of this commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | +0.859 ns after global route (estimated parasitics, run J of this flow); sign-off not run | `runs/route_09_open_corridors.rst` |
| hold, every corner | no violation | -0.105 ns at the fast corner and -0.411 ns at the slow corner after global route (run J), before the ECO stage's hold repair | same |
| global route | no overflow, TopMetal1 at its real pitch | 0 on every layer, 7.68 m of wire (run J) | same |
| routing budget | every cut line within half its tracks | column gap 49.0%, map row 30.5%, band top edge 28.5%, row channels 34.0% | `make routing-budget` |
| detailed route | no violation | current floorplan: 0 after pass 45 (run J), then lost when the antenna round's placement check stopped the stage; previous floorplan: not converged, 740 after pass 9 (run I) and 450 after pass 10 (run H) | `runs/route_09_open_corridors.rst`, `runs/route_08_map_crossing.rst` |
| antenna, LVS, DRC, IR, current density, clocks, electrical | clean | not measured on the current floorplan; the first floorplan's figures are in `signoff/pending` | `runs/route_04_first_full_pass.rst` |
| SRAM clock pins | at most 150 ps slew at the typical corner, at least 0.1 ns ahead of the capture flops | at most 0.135 ns at the slow corner on placement parasitics (run J), lead set to 0.25 ns at the tree stage | `runs/route_09_open_corridors.rst` |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | placed database: no supply shape on a reserved track, TopMetal2 empty, padding held (floorplan check); routed layout not yet checked | `make check-floorplan` |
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
in CI, the constraints of both modes, and the flow through global route of the
current floorplan: zero overflow on every layer with TopMetal1 at its real
pitch, setup met at global route, and a routing budget that counts every cut
line from the RTL. The die is the 1.6:1 rectangle of the frozen area around
the same core. The hand-off views, their checks and the integration notes are
written; the views were built and checked on an earlier placed database of the
previous floorplan and on the first floorplan's routed one.

### Open

Each open item has its cause in `runs/` and `signoff/pending`.

- The detailed-route stage stops in its antenna round: run J's route reached 0
  violations after pass 45, then 173 diodes broke the padding at 51 places and
  the placement check stopped the stage before it saved the route. The stage
  must save the routed database before that round and legalize the diodes with
  the padding in force. The tracker's patch of clock gates and tree roots held
  most of the late violations; placing each clock gate beside its own flops
  would ease it.
- Hold at the slow corner at 138 accumulator SRAM inputs (down to -0.44 ns on
  a fresh global route of run J, review row O2) waits for the ECO stage's hold
  repair. A clock lead of 0.5 ns over the SRAMs' launch flops (trial OC3) left
  78 of them.
- The east corridor below the member table takes little logic (about 9% of
  its rows in trial OC1), so about 288,000 um2 stay empty (review row O8).
- Everything after detailed routing is unmeasured on the current floorplan:
  the ECO stage's repair round (it repairs on parasitics from a separate
  extraction session, with no manual switch), the trunk rule, reserved tracks
  and padding of the routed layout, the clock tree's routed figures, the
  comparison of the flow's timing with sign-off's, antennas, DRC, LVS, IR drop
  and current density, and the sign-off run itself. `signoff/pending` keeps
  the first floorplan's figures until a sign-off run replaces them.
- The clock gates sit near their enable logic, each above its own subtree,
  and see the clock up to 0.968 ns before the free-running flops' mean arrival
  (run H of the previous floorplan). Their enable paths kept at least +0.950 ns
  of setup slack on placement parasitics there; the routed figure is not yet
  measured.
- The hand-off views and their checks ran on an earlier placed database of
  the previous floorplan (all checks pass) and on the first floorplan's routed
  one, not yet on a routed database. The integration notes' figures come from
  the clock-tree stage and say so.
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
