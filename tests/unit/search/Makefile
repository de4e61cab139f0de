ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl-search
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell/verilog
RTL := $(ROOT)/rtl/efov_clock_gate.sv $(ROOT)/rtl/efov_search_element.sv $(ROOT)/rtl/efov_search_row.sv \
  $(ROOT)/rtl/efov_search_compare.sv $(ROOT)/rtl/efov_search.sv
LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BENCH := $(CURDIR)/efov_search_tb.sv
ROWS := 3 4 5
SEEDS := 1 2

.PHONY: all verilator icarus model synth clean

all: verilator icarus model synth

$(BUILD)/obj_%/efov_search_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --unroll-stmts 64 --x-assign unique --x-initial unique \
	  -GSEARCH_ROWS=$* --top-module efov_search_tb -Mdir $(BUILD)/obj_$* -o efov_search_tb \
	  -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v $(RTL) $(BENCH)

verilator: $(foreach rows,$(ROWS),$(BUILD)/obj_$(rows)/efov_search_tb)
	@set -e; for rows in $(ROWS); do for seed in $(SEEDS); do \
	  log=$(BUILD)/verilator_$${rows}_$${seed}.log; \
	  $(BUILD)/obj_$${rows}/efov_search_tb +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet > $$log 2>&1 || true; \
	  grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS" || { echo "FAIL rows $$rows seed $$seed, see $$log"; exit 1; }; \
	  echo "PASS rows $$rows seed $$seed"; \
	done; done

# the kit's cell library does not parse in Icarus, so the one gate cell is taken out of it
$(BUILD)/sg13g2_slgcp_1.v: $(CELLS)/sg13g2_stdcell.v
	mkdir -p $(BUILD)
	sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $< > $@
	grep -q endmodule $@

icarus: $(RTL) $(BENCH) $(BUILD)/sg13g2_slgcp_1.v
	iverilog -g2012 -P efov_search_tb.SEARCH_ROWS=4 -o $(BUILD)/efov_search_tb.vvp -s efov_search_tb \
	  $(BUILD)/sg13g2_slgcp_1.v $(CELLS)/sg13g2_udp.v $(RTL) $(BENCH)
	vvp -n $(BUILD)/efov_search_tb.vvp +seed=3 > $(BUILD)/icarus.log 2>&1 || true
	@grep -v "finish called" $(BUILD)/icarus.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "FAIL icarus, see $(BUILD)/icarus.log"; exit 1; }
	@echo "PASS icarus"

# the same bench against the reference model
model: $(BUILD)/obj_4/efov_search_tb
	$(BUILD)/obj_4/efov_search_tb +seed=7 +trace +verilator+quiet > $(BUILD)/trace.log 2>&1 || true
	@grep -v "^- " $(BUILD)/trace.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "FAIL trace run, see $(BUILD)/trace.log"; exit 1; }
	python3 check_model.py $(BUILD)/trace.log

# the gate cell is a black box from the kit's Liberty
synth: $(RTL)
	mkdir -p $(BUILD)
	@for rows in $(ROWS); do \
	  yosys -q -l $(BUILD)/synth_$$rows.log -p "read_liberty -lib $(LIBERTY); read_slang -G SEARCH_ROWS=$$rows $(RTL) --top efov_search; synth -top efov_search; stat" || exit 1; \
	  echo "rows $$rows: $$(grep -m1 -E '^ +[0-9]+ cells$$' $(BUILD)/synth_$$rows.log)"; \
	done

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/*.log $(BUILD)/*.vvp
