POWER_RUN ?= $(ECO_OUT)
POWER_OUT ?= build/power
POWER_THREADS ?= 3
POWER_DUMPS ?= delete
ACTIVITY_RTL ?= $(RTL_FILES)
ACTIVITY_OUT ?= build/activity
POWER_BENCH ?= tb/efov_tb.sv
POWER_SRAM_MODELS := $(SRAM_SOURCES)

.PHONY: power-breakdown power-activity

$(POWER_OUT)/cells.v:
	@mkdir -p $(POWER_OUT)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

# the routed netlist under the testbench, traced as the idle-power check traces it
$(POWER_OUT)/sim/power: $(POWER_RUN)/final.v $(POWER_OUT)/cells.v $(POWER_BENCH) scripts/checks/idle_power_top.sv
	@test -s $(POWER_RUN)/final.v || { echo "power: FAIL no $(POWER_RUN)/final.v"; exit 1; }
	awk '/^[[:space:]]*efov dut \(/ { start = NR } start && !stop && /\);/ { stop = NR } \
	  END { if (!start || !stop) exit 1; print "`verilator_config"; \
	        print "tracing_off -file \"$(POWER_BENCH)\" -lines 1-" start - 1; \
	        print "tracing_off -file \"$(POWER_BENCH)\" -lines " stop + 1 "-" NR; \
	        print "tracing_off -file \"*/cells.v\""; print "tracing_off -file \"scripts/checks/clock_gate_cell.v\""; \
	        print "tracing_off -file \"*/RM_IHPSG13_1P_*\"" }' $(POWER_BENCH) > $(POWER_OUT)/trace.vlt \
	  || { echo "power: FAIL no dut instance in $(POWER_BENCH)"; exit 1; }
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -j $(POWER_THREADS) \
	  --trace --trace-underscore --top-module idle_power_top -Mdir $(POWER_OUT)/sim -o power \
	  $(POWER_OUT)/trace.vlt $(POWER_OUT)/cells.v scripts/checks/clock_gate_cell.v $(POWER_SRAM_MODELS) \
	  $(POWER_RUN)/final.v $(POWER_BENCH) scripts/checks/idle_power_top.sv \
	  > $(POWER_OUT)/sim_build.log 2>&1 || { tail -20 $(POWER_OUT)/sim_build.log; exit 1; }

# busy and idle power of the routed run by unit and by group, in the workload's windows
power-breakdown: $(POWER_OUT)/sim/power
	POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_OUT) PYTHON_EXE=$(PYTHON_EXE) POWER_DUMPS=$(POWER_DUMPS) \
	  $(OPENROAD) -exit -no_init -threads $(POWER_THREADS) scripts/power/breakdown.tcl > $(POWER_OUT)/breakdown.log 2>&1; \
	  status=$$?; grep '^power:\|^Error' $(POWER_OUT)/breakdown.log || tail -5 $(POWER_OUT)/breakdown.log; \
	  [ $$status -eq 0 ] && grep -q '^power: PASS' $(POWER_OUT)/breakdown.log && cat $(POWER_OUT)/breakdown.txt

# the RTL's registers with their clocks, gates and visible enables, and a monitor that counts them
$(ACTIVITY_OUT)/registers.json: $(ACTIVITY_RTL) scripts/power/registers.tcl
	@mkdir -p $(ACTIVITY_OUT)
	@test -n "$(ACTIVITY_RTL)" || { echo "activity: FAIL no RTL files"; exit 1; }
	DESIGN_TOP=$(DESIGN_TOP) ACTIVITY_RTL="$(ACTIVITY_RTL)" ACTIVITY_OUT=$(ACTIVITY_OUT) \
	  $(YOSYS) -q -c scripts/power/registers.tcl > $(ACTIVITY_OUT)/registers.log 2>&1 \
	  || { tail -20 $(ACTIVITY_OUT)/registers.log; exit 1; }

$(ACTIVITY_OUT)/monitor.sv: $(ACTIVITY_OUT)/registers.json scripts/power/activity.py
	$(PYTHON_EXE) scripts/power/activity.py monitor $< $(DESIGN_TOP) $(ACTIVITY_OUT)/registers_map.json $@

$(ACTIVITY_OUT)/sim/activity: $(ACTIVITY_OUT)/monitor.sv $(ACTIVITY_RTL) $(POWER_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg -j $(POWER_THREADS) \
	  --top-module efov_activity_top -Mdir $(ACTIVITY_OUT)/sim -o activity \
	  scripts/checks/clock_gate_cell.v $(POWER_SRAM_MODELS) $(ACTIVITY_RTL) $(POWER_BENCH) $< \
	  > $(ACTIVITY_OUT)/sim_build.log 2>&1 || { tail -20 $(ACTIVITY_OUT)/sim_build.log; exit 1; }

# the workload run once for its busy window, then once counting in it
power-activity: $(ACTIVITY_OUT)/sim/activity
	$(ACTIVITY_OUT)/sim/activity +test=workload +period_ns=10 > $(ACTIVITY_OUT)/workload.log 2>&1 \
	  || { tail -5 $(ACTIVITY_OUT)/workload.log; echo "activity: FAIL the workload run"; exit 1; }
	@grep -q '^BENCH PASS' $(ACTIVITY_OUT)/workload.log || { echo "activity: FAIL the workload run does not pass"; exit 1; }
	from=$$(sed -n 's/^FIGURE busy_from_ns \([0-9.]*\)$$/\1/p' $(ACTIVITY_OUT)/workload.log); \
	  to=$$(sed -n 's/^FIGURE busy_to_ns \([0-9.]*\)$$/\1/p' $(ACTIVITY_OUT)/workload.log); \
	  test -n "$$from" -a -n "$$to" || { echo "activity: FAIL the workload run prints no busy window"; exit 1; }; \
	  $(ACTIVITY_OUT)/sim/activity +test=workload +period_ns=10 +window_from_ns=$$from +window_to_ns=$$to \
	  > $(ACTIVITY_OUT)/window.log 2>&1 || { tail -5 $(ACTIVITY_OUT)/window.log; echo "activity: FAIL the counting run"; exit 1; }
	$(PYTHON_EXE) scripts/power/activity.py report $(ACTIVITY_OUT)/registers_map.json $(ACTIVITY_OUT)/window.log \
	  $(ACTIVITY_OUT)/activity.txt $(ACTIVITY_OUT)/register_groups.tsv

# the sign-off's power and drop checks with the self-test as the workload, in a folder of their own
SELF_TEST_POWER_OUT ?= build/signoff/efov-self-test
.PHONY: power-self-test
power-self-test: $(POWER_RUN)/final.odb
	signoff run signoff/efov.toml -D run=$(POWER_RUN) -D workload=test=self_test -D power_from=self_test_from_ns \
	  -D power_to=self_test_to_ns --only power,ir --out $(SELF_TEST_POWER_OUT)
