# Monohull-PVR physical flow, from synthesis to the placed database

FLOW_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
include $(FLOW_CONFIG)

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD  = build/flow
ORFS_WORK   = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULT = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_MAKE   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME)
OPENROAD    = openroad -no_init -exit -threads $(NUM_CORES)

# Each stage reads the database of the one before and logs its run time.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	/usr/bin/time -f '$(1) %e s %M kB' -o $(FLOW_BUILD)/logs/$(1).time \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/$(1).tcl
	@cat $(FLOW_BUILD)/logs/$(1).time
endef

# A stage that runs a shared script under a name of its own, with the settings in $(3)
define run_stage_as
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(3) /usr/bin/time -f '$(1) %e s %M kB' -o $(FLOW_BUILD)/logs/$(1).time \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/$(2).tcl
	@cat $(FLOW_BUILD)/logs/$(1).time
endef

export FLOW_BUILD KIT_DIR

# A stage is redone when the content of its inputs changes, not their dates, so a
# fresh checkout over a kept build folder redoes only what changed. Each stage
# depends on a stamp of its scripts' checksums and of the settings that it reads,
# rewritten only when they differ. Paths inside the checkout count from its root, so the
# same content gives the same stamp wherever the checkout lies; a missing input stops it.
STAMPS = $(FLOW_BUILD)/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sums=$$$$(cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(2))) || exit 1; \
	 { echo "$$$$sums"; echo '$(subst $(PROJECT_DIR)/,,$(foreach v,$(3),$(v)=$($(v))))'; } \
	 | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LIB_VARS = SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS
COMMON   = flow/common.tcl $(SDC_FILE) $(SCAN_SDC_FILE) $(TEST_SDC_FILE)

$(eval $(call content_stamp,synth,design.json $(VERILOG_FILES) $(SDC_FILE),DESIGN_NAME PLATFORM $(LIB_VARS) ABC_AREA REMOVE_ABC_BUFFERS ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LEFS))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(COMMON),$(LIB_VARS) TECH_LEF SC_LEF ADDITIONAL_LEFS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_SOUTH CORE_MARGIN_NORTH REMOVE_ABC_BUFFERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RESERVED_LAYER RESERVED_PITCH RESERVED_EVERY RESERVED_INDEX))
$(eval $(call content_stamp,scan_replace,flow/scan_replace.tcl $(COMMON),$(LIB_VARS) SCAN_CHAINS_CORE SCAN_CHAINS_HCLK))
$(eval $(call content_stamp,pins,flow/pins.tcl $(COMMON),$(LIB_VARS)))
$(eval $(call content_stamp,macros,flow/macros.tcl $(COMMON),$(LIB_VARS) MACRO_KEEPOUT ROW_CHANNEL COLUMN_GAP REGISTER_POCKET))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(COMMON),$(LIB_VARS) RESERVED_PITCH))
$(eval $(call content_stamp,global_place,flow/global_place.tcl $(COMMON),$(LIB_VARS) PLACE_DENSITY PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES))
$(eval $(call content_stamp,scan_stitch,flow/scan_stitch.tcl flow/scan_hops.tcl $(COMMON),$(LIB_VARS) SCAN_CHAINS_CORE SCAN_CHAINS_HCLK))
$(eval $(call content_stamp,detail_place,flow/detail_place.tcl $(COMMON),$(LIB_VARS) PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES))
$(eval $(call content_stamp,clock_tree,flow/clock_tree.tcl flow/sram_clock.tcl $(COMMON),$(LIB_VARS) PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE HOLD_MARGIN SRAM_CLOCK_LEAD SRAM_CLOCK_REACH SRAM_CLOCK_BUFFER_DELAY))
$(eval $(call content_stamp,route_repair,flow/route_repair.tcl $(COMMON),$(LIB_VARS) PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS LAYER_ADJUSTMENTS HOLD_MARGIN))
$(eval $(call content_stamp,global_route,flow/global_route.tcl $(COMMON),$(LIB_VARS) PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS LAYER_ADJUSTMENTS ANTENNA_DIODE FILL_CELLS))
$(eval $(call content_stamp,detail_route,flow/detail_route.tcl $(COMMON),$(LIB_VARS) PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES RESERVED_LAYER RESERVED_PITCH RESERVED_EVERY RESERVED_INDEX ROUTE_ITERATIONS ROUTE_THREADS))
$(eval $(call content_stamp,route_antenna,flow/route_antenna.tcl flow/route_rounds.tcl $(COMMON),$(LIB_VARS) PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS ROUTE_ITERATIONS ROUTE_THREADS ANTENNA_DIODE FILL_CELLS ANTENNA_ROUNDS))
$(eval $(call content_stamp,eco_extract,flow/eco_extract.tcl $(COMMON),$(LIB_VARS)))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/eco_steps.tcl flow/route_rounds.tcl flow/sram_clock.tcl $(COMMON),$(LIB_VARS) PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES FILL_CELLS ECO_ROUTE_ITERATIONS ROUTE_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS CLOCK_SINK_SLEW_SLOW CLOCK_STRONG_BUF SRAM_CLOCK_ECO_LEAD SRAM_CLOCK_REACH SRAM_CLOCK_BUFFER_DELAY CTS_ROOT_BUF CTS_CLUSTER_SIZE ECO_SETUP_MARGIN ECO_HOLD_MARGIN DETOUR_SLACK ECO_BUFFERS))
$(eval $(call content_stamp,eco_antenna,flow/eco_antenna.tcl flow/route_rounds.tcl $(COMMON),$(LIB_VARS) PAD_SITES PAD_MIN_INPUTS CLOCK_PAD_SITES FILL_CELLS ECO_ROUTE_ITERATIONS ROUTE_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_ROUNDS ANTENNA_DIODE))
$(eval $(call content_stamp,final,flow/final.tcl flow/final_report.tcl flow/stream_gds.py $(COMMON),$(LIB_VARS) ADDITIONAL_GDS))

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place place-timing place-timing-negative cts route final ci-flow check-floorplan check-floorplan-negative scan-hops-negative clean-flow

synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@test -n "$(strip $(VERILOG_FILES))" || { echo "design.json lists no RTL files"; exit 1; }
	/usr/bin/time -f 'synth %e s %M kB' -o $(FLOW_BUILD)/logs/synth.time $(ORFS_MAKE) synth
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	@cat $(FLOW_BUILD)/logs/synth.time

floorplan: $(FLOW_BUILD)/2_5_pdn.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan)

$(FLOW_BUILD)/2_2_scan_replace.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(STAMPS)/scan_replace.sha
	$(call run_stage,scan_replace)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_scan_replace.odb $(STAMPS)/pins.sha
	$(call run_stage,pins)

$(FLOW_BUILD)/2_4_macros.odb: $(FLOW_BUILD)/2_3_pins.odb $(STAMPS)/macros.sha
	$(call run_stage,macros)

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/2_4_macros.odb $(STAMPS)/pdn.sha
	$(call run_stage,pdn)

place: $(FLOW_BUILD)/3_3_place.odb

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_5_pdn.odb $(STAMPS)/global_place.sha
	$(call run_stage,global_place)

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb $(STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch)

$(FLOW_BUILD)/3_3_place.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb $(STAMPS)/detail_place.sha
	$(call run_stage,detail_place)

# clock tree, routing, ECO and the final database
cts: $(FLOW_BUILD)/4_1_cts.odb
route: $(FLOW_BUILD)/5_2_route.odb
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_3_place.odb $(STAMPS)/clock_tree.sha
	$(call run_stage,clock_tree)

$(FLOW_BUILD)/5_0_route_repair.odb: $(FLOW_BUILD)/4_1_cts.odb $(STAMPS)/route_repair.sha
	$(call run_stage,route_repair)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_0_route_repair.odb $(STAMPS)/global_route.sha
	$(call run_stage,global_route)

$(FLOW_BUILD)/5_2_drt.odb: $(FLOW_BUILD)/5_1_grt.odb $(STAMPS)/detail_route.sha
	$(call run_stage,detail_route)
	grep -E 'DRT-0194|DRT-0195|DRT-0199' $(FLOW_BUILD)/logs/detail_route.log > $(FLOW_BUILD)/reports/route_iterations.txt

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_drt.odb $(STAMPS)/route_antenna.sha
	$(call run_stage,route_antenna)

# Four ECO rounds, each reading its database's parasitics from a session of its own: the
# first on the routed database, each later one on the one before's result. A round that
# finds nothing to repair writes its database unchanged. A round's repair cannot see the
# wires of the clock nets that its own clock session changes: in run X the second round
# split a clock net, and the final database missed hold by 0.012 ns (fast) on a flop
# whose clock the split had made 0.24 ns later. So each round repairs what the round
# before changed once it is extracted, and the last round changes no clock net: its
# clock-sink limit lies above any slew (CLOCK_SINK_SLEW_SLOW=100 ns), so it swaps and
# splits nothing, and only the timing and electrical repair and the direct route of
# detoured nets remain. Run Y's third round still split two clock nets (slow sinks up to
# 0.192 ns), which is why a fourth round follows it.
# One round: SOURCE database, RESULT database (the detailed route's is RESULT_route), the
# round's NAME for logs and reports, and variables set for that round alone.
define eco_round
$(FLOW_BUILD)/$(1)_slow.spef: $(FLOW_BUILD)/$(1).odb $(STAMPS)/eco_extract.sha
	$$(call run_stage_as,$(3)_extract,eco_extract,ECO_SOURCE=$(1) ECO_NAME=$(3))

$(FLOW_BUILD)/$(2)_route.odb: $(FLOW_BUILD)/$(1).odb $(FLOW_BUILD)/$(1)_slow.spef $(STAMPS)/eco.sha
	$$(call run_stage_as,$(3),eco,ECO_SOURCE=$(1) ECO_ROUTED=$(2)_route ECO_NAME=$(3)$(4))

$(FLOW_BUILD)/$(2).odb: $(FLOW_BUILD)/$(2)_route.odb $(STAMPS)/eco_antenna.sha
	$$(call run_stage_as,$(3)_antenna,eco_antenna,ECO_ROUTED=$(2)_route ECO_RESULT=$(2) ECO_NAME=$(3))
endef
$(eval $(call eco_round,5_2_route,5_3_eco,eco,))
$(eval $(call eco_round,5_3_eco,5_4_eco2,eco2,))
$(eval $(call eco_round,5_4_eco2,5_5_eco3,eco3,))
$(eval $(call eco_round,5_5_eco3,5_6_eco4,eco4, CLOCK_SINK_SLEW_SLOW=100))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_6_eco4.odb $(STAMPS)/final.sha
	$(call run_stage,final)
	$(call run_stage,final_report)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	klayout -b -r flow/stream_gds.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds=$@ \
	  -rd lyt=$(KIT_DIR)/sg13g2.lyt -rd top=$(DESIGN_NAME) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(KIT_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" \
	  > $(FLOW_BUILD)/logs/stream_gds.log 2>&1 || { cat $(FLOW_BUILD)/logs/stream_gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/stream_gds.log

check-floorplan: $(FLOW_BUILD)/3_3_place.odb scripts/check_floorplan.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The check must reject a placed design whose accumulator macro is mirrored, and one whose
# member table stands below the north end of its corridor.
check-floorplan-negative: $(FLOW_BUILD)/3_3_place.odb scripts/check_floorplan.tcl tests/cases/macro_flipped.tcl \
                          tests/cases/table_lowered.tcl
	$(OPENROAD) tests/cases/macro_flipped.tcl
	if CHECK_ODB=$(FLOW_BUILD)/tests/macro_flipped.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/tests/macro_flipped.log 2>&1; then \
	  echo "check_floorplan passed a mirrored macro"; exit 1; fi
	grep '^FAIL macros/orientation/u_parity.u_acc1.u_hi.u_macro' $(FLOW_BUILD)/tests/macro_flipped.log
	grep '^FAIL macros/pins_south/u_parity.u_acc1.u_hi.u_macro' $(FLOW_BUILD)/tests/macro_flipped.log
	$(OPENROAD) tests/cases/table_lowered.tcl
	if CHECK_ODB=$(FLOW_BUILD)/tests/table_lowered.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/tests/table_lowered.log 2>&1; then \
	  echo "check_floorplan passed a lowered member table"; exit 1; fi
	grep '^FAIL arrangement/corridor_north/u_member_table' $(FLOW_BUILD)/tests/table_lowered.log

# The stitch's hop check must stop a chain that hops across a macro from a flop that drives
# a macro pin.
scan-hops-negative: $(FLOW_BUILD)/3_2_scan_stitch.odb flow/scan_hops.tcl tests/cases/scan_hop_macro.tcl
	@mkdir -p $(FLOW_BUILD)/tests
	if $(OPENROAD) tests/cases/scan_hop_macro.tcl > $(FLOW_BUILD)/tests/scan_hop_macro.log 2>&1; then \
	  echo "the hop check passed a hop across a macro from a macro pin's net"; exit 1; fi
	grep '^hop across a macro on a net that reaches a macro pin: ' $(FLOW_BUILD)/tests/scan_hop_macro.txt
	grep 'scan hops across a macro start on nets that reach a macro pin' $(FLOW_BUILD)/tests/scan_hop_macro.log

# Placed setup and hold in each sign-off mode, read through the strict constraint reader
place-timing: $(FLOW_BUILD)/3_3_place.odb flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	PVR_MODE=func MODE_SDC=constraints/func.sdc $(OPENROAD) -log $(FLOW_BUILD)/logs/report_timing_func.log flow/report_timing.tcl
	PVR_MODE=shift MODE_SDC=constraints/shift.sdc $(OPENROAD) -log $(FLOW_BUILD)/logs/report_timing_shift.log flow/report_timing.tcl
	@cat $(FLOW_BUILD)/reports/place_timing_func.txt $(FLOW_BUILD)/reports/place_timing_shift.txt

# The reader must stop on a mode file that names a port the design does not have.
place-timing-negative: $(FLOW_BUILD)/3_3_place.odb flow/report_timing.tcl tests/cases/mode_missing_port.sdc
	@mkdir -p $(FLOW_BUILD)/tests
	if PVR_MODE=func MODE_SDC=tests/cases/mode_missing_port.sdc $(OPENROAD) flow/report_timing.tcl \
	  > $(FLOW_BUILD)/tests/mode_missing_port.log 2>&1; then \
	  echo "placed timing read a mode file that names a missing port"; exit 1; fi
	grep 'mode_missing_port.sdc names objects that do not exist' $(FLOW_BUILD)/tests/mode_missing_port.log
	grep "port 'scan_enable' not found" $(FLOW_BUILD)/tests/mode_missing_port.log

ci-flow: check-floorplan check-floorplan-negative routing-budget routing-budget-negative scan-hops-negative \
         place-timing place-timing-negative

clean-flow:
	rm -rf $(FLOW_BUILD)
