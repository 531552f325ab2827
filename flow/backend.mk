# clock tree, routing, GDS and views, each stage from the database of the one before
BACKEND_SETTINGS := $(SETTINGS) flow/backend_settings.tcl
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: cts route views handoff handoff-files signoff picture-routed power-sources power-sources-check macro-pins

$(BUILD)/cts.sum: $(BUILD)/detail_place/mlsd.odb FORCE
	$(call content_sum,$< flow/cts.tcl $(BACKEND_SETTINGS) $(SDC_FILES))

$(BUILD)/cts/mlsd.odb: $(BUILD)/cts.sum
	$(call run_stage,cts)

$(BUILD)/repair_timing.sum: $(BUILD)/cts/mlsd.odb FORCE
	$(call content_sum,$< flow/repair_timing.tcl $(BACKEND_SETTINGS) $(SDC_FILES))

$(BUILD)/repair_timing/mlsd.odb: $(BUILD)/repair_timing.sum
	$(call run_stage,repair_timing)

$(BUILD)/global_route.sum: $(BUILD)/repair_timing/mlsd.odb FORCE
	$(call content_sum,$< flow/global_route.tcl $(BACKEND_SETTINGS) $(SDC_FILES))

$(BUILD)/global_route/mlsd.odb: $(BUILD)/global_route.sum
	$(call run_stage,global_route)

$(BUILD)/detail_route.sum: $(BUILD)/global_route/mlsd.odb FORCE
	$(call content_sum,$< flow/detail_route.tcl $(BACKEND_SETTINGS) $(SDC_FILES))

$(BUILD)/detail_route/mlsd.odb: $(BUILD)/detail_route.sum
	$(call run_stage,detail_route)

# buffers on the memory outputs that the routed wires overload
$(BUILD)/eco.sum: $(BUILD)/detail_route/mlsd.odb FORCE
	$(call content_sum,$< flow/eco.tcl $(BACKEND_SETTINGS) $(SDC_FILES))

$(BUILD)/eco/mlsd.odb: $(BUILD)/eco.sum
	$(call run_stage,eco)

# slew, capacitance and hold on the routed extraction, at the pins and ends that miss
$(BUILD)/repair_routed.sum: $(BUILD)/eco/mlsd.odb FORCE
	$(call content_sum,$< flow/repair_routed.tcl $(ECO_HOOK) $(BACKEND_SETTINGS) $(SDC_FILES))

$(BUILD)/repair_routed/mlsd.odb: $(BUILD)/repair_routed.sum
	$(call run_stage,repair_routed)

$(BUILD)/fill.sum: $(BUILD)/repair_routed/mlsd.odb FORCE
	$(call content_sum,$< flow/fill.tcl $(BACKEND_SETTINGS))

$(BUILD)/fill/mlsd.odb: $(BUILD)/fill.sum
	$(call run_stage,fill)

$(BUILD)/final.sum: $(BUILD)/fill/mlsd.odb FORCE
	$(call content_sum,$< flow/final.tcl $(BACKEND_SETTINGS))

$(BUILD)/final/mlsd.odb: $(BUILD)/final.sum
	$(call run_stage,final)

cts: $(BUILD)/cts/mlsd.odb

# GDS, streamed by KLayout from the final DEF with the cells' and memories' own layouts, from the same platform
# views as the layout. The memories' bit-cell kit holds placeholder cells without shapes.
$(BUILD)/gds.sum: $(BUILD)/final/mlsd.odb FORCE
	$(call content_sum,$(BUILD)/final/mlsd.def flow/merge_gds.py flow/backend.mk)

define merge_gds
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(1) --top mlsd \
	  --tech $(PLATFORM)/sg13g2.lyt \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),--lef $(PLATFORM)/lef/$(macro).lef) \
	  --gds $(PLATFORM)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACROS),--gds $(PLATFORM)/gds/$(macro).gds) \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  --out $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

$(BUILD)/final/mlsd.gds: $(BUILD)/gds.sum
	$(call merge_gds,$(BUILD)/final/mlsd.def,$@,$(BUILD)/final/merge_gds.log)

route: $(BUILD)/final/mlsd.gds

$(BUILD)/picture/routed.png: $(BUILD)/final/mlsd.odb flow/picture_routed.tcl
	mkdir -p $(BUILD)/picture
	$(PICTURE) flow/picture_routed.tcl > $(BUILD)/picture/routed.log 2>&1 || { tail -20 $(BUILD)/picture/routed.log; exit 1; }

picture-routed: $(BUILD)/picture/routed.png

# hand-off views: LEF abstract, netlists and extracted wires, then constraints for each mode and Liberty for each
# mode and corner, every Liberty in a session of its own
VIEW_SCRIPTS := flow/abstract.tcl flow/constraints.tcl flow/views.tcl

$(BUILD)/views.sum: $(BUILD)/final/mlsd.gds FORCE
	$(call content_sum,$(BUILD)/final/mlsd.odb $(VIEW_SCRIPTS) $(BACKEND_SETTINGS) $(SDC_FILES))

view_session = $(1) $(ROUTER) $(ROUTER_LOG) $(BUILD)/views/$(2).log flow/$(3).tcl > /dev/null 2>&1 \
  || { tail -20 $(BUILD)/views/$(2).log; exit 1; }

$(BUILD)/views/mlsd.lef: $(BUILD)/views.sum
	rm -rf $(BUILD)/views
	mkdir -p $(BUILD)/views
	$(call view_session,,abstract,abstract)
	for mode in func shift; do \
	  $(call view_session,VIEW_MODE=$$mode,constraints_$$mode,constraints); \
	  for corner in slow fast; do \
	    $(call view_session,VIEW_MODE=$$mode VIEW_CORNER=$$corner,views_$${mode}_$$corner,views); \
	  done; \
	done

views: $(BUILD)/views/mlsd.lef

# setup and hold on every memory input at both corners, on the views' extracted wires
$(BUILD)/views/macro_pins.rpt: $(BUILD)/views/mlsd.lef flow/report_macro_pins.tcl
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner MACRO_PIN_REPORT=$(BUILD)/views/macro_pins_$$corner.rpt \
	    $(ROUTER) $(ROUTER_LOG) $(BUILD)/views/macro_pins_$$corner.log flow/report_macro_pins.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/views/macro_pins_$$corner.log; exit 1; }; \
	done
	cat $(BUILD)/views/macro_pins_slow.rpt $(BUILD)/views/macro_pins_fast.rpt > $@

macro-pins: $(BUILD)/views/macro_pins.rpt

# feed points of the static drop at the crossings of the assumed chip grid, written from the final layout; the
# committed copy in signoff/ must equal the one built from the current layout
$(LAYOUT)/final/power_sources.toml: $(LAYOUT)/final/mlsd.odb flow/power_sources.tcl
	FLOW_BUILD=$(LAYOUT) POWER_SOURCES=$@ $(ROUTER) $(ROUTER_LOG) $(LAYOUT)/final/power_sources.log flow/power_sources.tcl \
	  > /dev/null 2>&1 || { tail -20 $(LAYOUT)/final/power_sources.log; exit 1; }

power-sources: $(LAYOUT)/final/power_sources.toml
	cp $< signoff/power_sources.toml

power-sources-check: $(LAYOUT)/final/power_sources.toml
	cmp $< signoff/power_sources.toml || { echo "power-sources-check: signoff/power_sources.toml is not the final layout's; run make power-sources"; exit 1; }

# hand-off set: the GDS and the views in one folder, with a manifest that is written after the sign-off run and
# refuses the set unless that run passed on this GDS
HANDOFF := build/handoff
SIGNOFF_OUT ?= build/signoff/mlsd

$(HANDOFF)/mlsd.gds: $(LAYOUT)/views/mlsd.lef $(LAYOUT)/final/mlsd.gds
	python3 flow/handoff.py collect --views $(LAYOUT)/views --gds $(LAYOUT)/final/mlsd.gds --out $(HANDOFF)

handoff-files: $(HANDOFF)/mlsd.gds

handoff: $(HANDOFF)/mlsd.gds
	python3 flow/handoff.py manifest --report $(SIGNOFF_OUT)/report.json --signed-gds $(LAYOUT)/final/mlsd.gds \
	  --out $(HANDOFF)

# sign-off of the flow's layout by its configuration. With an ECO (eco/eco.mk), the ECO layout is then signed off by
# the ECO's own configuration, and the hand-off set and the project's own scripts, which other includes add to
# SIGNOFF_SCRIPTS as make targets, come from the ECO layout. Every step always runs, and any one failing fails the
# target.
SIGNOFF_SCRIPTS ?=
SIGNOFF_SCRIPTS += power-sources-check footprint-check
# SIGNOFF_FLAGS=--record has the runs write runs/signoff.csv, which later runs compare with
SIGNOFF_FLAGS ?=

# The sub-makes are called through SIGNOFF_MAKE rather than MAKE by name, because make -n runs every recipe line that
# names MAKE, and this line also starts the sign-off runs.
SIGNOFF_MAKE = $(MAKE)

signoff: route views
	status=0; \
	$(SIGNOFF) run signoff/mlsd.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/mlsd || status=1; \
	$(if $(ECO_PATCH),$(SIGNOFF) run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1;) \
	$(SIGNOFF_MAKE) --no-print-directory handoff $(if $(ECO_PATCH),$(ECO_LAYOUT_VARS)) || status=1; \
	if [ -z "$(strip $(SIGNOFF_SCRIPTS))" ]; then echo "signoff: no own sign-off scripts are listed"; status=1; \
	else $(SIGNOFF_MAKE) -k $(SIGNOFF_SCRIPTS) $(if $(ECO_PATCH),$(ECO_LAYOUT_VARS)) || status=1; fi; \
	exit $$status
