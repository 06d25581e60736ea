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
five worst setup paths. [`doc/final.png`](doc/final.png) is run AA's final
database, the routed block that its sign-off run passed (`make
final-picture`; `runs/route_17_readback_claim_layout.rst`).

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

Run AA laid out the current RTL with the flow of 18d5b8b, and its sign-off
run gives **SIGNOFF PASS** in both modes (run record "Route 17: the
read-back claim laid out from an empty folder",
`runs/route_17_readback_claim_layout.rst`; figures in `runs/signoff.csv`).
Run AA is `make signoff` from an empty build folder, resumed over that folder
after each stop: commit 8c60333 built every stage up to the first ECO round,
checkouts of 18d5b8b and then of ca26280, whose RTL and flow are 18d5b8b's,
ran the four ECO rounds with the ECO stage of 18d5b8b (whose global routes
take the trunk nets' non-default rule off, since the first round stopped
with GRT-0183 and then did not end), and the checkout of ca26280 ran the
final stage and every sign-off step. The flow keeps the
frozen core. Its global route had no overflow, its detailed route and every
ECO and antenna round ended with no router violation, and the final database
meets setup by 0.356 ns and hold by 0.088 ns at sign-off, with the worst
clock pin at 117.53 ps against 150 ps. The figures in the table below are run
AA's unless they name another run.

The closure is **not complete**: two of the project's own checks of the
final layout fail, as they did on run Y4's database for the RTL before
f208fc8, and both stand in `signoff/pending` with their figures and causes
(run record "Route 16: the trunk nets' layers and the skew budget, judged and
probed", `runs/route_16_trunk_layers_and_skew.rst`). 13,349 clock trunk shapes
lie off Metal4 and Metal5 away from the nets' pins, which the specification's
trunk rule forbids; the detailed router takes no layer range per net, and the
three ways that the tools offer have been tried. The clock report judges the
specification's 0.3 ns skew budget: the worst register path sees 0.514 ns at
the slow corner and 0.237 ns at the fast one, since the tree builder builds
the gated trees apart from the free-running tree; four changes of the tree
stage have been tried, and none meets the budget. So the block is **not
signed off against its own targets**, although the sign-off command passes
it.

The flow runs four ECO rounds, each on the extracted parasitics of the round
before. A round repairs setup, hold, slew and capacitance, routes detoured
nets directly on their layers, moves an SRAM's clock to an earlier clock net
where it leads its capture flops by too little, and swaps or splits a clock
net whose slow sinks exceed the clock-sink limit. A round's repair cannot see
the wires of its own clock changes, so the last round changes no clock net
(run record "Route 15: clock nets split, detours measured by length, and a
last ECO round that leaves the clock alone", `runs/route_15_clock_net_split.rst`).
Antenna rounds follow each round's route.

The first change after the freeze, at 6004835, fixed a fault in the
tracker's completion that a new bench case showed: firmware that acknowledged
a completion record at once let the next stripe reopen its sequence number,
and the completion then released a relocated page's handle in place of an old
member's. The outline stays as frozen through both changes.

The bench, coverage and mutant figures are from `make ci` on a clean
checkout of ca26280, and the sign-off run read the same bench. The commits
after ca26280 change the documents, the pending list's figures, the run
record and `runs/signoff.csv`, and add one bench case with no RTL change:
`ahb_transfers_not_taken` in the `reset_sweep` run, which drives transfers
that the register port must not take (to another slave, IDLE and BUSY, and an
address phase held by `ahb_hready` low) and fails on each of four changes of
the slave's start condition (`doc/verification.rst`, AHB-Lite transfers that
are not the block's). With it, the lock, design, bench, mutants and coverage
checks on 4652e14 give the same figures as on ca26280; run AA's sign-off run
did not run this case.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | +0.356 ns, met (sign-off of run AA's final database; run Y4 +0.155 ns for the RTL before f208fc8); +0.908 ns at global route | `runs/route_17_readback_claim_layout.rst`, `runs/signoff.csv` |
| hold, every corner | no violation | met, +0.088 ns (run AA sign-off; -0.221 ns on extracted parasitics before the first ECO round) | same |
| global route | no overflow, TopMetal1 at its real pitch | 0 on every layer, 7.74 m of wire (run AA) | same |
| routing budget | every cut line within half its tracks | column gap 49.0%, map row 30.5%, band top edge 28.5%, row channels 34.0% | `make routing-budget` |
| detailed route | no violation | 0 after pass 32 (run AA's routed database), and 0 at the end of each of its four ECO rounds and five antenna stages and rounds | same |
| LVS, router rules, parasitics | clean | clean (run AA sign-off) | same |
| antenna | no net over the ratio | 0 nets (run AA sign-off) | same |
| DRC | clean | clean (run AA sign-off) | same |
| IR drop, power, grid, macros, equivalence, gate simulation | pass | pass (run AA sign-off; static drop 0.12%, 58.8 mW) | same |
| electrical | no violation | none at any corner (run AA sign-off) | same |
| clock pins | at most 150 ps slew at the typical corner | none over, worst 117.53 ps (run AA sign-off; run Y4 149.96 ps); every SRAM leads its capture flops by 0.406 ns or more (slow) and 0.189 ns or more (fast) against 0.1 ns; no clock net over 8 loads; path skew between register flops 0.514 ns slow against 0.3 ns, not met, and 0.237 ns fast (`make clock-report`) | same |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | reserved tracks, TopMetal2, padding and the trunk rule's width, spacing and tracks clean; 13,349 trunk shapes off Metal4 and Metal5, not met (run AA, `make check-layout`) | same |
| scan shift, four-state reset run | pass on the final netlist | both pass on run AA's final netlist | `make scan-sim`, `make xsim` |
| hand-off views | every view built and held to the layout and the RTL's ports | built from run AA's final database; `make views-check` passes (LEF size, pins, order, reserved tracks, TopMetal2; Liberty and netlist ports) and its bad cases fail | `make views`, `make views-check` |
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
constraints of both modes. The flow builds the current RTL in the frozen
floorplan from RTL to GDS with `make signoff` and no manual switch: zero
overflow at global route with TopMetal1 at its real pitch, a detailed route
that converges at a pinned thread count, antenna rounds and an ECO stage that
keep every net whole, and a final database that meets setup and hold at every
corner, is clean for DRC, LVS, the router's rules, parasitics, slew,
capacitance and antennas, keeps every SRAM's clock ahead of its capture flops
by more than 0.1 ns, keeps every clock pin within 150 ps (117.53 ps), and
passes IR drop and the scan and reset simulations: sign-off passes it (run AA,
SIGNOFF PASS). The flow's timing of a routed database agrees with sign-off's
(final report +0.356 ns setup, sign-off +0.356 ns). The die is the 1.6:1
rectangle of the frozen area around the same core. The hand-off views are
built from run AA's final database and pass their checks, and the
integration notes carry its figures.

### Open

Each open item has its cause in `runs/route_17_readback_claim_layout.rst`,
`runs/route_16_trunk_layers_and_skew.rst` and the earlier route records.
`signoff/pending` lists the two own checks that fail; the sign-off command
itself has no open item.

- Trunk rule (own layout check): 13,349 trunk shapes off Metal4 and Metal5
  away from the nets' pins (run AA; 12,969 in run Y4). The global router
  holds clock nets to Metal4 and Metal5, but the detailed router has no
  per-net layer range: it does not read the clock layer range, and a route
  of the trunk nets alone within Metal4 and Metal5 among the other nets'
  wires did not converge. A probe that routed the trunk nets first, before
  any other net, within Metal4 and Metal5 came within 50 violations, all at
  SRAM clock pins; the flow does not route that way yet (route 16). In
  `signoff/pending`.
- Clock tree skew (own clock report): 0.514 ns (setup side, 510 of 24,287
  endpoints over) and 0.465 ns (hold side, 58 over) at the slow corner on the
  register endpoints' worst paths, against the specification's 0.3 ns; the
  fast corner's 0.237 and 0.214 ns are within it (run AA). Run Y4 read 0.845
  and 0.405 ns with the same tree stage, and we have not traced the
  difference. The tree builder builds the gated trees apart from the
  free-running tree. Its level balancing changed nothing, re-hooking every
  gate at once diverged, and re-hooking the gates and the free-running leaf
  buffers one at a time brought the worst after the tree from 0.643 to
  0.574 ns at the slow corner in run Y4's build (route 16). Timing is met at
  every corner with this skew. In `signoff/pending`.
- Run AA was built in three parts over one build folder (see Status), stamped
  by content. No build of the current commit from an empty folder has been
  made in one go. Its detailed route took 3 h 10 min, its antenna stage
  2 h 20 min and the four ECO rounds with their antenna rounds about 7 h,
  about twice as long as in runs T and Y, mostly in late router passes on
  one core; the final stage took a few minutes and the sign-off steps about an hour,
  most of it the sign-off run's DRC.
- Release 1.0: not made, since the release is to be a build of the release
  commit from an empty folder in one go. The release run (`signoff run
  signoff/monohull_pvr.toml --release`, 4 jobs) passed on run AA's final
  database with the files of ca26280 (30 items passed, 28 minutes; route 17),
  as it did on run Y4's (route 16).
- Twelve net names of the netlist carry the absolute path of the checkout's
  RTL (`u_tracker.lowest32$func$<checkout>/rtl/pvr_page_tracker.v:712$636...`):
  the flow gives Yosys the RTL files by absolute path, and Yosys names a
  function's result after its source file. A build in another folder
  therefore differs from run AA's in those names alone (route 16).
- Static IR drop is judged with a source at every TopMetal1 supply pin. The
  integration notes ask the chip to connect every strap and give our own
  estimate of the drop with fewer feeds.
- Cells without buffers and ties are 34,400 against the plan's about 33,000.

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
