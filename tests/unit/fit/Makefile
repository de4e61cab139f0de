ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl-fit
GATE := $(ROOT)/rtl/efov_clock_gate.sv $(ROOT)/scripts/checks/clock_gate_cell.v
RTL := $(ROOT)/rtl/efov_fit.sv $(ROOT)/rtl/efov_fit_multiplier.sv $(ROOT)/rtl/efov_fit_divider.sv $(GATE)
CASES := $(BUILD)/fit_cases.hex
SHORT_CASES := $(BUILD)/fit_cases_short.hex
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1
VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -j 2

# a run passes on a last BENCH PASS with no failure or assertion before it
check = grep -q '^BENCH PASS$$' $(1) && ! grep -qE 'BENCH FAIL|%Error|ERROR' $(1)

.PHONY: all multiplier divider fit icarus synth clean

all: multiplier divider fit icarus synth

$(CASES): fit_cases.py $(ROOT)/model/efov_model.py
	mkdir -p $(BUILD)
	$(PYTHON) fit_cases.py $@ --count 400 --seed 1

$(SHORT_CASES): fit_cases.py $(ROOT)/model/efov_model.py
	mkdir -p $(BUILD)
	$(PYTHON) fit_cases.py $@ --count 100 --seed 2

multiplier:
	mkdir -p $(BUILD)
	$(VERILATOR) --top efov_fit_multiplier_tb -Mdir $(BUILD)/multiplier -o sim \
	  efov_fit_multiplier_tb.sv $(ROOT)/rtl/efov_fit_multiplier.sv > $(BUILD)/multiplier_build.log 2>&1
	$(BUILD)/multiplier/sim > $(BUILD)/multiplier.log 2>&1 || true
	grep -E 'FIGURE|BENCH' $(BUILD)/multiplier.log
	$(call check,$(BUILD)/multiplier.log)

divider:
	mkdir -p $(BUILD)
	$(VERILATOR) --top efov_fit_divider_tb -Mdir $(BUILD)/divider -o sim \
	  efov_fit_divider_tb.sv $(ROOT)/rtl/efov_fit_divider.sv $(GATE) > $(BUILD)/divider_build.log 2>&1
	$(BUILD)/divider/sim > $(BUILD)/divider.log 2>&1 || true
	grep -E 'FIGURE|BENCH' $(BUILD)/divider.log
	$(call check,$(BUILD)/divider.log)

# both read latencies of the search's vector port
fit: $(CASES)
	$(VERILATOR) --top efov_fit_tb -Mdir $(BUILD)/fit -o sim efov_fit_tb.sv $(RTL) > $(BUILD)/fit_build.log 2>&1
	$(BUILD)/fit/sim +cases=$(CASES) +count=400 +read_latency=0 > $(BUILD)/fit.log 2>&1 || true
	grep -E 'FIGURE|cases|BENCH' $(BUILD)/fit.log
	$(call check,$(BUILD)/fit.log)
	$(BUILD)/fit/sim +cases=$(CASES) +count=400 +read_latency=1 > $(BUILD)/fit_registered.log 2>&1 || true
	grep -E 'cases|BENCH' $(BUILD)/fit_registered.log
	$(call check,$(BUILD)/fit_registered.log)

# four-state run, which also checks the control outputs after reset
icarus: $(SHORT_CASES)
	iverilog -g2012 -o $(BUILD)/fit_icarus.vvp -s efov_fit_tb efov_fit_tb.sv $(RTL) > $(BUILD)/icarus_build.log 2>&1
	vvp -n $(BUILD)/fit_icarus.vvp +cases=$(SHORT_CASES) +count=100 > $(BUILD)/icarus.log 2>&1 || true
	grep -E 'cases|BENCH|unknown' $(BUILD)/icarus.log
	$(call check,$(BUILD)/icarus.log)

synth:
	mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth.log -p "read_slang $(RTL); synth -top efov_fit" > /dev/null
	grep -E '^ +[0-9]+ cells$$' $(BUILD)/synth.log | tail -1

clean:
	rm -rf $(BUILD)/multiplier $(BUILD)/divider $(BUILD)/fit $(BUILD)/*.log $(BUILD)/*.vvp $(CASES) $(SHORT_CASES)
