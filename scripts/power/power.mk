# power record: breakdown of the sign-off power check and load rates of the register banks

.PHONY: power-breakdown load-rates power-budget

# the sign-off run whose power check is broken down (flow/backend.mk gives the same default)
SIGNOFF_OUT ?= build/signoff/mlsd
POWER_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/synth/mlsd.v
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
RATES := build/power/rates
TREE_TABLE := build/power/clock_tree.tsv

# the clock network's cells with their levels and loads, on the layout and extraction that the power check read
$(TREE_TABLE): $(LAYOUT)/final/mlsd.odb $(POWER_SPEF) scripts/power/clock_tree.tcl flow/settings.tcl
	mkdir -p $(@D)
	TREE_DATABASE=$(LAYOUT)/final/mlsd.odb TREE_SPEF=$(POWER_SPEF) TREE_TABLE=$@ $(ROUTER) $(ROUTER_LOG) \
	  build/power/clock_tree.log scripts/power/clock_tree.tcl > /dev/null 2>&1 || { tail -20 build/power/clock_tree.log; exit 1; }

# the testbench's workload case with a probe that samples every bank of eight or more flops at its clock
$(RATES)/load_rates.tsv: $(POWER_NETLIST) scripts/power/load_rates.py $(RTL_FILES) tb/mlsd_tb.sv
	rm -rf $(RATES)
	python3 scripts/power/load_rates.py prepare $(POWER_NETLIST) rtl $(RATES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module load_probe \
	  -Mdir $(RATES)/obj $(RTL_FILES) tb/mlsd_tb.sv $(RATES)/load_probe.sv $$(tests/bench/kit_models.sh) \
	  > $(RATES)/build.log 2>&1 || { tail -20 $(RATES)/build.log; exit 1; }
	$(RATES)/obj/Vload_probe +case=workload +period_ns=$(CLOCK_PERIOD) > $(RATES)/workload.log 2>&1
	grep -q "^BENCH PASS" $(RATES)/workload.log
	python3 scripts/power/load_rates.py report $(RATES) $(RATES)/workload.log

load-rates: $(RATES)/load_rates.tsv

power-breakdown: $(RATES)/load_rates.tsv $(TREE_TABLE)
	python3 scripts/power/breakdown.py $(POWER_INSTANCES) --rates $(RATES)/load_rates.tsv --tree $(TREE_TABLE) \
	  --out build/power/breakdown.rpt

power-budget: $(RATES)/load_rates.tsv
	python3 scripts/power/budget.py $(POWER_INSTANCES) $(RATES)/load_rates.tsv scripts/power/candidates.txt \
	  --out build/power/budget.rpt
