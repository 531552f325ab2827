include tools/tools.mk

LANES ?= 8
BUILD := build/flow
export FLOW_BUILD := $(BUILD)
# the routed layout that the hand-off and the own sign-off scripts read: the flow's, or an ECO's (eco/eco.mk)
LAYOUT ?= $(BUILD)

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CLOCK_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
SDC_FILES := $(wildcard flow/sdc/*.sdc) flow/sdc/clock_period.tcl design.json
SETTINGS := flow/settings.tcl

.PHONY: all synth floorplan place timing picture ci ci-signoff ci-mbist ci-unit ci-flow ci-equivalence ci-early ci-floorplan-check routed-floorplan-check routed-floorplan-check-fault clock-groups clean FORCE
.DELETE_ON_ERROR:

all: timing picture

# A stage runs again only when the content of its inputs changes. Each stage's sum file is rewritten only when the
# sums of its inputs differ from the last run, and the stage's result depends on that file alone.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(BUILD)/synth/mlsd.v: $(BUILD)/synth.sum
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIS) $(BUILD)/synth $(LANES) flow/sdc/func.sdc $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/unit_counts.py $(BUILD)/synth/mlsd.v > $(BUILD)/synth/units.rpt

synth: $(BUILD)/synth/mlsd.v

# layout stages, each from the database of the one before
$(BUILD)/floorplan.sum: $(BUILD)/synth/mlsd.v FORCE
	$(call content_sum,$< flow/floorplan.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/floorplan/mlsd.odb: $(BUILD)/floorplan.sum
	$(call run_stage,floorplan)

$(BUILD)/scan_swap.sum: $(BUILD)/floorplan/mlsd.odb FORCE
	$(call content_sum,$< flow/scan_swap.tcl $(SETTINGS))

$(BUILD)/scan_swap/mlsd.odb: $(BUILD)/scan_swap.sum
	$(call run_stage,scan_swap)

$(BUILD)/global_place.sum: $(BUILD)/scan_swap/mlsd.odb FORCE
	$(call content_sum,$< flow/global_place.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/global_place/mlsd.odb: $(BUILD)/global_place.sum
	$(call run_stage,global_place)

$(BUILD)/scan_stitch.sum: $(BUILD)/global_place/mlsd.odb FORCE
	$(call content_sum,$< flow/scan_stitch.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/scan_stitch/mlsd.odb: $(BUILD)/scan_stitch.sum
	$(call run_stage,scan_stitch)

$(BUILD)/detail_place.sum: $(BUILD)/scan_stitch/mlsd.odb FORCE
	$(call content_sum,$< flow/detail_place.tcl $(SETTINGS) $(SDC_FILES) $(REPAIR_HOOK))

$(BUILD)/detail_place/mlsd.odb: $(BUILD)/detail_place.sum
	$(call run_stage,detail_place)

define run_stage
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)
	$(ROUTER) $(ROUTER_LOG) $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

floorplan: $(BUILD)/floorplan/mlsd.odb
place: $(BUILD)/detail_place/mlsd.odb

# placed timing and picture
$(BUILD)/timing_placed.sum: $(BUILD)/detail_place/mlsd.odb FORCE
	$(call content_sum,$< flow/timing_placed.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/timing_placed/timing_summary.rpt: $(BUILD)/timing_placed.sum
	$(call run_stage,timing_placed)

timing: $(BUILD)/timing_placed/timing_summary.rpt

$(BUILD)/picture/placed.png: $(BUILD)/detail_place/mlsd.odb flow/picture.tcl
	mkdir -p $(BUILD)/picture
	$(PICTURE) flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1 || { tail -20 $(BUILD)/picture/picture.log; exit 1; }

picture: $(BUILD)/picture/placed.png

# pin table of the integration notes, from the routed DEF
.PHONY: pin-table
PIN_TABLE_DEF ?= $(BUILD)/final/mlsd.def

pin-table: $(PIN_TABLE_DEF)
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) doc/pins.rst

# continuous integration
ci: ci-signoff ci-mbist ci-unit ci-flow ci-equivalence ci-early ci-floorplan-check

ci-signoff:
	$(SIGNOFF) run signoff/mlsd.toml --only lock,design,bench,coverage,mutants -j 8

# the memory fault bench: each fault in each memory must be flagged by the self-test (tests/mbist/README.rst)
ci-mbist:
	MBIST_OUT=build/mbist_faults sh tests/mbist/run.sh

# unit benches
ci-unit:
	mkdir -p build
	for unit in est est_step_weight back trellis ring frame_ctl mbist_compare; do \
	  bash tests/unit/$${unit}_run.sh > build/unit_$$unit.log 2>&1 || { tail -20 build/unit_$$unit.log; exit 1; }; \
	  echo "unit $$unit: PASS"; \
	done

ci-flow: $(BUILD)/detail_place/mlsd.odb
	for mode in func shift flow; do \
	  CHECK_SDC=flow/sdc/$$mode.sdc $(ROUTER) $(ROUTER_LOG) $(BUILD)/check_$$mode.log scripts/check_flow.tcl > /dev/null 2>&1; \
	  status=$$?; grep "^check_flow:" $(BUILD)/check_$$mode.log; test $$status -eq 0 || exit 1; \
	done

ci-equivalence: $(BUILD)/detail_place/mlsd.odb
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/detail_place/mlsd.v $(BUILD)/synth/stages $(LANES) $(RTL_FILES)

ci-early: $(BUILD)/detail_place/mlsd.odb
	$(SIGNOFF) run signoff/mlsd.toml --early $(BUILD)/detail_place/mlsd.def

ci-floorplan-check: $(BUILD)/detail_place/mlsd.odb
	$(ROUTER) $(ROUTER_LOG) $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; grep "^check_floorplan:" $(BUILD)/check_floorplan.log; exit $$status

# the same check on the routed layout, with the input diodes, run by make signoff
routed-floorplan-check: $(LAYOUT)/final/mlsd.odb
	CHECK_DB=$(LAYOUT)/final/mlsd.odb CHECK_ROUTED=1 $(ROUTER) $(ROUTER_LOG) $(LAYOUT)/check_floorplan_routed.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; grep "^check_floorplan:" $(LAYOUT)/check_floorplan_routed.log; exit $$status

SIGNOFF_SCRIPTS += routed-floorplan-check

# every net that reaches a clock pin within the kit's eight pins, and each memory's two clock pins on a leaf alone
.PHONY: clock-fanout-check
clock-fanout-check: $(LAYOUT)/final/mlsd.odb
	CHECK_DB=$(LAYOUT)/final/mlsd.odb $(ROUTER) $(ROUTER_LOG) $(LAYOUT)/clock_fanout.log scripts/clock_fanout.tcl \
	  > /dev/null 2>&1; status=$$?; grep "^clock_fanout:" $(LAYOUT)/clock_fanout.log; exit $$status

SIGNOFF_SCRIPTS += clock-fanout-check

# The fault removes one input's diode and moves another away from its gate.
routed-floorplan-check-fault: $(BUILD)/final/mlsd.odb
	mkdir -p build/checks/faults
	CHECK_DB=$< CHECK_FAULT_DB=build/checks/faults/diodes.odb $(ROUTER) $(ROUTER_LOG) \
	  build/checks/faults/break_diodes.log scripts/break_diodes.tcl > /dev/null 2>&1
	@if CHECK_DB=build/checks/faults/diodes.odb CHECK_ROUTED=1 $(ROUTER) $(ROUTER_LOG) \
	  build/checks/faults/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "routed-floorplan-check passed a layout with a missing and a misplaced diode"; exit 1; fi
	@grep "^check_floorplan: FAIL" build/checks/faults/check_floorplan.log
	@grep -q "FAIL input .* has 0 diodes" build/checks/faults/check_floorplan.log \
	  && grep -q "FAIL diode of input .* lies" build/checks/faults/check_floorplan.log \
	  || { echo "routed-floorplan-check failed, but not on the diodes"; exit 1; }
	@echo "routed-floorplan-check failed on the diodes, as it must"

checks-faults: routed-floorplan-check-fault

# clock arrivals by sink group, the port group against the mean and each memory's clock offset with its read setup
# and input hold, after the tree and on the routed layout, each corner in a session of its own. The routed layout is
# timed on sign-off's extraction where CLOCK_SPEF_DIR names its folder, else on the router's.
CLOCK_SPEF_DIR ?=
CLOCK_SPEF_slow = $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef)
CLOCK_SPEF_fast = $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef)

clock-groups: $(BUILD)/cts/mlsd.odb $(BUILD)/final/mlsd.odb
	mkdir -p $(BUILD)/clock_groups
	$(if $(CLOCK_SPEF_DIR),test -f $(CLOCK_SPEF_slow) && test -f $(CLOCK_SPEF_fast))
	for stage in cts final; do for corner in slow fast; do \
	  spef=; [ $$stage = final ] && [ $$corner = slow ] && spef="$(CLOCK_SPEF_slow)"; \
	  [ $$stage = final ] && [ $$corner = fast ] && spef="$(CLOCK_SPEF_fast)"; \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$(BUILD)/$$stage/mlsd.odb CLOCK_EXTRACT=$$([ $$stage = final ] && echo 1 || echo 0) \
	  CLOCK_SPEF=$$spef CLOCK_REPORT=$(BUILD)/clock_groups/$${stage}_$$corner.rpt $(ROUTER) $(ROUTER_LOG) \
	    $(BUILD)/clock_groups/$${stage}_$$corner.log flow/report_clock_groups.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/clock_groups/$${stage}_$$corner.log; exit 1; }; \
	done; done
	cat $(BUILD)/clock_groups/*.rpt

clean:
	rm -rf $(BUILD)

FORCE:

include scripts/checks.mk
include scripts/power/power.mk
include flow/backend.mk
include eco/eco.mk
