include tools/checks.mk

CHECKS := build/checks
CHECK_THREADS := 4
VERILATOR ?= verilator
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export CELL_LIBERTY := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_MODELS := $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
export VERILATOR CHECK_THREADS

.PHONY: checks scan-shift-check reset-x-check targets-check views-check
.PHONY: checks-faults scan-shift-check-fault reset-x-check-fault targets-check-fault views-check-fault
.PHONY: footprint-check footprint-check-fault

checks: scan-shift-check reset-x-check targets-check

SIGNOFF_SCRIPTS += scan-shift-check reset-x-check targets-check views-check

# Each check is run once on a broken copy of its input in build/, and must fail there on the broken item.
checks-faults: scan-shift-check-fault reset-x-check-fault targets-check-fault views-check-fault footprint-check-fault

# scan shift, on the routed netlist, else on one written from the placed database
SCAN_ROUTED := $(LAYOUT)/final/mlsd.v
SCAN_PLACED := $(BUILD)/detail_place/mlsd.odb
SCAN_NETLIST ?= $(if $(wildcard $(SCAN_ROUTED)),$(SCAN_ROUTED),$(CHECKS)/placed/mlsd.v)

$(CHECKS)/placed/mlsd.v: THREADS = $(CHECK_THREADS)
$(CHECKS)/placed/mlsd.v: FORCE
	@test -f $(SCAN_PLACED) || { echo "scan_shift: no routed netlist and no placed database $(SCAN_PLACED)"; exit 1; }
	mkdir -p $(@D)
	CHECK_DATABASE=$(SCAN_PLACED) CHECK_NETLIST=$@ $(ROUTER) scripts/scan_shift/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

scan-shift-check: $(SCAN_NETLIST)
	sh scripts/scan_shift/check.sh $(SCAN_NETLIST) $(CHECKS)/scan_shift

scan-shift-check-fault: $(SCAN_NETLIST)
	mkdir -p $(CHECKS)/faults
	python3 scripts/scan_shift/break_chain.py $(SCAN_NETLIST) $(CHECKS)/faults/broken_chain.v
	@if sh scripts/scan_shift/check.sh $(CHECKS)/faults/broken_chain.v $(CHECKS)/faults/scan_shift; then \
	  echo "scan-shift-check passed a netlist with a broken chain"; exit 1; \
	fi
	@grep -q '^chains: FAIL chain [0-7]: broken after' $(CHECKS)/faults/scan_shift/chains.rpt \
	  && grep -q '^scan_shift: chain [0-7]: scan_out never repeats' $(CHECKS)/faults/scan_shift/sim.log \
	  || { echo "scan-shift-check failed, but not on the broken chain"; exit 1; }
	@echo "scan-shift-check failed on the broken chain, as it must"

# four-state reset from an unknown start, on the RTL
RESET_MODELS := $(SRAM_MODELS) $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

define reset_x_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@status=0; \
	$(FOUR_STATE_SIM) $(2)/sim.log reset_x_tb scripts/reset_sim/reset_x_tb.sv $(1) $(RESET_MODELS) || status=$$?; \
	if [ $$status -ne 0 ]; then grep -v '^reset_x\|^RESET X' $(2)/sim.log | tail -20; fi; \
	grep '^reset_x\|^RESET X' $(2)/sim.log; \
	[ $$status -eq 0 ] && grep -q '^RESET X PASS$$' $(2)/sim.log
endef

# the RTL of the layout under check; an ECO's sign-off gives the patched copy
RESET_RTL ?= $(RTL_FILES)

reset-x-check:
	$(call reset_x_run,$(RESET_RTL),$(CHECKS)/reset_x)

# The fault leaves scan_out undriven in a copy of the RTL.
RESET_FAULT_RTL := $(addprefix $(CHECKS)/faults/rtl/,$(notdir $(RTL_FILES)))

reset-x-check-fault:
	rm -rf $(CHECKS)/faults/rtl
	mkdir -p $(CHECKS)/faults/rtl
	cp $(RTL_FILES) $(CHECKS)/faults/rtl/
	sed -i '/assign *scan_out *=/d' $(CHECKS)/faults/rtl/mlsd.sv
	@! cmp -s $(filter %/mlsd.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/mlsd.sv || { echo "reset-x-check-fault: scan_out is not assigned in mlsd.sv"; exit 1; }
	@if $(MAKE) --no-print-directory reset-x-fault-run; then \
	  echo "reset-x-check passed an undriven scan_out"; exit 1; \
	fi
	@grep -q '^reset_x: scan_out (control) X or Z' $(CHECKS)/faults/reset_x/sim.log \
	  || { echo "reset-x-check failed, but not on scan_out"; exit 1; }
	@echo "reset-x-check failed on an undriven scan_out, as it must"

.PHONY: reset-x-fault-run
reset-x-fault-run:
	$(call reset_x_run,$(RESET_FAULT_RTL),$(CHECKS)/faults/reset_x)

# targets of the placed or routed database
TARGETS_DATABASE ?= $(firstword $(wildcard $(LAYOUT)/final/mlsd.odb $(BUILD)/detail_place/mlsd.odb))
TARGETS_ENV = CHECK_SDC=flow/sdc/func.sdc CHECK_REGFILE_PARENT=u_acs_array

define targets_run
	@test -n "$(1)" && test -f "$(1)" || { echo "targets: no placed or routed database"; exit 1; }
	@mkdir -p $(2)
	@status=0; \
	CHECK_DATABASE=$(1) CHECK_SPEF=$(2)/mlsd.spef $(TARGETS_ENV) $(ROUTER) scripts/targets/targets.tcl > $(2)/targets.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then grep -v '^targets\|^TARGETS' $(2)/targets.log | tail -20; fi; \
	grep '^targets\|^TARGETS' $(2)/targets.log; \
	[ $$status -eq 0 ] && grep -q '^TARGETS PASS$$' $(2)/targets.log
endef

targets-check: THREADS = $(CHECK_THREADS)
targets-check:
	$(call targets_run,$(TARGETS_DATABASE),$(CHECKS)/targets)

# The fault moves one register-file cell to the corner of the core and grows one gate buffer to buf_16.
targets-check-fault: THREADS = $(CHECK_THREADS)
targets-check-fault:
	@test -n "$(TARGETS_DATABASE)" || { echo "targets: no placed or routed database"; exit 1; }
	mkdir -p $(CHECKS)/faults
	CHECK_DATABASE=$(TARGETS_DATABASE) CHECK_FAULT_DATABASE=$(CHECKS)/faults/displaced.odb \
	  $(ROUTER) scripts/targets/displace_regfile.tcl > $(CHECKS)/faults/displace.log 2>&1 \
	  || { tail -20 $(CHECKS)/faults/displace.log; exit 1; }
	@if $(MAKE) --no-print-directory targets-fault-run; then \
	  echo "targets-check passed a displaced register-file cell"; exit 1; \
	fi
	@grep -q '^targets: regfile_contiguous  *FAIL' $(CHECKS)/faults/targets/targets.log \
	  && grep -q '^targets: gate_buffers  *FAIL' $(CHECKS)/faults/targets/targets.log \
	  || { echo "targets-check failed, but not on the register-file region and the gate buffer"; exit 1; }
	@echo "targets-check failed on a displaced register-file cell and a grown gate buffer, as it must"

.PHONY: targets-fault-run
targets-fault-run: THREADS = $(CHECK_THREADS)
targets-fault-run:
	$(call targets_run,$(CHECKS)/faults/displaced.odb,$(CHECKS)/faults/targets)

# hand-off views against the final layout and against the block's own port timing
VIEWS_DEF = $(LAYOUT)/final/mlsd.def

define views_run
	@mkdir -p $(2)
	@status=0; \
	ROUTER="$(ROUTER)" python3 scripts/views/check_views.py --handoff $(1) --def $(VIEWS_DEF) --out $(2) \
	  > $(2)/views.log 2>&1 || status=$$?; \
	cat $(2)/views.log; \
	[ $$status -eq 0 ] && grep -q '^VIEWS PASS$$' $(2)/views.log
endef

views-check: THREADS = $(CHECK_THREADS)
views-check: handoff-files
	$(call views_run,$(HANDOFF),$(CHECKS)/views)

# The fault moves one LEF pin, takes the clock flag off ring_clk in one model, lengthens one setup arc in another,
# takes the late derate off one clock-to-output arc in a third and renames one pin in the functional constraints.
views-check-fault: THREADS = $(CHECK_THREADS)
views-check-fault: handoff-files
	rm -rf $(CHECKS)/faults/handoff $(CHECKS)/faults/views
	python3 scripts/views/break_views.py $(HANDOFF) $(CHECKS)/faults/handoff
	@if $(MAKE) --no-print-directory views-fault-run; then \
	  echo "views-check passed a broken hand-off set"; exit 1; \
	fi
	@log=$(CHECKS)/faults/views/views.log; \
	grep -q '^views: lef_pins  *FAIL .*fe_sample\[0\]' $$log \
	  && grep -q '^views: liberty_pins func fast  *FAIL .*clock pins clk;' $$log \
	  && grep -q '^views: ports func_slow  *FAIL .*fe_sof setup' $$log \
	  && grep -q '^views: ports shift_slow  *FAIL .*m_axis_tvalid setup' $$log \
	  && grep -q '^views: sdc_read func_slow  *FAIL' $$log \
	  || { echo "views-check failed, but not on each broken view"; exit 1; }
	@echo "views-check failed on each broken view, as it must"

.PHONY: views-fault-run
views-fault-run: THREADS = $(CHECK_THREADS)
views-fault-run:
	$(call views_run,$(CHECKS)/faults/handoff,$(CHECKS)/faults/views)

# LEF outline, pins and supply shapes against release 1.0's
FOOTPRINT := build/footprint
FOOTPRINT_LEF ?= $(LAYOUT)/views/mlsd.lef
FOOTPRINT_REFERENCE := scripts/footprint/release_1_0.footprint

footprint-check: $(FOOTPRINT_LEF)
	@mkdir -p $(FOOTPRINT)
	python3 scripts/footprint/lef_footprint.py $(FOOTPRINT_LEF) --write $(FOOTPRINT)/mlsd.footprint \
	  --compare $(FOOTPRINT_REFERENCE)

# The fault moves fe_sample[0] by one track in one copy of the LEF and narrows a VDD strap in another.
footprint-check-fault: $(FOOTPRINT_LEF)
	rm -rf $(FOOTPRINT)/faults
	mkdir -p $(FOOTPRINT)/faults
	python3 scripts/footprint/break_lef.py $(FOOTPRINT_LEF) $(FOOTPRINT)/faults
	@for fault in moved_pin changed_strap; do \
	  if python3 scripts/footprint/lef_footprint.py $(FOOTPRINT)/faults/$$fault.lef --compare $(FOOTPRINT_REFERENCE) \
	    > $(FOOTPRINT)/faults/$$fault.log 2>&1; then \
	    cat $(FOOTPRINT)/faults/$$fault.log; echo "footprint-check passed a LEF with a $$fault"; exit 1; \
	  fi; \
	  grep '^footprint: only in' $(FOOTPRINT)/faults/$$fault.log; \
	done
	@grep -q '^footprint: only in the reference: pin fe_sample\[0\] shape' $(FOOTPRINT)/faults/moved_pin.log \
	  && grep -q '^footprint: only in the LEF: *pin fe_sample\[0\] shape' $(FOOTPRINT)/faults/moved_pin.log \
	  && grep -q '^footprint: only in the reference: supply VDD shape' $(FOOTPRINT)/faults/changed_strap.log \
	  && grep -q '^footprint: only in the LEF: *supply VDD shape' $(FOOTPRINT)/faults/changed_strap.log \
	  || { echo "footprint-check failed, but not on the moved pin and the changed strap"; exit 1; }
	@echo "footprint-check failed on the moved pin and on the changed strap, as it must"

# sign-off power check on the workload's steady-state window only
POWER_WINDOW_OUT ?= build/signoff/mlsd_window
POWER_WINDOW_CONFIG ?= signoff/mlsd_window.toml

.PHONY: power-window
power-window: route
	@mkdir -p $(dir $(POWER_WINDOW_OUT))
	@status=0; \
	$(SIGNOFF) run $(POWER_WINDOW_CONFIG) --only power -j 4 --out $(POWER_WINDOW_OUT) \
	  > $(POWER_WINDOW_OUT).log 2>&1 || status=$$?; \
	cat $(POWER_WINDOW_OUT).log; \
	[ $$status -eq 0 ] && grep -q '^PASS  *power' $(POWER_WINDOW_OUT).log \
	  && grep -q 'note: activity is counted from' $(POWER_WINDOW_OUT).log \
	  || { echo "power-window: no power figure over the window"; exit 1; }

# sign-off power check while the memory self-test runs, for the tester's supply
POWER_SELFTEST_OUT ?= build/signoff/mlsd_selftest
POWER_SELFTEST_CONFIG ?= signoff/mlsd_selftest.toml

.PHONY: power-selftest
power-selftest: route
	@mkdir -p $(dir $(POWER_SELFTEST_OUT)) build/selftest
	@python3 -c "import json; d = json.load(open('design.json')); d['bench']['files'] = ['tb/release_1_5/mlsd_tb.sv']; \
	  d['bench']['plusargs'] += ['+case=self_test', '+case=self_test_traffic']; \
	  json.dump(d, open('build/selftest/design.json', 'w'), indent=2)"
	@sed 's|^design = "design.json"|design = "build/selftest/design.json"|' signoff/mlsd.toml > build/selftest/mlsd.toml
	@grep -q '^design = "build/selftest/design.json"' build/selftest/mlsd.toml \
	  || { echo "power-selftest: signoff/mlsd.toml names no design.json to replace"; exit 1; }
	@status=0; \
	$(SIGNOFF) run $(POWER_SELFTEST_CONFIG) --only power -j 4 --out $(POWER_SELFTEST_OUT) \
	  > $(POWER_SELFTEST_OUT).log 2>&1 || status=$$?; \
	cat $(POWER_SELFTEST_OUT).log; \
	[ $$status -eq 0 ] && grep -q '^PASS  *power' $(POWER_SELFTEST_OUT).log \
	  && grep -q 'note: activity is counted from' $(POWER_SELFTEST_OUT).log \
	  || { echo "power-selftest: no power figure over the test"; exit 1; }

# Tables of the integration notes, written from the release run's reports. The check runs after the scan-shift and
# views checks of the same make call, and fails when a table differs from the committed one in doc/tables/, so that a
# release whose notes were not renewed cannot pass.
NOTES := build/notes
NOTES_TABLES := doc/tables
DENSITY := $(LAYOUT)/density
PYTHON_EXE ?= python3
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
NOTES_INPUTS = --report $(SIGNOFF_OUT)/report.json --chains $(CHECKS)/scan_shift/chains.rpt --views $(CHECKS)/views \
  --sdc $(HANDOFF)/mlsd_func.sdc --lef $(HANDOFF)/mlsd.lef --def $(LAYOUT)/final/mlsd.def --density $(DENSITY)

.PHONY: density notes-tables notes-tables-check notes-tables-check-fault

# the kit's density rules on the block alone; markers are expected without fill, so only a missing table fails
$(DENSITY)/density.done: $(LAYOUT)/final/mlsd.gds
	rm -rf $(DENSITY)
	mkdir -p $(DENSITY)
	-$(PYTHON_EXE) $(DENSITY_DECK) --path=$< --topcell=mlsd --run_dir=$(DENSITY) --density_only \
	  --density_thr=$(CHECK_THREADS) > $(DENSITY)/run_drc.log 2>&1
	@grep -q "density table completed" $(DENSITY)/*_density.log \
	  || { tail -20 $(DENSITY)/run_drc.log; echo "density: the kit's density rules did not finish"; exit 1; }
	touch $@

density: $(DENSITY)/density.done

notes-tables: $(DENSITY)/density.done
	python3 scripts/notes/notes_tables.py $(NOTES_INPUTS) --out $(NOTES_TABLES)

notes-tables-check: $(DENSITY)/density.done
	python3 scripts/notes/notes_tables.py $(NOTES_INPUTS) --out $(NOTES) --compare $(NOTES_TABLES)

SIGNOFF_SCRIPTS += notes-tables-check

# The fault puts a wrong length on chain 0 in a copy of the scan-shift check's report.
notes-tables-check-fault: $(DENSITY)/density.done
	rm -rf $(CHECKS)/faults/notes
	mkdir -p $(CHECKS)/faults/notes
	sed 's/^chains: chain 0: \([0-9]*\) flops/chains: chain 0: 1\1 flops/' $(CHECKS)/scan_shift/chains.rpt \
	  > $(CHECKS)/faults/notes/chains.rpt
	@if python3 scripts/notes/notes_tables.py $(subst $(CHECKS)/scan_shift/chains.rpt,$(CHECKS)/faults/notes/chains.rpt,$(NOTES_INPUTS)) \
	  --out $(CHECKS)/faults/notes/tables --compare $(NOTES_TABLES) > $(CHECKS)/faults/notes/notes.log; then \
	  cat $(CHECKS)/faults/notes/notes.log; echo "notes-tables-check passed a changed chain length"; exit 1; fi
	@cat $(CHECKS)/faults/notes/notes.log
	@grep -q "FAIL $(NOTES_TABLES)/scan_chains.rst differs" $(CHECKS)/faults/notes/notes.log \
	  && [ $$(grep -c "FAIL $(NOTES_TABLES)/.* differs" $(CHECKS)/faults/notes/notes.log) -eq 1 ] \
	  || { echo "notes-tables-check failed, but not on the scan chain table alone"; exit 1; }
	@echo "notes-tables-check failed on the scan chain table, as it must"

checks-faults: notes-tables-check-fault
