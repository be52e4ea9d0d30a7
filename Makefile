# Demapper build

BLOCK ?= mld
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/$(BLOCK)
LOGS := $(BUILD)/logs
TIMING_DRIVEN ?= 1
SIGNOFF_CORES ?= 6

export BLOCK THREADS FLOW_HOME TIMING_DRIVEN
export BUILD_DIR := $(BUILD)
export TMPDIR ?= /tmp

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all model cases-check bench synth floorplan global-place scan place cts route-global route eco-global eco eco-vt final gds ci ci-place \
  ci-bench ci-early check-pins scan-check-final check-floorplan scan-check reset-check clock-check clock-check-final picture \
  bumps bumps-check port-inside-final check-final signoff project-checks clean FORCE

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

all: place

# Reference model and its case files
model:
	cd model && python3 test_model.py

cases-check:
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases
	@echo "cases-check: committed cases equal the generator's output"

# Testbench, coverage and mutants under sign-off
bench:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/$(BLOCK).bench

# Proofs behind the surviving mutants
# A proof passes only on sby's closing DONE (PASS) line or on the SAT pass's SUCCESS line, so an error, a crash or
# a missing tool fails the target. Every proof runs even after another has failed.
FORMAL := $(BUILD)/formal
FORMAL_SBY := tone_buffer min_tree
.PHONY: formal

formal:
	mkdir -p $(FORMAL)
	@failed=0; \
	for proof in $(FORMAL_SBY); do \
	  echo "formal: proving $$proof"; \
	  sby -f -d $(FORMAL)/$$proof formal/$$proof.sby > $(FORMAL)/$$proof.log 2>&1 || true; \
	  status=$$(tail -n 1 $(FORMAL)/$$proof.log); \
	  echo "$$status"; \
	  case "$$status" in *"DONE (PASS, rc=0)") ;; *) echo "formal: $$proof FAILED"; failed=1 ;; esac; \
	done; \
	for proof in lane_level within_radius; do \
	  echo "formal: proving $$proof"; \
	  if yosys -q -l $(FORMAL)/$$proof.log -s formal/$$proof.ys > /dev/null 2>&1 && \
	    grep "SAT proof finished - no model found: SUCCESS!" $(FORMAL)/$$proof.log; then :; \
	  else echo "formal: $$proof FAILED"; failed=1; fi; \
	done; \
	exit $$failed

# Stage inputs
RTL := $(sort $(wildcard rtl/*.sv))
LIB := flow/lib/common.tcl flow/$(BLOCK)/setup.tcl
SYNTH_INPUTS := $(RTL) design.json flow/lib/synth.tcl flow/$(BLOCK)/setup.tcl
FLOORPLAN_INPUTS := $(BUILD)/synth/$(BLOCK).v $(LIB) flow/lib/floorplan.tcl flow/lib/scan_swap.tcl \
  flow/$(BLOCK)/floorplan.tcl flow/lib/pins.tcl flow/$(BLOCK)/pins.cfg flow/lib/pdn.tcl
GLOBAL_PLACE_INPUTS := $(BUILD)/floorplan.odb $(LIB) flow/lib/global_place.tcl constraints/$(BLOCK)_func.sdc
SCAN_INPUTS := $(BUILD)/global_place.odb $(LIB) flow/lib/scan.tcl flow/lib/scan_stitch.tcl
PLACE_INPUTS := $(BUILD)/scan.odb $(LIB) flow/lib/place.tcl constraints/$(BLOCK)_func.sdc
CTS_INPUTS := $(BUILD)/place.odb $(LIB) flow/lib/cts.tcl flow/$(BLOCK)/clock.tcl constraints/$(BLOCK)_func.sdc
ROUTE_GLOBAL_INPUTS := $(BUILD)/cts.odb $(LIB) flow/lib/route_global.tcl constraints/$(BLOCK)_func.sdc
ROUTE_INPUTS := $(BUILD)/route_global.odb $(LIB) flow/lib/route.tcl constraints/$(BLOCK)_func.sdc
ECO_GLOBAL_INPUTS := $(BUILD)/route.odb $(LIB) flow/lib/eco.tcl constraints/$(BLOCK)_func.sdc
ECO_INPUTS := $(BUILD)/eco_global.odb $(LIB) flow/lib/eco_route.tcl constraints/$(BLOCK)_func.sdc
ECO_VT_INPUTS := $(BUILD)/eco.odb $(BUILD)/route.odb $(LIB) flow/lib/eco_vt.tcl flow/lib/clock_gaps.tcl scripts/trunk_wires.py \
  constraints/$(BLOCK)_func.sdc
FINAL_INPUTS := $(BUILD)/eco_vt.odb $(LIB) flow/lib/final.tcl constraints/$(BLOCK)_func.sdc

# Write a stage's stamp
# The stamp holds the sha256 of the stage's inputs and its settings, and is
# rewritten only when they change, so that a stage reruns on new content and
# never on a new date alone.
define stamp
	@mkdir -p $(LOGS)
	@{ sha256sum $(2); echo "threads $(THREADS) $(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Synthesis
synth: $(BUILD)/synth/$(BLOCK).v

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth.stamp
	mkdir -p $(BUILD)/synth
	DESIGN=$(BLOCK) OUT=$(BUILD)/synth yosys -q -l $(LOGS)/synth.log -c flow/lib/synth.tcl

# Floorplan, scan flops, macros, pins, taps and power grid
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.stamp: $(BUILD)/synth/$(BLOCK).v FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/lib/floorplan.tcl

# Global placement
global-place: $(BUILD)/global_place.odb

$(BUILD)/global_place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$(GLOBAL_PLACE_INPUTS),timing_driven $(TIMING_DRIVEN))

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(OPENROAD) -log $(LOGS)/global_place.log flow/lib/global_place.tcl

# Scan chains, stitched by location
scan: $(BUILD)/scan.odb

$(BUILD)/scan.stamp: $(BUILD)/global_place.odb FORCE
	$(call stamp,$@,$(SCAN_INPUTS))

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(OPENROAD) -log $(LOGS)/scan.log flow/lib/scan.tcl

# Repair and detailed placement
place: $(BUILD)/place.odb

$(BUILD)/place.stamp: $(BUILD)/scan.odb FORCE
	$(call stamp,$@,$(PLACE_INPUTS))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(OPENROAD) -log $(LOGS)/place.log flow/lib/place.tcl

# Clock trunk, tree and timing repair
cts: $(BUILD)/cts.odb

$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$@,$(CTS_INPUTS))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) -log $(LOGS)/cts.log flow/lib/cts.tcl

# Global routing and repair
route-global: $(BUILD)/route_global.odb

$(BUILD)/route_global.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$@,$(ROUTE_GLOBAL_INPUTS))

$(BUILD)/route_global.odb: $(BUILD)/route_global.stamp
	$(OPENROAD) -log $(LOGS)/route_global.log flow/lib/route_global.tcl

# Detailed routing, in a session of its own
route: $(BUILD)/route.odb

$(BUILD)/route.stamp: $(BUILD)/route_global.odb FORCE
	$(call stamp,$@,$(ROUTE_INPUTS))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(OPENROAD) -log $(LOGS)/route.log flow/lib/route.tcl

# Timing ECO on the routed database: repairs and global route
eco-global: $(BUILD)/eco_global.odb

$(BUILD)/eco_global.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$@,$(ECO_GLOBAL_INPUTS))

$(BUILD)/eco_global.odb: $(BUILD)/eco_global.stamp
	$(OPENROAD) -log $(LOGS)/eco_global.log flow/lib/eco.tcl

# Timing ECO: detailed routing, in a session of its own
eco: $(BUILD)/eco.odb

$(BUILD)/eco.stamp: $(BUILD)/eco_global.odb FORCE
	$(call stamp,$@,$(ECO_INPUTS))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(OPENROAD) -log $(LOGS)/eco.log flow/lib/eco_route.tcl

# Threshold swap on the repaired database
eco-vt: $(BUILD)/eco_vt.odb

$(BUILD)/eco_vt.stamp: $(BUILD)/eco.odb FORCE
	$(call stamp,$@,$(ECO_VT_INPUTS))

$(BUILD)/eco_vt.odb: $(BUILD)/eco_vt.stamp
	$(OPENROAD) -log $(LOGS)/eco_vt.log flow/lib/eco_vt.tcl

$(BUILD)/eco_vt.spef: $(BUILD)/eco_vt.odb

# Fill, final views and the GDS
final: $(BUILD)/final/$(BLOCK).odb

gds: $(BUILD)/final/$(BLOCK).gds

$(BUILD)/final.stamp: $(BUILD)/eco_vt.odb FORCE
	$(call stamp,$@,$(FINAL_INPUTS))

$(BUILD)/final/$(BLOCK).odb: $(BUILD)/final.stamp
	$(OPENROAD) -log $(LOGS)/final.log flow/lib/final.tcl

$(BUILD)/final/$(BLOCK).gds: $(BUILD)/final/$(BLOCK).odb

# Clock insertion, skew and slew, after the tree and on the final layout
clock-check: $(BUILD)/cts.odb
	DATABASE=$< $(OPENROAD) scripts/clock_check.tcl

clock-check-final: $(BUILD)/final/$(BLOCK).odb
	DATABASE=$< $(OPENROAD) scripts/clock_check.tcl

# Bump feed points for the IR analysis, from the floorplan's grid
bumps: $(BUILD)/floorplan.odb
	DATABASE=$< OUTPUT=signoff/$(BLOCK).bumps.toml $(OPENROAD) scripts/bump_sources.tcl

bumps-check: $(BUILD)/floorplan.odb
	DATABASE=$< OUTPUT=$(BUILD)/bumps.toml $(OPENROAD) scripts/bump_sources.tcl
	diff signoff/$(BLOCK).bumps.toml $(BUILD)/bumps.toml
	@echo "bumps-check: committed feed points equal the generator's output"

# Project checks on a placed design
check-pins: $(BUILD)/place.odb
	DESIGN_FILE=$< $(OPENROAD) scripts/check_pin_match.tcl

check-floorplan: $(BUILD)/place.odb
	FLOORPLAN_DB=$(BUILD)/floorplan.odb PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Shift through every chain of the stitched netlist
scan-check: $(BUILD)/scan.odb
	NETLIST=$(BUILD)/scan/$(BLOCK).v CHAINS=$(BUILD)/scan/chains.txt tclsh scripts/scan_shift.tcl

# Shift through every chain of the final netlist, with the timing ECO's buffers
scan-check-final: $(BUILD)/final/$(BLOCK).odb
	NETLIST=$(BUILD)/final/$(BLOCK).v CHAINS=$(BUILD)/scan/chains.txt OUT=$(BUILD)/scan_shift_final tclsh scripts/scan_shift.tcl

# Four-state reset check on the RTL and the synthesized netlist
reset-check: $(BUILD)/synth/$(BLOCK).v
	tclsh scripts/reset_xcheck.tcl rtl
	NETLIST=$(BUILD)/synth/$(BLOCK).v tclsh scripts/reset_xcheck.tcl netlist

# Project checks on the final layout
port-inside-final: $(BUILD)/final/$(BLOCK).odb
	ODB=$< SPEF=$(BUILD)/eco_vt.spef CLOCK_TREE_BUILT=1 $(OPENROAD) scripts/port_inside.tcl

check-final: $(BUILD)/final/$(BLOCK).odb
	DESIGN_FILE=$< $(OPENROAD) scripts/check_pin_match.tcl
	FLOORPLAN_DB=$(BUILD)/floorplan.odb PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Hand-off views of the final layout
# Each corner's model and each mode's constraints are written in a session of their own; the three corners' sessions
# run side by side, and their output is shown in corner order once all have ended. The kit has one set of RC rules,
# so the one extraction is copied under each corner's name.
VIEWS ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF
.PHONY: views liberty-check check-views

views: $(BUILD)/final/$(BLOCK).odb $(BUILD)/eco_vt.spef
	mkdir -p $(VIEWS)/work
	VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/work/views.log flow/lib/views.tcl
	PIN_ORDER=$(VIEWS)/$(BLOCK).pins PIN_CONFIG=flow/$(BLOCK)/pins.cfg tclsh scripts/check_pin_order.tcl
	for mode in func shift; do \
	  MODE=$$mode VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/work/sdc_$$mode.log flow/lib/views_sdc.tcl; \
	done
	@failed=0; pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/work/model_$$corner.log flow/lib/views_corner.tcl \
	    > $(VIEWS)/work/model_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $(VIEW_CORNERS); do cat $(VIEWS)/work/model_$$corner.out; done; \
	if [ $$failed -ne 0 ]; then echo "views: a corner's model FAILED"; exit 1; fi
	for corner in $(VIEW_CORNERS); do cp $(BUILD)/eco_vt.spef $(VIEWS)/$(BLOCK)_$$corner.spef; done
	for mode in func shift; do \
	  MODE=$$mode VIEWS=$(VIEWS) sta -no_init -no_splash -exit flow/lib/views_readback.tcl; \
	done
	cp $(BUILD)/final/$(BLOCK).gds $(VIEWS)/$(BLOCK).gds
	@echo "views: written to $(VIEWS)"

# Each corner's model against the macro's own timing
# The three corners run side by side, each with a log of its own, shown in corner order once all have ended; the
# target fails if any corner failed.
liberty-check: $(BUILD)/final/$(BLOCK).odb $(BUILD)/eco_vt.spef
	@mkdir -p $(BUILD)/liberty_check; failed=0; pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner LIBERTY=$(VIEWS)/$(BLOCK)_$$corner.lib ODB=$(BUILD)/final/$(BLOCK).odb SPEF=$(BUILD)/eco_vt.spef \
	    $(OPENROAD) scripts/liberty_check.tcl > $(BUILD)/liberty_check/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $(VIEW_CORNERS); do cat $(BUILD)/liberty_check/$$corner.log; done; \
	exit $$failed

# North and south pin match on the layout, the abstract and the pin order file
check-views: $(BUILD)/final/$(BLOCK).odb
	DESIGN_FILE=$< ABSTRACT_LEF=$(VIEWS)/$(BLOCK).lef PIN_ORDER=$(VIEWS)/$(BLOCK).pins \
	  $(OPENROAD) scripts/check_pin_match.tcl

# Four abutted instances timed from the models
# The abutted pins meet with no wire between them, so no parasitics are read.
COLUMN_CORNERS := SS FF
.PHONY: column-check

column-check:
	mkdir -p $(BUILD)/column
	@failed=0; \
	for corner in $(COLUMN_CORNERS); do \
	  CORNER=$$corner LIBERTY=$(VIEWS)/$(BLOCK)_$$corner.lib PIN_ORDER=$(VIEWS)/$(BLOCK).pins \
	    ABSTRACT_LEF=$(VIEWS)/$(BLOCK).lef SDC=$(VIEWS)/$(BLOCK)_func.sdc OUT=$(BUILD)/column \
	    sta -no_init -no_splash -exit scripts/column_check.tcl 2>&1 | tee $(BUILD)/column/column_$$corner.log || failed=1; \
	done; \
	exit $$failed

# Full sign-off of the level
# The level is rebuilt through the GDS and its hand-off views, the sign-off command judges it, and the
# project's own checks run on the same database. Every check runs even after another has failed, and the target fails if any did.
project-checks:
	@failed=0; \
	for target in scan-check-final reset-check clock-check-final port-inside-final check-final liberty-check check-views \
	  column-check; do \
	  $(MAKE) $$target || { echo "project-checks: $$target FAILED"; failed=1; }; \
	done; \
	exit $$failed

signoff: gds
	@failed=0; \
	$(MAKE) views || failed=1; \
	signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) project-checks || failed=1; \
	exit $$failed

# Placement picture for the records
picture: $(BUILD)/place.odb
	echo "read_db $<; write_def $(BUILD)/place.def" > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl
	python3 scripts/layout_png.py $(BUILD)/place.def $(BUILD)/place.png

# What CI runs
# The flow goes through global placement and scan stitching in a build folder
# of its own, and fails on a name that matches nothing, an unconstrained
# endpoint, an unconnected supply or an illegal macro. The shift constraints,
# the pin match and the floorplan and scan targets are checked on the stitched
# database, and the sign-off command's early run judges its constraints and taps.
CI_BUILD := build/$(BLOCK)-ci

ci-place:
	$(MAKE) BUILD=$(CI_BUILD) TIMING_DRIVEN=0 scan
	MODE=shift DATABASE=$(CI_BUILD)/scan.odb BUILD_DIR=$(CI_BUILD) $(OPENROAD) flow/lib/check_mode.tcl
	DESIGN_FILE=$(CI_BUILD)/scan.odb $(OPENROAD) scripts/check_pin_match.tcl
	FLOORPLAN_DB=$(CI_BUILD)/floorplan.odb PLACED_DB=$(CI_BUILD)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) BUILD=$(CI_BUILD) TIMING_DRIVEN=0 bumps-check

ci-early: ci-place
	signoff run signoff/$(BLOCK).toml --early $(CI_BUILD)/scan.odb -j $(SIGNOFF_CORES)
	$(MAKE) BUILD=$(CI_BUILD) TIMING_DRIVEN=0 scan-check reset-check

ci-bench:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/$(BLOCK).ci

ci: model cases-check
	$(MAKE) -j2 ci-bench ci-early
	@echo "ci: all checks passed"

clean:
	rm -rf $(BUILD) $(CI_BUILD)

FORCE:
