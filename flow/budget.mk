# Routing budget of the floorplan, counted from the RTL's hierarchy and the placed database

BUDGET_ODB   ?= $(FLOW_BUILD)/3_3_place.odb
BUDGET_BUILD ?= build/budget

.PHONY: routing-budget routing-budget-negative

routing-budget: $(BUDGET_ODB) scripts/routing_budget.py scripts/floorplan_geometry.py
	python3 scripts/routing_budget.py --odb $(BUDGET_ODB) --work $(BUDGET_BUILD) \
	  --rst $(BUDGET_BUILD)/routing_budget.rst

# The budget must reject a floorplan whose accumulator columns stand 4 um apart, where
# the column gap's line must show fewer than 100 tracks, and one whose member table stands
# below the north end of its corridor.
routing-budget-negative: $(BUDGET_ODB) scripts/routing_budget.py scripts/floorplan_geometry.py \
                         tests/cases/budget_narrow_gap.tcl tests/cases/table_lowered.tcl
	@mkdir -p $(BUDGET_BUILD)/tests
	BUDGET_ODB=$(BUDGET_ODB) BUDGET_CASE_ODB=$(BUDGET_BUILD)/tests/narrow_gap.odb \
	  openroad -no_init -exit -threads 4 tests/cases/budget_narrow_gap.tcl \
	  > $(BUDGET_BUILD)/tests/narrow_gap.make.log 2>&1 || { cat $(BUDGET_BUILD)/tests/narrow_gap.make.log; exit 1; }
	if python3 scripts/routing_budget.py --odb $(BUDGET_BUILD)/tests/narrow_gap.odb \
	  --work $(BUDGET_BUILD)/tests > $(BUDGET_BUILD)/tests/narrow_gap.log 2>&1; then \
	  echo "routing budget passed a 4 um column gap"; exit 1; fi
	grep -E '^FAIL budget/column gap demand [0-9]+ is [0-9.]+% of [0-9]{1,2} tracks' $(BUDGET_BUILD)/tests/narrow_gap.log
	openroad -no_init -exit -threads 4 tests/cases/table_lowered.tcl \
	  > $(BUDGET_BUILD)/tests/table_lowered.make.log 2>&1 || { cat $(BUDGET_BUILD)/tests/table_lowered.make.log; exit 1; }
	if python3 scripts/routing_budget.py --odb $(FLOW_BUILD)/tests/table_lowered.odb \
	  --work $(BUDGET_BUILD)/tests > $(BUDGET_BUILD)/tests/table_lowered.log 2>&1; then \
	  echo "routing budget passed a lowered member table"; exit 1; fi
	grep '^FAIL geometry/table ' $(BUDGET_BUILD)/tests/table_lowered.log
