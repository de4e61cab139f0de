ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl-warp
RTL := $(ROOT)/rtl/efov_warp_rows.sv $(ROOT)/rtl/efov_warp_crossbar.sv $(ROOT)/rtl/efov_warp_blend.sv \
  $(ROOT)/rtl/efov_warp.sv $(ROOT)/rtl/efov_clock_gate.sv $(ROOT)/scripts/checks/clock_gate_cell.v
BENCH := $(CURDIR)/efov_warp_tb.sv
SEEDS := 1 2 3

# a run passes on its own BENCH PASS line with no error or failed assertion anywhere in its log
CHECK := sh -c '! grep -qE "^BENCH FAIL|^ERROR|%Error|Assertion failed|^\*\* " "$$0" && grep -qx "BENCH PASS" "$$0"'
FAILS := sh -c 'grep -qE "$$1" "$$0" && ! grep -qx "BENCH PASS" "$$0"'

.PHONY: all cases verilator icarus synth negative mutants proof proof-load clean

all: verilator icarus synth negative mutants proof

cases: $(foreach seed,$(SEEDS),$(BUILD)/cases_$(seed)/parameters.hex)

$(BUILD)/cases_%/parameters.hex: $(CURDIR)/warp_cases.py $(ROOT)/model/efov_model.py
	mkdir -p $(BUILD)
	python3 $(CURDIR)/warp_cases.py --seed $* --out $(BUILD)/cases_$* > $(BUILD)/cases_$*.log

$(BUILD)/obj/efov_warp_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module efov_warp_tb -Mdir $(BUILD)/obj -o efov_warp_tb $(RTL) $(BENCH)

verilator: $(BUILD)/obj/efov_warp_tb cases
	@set -e; for seed in $(SEEDS); do \
	  log=$(BUILD)/verilator_$$seed.log; \
	  $(BUILD)/obj/efov_warp_tb +cases=$(BUILD)/cases_$$seed +reset_case=$$((seed + 2)) +late_start_case=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 || true; \
	  $(CHECK) $$log || { echo "FAIL seed $$seed, see $$log"; exit 1; }; \
	  echo "PASS seed $$seed"; \
	done
	@grep -E "^case " $(BUILD)/verilator_1.log

# four-state run of three cases: no control output unknown after reset, and the same results
icarus: $(RTL) $(BENCH) cases
	iverilog -g2012 -o $(BUILD)/efov_warp_tb.vvp -s efov_warp_tb $(RTL) $(BENCH)
	vvp -n $(BUILD)/efov_warp_tb.vvp +cases=$(BUILD)/cases_1 +first=0 +last=2 +late_start_case=1 > $(BUILD)/icarus.log 2>&1 || true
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

# A start in the last cycle of a frame must leave the unit idle after its done. With busy stuck
# at 0 in the guard of its own update, the unit stays busy and the late-start run sees a second done.
MUTANTS := $(BUILD)/mutants

mutants: cases
	mkdir -p $(MUTANTS)/busy
	sed '/^      done <= finish;$$/{n;s/if (start \&\& !busy)/if (start)/}' $(ROOT)/rtl/efov_warp.sv > $(MUTANTS)/busy/efov_warp.sv
	@! cmp -s $(ROOT)/rtl/efov_warp.sv $(MUTANTS)/busy/efov_warp.sv || { echo "FAIL: no change made"; exit 1; }
	verilator --binary --timing -j 2 -Wno-fatal --top-module efov_warp_tb -Mdir $(MUTANTS)/busy/obj -o efov_warp_tb \
	  $(filter-out %/efov_warp.sv,$(RTL)) $(MUTANTS)/busy/efov_warp.sv $(BENCH) > $(MUTANTS)/busy/build.log 2>&1
	$(MUTANTS)/busy/obj/efov_warp_tb +cases=$(BUILD)/cases_1 +first=1 +last=1 +late_start_case=1 > $(MUTANTS)/busy.log 2>&1 || true
	@$(FAILS) $(MUTANTS)/busy.log "^ERROR case 1: done longer than one cycle" || { echo "FAIL: busy mutant passed"; exit 1; }
	@echo "PASS busy mutant caught: $$(grep -m1 '^ERROR' $(MUTANTS)/busy.log)"

# With row_xf[2] stuck at 0 in the nonzero test of the x offset clamp, an offset of 2^17 + 4 passes
# unclamped, and the base clamp after the multiply masks it. The miter proves by k-induction that
# efov_warp reads the same rows from both copies; the same proof must fail on the twin mutant in
# the y clamp, which the base clamp does not mask. A proof that does not close fails the target.
PROOF := $(BUILD)/proof
CLAMP_TEST := s/^module efov_warp_rows (/module efov_warp_rows_mutant (/; s/input logic \[12:0\] low);/input logic [12:0] low, input logic [12:0] test);/; s/ low != 13/ test != 13/
CLAMP_X := s/clamp_offset(acc_x\[21:0\], row_xf\[12:0\]);/clamp_offset(acc_x[21:0], row_xf[12:0], row_xf[12:0]);/
CLAMP_Y := s/clamp_offset(acc_y\[21:0\], row_yf\[12:0\]);/clamp_offset(acc_y[21:0], row_yf[12:0], row_yf[12:0]);/
STUCK_X := s/row_xf\[12:0\], row_xf\[12:0\]);/row_xf[12:0], {row_xf[12:3], 1'\''b0, row_xf[1:0]});/
STUCK_Y := s/row_yf\[12:0\], row_yf\[12:0\]);/row_yf[12:0], {row_yf[12:3], 1'\''b0, row_yf[1:0]});/
PROVE = read_slang $(ROOT)/rtl/efov_warp_rows.sv $(1) $(CURDIR)/efov_warp_rows_miter.sv --top efov_warp_rows_miter; \
  prep -top efov_warp_rows_miter; flatten; async2sync; chformal -lower; opt_clean; \
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4 -verify

proof: $(CURDIR)/efov_warp_rows_miter.sv $(ROOT)/rtl/efov_warp_rows.sv proof-load
	mkdir -p $(PROOF)
	sed -e '$(CLAMP_TEST)' -e '$(CLAMP_X)' -e '$(CLAMP_Y)' -e '$(STUCK_X)' $(ROOT)/rtl/efov_warp_rows.sv > $(PROOF)/clamp_x.sv
	sed -e '$(CLAMP_TEST)' -e '$(CLAMP_X)' -e '$(CLAMP_Y)' -e '$(STUCK_Y)' $(ROOT)/rtl/efov_warp_rows.sv > $(PROOF)/clamp_y.sv
	@for mutant in clamp_x clamp_y; do \
	  test $$(diff $(ROOT)/rtl/efov_warp_rows.sv $(PROOF)/$$mutant.sv | grep -c '^>') -eq 5 && \
	  test $$(grep -c "1'b0, row_[xy]f\[1:0\]" $(PROOF)/$$mutant.sv) -eq 1 || { echo "FAIL: $$mutant not made"; exit 1; }; \
	done
	yosys -q -l $(PROOF)/clamp_x.log -p "$(call PROVE,$(PROOF)/clamp_x.sv)" > /dev/null 2>&1 || \
	  { echo "FAIL: clamp mutant not proved equivalent, see $(PROOF)/clamp_x.log"; exit 1; }
	@grep -q "^Induction step proven: SUCCESS" $(PROOF)/clamp_x.log || { echo "FAIL: no induction proof in $(PROOF)/clamp_x.log"; exit 1; }
	@echo "PASS clamp mutant equivalent: $$(grep -m1 -E '^Induction step proven' $(PROOF)/clamp_x.log)"
	! yosys -q -l $(PROOF)/clamp_y.log -p "$(call PROVE,$(PROOF)/clamp_y.sv)" > /dev/null 2>&1
	@grep -q "^Reached maximum number of time steps -> proof failed" $(PROOF)/clamp_y.log || \
	  { echo "FAIL: the twin mutant did not fail its proof, see $(PROOF)/clamp_y.log"; exit 1; }
	@echo "PASS twin mutant not proved: $$(grep -m1 'proof failed' $(PROOF)/clamp_y.log)"

# With the LOAD case taken as true for the x zero-fraction flag, the flag loads the transform's
# fraction at the end of every step instead of in LOAD alone. The transform stands still from the
# start to the done, so the flag keeps its value, and the same miter proves both copies equal. Its
# twin, which loads the y fraction in every step, must fail the proof.
LOAD_TEST := s/^module efov_warp_rows (/module efov_warp_rows_mutant (/
LOAD_ONLY := /^          zero_fraction_x <= transform_x\[12:0\] == 13'\''d0;$$/d
EVERY_STEP := s/^endmodule$$/  always_ff @(posedge clk)\n    if (step_done)\n      zero_fraction_x <= transform_x[12:0] == 13'\''d0;\n\nendmodule/
WRONG_FRACTION := s/^      zero_fraction_x <= transform_x\[12:0\]/      zero_fraction_x <= transform_y[12:0]/

proof-load: $(CURDIR)/efov_warp_rows_miter.sv $(ROOT)/rtl/efov_warp_rows.sv
	mkdir -p $(PROOF)
	sed -e '$(LOAD_TEST)' -e '$(LOAD_ONLY)' -e '$(EVERY_STEP)' $(ROOT)/rtl/efov_warp_rows.sv > $(PROOF)/zero_fraction.sv
	@test $$(diff $(ROOT)/rtl/efov_warp_rows.sv $(PROOF)/zero_fraction.sv | grep -c '^[<>]') -eq 7 && \
	  test $$(grep -c 'zero_fraction_x <= transform_x' $(PROOF)/zero_fraction.sv) -eq 1 || { echo "FAIL: zero_fraction not made"; exit 1; }
	yosys -q -l $(PROOF)/zero_fraction.log -p "$(call PROVE,$(PROOF)/zero_fraction.sv)" > /dev/null 2>&1 || \
	  { echo "FAIL: zero-fraction mutant not proved equivalent, see $(PROOF)/zero_fraction.log"; exit 1; }
	@grep -q "^Induction step proven: SUCCESS" $(PROOF)/zero_fraction.log || { echo "FAIL: no induction proof in $(PROOF)/zero_fraction.log"; exit 1; }
	@echo "PASS zero-fraction mutant equivalent: $$(grep -m1 -E '^Induction step proven' $(PROOF)/zero_fraction.log)"
	sed -e '$(WRONG_FRACTION)' $(PROOF)/zero_fraction.sv > $(PROOF)/zero_fraction_y.sv
	@test $$(diff $(PROOF)/zero_fraction.sv $(PROOF)/zero_fraction_y.sv | grep -c '^>') -eq 1 || { echo "FAIL: zero_fraction_y not made"; exit 1; }
	! yosys -q -l $(PROOF)/zero_fraction_y.log -p "$(call PROVE,$(PROOF)/zero_fraction_y.sv)" > /dev/null 2>&1
	@grep -q "model found for base case: FAIL" $(PROOF)/zero_fraction_y.log || \
	  { echo "FAIL: the twin mutant did not fail its proof, see $(PROOF)/zero_fraction_y.log"; exit 1; }
	@echo "PASS twin mutant not proved: $$(grep -m1 'model found' $(PROOF)/zero_fraction_y.log)"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/broken $(BUILD)/mutants $(BUILD)/proof $(BUILD)/cases_* $(BUILD)/*.log $(BUILD)/*.vvp
