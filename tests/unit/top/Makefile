ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl-top
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell/verilog
MACROS := $(KIT)/sg13g2_sram/verilog

# the units under test, with stand-ins for the search, fit and warp
RTL := $(addprefix $(ROOT)/rtl/, efov_sync.sv efov_reset_sync.sv efov_clock_gate.sv \
  efov_sram_512x64.sv efov_sram_1024x64.sv efov_bridge.sv efov_regs.sv \
  efov_ctrl.sv efov_input.sv efov_mosaic.sv efov_mbist.sv efov_mbist_channel.sv \
  efov_frame_store.sv efov_kernel_store.sv efov_mosaic_store.sv efov.sv)
OWN := $(addprefix $(ROOT)/rtl/, efov_ctrl.sv efov_input.sv efov_mosaic.sv \
  efov_frame_store.sv efov_kernel_store.sv efov_mosaic_store.sv)
BENCH := $(CURDIR)/stand_in_units.sv $(CURDIR)/efov_top_tb.sv
MODELS := +define+FUNCTIONAL $(MACROS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(MACROS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(MACROS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
CASES := $(BUILD)/cases

# a run passes on its own BENCH PASS line with no error or failed assertion anywhere in its log
CHECK := sh -c '! grep -qE "^BENCH FAIL|^ERROR|%Error|Assertion failed|^\*\* " "$$0" && grep -qx "BENCH PASS" "$$0"'
FAILS := sh -c 'grep -qE "$$1" "$$0" && ! grep -qx "BENCH PASS" "$$0"'

# The bench must fail on a wrong expected word and on a bank taken by a unit that
# does not own the store.
NEGATIVE := $(BUILD)/negative

.PHONY: all verilator icarus synth negative mutants clean

all: verilator icarus negative mutants synth

$(CASES)/count0.txt: $(CURDIR)/top_cases.py $(ROOT)/model/efov_model.py
	python3 $(CURDIR)/top_cases.py $(CASES)

$(BUILD)/obj/efov_top_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
	  --top-module efov_top_tb -Mdir $(BUILD)/obj -o efov_top_tb \
	  $(MODELS) -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v $(RTL) $(BENCH)

verilator: $(BUILD)/obj/efov_top_tb $(CASES)/count0.txt
	cd $(ROOT) && $(BUILD)/obj/efov_top_tb +cases=$(CASES) +verilator+rand+reset+2 +verilator+seed+1 > $(BUILD)/verilator.log 2>&1 || true
	@grep -E "cycles|frame_cycles" $(BUILD)/verilator.log || true
	@$(CHECK) $(BUILD)/verilator.log || { echo "FAIL verilator, see $(BUILD)/verilator.log"; exit 1; }
	@echo "PASS verilator"

negative: $(BUILD)/obj/efov_top_tb $(CASES)/count0.txt
	rm -rf $(NEGATIVE) && cp -r $(CASES) $(NEGATIVE)
	sed -i '100s/^./f/' $(NEGATIVE)/frame1.hex
	cd $(ROOT) && $(BUILD)/obj/efov_top_tb +cases=$(NEGATIVE) > $(BUILD)/negative_data.log 2>&1 || true
	@! $(CHECK) $(BUILD)/negative_data.log || { echo "FAIL: a wrong frame word passed"; exit 1; }
	@grep -m1 "^ERROR" $(BUILD)/negative_data.log
	cd $(ROOT) && $(BUILD)/obj/efov_top_tb +cases=$(CASES) +search_conflict > $(BUILD)/negative_conflict.log 2>&1 || true
	@! $(CHECK) $(BUILD)/negative_conflict.log || { echo "FAIL: a bank conflict passed"; exit 1; }
	@grep -m1 "Assertion failed" $(BUILD)/negative_conflict.log
	@echo "PASS negative"

# Sequencer mutants that no port of the block shows, each built from a copy of efov_ctrl.sv: the
# mosaic gate held open (frame_end stuck at 1 in its enable) and the search gate opened for the fit
# of a first frame (~first_frame stuck at 1). The bench must fail on each with the named message.
MUTANTS := $(BUILD)/mutants

define ctrl_mutant
	mkdir -p $(MUTANTS)/$(1)
	sed '$(2)' $(ROOT)/rtl/efov_ctrl.sv > $(MUTANTS)/$(1)/efov_ctrl.sv
	@! cmp -s $(ROOT)/rtl/efov_ctrl.sv $(MUTANTS)/$(1)/efov_ctrl.sv || { echo "FAIL: no change made for $(1)"; exit 1; }
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module efov_top_tb \
	  -Mdir $(MUTANTS)/$(1)/obj -o efov_top_tb $(MODELS) -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v \
	  $(filter-out %/efov_ctrl.sv,$(RTL)) $(MUTANTS)/$(1)/efov_ctrl.sv $(BENCH) > $(MUTANTS)/$(1)/build.log 2>&1
	cd $(ROOT) && $(MUTANTS)/$(1)/obj/efov_top_tb +cases=$(CASES) > $(MUTANTS)/$(1).log 2>&1 || true
	@$(FAILS) $(MUTANTS)/$(1).log "^ERROR.*$(3)" || { echo "FAIL: mutant $(1) passed, see $(MUTANTS)/$(1).log"; exit 1; }
	@echo "PASS mutant $(1) caught: $$(grep -m1 '^ERROR' $(MUTANTS)/$(1).log)"
endef

mutants: $(CASES)/count0.txt
	$(call ctrl_mutant,mosaic_gate,s/| pending_column | frame_end |/| pending_column | 1'\''b1 |/,unit clocks run while idle: mosaic)
	$(call ctrl_mutant,search_gate,s/(fit_running \& ~first_frame)/(fit_running \& 1'\''b1)/,the search unit is clocked during a first frame)

# the kit's cell library does not parse in Icarus, so the one gate cell is taken out of it
$(BUILD)/sg13g2_slgcp_1.v: $(CELLS)/sg13g2_stdcell.v
	sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $< > $@
	grep -q endmodule $@

icarus: $(RTL) $(BENCH) $(BUILD)/sg13g2_slgcp_1.v $(CASES)/count0.txt
	iverilog -g2012 -o $(BUILD)/efov_top_tb.vvp -s efov_top_tb -DFUNCTIONAL \
	  $(filter-out +define+FUNCTIONAL, $(MODELS)) $(BUILD)/sg13g2_slgcp_1.v $(CELLS)/sg13g2_udp.v $(RTL) $(BENCH)
	cd $(ROOT) && vvp -n $(BUILD)/efov_top_tb.vvp +cases=$(CASES) > $(BUILD)/icarus.log 2>&1 || true
	@$(CHECK) $(BUILD)/icarus.log || { echo "FAIL icarus, see $(BUILD)/icarus.log"; exit 1; }
	@echo "PASS icarus"

# generic cells; the gate cell and the macros are black boxes from the kit's Liberty
LIBERTY := -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
WRAPPERS := $(addprefix $(ROOT)/rtl/, efov_clock_gate.sv efov_sram_512x64.sv efov_sram_1024x64.sv efov_mbist_channel.sv)

synth: $(OWN)
	@set -e; for module in efov_ctrl efov_input efov_mosaic efov_frame_store efov_kernel_store efov_mosaic_store; do \
	  yosys -q -l $(BUILD)/synth_$$module.log -p "read_liberty -overwrite $(LIBERTY); read_slang $(WRAPPERS) $(ROOT)/rtl/$$module.sv --top $$module; synth -top $$module; stat" > /dev/null; \
	  echo "$$module: $$(grep -E '^ +[0-9]+ cells$$' $(BUILD)/synth_$$module.log | tail -1 | tr -s ' ')"; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/mutants $(BUILD)/*.log $(BUILD)/*.vvp $(CASES)
