# Release 1.2: the antenna quality registers, as an ECO on release 1.1's routed database. The patch is applied to a
# copy of the RTL and the model, the copy is synthesised whole, and the edits that take release 1.1's routed netlist
# to the patched design are written by eco/patch_netlist.py and applied, placed and routed stage by stage.
ECO_BUILD := build/eco
ECO_PATCH := eco/quality.patch
ECO_DESIGN := eco/design.json
ECO_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_START := $(BUILD)/final/mlsd.odb
ECO_START_SUMS := runs/release_1_1_start.sha256
ECO_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)
ECO_SCRIPTS := eco/netlist.tcl eco/route.tcl eco/repair.tcl eco/final.tcl

.PHONY: eco-source eco-cases eco-synth eco-patch eco eco-route eco-views ci-eco eco-power-window eco-clock-groups

# patched copy of the RTL and the model
$(ECO_BUILD)/source.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(wildcard model/*.py) $(ECO_PATCH) $(ECO_DESIGN))

$(ECO_BUILD)/src/rtl/mlsd.sv: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl model $(ECO_BUILD)/src/
	patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(ECO_BUILD)/src < $(ECO_PATCH)

eco-source: $(ECO_BUILD)/src/rtl/mlsd.sv

# expected register values and stimulus of the quality tests, from the patched model
$(ECO_BUILD)/quality.sum: $(ECO_BUILD)/src/rtl/mlsd.sv FORCE
	$(call content_sum,$(wildcard $(ECO_BUILD)/src/model/*.py) tests/quality/gen_quality_cases.py)

$(ECO_BUILD)/quality/done: $(ECO_BUILD)/quality.sum
	rm -rf $(ECO_BUILD)/quality
	python3 tests/quality/gen_quality_cases.py --model $(ECO_BUILD)/src/model --out $(ECO_BUILD)/quality \
	  > $(ECO_BUILD)/quality.log 2>&1 || { tail -20 $(ECO_BUILD)/quality.log; exit 1; }
	touch $@

eco-cases: $(ECO_BUILD)/quality/done

# the patched design, synthesised whole with release 1.1's script and constraints
$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/src/rtl/mlsd.sv FORCE
	$(call content_sum,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(ECO_BUILD)/synth/mlsd.v: $(ECO_BUILD)/synth.sum
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTHESIS) $(ECO_BUILD)/synth $(LANES) flow/sdc/func.sdc $(ECO_RTL_FILES) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }

eco-synth: $(ECO_BUILD)/synth/mlsd.v

# The start must be release 1.1's routed database as released: its DEF and netlist are held to the recorded sums
# before anything is edited.
$(ECO_BUILD)/patch.sum: $(ECO_BUILD)/synth/mlsd.v $(ECO_START) FORCE
	sha256sum --check --strict $(ECO_START_SUMS)
	$(call content_sum,$< $(BUILD)/final/mlsd.v $(BUILD)/final/mlsd.def eco/patch_netlist.py eco/netlist.py)

$(ECO_BUILD)/patch/edits.tcl: $(ECO_BUILD)/patch.sum
	rm -rf $(ECO_BUILD)/patch
	mkdir -p $(ECO_BUILD)/patch
	python3 eco/patch_netlist.py $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --patched-synthesis $(ECO_BUILD)/synth/mlsd.v --routed-netlist $(BUILD)/final/mlsd.v \
	  --routed-def $(BUILD)/final/mlsd.def --edits $@.new --report $(ECO_BUILD)/patch/patch.rpt \
	  > $(ECO_BUILD)/patch/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch/patch.log; exit 1; }
	mv $@.new $@

eco-patch: $(ECO_BUILD)/patch/edits.tcl

# layout stages, each from the database of the one before
define eco_stage
	rm -rf $(ECO_BUILD)/$(1)
	mkdir -p $(ECO_BUILD)/$(1)
	ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) $(ROUTER) $(ROUTER_LOG) $(ECO_BUILD)/$(1)/$(1).log eco/$(1).tcl \
	  > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(ECO_BUILD)/netlist.sum: $(ECO_BUILD)/patch/edits.tcl FORCE
	$(call content_sum,$< $(ECO_START) eco/netlist.tcl $(ECO_HOOK) $(BACKEND_SETTINGS) $(SDC_FILES))

$(ECO_BUILD)/netlist/mlsd.odb: $(ECO_BUILD)/netlist.sum
	$(call eco_stage,netlist)

$(ECO_BUILD)/route.sum: $(ECO_BUILD)/netlist/mlsd.odb FORCE
	$(call content_sum,$< eco/route.tcl $(ECO_HOOK) $(BACKEND_SETTINGS) $(SDC_FILES))

$(ECO_BUILD)/route/mlsd.odb: $(ECO_BUILD)/route.sum
	$(call eco_stage,route)

$(ECO_BUILD)/repair.sum: $(ECO_BUILD)/route/mlsd.odb FORCE
	$(call content_sum,$< eco/repair.tcl $(ECO_HOOK) $(BACKEND_SETTINGS) $(SDC_FILES))

$(ECO_BUILD)/repair/mlsd.odb: $(ECO_BUILD)/repair.sum
	$(call eco_stage,repair)

$(ECO_BUILD)/final.sum: $(ECO_BUILD)/repair/mlsd.odb FORCE
	$(call content_sum,$< eco/final.tcl $(ECO_HOOK) $(BACKEND_SETTINGS))

$(ECO_BUILD)/final/mlsd.odb: $(ECO_BUILD)/final.sum
	$(call eco_stage,final)

eco: $(ECO_BUILD)/final/mlsd.odb

# GDS of the ECO layout, streamed as release 1.1's
$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final/mlsd.odb FORCE
	$(call content_sum,$(ECO_BUILD)/final/mlsd.def flow/merge_gds.py flow/backend.mk)

$(ECO_BUILD)/final/mlsd.gds: $(ECO_BUILD)/gds.sum
	$(call merge_gds,$(ECO_BUILD)/final/mlsd.def,$@,$(ECO_BUILD)/final/merge_gds.log)

eco-route: $(ECO_BUILD)/final/mlsd.gds

# hand-off views of the ECO layout, made as release 1.1's, every Liberty in a session of its own
eco_view_session = FLOW_BUILD=$(ECO_BUILD) $(1) $(ROUTER) $(ROUTER_LOG) $(ECO_BUILD)/views/$(2).log flow/$(3).tcl \
  > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/views/$(2).log; exit 1; }

$(ECO_BUILD)/views.sum: $(ECO_BUILD)/final/mlsd.gds FORCE
	$(call content_sum,$(ECO_BUILD)/final/mlsd.odb $(VIEW_SCRIPTS) $(BACKEND_SETTINGS) $(SDC_FILES))

$(ECO_BUILD)/views/mlsd.lef: $(ECO_BUILD)/views.sum
	rm -rf $(ECO_BUILD)/views
	mkdir -p $(ECO_BUILD)/views
	$(call eco_view_session,,abstract,abstract)
	for mode in func shift; do \
	  $(call eco_view_session,VIEW_MODE=$$mode,constraints_$$mode,constraints); \
	  for corner in slow fast; do \
	    $(call eco_view_session,VIEW_MODE=$$mode VIEW_CORNER=$$corner,views_$${mode}_$$corner,views); \
	  done; \
	done

eco-views: $(ECO_BUILD)/views/mlsd.lef

# the ECO configuration's bench on the patched copy, for continuous integration
ci-eco: eco-cases
	$(SIGNOFF) run signoff/mlsd_eco.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco

# sign-off power check of the ECO layout over the workload's steady-state window of release 1.1
eco-power-window: eco-route eco-cases
	$(MAKE) --no-print-directory power-window POWER_WINDOW_CONFIG=signoff/mlsd_eco_window.toml \
	  POWER_WINDOW_OUT=build/signoff/mlsd_eco_window

# clock arrival by sink group on release 1.1's routed layout and on the ECO layout, each corner in a session of its
# own, on each layout's own extraction
eco-clock-groups: $(BUILD)/final/mlsd.odb $(ECO_BUILD)/final/mlsd.odb
	mkdir -p $(ECO_BUILD)/clock_groups
	for layout in $(BUILD) $(ECO_BUILD); do for corner in slow fast; do \
	  name=$$(basename $$layout)_$$corner; \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$$layout/final/mlsd.odb CLOCK_EXTRACT=1 \
	  CLOCK_REPORT=$(ECO_BUILD)/clock_groups/$$name.rpt $(ROUTER) $(ROUTER_LOG) \
	    $(ECO_BUILD)/clock_groups/$$name.log flow/report_clock_groups.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_BUILD)/clock_groups/$$name.log; exit 1; }; \
	done; done
	cat $(ECO_BUILD)/clock_groups/*.rpt
