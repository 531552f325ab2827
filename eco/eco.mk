# ECO on a routed database: the patch is applied to a copy of the RTL, the model and design.json, the copy is
# synthesised whole, and the edits that take the start's routed netlist to the patched design are written by
# eco/patch_netlist.py and applied, placed and routed stage by stage (eco/README.rst).
ECO_PATCH ?=
ECO_BUILD ?= build/eco
ECO_START ?= $(BUILD)/final/mlsd.odb
# the ECO's own settings beside its patch, which give at least ECO_START_SUMS and ECO_CONFIG, and ECO_SIGNOFF_INPUTS
# for what its configuration reads besides the layout and its views, such as generated test data
ECO_SETTINGS ?= $(patsubst %.patch,%.mk,$(ECO_PATCH))
ifneq ($(ECO_PATCH),)
ifneq ($(wildcard $(ECO_SETTINGS)),)
include $(ECO_SETTINGS)
endif
endif

ECO_START_DEF = $(ECO_START:.odb=.def)
ECO_START_NETLIST = $(ECO_START:.odb=.v)
ECO_SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(ECO_CONFIG)))
# read once the patched copy exists
ECO_RTL_FILES = $(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ECO_BUILD)/design.json'))['files']))" 2> /dev/null)
ECO_PATCH_SCRIPTS := eco/patch_netlist.py eco/netlist.py
ECO_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: eco-source eco-synth eco-patch eco eco-route eco-views eco-start-sums eco-config ci-eco eco-clock-groups

# patched copy of the sources
$(ECO_BUILD)/source.sum: FORCE
	@test -n "$(ECO_PATCH)" || { echo "eco: no patch given; set ECO_PATCH"; exit 1; }
	$(call content_sum,design.json $(RTL_FILES) $(wildcard model/*.py) $(ECO_PATCH))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r design.json rtl model $(ECO_BUILD)/src/
	patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(ECO_BUILD)/src < $(ECO_PATCH)
	python3 eco/patched_design.py $(ECO_BUILD)/src $@

eco-source: $(ECO_BUILD)/design.json

# the patched design, synthesised whole with the flow's script and constraints
$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/design.json FORCE
	$(call content_sum,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(ECO_BUILD)/synth/mlsd.v: $(ECO_BUILD)/synth.sum
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTHESIS) $(ECO_BUILD)/synth $(LANES) flow/sdc/func.sdc $(ECO_RTL_FILES) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }

eco-synth: $(ECO_BUILD)/synth/mlsd.v

# clock arrival at the start's gates and their banks, by which the patch script picks the new gates' taps
$(ECO_BUILD)/arrivals.sum: $(ECO_START) FORCE
	$(call content_sum,$(ECO_START) eco/gate_arrivals.tcl $(BACKEND_SETTINGS) $(SDC_FILES))

$(ECO_BUILD)/arrivals/gates.tsv: $(ECO_BUILD)/arrivals.sum
	rm -rf $(ECO_BUILD)/arrivals
	mkdir -p $(ECO_BUILD)/arrivals
	GATE_ARRIVAL_DATABASE=$(ECO_START) GATE_ARRIVAL_REPORT=$@ $(ROUTER) $(ROUTER_LOG) \
	  $(ECO_BUILD)/arrivals/gate_arrivals.log eco/gate_arrivals.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_BUILD)/arrivals/gate_arrivals.log; exit 1; }

# The start must be the released database: its DEF and netlist are held to the sums recorded at its release before
# anything is edited.
$(ECO_BUILD)/patch.sum: $(ECO_BUILD)/synth/mlsd.v $(ECO_START) $(ECO_BUILD)/arrivals/gates.tsv FORCE
	@test -n "$(ECO_START_SUMS)" || { echo "eco: no sums of the start given; set ECO_START_SUMS"; exit 1; }
	@for file in $(ECO_START_DEF) $(ECO_START_NETLIST); do \
	  grep -q " $$file$$" $(ECO_START_SUMS) || { echo "eco: $(ECO_START_SUMS) holds no sum of $$file"; exit 1; }; \
	done
	sha256sum --check --strict $(ECO_START_SUMS)
	$(call content_sum,$< $(ECO_START_NETLIST) $(ECO_START_DEF) $(ECO_BUILD)/arrivals/gates.tsv $(ECO_PATCH_SCRIPTS))

$(ECO_BUILD)/patch/edits.tcl: $(ECO_BUILD)/patch.sum
	rm -rf $(ECO_BUILD)/patch
	mkdir -p $(ECO_BUILD)/patch
	python3 eco/patch_netlist.py $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --patched-synthesis $(ECO_BUILD)/synth/mlsd.v --routed-netlist $(ECO_START_NETLIST) \
	  --routed-def $(ECO_START_DEF) --gate-arrivals $(ECO_BUILD)/arrivals/gates.tsv \
	  --edits $@.new --report $(ECO_BUILD)/patch/patch.rpt \
	  > $(ECO_BUILD)/patch/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch/patch.log; exit 1; }
	mv $@.new $@

eco-patch: $(ECO_BUILD)/patch/edits.tcl

# sums of a start as released, for the next ECO's settings
eco-start-sums: $(ECO_START)
	@test -n "$(ECO_START_SUMS)" || { echo "eco: set ECO_START_SUMS to the file to write"; exit 1; }
	sha256sum $(ECO_START_DEF) $(ECO_START_NETLIST) > $(ECO_START_SUMS)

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

# GDS of the ECO layout, streamed as the flow's
$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final/mlsd.odb FORCE
	$(call content_sum,$(ECO_BUILD)/final/mlsd.def flow/merge_gds.py flow/backend.mk)

$(ECO_BUILD)/final/mlsd.gds: $(ECO_BUILD)/gds.sum
	$(call merge_gds,$(ECO_BUILD)/final/mlsd.def,$@,$(ECO_BUILD)/final/merge_gds.log)

eco-route: $(ECO_BUILD)/final/mlsd.gds

# hand-off views of the ECO layout, made as the flow's, every Liberty in a session of its own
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

# With a patch, make signoff also signs off the ECO layout by the ECO's configuration, and takes the hand-off set and
# the own scripts from it (flow/backend.mk); continuous integration runs the bench of that configuration.
ECO_LAYOUT_VARS = LAYOUT=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) RESET_RTL="$(ECO_RTL_FILES)"

ifneq ($(ECO_PATCH),)
signoff: eco-config eco-route eco-views $(ECO_SIGNOFF_INPUTS)
ci: ci-eco
endif

eco-config:
	@test -n "$(ECO_CONFIG)" && test -f "$(ECO_CONFIG)" \
	  || { echo "eco: no sign-off configuration of the ECO; set ECO_CONFIG"; exit 1; }

ci-eco: eco-config eco-source $(ECO_SIGNOFF_INPUTS)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff/ci_eco

# clock arrival by sink group on the start and on the ECO layout, each corner in a session of its own, on each
# layout's own extraction, then the slow-corner arrival of each new gate's bank on the ECO layout
eco-clock-groups: $(ECO_START) $(ECO_BUILD)/final/mlsd.odb $(ECO_BUILD)/arrivals/gates.tsv
	rm -rf $(ECO_BUILD)/clock_groups
	mkdir -p $(ECO_BUILD)/clock_groups
	for layout in start:$(ECO_START) eco:$(ECO_BUILD)/final/mlsd.odb; do for corner in slow fast; do \
	  name=$${layout%%:*}_$$corner; \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$${layout#*:} CLOCK_EXTRACT=1 \
	  CLOCK_REPORT=$(ECO_BUILD)/clock_groups/$$name.rpt $(ROUTER) $(ROUTER_LOG) \
	    $(ECO_BUILD)/clock_groups/$$name.log flow/report_clock_groups.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_BUILD)/clock_groups/$$name.log; exit 1; }; \
	done; done
	GATE_ARRIVAL_DATABASE=$(ECO_BUILD)/final/mlsd.odb GATE_ARRIVAL_REPORT=$(ECO_BUILD)/clock_groups/gates.tsv \
	  $(ROUTER) $(ROUTER_LOG) $(ECO_BUILD)/clock_groups/gate_arrivals.log eco/gate_arrivals.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_BUILD)/clock_groups/gate_arrivals.log; exit 1; }
	cat $(ECO_BUILD)/clock_groups/*.rpt
	awk -F '\t' 'NR == FNR { start[$$1] = 1; next } FNR == 1 || !($$1 in start) { print }' \
	  $(ECO_BUILD)/arrivals/gates.tsv $(ECO_BUILD)/clock_groups/gates.tsv
