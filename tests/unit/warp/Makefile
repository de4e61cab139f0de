ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl-warp
RTL := $(ROOT)/rtl/efov_warp_rows.sv $(ROOT)/rtl/efov_warp_crossbar.sv $(ROOT)/rtl/efov_warp_blend.sv \
  $(ROOT)/rtl/efov_warp.sv
BENCH := $(CURDIR)/efov_warp_tb.sv
SEEDS := 1 2 3

# a run passes on its own BENCH PASS line with no error or failed assertion anywhere in its log
CHECK := sh -c '! grep -qE "^BENCH FAIL|^ERROR|%Error|Assertion failed|^\*\* " "$$0" && grep -qx "BENCH PASS" "$$0"'
FAILS := sh -c 'grep -qE "$$1" "$$0" && ! grep -qx "BENCH PASS" "$$0"'

.PHONY: all cases verilator icarus synth negative clean

all: verilator icarus synth negative

cases: $(foreach seed,$(SEEDS),$(BUILD)/cases_$(seed)/parameters.hex)

$(BUILD)/cases_%/parameters.hex: $(CURDIR)/warp_cases.py $(ROOT)/model/efov_model.py
	python3 $(CURDIR)/warp_cases.py --seed $* --out $(BUILD)/cases_$* > $(BUILD)/cases_$*.log

$(BUILD)/obj/efov_warp_tb: $(RTL) $(BENCH)
	verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module efov_warp_tb -Mdir $(BUILD)/obj -o efov_warp_tb $(RTL) $(BENCH)

verilator: $(BUILD)/obj/efov_warp_tb cases
	@set -e; for seed in $(SEEDS); do \
	  log=$(BUILD)/verilator_$$seed.log; \
	  $(BUILD)/obj/efov_warp_tb +cases=$(BUILD)/cases_$$seed +reset_case=$$((seed + 2)) +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 || true; \
	  $(CHECK) $$log || { echo "FAIL seed $$seed, see $$log"; exit 1; }; \
	  echo "PASS seed $$seed"; \
	done
	@grep -E "^case " $(BUILD)/verilator_1.log

# four-state run of three cases: no control output unknown after reset, and the same results
icarus: $(RTL) $(BENCH) cases
	iverilog -g2012 -o $(BUILD)/efov_warp_tb.vvp -s efov_warp_tb $(RTL) $(BENCH)
	vvp -n $(BUILD)/efov_warp_tb.vvp +cases=$(BUILD)/cases_1 +first=0 +last=2 > $(BUILD)/icarus.log 2>&1 || true
	@$(CHECK) $(BUILD)/icarus.log || { echo "FAIL icarus, see $(BUILD)/icarus.log"; exit 1; }
	@echo "PASS icarus"

synth: $(RTL)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) --top efov_warp; synth -top efov_warp; stat"
	@grep -m1 -E "^ +[0-9]+ +cells$$" $(BUILD)/synth.log

# each check must fail once on a bad input: a wrong expected byte, a mosaic port that does not hold
# its access through a second pass, and frame addresses that follow unknown positions after reset
negative: $(BUILD)/obj/efov_warp_tb $(RTL) $(BENCH) cases
	python3 $(CURDIR)/warp_cases.py --seed 1 --corrupt --out $(BUILD)/cases_corrupt > $(BUILD)/cases_corrupt.log
	$(BUILD)/obj/efov_warp_tb +cases=$(BUILD)/cases_corrupt > $(BUILD)/negative_data.log 2>&1 || true
	@$(FAILS) $(BUILD)/negative_data.log "^ERROR case 2 bank 3 word 465" || { echo "FAIL: wrong byte not seen"; exit 1; }
	@echo "PASS wrong byte seen"
	mkdir -p $(BUILD)/broken
	sed 's/assign mosaic_en = run ? port_en : 4.d0;/assign mosaic_en = port_en;/' $(ROOT)/rtl/efov_warp_blend.sv \
	  > $(BUILD)/broken/efov_warp_blend.sv
	@! cmp -s $(ROOT)/rtl/efov_warp_blend.sv $(BUILD)/broken/efov_warp_blend.sv || { echo "FAIL: no change made"; exit 1; }
	verilator --binary --timing -j 2 -Wno-fatal --top-module efov_warp_tb -Mdir $(BUILD)/broken/obj \
	  -o efov_warp_tb $(filter-out %efov_warp_blend.sv,$(RTL)) $(BUILD)/broken/efov_warp_blend.sv $(BENCH)
	$(BUILD)/broken/obj/efov_warp_tb +cases=$(BUILD)/cases_1 +first=1 +last=1 > $(BUILD)/negative_assert.log 2>&1 || true
	@$(FAILS) $(BUILD)/negative_assert.log "read_write_alternate|read_ahead_limit|write_after_read" || \
	  { echo "FAIL: broken hold not seen"; exit 1; }
	@echo "PASS broken hold seen: $$(grep -m1 -oE 'efov_warp_blend.sv:[0-9]+: Assertion failed in [^:]*' $(BUILD)/negative_assert.log)"
	sed 's/      else if (bank_enable\[b\])/      else/' $(ROOT)/rtl/efov_warp.sv > $(BUILD)/broken/efov_warp.sv
	@! cmp -s $(ROOT)/rtl/efov_warp.sv $(BUILD)/broken/efov_warp.sv || { echo "FAIL: no change made"; exit 1; }
	iverilog -g2012 -o $(BUILD)/broken/efov_warp_tb.vvp -s efov_warp_tb $(filter-out %/efov_warp.sv,$(RTL)) \
	  $(BUILD)/broken/efov_warp.sv $(BENCH)
	vvp -n $(BUILD)/broken/efov_warp_tb.vvp +cases=$(BUILD)/cases_1 +last=-1 > $(BUILD)/negative_unknown.log 2>&1 || true
	@$(FAILS) $(BUILD)/negative_unknown.log "^ERROR control output unknown" || { echo "FAIL: unknown output not seen"; exit 1; }
	@echo "PASS unknown output seen"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/broken $(BUILD)/cases_* $(BUILD)/*.log $(BUILD)/*.vvp
