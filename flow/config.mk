# Monohull-PVR flow settings, read by ORFS for synthesis and by flow.mk for the own stages

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME     = monohull_pvr
export DESIGN_NICKNAME = monohull_pvr
export PLATFORM        = ihp-sg13g2
export VERILOG_FILES  ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE        = $(PROJECT_DIR)/constraints/monohull_pvr.sdc
export SCAN_SDC_FILE   = $(PROJECT_DIR)/constraints/scan.sdc
export TEST_SDC_FILE   = $(PROJECT_DIR)/constraints/test_controls.sdc

# kit views, SRAMs from the kit's own SRAM folder; the kit's root is the machine's
# PDK_ROOT, or its install folder where the environment does not give one
export PDK_ROOT ?= /opt/pdk
KIT_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF        = $(KIT_DIR)/lef/sg13g2_tech.lef
export SC_LEF          = $(KIT_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# cells that synthesis and repair must not pick
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export NUM_CORES             = 8
export ABC_AREA              = 1
export REMOVE_ABC_BUFFERS    = 1

# The SDC sets its periods through variables, which the platform's period reader can't follow.
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 1.6
export CORE_WIDTH        = 2425.44
export CORE_HEIGHT       = 1515.78
export CORE_MARGIN_X     = 39.36
export CORE_MARGIN_SOUTH = 30.24
export CORE_MARGIN_NORTH = 18.90
export MACRO_KEEPOUT     = 10
export ROW_CHANNEL       = 80
export COLUMN_GAP        = 130
# the register port's pocket under the north edge's pins, above the bad-block map
export REGISTER_POCKET   = 75.60

# routing layers and reserved tracks
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export RESERVED_LAYER     = Metal5
export RESERVED_PITCH     = 0.42
export RESERVED_EVERY     = 4
export RESERVED_INDEX     = 3

# placement
# The clock tree, hold buffers and diodes land after global placement and add about 15%
# to the cell area, so global placement spreads to 0.50 and the band ends at about 0.65.
export PLACE_DENSITY   = 0.50
export PAD_SITES       = 1
export PAD_MIN_INPUTS  = 4
# clock gates and clock buffers: free sites on each side (see pad_clock_cells)
export CLOCK_PAD_SITES = 2

# scan
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_HCLK = 1

# clock tree
# With buf_8 and buf_16 offered, the tree builder made all 3,091 clock buffers buf_16
# (140,000 um2, most of what the tree stage adds), and piled them beside the clock gates,
# where the detailed router's last violations stood. buf_4 and buf_8, with a buf_8 root,
# give the same tree at 70,000 um2 less and within 0.12 ns of its setup slack.
export CTS_ROOT_BUF         = sg13g2_buf_8
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 300
export HOLD_MARGIN          = 0.05

# routing
export CLOCK_LAYERS      = Metal4-Metal5
# Stronger adjustments (0.50 on Metal2, 0.35 on Metal3) would leave the column gap 221 nets
# against 399 tracks (55%), over the floorplan's routing budget of one half
# (runs/route_07_clock_buffer_piles.rst), and Metal3 at 0.35 alone sent the band's traffic
# round the member table, 8.65 m of wire and -8.2 ns (runs/route_08_map_crossing.rst).
export LAYER_ADJUSTMENTS = Metal2 0.30 Metal3 0.20 Metal4 0.10 Metal5 0.10 TopMetal1 0.0
export ANTENNA_DIODE     = sg13g2_antennanp
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The specification asks for 0.10 ns of SRAM clock lead on the final layout. The tree stage
# picks nets with 0.25 ns, so that routing may shift the arrivals by 0.15 ns.
export SRAM_CLOCK_LEAD      = 0.25
# Longest wire from a clock net to an SRAM clock pin or to the next buffer on its way, and
# the delay the hookup counts for each such buffer at the slow and fast corners, a little
# over the 0.14 to 0.17 ns and 0.06 to 0.07 ns that the chains took on placement parasitics
export SRAM_CLOCK_REACH        = 150
export SRAM_CLOCK_BUFFER_DELAY = 0.18 0.075

# ECO stage: clock sinks slower than this at the slow corner get the strongest buffer as
# their driver (sign-off's limit is 150 ps at the typical corner, about 0.206 ns slow on
# run L's final database), and antenna rounds after its route, at most
export CLOCK_SINK_SLEW_SLOW = 0.18
export CLOCK_STRONG_BUF     = sg13g2_buf_16
export ANTENNA_ROUNDS       = 3
# SRAM clock lead that the ECO stage restores on the routed database: the specification's
# 0.10 ns and 0.05 ns for the wire of a new connection
export SRAM_CLOCK_ECO_LEAD  = 0.15
# Slack that the ECO stage's timing repair aims for, past zero, because the antenna rounds
# and the trunk nets' fresh routes after it move clock arrivals (run M: -0.008 ns setup
# and -0.031 ns hold after a repair to 0 and 0.05 ns)
export ECO_SETUP_MARGIN     = 0.10
export ECO_HOLD_MARGIN      = 0.10
# A net whose global-route guides span, as a half perimeter, more than twice its pins'
# span plus this many um counts as detoured; the ECO stage routes such nets directly. Run
# T's routed database has one such net (guides 1,817 um for pins 671 um apart), its first
# ECO round sixteen, fifteen of them new (route 14).
export DETOUR_SLACK         = 200
# Buffers that the ECO stage puts at a driver that no stronger cell of its family clears,
# weakest first
export ECO_BUFFERS          = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Detailed-route passes in the route and ECO stages, at most; the router stops once clean
export ROUTE_ITERATIONS     = 64
export ECO_ROUTE_ITERATIONS = 64
# Threads of the detailed router in the route and ECO stages. The router's result depends on
# its thread count, so it is pinned here; the other stages keep NUM_CORES.
export ROUTE_THREADS        = 12
