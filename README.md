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
five worst setup paths. [`doc/final.png`](doc/final.png) is run M's final
database, the routed block that its sign-off run judged (`make
final-picture`; `runs/route_11_eco_scope.rst`).

## Status

The block is **not signed off**. Sign-off of the flow's final database (run M)
fails on setup by 0.008 ns at 1 endpoint, on hold by 0.052 ns at 1 scan
endpoint (fast corner), on 22 clock pins over 150 ps and on minimum area at
the port pins (clean in run R1, route 12); it passes the electrical and antenna checks, which run L had
failed. The figures below come from run M (run record "Route 11: an ECO stage
that repairs what sign-off counts", `runs/route_11_eco_scope.rst`): the ECO
stage of commit 68e7555 on run L's antenna-round database, every earlier stage
being run L's (flow of commit 8aab6b3), and from its sign-off run (`signoff
run --record`, figures in `runs/signoff.csv`). Later commits change the flow
in ways that no sign-off run has judged yet (listed under Open).

Route 12 (`runs/route_12_second_eco_round.rst`) ran the later ECO stages on
run O's detailed route (commit cc8ec9e, port pins at 0.20 by 0.80 um); run
R1's sign-off failed on detoured nets. Route 13
(`runs/route_13_split_eco_sessions.rst`) found why the ECO stage's incremental
global route did not end (the moved SRAMs' trunk nets routed with the repair's
nets, and the clock layers held after a detailed route) and splits the round
into three incremental routes ahead of one detailed route (e74c6d4). Run T,
`make signoff` from an empty build folder, rebuilt run O's routed database
pass for pass. Its first ECO round with e74c6d4 met hold at every corner
(+0.046 ns) and left 4 clock pins over 150 ps (up to 167.6 ps), but sign-off
of that round (run T1, timing, electrical, antenna, routing and LVS items
only) reads setup -1.183 ns at 14 endpoints and 27 slew and 8 capacitance
pins over, at hold buffers and a scan input; the second round stops in its
antenna round with `DPL-0033` (two padding misses), so `make signoff` of this
commit does not reach the final database. Run M stays the best full sign-off
run, and the figures below are its.

What run M's sign-off passes: LVS, the router's rules, parasitics, slew,
capacitance and fanout at every corner, antennas (0 nets over the ratio), hold
at the slow corner, IR drop, power, grid, macros, placement, crossings,
equivalence, structure, gate simulation, the bench, mutants and coverage,
constraints and exceptions. What it fails:

- setup -0.008 ns at the slow corner, 1 endpoint, the register read-back path
  of run L (`u_regs.cq_read[2]` to `u_regs.c_rdata[3]`), now without the
  fanout buffer that cost run L 0.85 ns;
- hold -0.052 ns at the fast corner in both modes, 1 endpoint, a scan path
  into `u_parity.pass_last[7]`: the ECO stage repaired it to +0.05 ns on
  its parasitics, and the antenna round and the trunk nets' fresh routes
  after the repair moved it;
- 22 of 11,656 clock pins over 150 ps at the typical corner (up to 275.9 ps):
  all behind the clock buffers that the ECO stage swapped for
  `sg13g2_buf_16`, whose nets its incremental global route sent mostly onto
  Metal2 and Metal3 because it did not hold clock nets to their layers;
- DRC M2.d at the port pins' Metal2 shapes (0.12 um2 against 0.144 um2).

The ECO stage no longer repairs fanout, which sign-off does not count: each
net over the slew or capacitance limit gets a stronger driver of the same
family on its extracted parasitics, and antenna rounds follow its route. That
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
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | -0.008 ns, 1 endpoint (sign-off of run M's final database; run L -0.854 ns); +0.859 ns at global route | `runs/route_11_eco_scope.rst`, `runs/signoff.csv` |
| hold, every corner | no violation | -0.052 ns at the fast corner in both modes, 1 scan endpoint; met at the slow and typical corners (run M sign-off; run L met it, +0.033 ns) | same |
| global route | no overflow, TopMetal1 at its real pitch | 0 on every layer, 7.68 m of wire (runs J and K) | `runs/route_09_open_corridors.rst` |
| routing budget | every cut line within half its tracks | column gap 49.0%, map row 30.5%, band top edge 28.5%, row channels 34.0% | `make routing-budget` |
| detailed route | no violation | 0 after pass 45 (runs J and K); run M's ECO route 0 after 9 passes and its antenna round 0 after 24 | `runs/route_11_eco_scope.rst` |
| LVS, router rules, parasitics | clean | clean (run M sign-off) | same |
| antenna | no net over the ratio | 0 nets (run M sign-off; run L 29) | same |
| DRC | clean | clean in run R1's sign-off, with the port pins at 0.20 by 0.80 um (run M: M2.d 81 at the port pins) | `runs/route_12_second_eco_round.rst` |
| IR drop, power, grid, macros, equivalence, gate simulation | pass | pass (run M sign-off) | same |
| electrical | no violation | none at any corner (run M sign-off; run L 147 slew and 3 capacitance pins) | same |
| clock pins | at most 150 ps slew at the typical corner | 22 of 11,656 over, up to 275.9 ps, all behind the ECO stage's swapped clock buffers (run M sign-off); path skew 1.666 ns slow, accumulator 0's SRAMs lead their capture flops by -0.085 and +0.028 ns (slow) against 0.1 ns (`make clock-report`) | same |
| reserved Metal5 tracks, TopMetal2 empty, clock trunk rule, padding | clean on the final layout | reserved tracks, TopMetal2, padding and the trunk rule's width, spacing and tracks clean; 11,996 trunk shapes off Metal4 and Metal5 (run M, `make check-layout`) | same |
| scan shift, four-state reset run | pass on the final netlist | both pass on run M's final netlist | `make scan-sim`, `make xsim` |
| hand-off views | every view built and held to the layout and the RTL's ports | built from run M's final database; `make views-check` passes (LEF size, pins, order, reserved tracks, TopMetal2; Liberty and netlist ports) and its bad cases fail | `make views`, `make views-check` |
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
every net whole, and a final database that is clean for LVS, the router's
rules, parasitics, slew, capacitance and antennas, and passes IR drop and the
scan and reset simulations. The flow's timing of a routed database agrees with
sign-off's. The die is the 1.6:1 rectangle of the frozen area around the same
core. The hand-off views are built from the final database and pass their
checks, and the integration notes carry that database's figures.

### Open

Each open item has its cause in `runs/route_11_eco_scope.rst`,
`runs/route_12_second_eco_round.rst` and `signoff/pending`. Commits after
68e7555 carry fixes that no sound sign-off run has judged yet.

- `make signoff` of e74c6d4 stops in the second ECO round: its first antenna
  round's diode legalization fails the padding check (`DPL-0033`, two misses;
  run T, route 13).
- Run T1 (route 13), the first ECO round of e74c6d4: setup -1.183 ns at 14
  endpoints, 27 slew and 8 capacitance pins over at the slow corner (hold
  buffers driving up to 678 fF), and accumulator 0's low word's `B_DIN[26]`
  and `B_DIN[27]` over the slew limit at all three corners. The worst setup
  path and the worst capacitance pins sit on hold buffers
  (`sg13g2_dlygate4sd3_1`) that drive up to 678 fF of wire, which the ECO
  stage's check on placement parasitics did not see; why is not yet read.
- Setup (-0.008 ns) and hold (-0.052 ns, fast) at one endpoint each (run M). The ECO
  stage repairs on the extracted parasitics, where a split net keeps its old
  wire on the driver's side and the new net has none, and the antenna round
  and the trunk nets' fresh routes then move the arrivals. Commit ede5f96
  repairs to 0.10 ns of setup and hold; run N, with that margin, still ended
  with 0.038 ns of scan-path hold misses. Commit 94c3380 adds a second repair
  round on the first round's own extraction; no run has yet reached it from a
  sound first round.
- 22 clock pins over 150 ps behind the ECO stage's swapped clock drivers
  (run M); 4, up to 167.6 ps, in run T1, whose swap has an incremental route
  of its own with the clock layers held.
  Two fixes failed in route 12: the clock layers in the ECO stage's
  incremental global route (run P: the route did not end) and the same with
  congestion allowed (run R1: detoured nets). The ECO stage routes as run M's
  again (a7caceb); the antenna stage keeps the clock layers, which changed
  nothing in run O's database.
- SRAM clock order (own clock report): accumulator 0's two SRAMs lead their
  capture flops by -0.085 and +0.028 ns at the slow corner, against 0.1 ns.
  The ECO stage moves such an SRAM to an earlier net (5530761); run N moved
  both but joined the high word to a loaded trunk net directly, whose 0.547 ns
  of clock slew raised the SRAM's hold time and failed hold at its inputs by
  0.314 ns, so commit 85d689a gives a moved SRAM a buffer of its own.
- Clock fanout (own clock report): two leaf nets carry 21 and 4 antenna
  diodes beside their flops, from the same reroute as the clock pins.
- Clock tree: path skew 1.666 ns at the slow corner (the worst pair is the
  member table's early clock against a relocation flop that feeds it), and
  11,996 trunk shapes off Metal4 and Metal5 where only the via stacks at the
  nets' pins may leave them.
- The clock gates sit near their enable logic, each above its own subtree,
  and see the clock up to 1.302 ns before the free-running flops' mean arrival
  (run M's final report), with at least 1.666 ns of setup slack on their
  enables.
- Release 1.0 waits for the closure to end. A full build from an empty
  folder takes about 3 h 15 min to the routed database (run T) and about
  2 h 10 min for each ECO round, then the final stage and the sign-off steps.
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
