# Monohull-PVR build: bench, model checking, physical flow and sign-off

SIGNOFF_CONFIG = signoff/monohull_pvr.toml
JOBS          ?= 8

.PHONY: all ci bench mutants coverage early picture

all: ci

include flow/flow.mk
include model/model.mk

# CI: lock, design, bench, mutants and coverage, the flow through placement,
# the early sign-off run on the placed database and the floorplan check
ci:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
	$(MAKE) ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_BUILD)/3_3_place.odb

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_BUILD)/3_3_place.odb

# layout pictures of the placed block, committed as doc/placed.png and, with its five
# worst setup paths drawn in red, doc/placed_paths.png
picture: $(FLOW_BUILD)/3_3_place.odb scripts/write_def.tcl scripts/worst_paths.tcl scripts/layout_picture.py
	$(OPENROAD) -log $(FLOW_BUILD)/logs/write_def.log scripts/write_def.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/worst_paths.log scripts/worst_paths.tcl
	klayout -b -r scripts/layout_picture.py -rd def=$(FLOW_BUILD)/3_3_place.def -rd png=doc/placed.png
	klayout -b -r scripts/layout_picture.py -rd def=$(FLOW_BUILD)/3_3_place.def -rd png=doc/placed_paths.png \
	  -rd paths=$(FLOW_BUILD)/reports/worst_paths.txt
