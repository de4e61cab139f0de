ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl-regs
RTL := $(ROOT)/rtl/efov_sync.sv $(ROOT)/rtl/efov_reset_sync.sv $(ROOT)/rtl/efov_clock_gate.sv $(ROOT)/rtl/efov_bridge.sv \
  $(ROOT)/rtl/efov_regs.sv $(ROOT)/scripts/checks/clock_gate_cell.v
BENCH := $(CURDIR)/efov_regs_tb.sv

# reg_clk at its own period and a few unrelated ones, each with its own phase
RUNS := \
  "+seed=1 +reg_period_ps=20000 +reg_phase_ps=3300" \
  "+seed=2 +reg_period_ps=20500 +reg_phase_ps=7100" \
  "+seed=3 +reg_period_ps=19300 +reg_phase_ps=12900" \
  "+seed=4 +reg_period_ps=23700 +reg_phase_ps=900"

# a run passes on its own BENCH PASS line with no error or failed assertion anywhere in its log
CHECK := sh -c '! grep -qE "^BENCH FAIL|^ERROR|%Error|Assertion failed|^\*\* " "$$0" && grep -qx "BENCH PASS" "$$0"'

.PHONY: all verilator icarus synth clean

all: verilator icarus synth

# The power-on reset is asserted before the reset synchronizer has seen a clock edge. Flops behind a
# closed clock gate reset only on the edge of their reset, so the random start is taken as an edge, as
# a four-state simulator takes X to 0.
$(BUILD)/obj/efov_regs_tb: $(RTL) $(BENCH) Makefile
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-ZERODLY --timescale 1ns/1ps --x-assign unique --x-initial unique --x-initial-edge \
	  --top-module efov_regs_tb -Mdir $(BUILD)/obj -o efov_regs_tb $(RTL) $(BENCH)

verilator: $(BUILD)/obj/efov_regs_tb
	@set -e; number=0; for run in $(RUNS); do \
	  number=$$((number + 1)); \
	  $(BUILD)/obj/efov_regs_tb $$run +verilator+rand+reset+2 +verilator+seed+$$number > $(BUILD)/verilator_$$number.log 2>&1 || true; \
	  $(CHECK) $(BUILD)/verilator_$$number.log || { echo "FAIL $$run, see $(BUILD)/verilator_$$number.log"; exit 1; }; \
	  echo "PASS $$run"; \
	done

icarus: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/efov_regs_tb.vvp -s efov_regs_tb $(RTL) $(BENCH)
	vvp -n $(BUILD)/efov_regs_tb.vvp +seed=5 +reg_phase_ps=5300 +sweep_step_ps=20000 > $(BUILD)/icarus.log 2>&1 || true
	@$(CHECK) $(BUILD)/icarus.log || { echo "FAIL icarus, see $(BUILD)/icarus.log"; exit 1; }
	@echo "PASS icarus"

synth: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) --top efov_regs; synth -top efov_regs; stat"
	@grep -E "^ +[0-9]+ cells$$" $(BUILD)/synth.log | tail -n 1

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.log $(BUILD)/*.vvp
