Integration notes
=================

Monohull-PVR sits between the channel data-path block, the host write path,
the buffer memory and the register fabric. It is hardened as one flat level,
``monohull_pvr``, in IHP SG13G2 on a die of 2,504.16 by 1,564.92 um, and the
chip takes it as the hand-off views listed at the end. These notes give what
the chip and the blocks around it must do. The port formats and rules are in
the interface specification.

The tables whose caption names a database are printed by ``make
integration-figures`` (``scripts/integration_figures.tcl``), which reads the
final database by default. The ones here come from run AA's final database,
the one that sign-off passed (run record "Route 17: the read-back claim laid
out from an empty folder").

Pins
----

The south edge holds every wide interface in the channel data-path block's
port order. Channels 0 to 3 come first from the west, each with its command
port and then its status port, followed by the host write stream, the parity
output, the AXI4 read address and read data channels, the read-back stream,
and channels 4 to 7. Within a group the ports follow the order in the table
and buses run lowest bit first. Every signal pin is 0.20 by 0.80 um (0.16 um2,
over the kit's Metal2 minimum area) and sits on the die's edge,
and neighbouring pins are 2.40 um (five Metal2 tracks) apart, also from one
group to the next.

.. table:: South edge pins, west to east (run AA's final database, flow of commit 18d5b8b)

   =====  ==================================================================================  ====  ======  ===========  =========
   Order  Ports                                                                               Pins  Layer   x from (um)  x to (um)
   =====  ==================================================================================  ====  ======  ===========  =========
   1      cmd0_data, cmd0_valid, cmd0_ready                                                   50    Metal2  205.82       323.62
   2      sts0_data, sts0_valid, sts0_ready                                                   18    Metal2  325.82       366.82
   3      cmd1_data, cmd1_valid, cmd1_ready                                                   50    Metal2  369.02       486.82
   4      sts1_data, sts1_valid, sts1_ready                                                   18    Metal2  489.02       530.02
   5      cmd2_data, cmd2_valid, cmd2_ready                                                   50    Metal2  532.22       650.02
   6      sts2_data, sts2_valid, sts2_ready                                                   18    Metal2  652.22       693.22
   7      cmd3_data, cmd3_valid, cmd3_ready                                                   50    Metal2  695.42       813.22
   8      sts3_data, sts3_valid, sts3_ready                                                   18    Metal2  815.42       856.42
   9      wr_data, wr_last, wr_valid, wr_ready                                                67    Metal2  858.62       1017.22
   10     par_data, par_tag, par_last, par_valid, par_ready                                   72    Metal2  1019.42      1190.02
   11     axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_arready  48    Metal2  1192.22      1305.22
   12     axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_rvalid, axi_rready                    70    Metal2  1307.42      1473.22
   13     rb_data, rb_tag, rb_last, rb_valid, rb_ready                                        72    Metal2  1475.42      1646.02
   14     cmd4_data, cmd4_valid, cmd4_ready                                                   50    Metal2  1648.22      1766.02
   15     sts4_data, sts4_valid, sts4_ready                                                   18    Metal2  1768.22      1809.22
   16     cmd5_data, cmd5_valid, cmd5_ready                                                   50    Metal2  1811.42      1929.22
   17     sts5_data, sts5_valid, sts5_ready                                                   18    Metal2  1931.42      1972.42
   18     cmd6_data, cmd6_valid, cmd6_ready                                                   50    Metal2  1974.62      2092.42
   19     sts6_data, sts6_valid, sts6_ready                                                   18    Metal2  2094.62      2135.62
   20     cmd7_data, cmd7_valid, cmd7_ready                                                   50    Metal2  2137.82      2255.62
   21     sts7_data, sts7_valid, sts7_ready                                                   18    Metal2  2257.82      2298.82
   =====  ==================================================================================  ====  ======  ===========  =========

The north edge holds the AHB-Lite port, ``irq``, ``hclk``, ``hresetn`` and
the scan chains' inputs and outputs at the north-west, above the pocket at the
north end of the west corridor, where the AHB-Lite slave and the bridge sit
above the bad-block map. ``clk_core``, ``rst_core_n``,
``scan_en`` and ``test_mode`` are above the gap between the accumulator
columns, where the core clock tree starts, because the two test controls reach
nearly every flop and clock gate. The two clock pins
are on Metal4, so the chip can bring its clocks in on the trunk layers, and
every other pin is on Metal2.

.. table:: North edge pins, west to east (run AA's final database, flow of commit 18d5b8b)

   =====  ====================================================================================================================  ====  ======  ===========  =========
   Order  Ports                                                                                                                 Pins  Layer   x from (um)  x to (um)
   =====  ====================================================================================================================  ====  ======  ===========  =========
   1      ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout, ahb_hresp  86    Metal2  99.26        303.46
   2      irq                                                                                                                   1     Metal2  305.66       305.86
   3      hclk                                                                                                                  1     Metal4  308.06       308.26
   4      hresetn                                                                                                               1     Metal2  310.46       310.66
   5      scan_in                                                                                                               8     Metal2  312.86       329.86
   6      scan_out                                                                                                              8     Metal2  332.06       349.06
   7      clk_core                                                                                                              1     Metal4  1248.38      1248.58
   8      rst_core_n                                                                                                            1     Metal2  1250.78      1250.98
   9      scan_en                                                                                                               1     Metal2  1253.18      1253.38
   10     test_mode                                                                                                             1     Metal2  1255.58      1255.78
   =====  ====================================================================================================================  ====  ======  ===========  =========

Clocks
------

The chip balances its trees against the block's insertion delay, from the
clock pin to the clock pins of the registers. We give it without the OCV
derates, at each corner. The SRAMs take their clock from nets of the
``clk_core`` tree that are chosen to arrive ahead of the flops capturing their
read data, so their arrivals lie below the flops'. The ``hclk`` tree is small
and shallow because its 100 flops sit under its pin.

.. table:: Clock insertion delays from the clock pin, extracted parasitics, no OCV derates (run AA's final database, flow of commit 18d5b8b)

   ========  ==================  ======  ========  =========  ========
   Clock     Sinks               Corner  Min (ns)  Mean (ns)  Max (ns)
   ========  ==================  ======  ========  =========  ========
   clk_core  11644 flops         slow    2.194     2.477      2.831
   clk_core  11644 flops         typ     1.322     1.503      1.718
   clk_core  11644 flops         fast    0.908     1.032      1.188
   clk_core  14 SRAM clock pins  slow    1.185     1.630      1.835
   clk_core  14 SRAM clock pins  typ     0.710     0.977      1.095
   clk_core  14 SRAM clock pins  fast    0.481     0.670      0.750
   hclk      100 flops           slow    0.477     0.485      0.493
   hclk      100 flops           typ     0.294     0.301      0.307
   hclk      100 flops           fast    0.198     0.204      0.209
   ========  ==================  ======  ========  =========  ========

The delays come from the routed wires, extracted per corner with the
capacitance scaled as sign-off scales it (1.12 slow, 1.00 typical, 0.88 fast).
The SRAMs have Liberty models at each of the three corners, so these figures
rest on no typical-only model.

Port budgets
------------

A budget counts from the port clock's mean arrival at the block's flops,
which is the Mean column of the flops in the table above. The input
delay is the part of the cycle used outside the block before an input pin,
and the output delay the part used outside after an output pin. Every minimum
delay is 0 ns. Each port is timed with an ``sg13g2_buf_4`` driving it and a
20 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - Channel command and status
     - ``cmd<c>_*``, ``sts<c>_*``
     - ``clk_core``
     - 3.1
     - 3.5
   * - Host write stream and read-back
     - ``wr_*``, ``rb_*``
     - ``clk_core``
     - 3.5
     - 3.5
   * - Parity output
     - ``par_*``
     - ``clk_core``
     - 3.9
     - 3.9
   * - AXI4 buffer read port
     - ``axi_*``
     - ``clk_core``
     - 4.3
     - 3.9
   * - AHB-Lite and interrupt
     - ``ahb_*``, ``irq``
     - ``hclk``
     - 5.0
     - 5.0
   * - Scan data
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 2.0
     - 2.0
   * - Scan enable
     - ``scan_en``
     - both
     - 2.0
     -

In shift mode both clocks run at 40 ns (25 MHz), and the same budgets hold
against them. ``test_mode`` has a zero input delay on both clocks and is held
by case analysis in each sign-off mode. The two resets have no budget. Their
paths to the reset synchronizers are bounded by one core period (8.695 ns),
with no hold check.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own clock and in the other one. Its minimum assertion is
100 ns (eight ``hclk`` cycles), alone or together, which covers both
synchronizers and the bridge between the clocks. The interface specification
gives the full behaviour in its section on clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Alone it does
   * - ``rst_core_n``
     - 100 ns
     - Clears every page, stripe, queue, counter and register of the core.
       South-edge valids and readies are low while it is low and for two
       ``clk_core`` cycles after it rises. The accumulators are then cleared
       (512 cycles) before the first stripe opens. An AHB-Lite access that
       starts during the reset ends with ERROR.
   * - ``hresetn``
     - 100 ns
     - Returns the AHB-Lite slave and the ``hclk`` half of the bridge to idle,
       with ``irq`` low. The core keeps working and keeps its registers. An
       access in flight may or may not have taken effect, so firmware repeats
       it.

The channel data-path block, the host write source and the AXI4 buffer run on
``clk_core`` and share ``rst_core_n`` with Monohull-PVR. A status, read-back
beat, host beat or R beat of a transfer that started before a core reset must
not arrive after it, because a new page can reuse a tag straight after the
reset.

The AHB-Lite master starts no transfer to the block before the second rising
``hclk`` edge after ``hresetn`` rises. A master released by the same
synchronized reset meets this.

Power
-----

The block's supply pins are its TopMetal1 straps of ``VDD`` and ``VSS``. They
run upright over the core, 2.2 um wide, with a strap of each net every 75.6 um
and the ``VDD`` strap 37.8 um east of its ``VSS`` strap. Below them the grid
has Metal1 rails on every row and Metal5 straps of 0.84 um that alternate
every 15.12 um.

.. table:: TopMetal1 supply straps, centres and the height that every strap covers (run AA's final database, flow of commit 18d5b8b)

   ===  ======  ==========  ==========  ============  ===========  ===========  =========
   Net  Straps  Width (um)  Pitch (um)  First x (um)  Last x (um)  y from (um)  y to (um)
   ===  ======  ==========  ==========  ============  ===========  ===========  =========
   VDD  31      2.20        75.60       137.00        2405.01      30.02        1546.24
   VSS  32      2.20        75.60       99.20         2442.80      29.61        1546.24
   ===  ======  ==========  ==========  ============  ===========  ===========  =========

The chip must connect every TopMetal1 strap of both nets. Its own TopMetal2
supply straps cross the block at intervals over the straps' whole height, and
each lands a TopVia2 on every strap of its net that it crosses. Sign-off
judges the static drop with a source at every TopMetal1 supply pin and the
power of a simulated workload at the typical corner. The first full pass (run
record "Route 4: the first full pass to GDS and sign-off", on the earlier
floorplan with the array at the bottom of the core) gave 67.2 mW and a drop of
0.151% (1.8 mV), against the specification's limit of 3% per rail. The SRAMs'
share of that power comes from their typical Liberty models, so both figures
are estimates. The chip's own drop down to the straps adds to the block's.

If the chip fed fewer straps, the drop would rise. We estimated it with
``scripts/ir_estimate.py`` (``make ir-estimate``) from the block's current and
the kit's sheet resistances in its technology LEF (Metal1 0.135, Metal5 0.103
and TopMetal1 0.021 ohm/sq). It takes the 67.2 mW above as 56.0 mA at 1.2 V,
spread evenly over the core, and adds three parts. The local part is the
sign-off figure, scaled with the current that each fed strap carries, and it
stands for the via stacks and rails beside a strap. The lateral part is the
drop across the Metal1 rails and Metal5 straps between two fed straps, taken
together as one sheet of 1.43 ohm/sq. The strap part is the drop along a strap
(9.55 ohm/mm) that is fed only at its ends. The first row is therefore the
sign-off figure. Scaling the whole sign-off figure is pessimistic, since not
all of it grows with the strap current.

.. table:: Static drop of one rail by the straps that the chip feeds, our own estimate from ``make ir-estimate``

   =========================  ============  ==========  ============  ==========  =========  ========
   Straps fed                 Fed along     Local (mV)  Lateral (mV)  Strap (mV)  Drop (mV)  Drop (%)
   =========================  ============  ==========  ============  ==========  =========  ========
   every strap                whole length  1.81        0.02          0.00        1.8        0.15
   every strap                both ends     1.81        0.02          3.16        5.0        0.42
   every strap                one end       1.81        0.02          12.63       14.5       1.20
   every other strap          whole length  3.62        0.06          0.00        3.7        0.31
   every other strap          both ends     3.62        0.06          6.31        10.0       0.83
   every other strap          one end       3.62        0.06          25.26       28.9       2.41
   west and east straps only  whole length  29.07       13.98         0.00        43.0       3.59
   =========================  ============  ==========  ============  ==========  =========  ========

Feeding every other strap, or feeding the straps only at their ends, keeps the
block within its limit, though one end alone leaves little for the chip's own
drop. Feeding only the westernmost and easternmost straps would exceed 3%, and
each of those straps would then carry 28 mA, close to the 33 mA that the kit's
DC limit (15 mA/um) allows in a 2.2 um TopMetal1 strap.

Routing over the block
----------------------

TopMetal2 holds nothing of the block and is free for the chip. On Metal5 one
track in four is kept free over the whole die for the chip's own wires. Metal5
tracks run east to west every 0.42 um from the die's lower edge, and the
reserved ones have index 3 mod 4, at y = 1.26 + 1.68k um. The core's lower
edge is 72 tracks above the die's, so the index is the same counted from
either edge, and the first reserved track inside the core is at 31.50 um. The block keeps its Metal5 shapes at the kit's spacing from a
minimum-width wire (0.20 um) on each reserved track, so a chip wire there must
have minimum width. Run M's final database passes that check (``make
check-layout``: no shape on a reserved track and none closer than the kit's
spacing); the routed database of the first full pass had 913 signal wires
there.

.. table:: Reserved tracks (run AA's final database, flow of commit 18d5b8b)

   ======  ==========  =====  ============  ===========  ======  ==============  ===============
   Layer   Pitch (um)  Every  First y (um)  Last y (um)  Tracks  Index from die  Index from core
   ======  ==========  =====  ============  ===========  ======  ==============  ===============
   Metal5  0.42        4      1.26          1563.66      931     3               3
   ======  ==========  =====  ============  ===========  ======  ==============  ===============

Channel data-path block
-----------------------

* It returns each status with the tag of its command, and one read-back page
  for each pass status, whose first beat is presented no earlier than the
  cycle in which the block takes that status. The block reports any other
  read-back as ``UNEXPECTED_READBACK``.
* It stores a parity stream in the buffer under the handle of the parity
  command that came before it, and starts programming the parity page only
  after it has stored the ``par_last`` beat.
* It can hold ``par_ready`` low at any time without holding back read-back.

Firmware
--------

After power-up firmware clears the bad-block map (and writes the factory bad
blocks), fills each channel's free list and the parity handle pool, and then
sets ``CONTROL.ENABLE``. It reads a completed stripe's member-table rows before
it writes ``COMPLETION_ACK``, since the acknowledge frees the sequence number
and the rows with it. A handle reported with ``RETRY_LIMIT`` or ``FRAME_EARLY``
is free for reuse when the report is read.

Test
----

The block has full scan in eight chains, stitched by location after global
placement, so their lengths and order follow the placement. Each chain stays
in one clock domain. The scan-chain file of the hand-off gives every chain's
flops in order. The lengths below are from the scan stitch stage of the build
that made run AA's final database, whose scan shift run saw the same lengths.

=====  ============  ===============  ================  =====
Chain  Clock         Scan in          Scan out          Flops
=====  ============  ===============  ================  =====
0      ``clk_core``  ``scan_in[0]``   ``scan_out[0]``   1,663
1      ``clk_core``  ``scan_in[1]``   ``scan_out[1]``   1,666
2      ``clk_core``  ``scan_in[2]``   ``scan_out[2]``   1,663
3      ``clk_core``  ``scan_in[3]``   ``scan_out[3]``   1,663
4      ``clk_core``  ``scan_in[4]``   ``scan_out[4]``   1,663
5      ``clk_core``  ``scan_in[5]``   ``scan_out[5]``   1,663
6      ``clk_core``  ``scan_in[6]``   ``scan_out[6]``   1,663
7      ``hclk``      ``scan_in[7]``   ``scan_out[7]``   100
=====  ============  ===============  ================  =====

Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high.
The tester sets ``test_mode`` with both clocks stopped and keeps it steady for
the whole test. When it is high, the reset synchronizers are bypassed, the
clock gates are open and the SRAM enables are low. ``scan_en`` is timed on
both clocks with 2.0 ns of input delay, and the tester drives it toward each
domain on that domain's clock.

Hand-off
--------

``make views`` builds the hand-off views from the final database into
``build/flow/views/``:

* GDS of the final layout (``monohull_pvr.gds``).
* LEF abstract with the pins above, the TopMetal1 straps as supply pins and
  obstructions that leave the reserved Metal5 tracks and TopMetal2 open
  (``monohull_pvr.lef``).
* Liberty timing models of the functional mode at the slow, typical and fast
  corners (``monohull_pvr_<corner>.lib``).
* The scan-inserted netlist without and with supply pins (``monohull_pvr.v``,
  ``monohull_pvr_pg.v``) and the scan chains (``monohull_pvr_scan_chains.json``).
* SPEF for each extraction corner (``monohull_pvr_<corner>.spef``).
* SDC of the ``func`` and ``shift`` modes at the block's ports
  (``monohull_pvr_func.sdc``, ``monohull_pvr_shift.sdc``).

The GDS, LEF, netlists and SDC do not depend on a corner. The others are made
at these corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Views and figures
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - Liberty, SPEF with 12% more capacitance than nominal
   * - ``typ_1p20V_25C``
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - Liberty, SPEF at nominal, power and static drop (estimates)
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - Liberty, SPEF with 12% less capacitance than nominal

The SRAMs' fast Liberty is characterized at -55 C, so the fast view pairs it
with cells at -40 C. Power and the static drop rest on the typical corner
alone and on the SRAMs' Liberty power, and are estimates for that reason.
