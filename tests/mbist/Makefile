ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/mbist
JOBS ?= 4

# the kit's behavioral core, read where it is installed
SRAM_CORE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODEL := $(CURDIR)/mbist_bench_pkg.sv $(CURDIR)/mbist_fault_sram.sv $(CURDIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $(CURDIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv

GATE := $(ROOT)/rtl/efov_clock_gate.sv $(ROOT)/scripts/checks/clock_gate_cell.v
WRAPPERS := $(ROOT)/rtl/efov_sram_512x64.sv $(ROOT)/rtl/efov_sram_1024x64.sv
STORES := $(ROOT)/rtl/efov_frame_store.sv $(ROOT)/rtl/efov_kernel_store.sv $(ROOT)/rtl/efov_mosaic_store.sv
CHANNEL := $(ROOT)/rtl/efov_mbist_channel.sv
CONTROLLER := $(ROOT)/rtl/efov_mbist.sv

# A low unroll count keeps the bench's software reference as loops, which otherwise grow into
# minutes of C++ compilation.
VERILATOR := verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --unroll-count 4 \
  --x-assign unique --x-initial unique

# Stuck-at cells, one stuck address line and one transition fault a macro, with words and bits
# that differ between macros and reach the upper half of the 1024-word banks. Bridges between
# neighbouring bits are seen only in the checkerboard background, two macros failing on the
# same read must record the lower one, and a fault on the last read of a word is seen only if
# the test waits for its compare.
FAULT_RUNS := \
  "fault=stuck0 macro=0 address=0 bit=0" \
  "fault=stuck1 macro=0 address=511 bit=63" \
  "fault=line1 macro=0 line=0" \
  "fault=rise macro=0 address=17 bit=5" \
  "fault=stuck0 macro=1 address=100 bit=12" \
  "fault=stuck1 macro=1 address=1 bit=1" \
  "fault=line0 macro=1 line=8" \
  "fault=fall macro=1 address=256 bit=40" \
  "fault=stuck0 macro=2 address=255 bit=31" \
  "fault=stuck1 macro=2 address=256 bit=32" \
  "fault=line1 macro=2 line=4" \
  "fault=rise macro=2 address=333 bit=62" \
  "fault=stuck0 macro=3 address=510 bit=47" \
  "fault=stuck1 macro=3 address=77 bit=9" \
  "fault=line0 macro=3 line=1" \
  "fault=fall macro=3 address=2 bit=0" \
  "fault=stuck0 macro=4 address=300 bit=27" \
  "fault=stuck1 macro=4 address=128 bit=50" \
  "fault=line1 macro=4 line=7" \
  "fault=rise macro=4 address=511 bit=33" \
  "fault=stuck0 macro=5 address=15 bit=58" \
  "fault=stuck1 macro=5 address=400 bit=6" \
  "fault=line0 macro=5 line=3" \
  "fault=fall macro=5 address=99 bit=21" \
  "fault=stuck0 macro=6 address=1023 bit=63" \
  "fault=stuck1 macro=6 address=512 bit=0" \
  "fault=line1 macro=6 line=9" \
  "fault=rise macro=6 address=700 bit=44" \
  "fault=stuck0 macro=7 address=800 bit=18" \
  "fault=stuck1 macro=7 address=3 bit=37" \
  "fault=line0 macro=7 line=9" \
  "fault=fall macro=7 address=1000 bit=11" \
  "fault=stuck0 macro=8 address=513 bit=29" \
  "fault=stuck1 macro=8 address=900 bit=52" \
  "fault=line1 macro=8 line=5" \
  "fault=rise macro=8 address=45 bit=2" \
  "fault=stuck0 macro=9 address=640 bit=61" \
  "fault=stuck1 macro=9 address=1022 bit=14" \
  "fault=line0 macro=9 line=2" \
  "fault=fall macro=9 address=768 bit=55" \
  "fault=bridge macro=1 address=301 bit=20" \
  "fault=bridge macro=8 address=1020 bit=7" \
  "fault=stuck1 macro=8 macro2=3 address=77 bit=9" \
  "fault=last macro=9 address=1023 bit=62" \
  "fault=last macro=4 address=511 bit=0"

GOOD_RUNS := \
  "fault=none" \
  "flip=2a4" \
  "fault=stuck0 macro=2 address=255 bit=31 reset_at=7000"

SRAM_GOOD_RUNS := \
  "test=good" \
  "test=reset"

# The first must stop on the pin check at the macro, which wants two quiet cycles; the others
# on the wrapper's own assertion, with the pin check off.
SRAM_BAD_RUNS := \
  "test=access_two_before | mbist_fault_sram.sv" \
  "test=access_before pin_checks=0 | efov_sram_512x64.sv" \
  "test=access_at pin_checks=0 | efov_sram_512x64.sv" \
  "test=access_after pin_checks=0 | efov_sram_512x64.sv" \
  "test=access_after_disable pin_checks=0 | efov_sram_512x64.sv" \
  "test=functional_inside pin_checks=0 | efov_sram_512x64.sv"

# Bit 0 of the channel's compare is held at no mismatch in a copy of the channel. Every stuck
# address line fails on all bits, so its record moves to bit 1, and the cell faults on bit 0
# go unseen.
BROKEN_RUNS := \
  "fault=stuck0 macro=0 address=0 bit=0" \
  "fault=fall macro=3 address=2 bit=0" \
  "fault=stuck1 macro=6 address=512 bit=0" \
  "fault=line1 macro=0 line=0" \
  "fault=line0 macro=5 line=3" \
  "fault=line1 macro=6 line=9" \
  "fault=line0 macro=9 line=2"

.PHONY: all run broken mutants clean

all: run broken mutants

$(SRAM_CORE):
	@echo "FAIL the kit's SRAM core model is missing: $(SRAM_CORE) (PDK_ROOT '$(PDK_ROOT)')"; exit 1

$(BUILD)/bench/mbist_tb: $(SRAM_CORE) $(MODEL) $(GATE) $(WRAPPERS) $(STORES) $(CHANNEL) $(CONTROLLER) mbist_tb.sv Makefile
	mkdir -p $(BUILD)/bench
	$(VERILATOR) --top-module mbist_tb -Mdir $(BUILD)/bench -o mbist_tb \
	  $(SRAM_CORE) $(MODEL) $(GATE) $(WRAPPERS) $(CHANNEL) $(STORES) $(CONTROLLER) $(CURDIR)/mbist_tb.sv > $(BUILD)/bench.log 2>&1 \
	  || { tail -30 $(BUILD)/bench.log; exit 1; }

$(BUILD)/sram/mbist_sram_tb: $(SRAM_CORE) $(MODEL) $(ROOT)/rtl/efov_sram_512x64.sv mbist_sram_tb.sv Makefile
	mkdir -p $(BUILD)/sram
	$(VERILATOR) --top-module mbist_sram_tb -Mdir $(BUILD)/sram -o mbist_sram_tb \
	  $(SRAM_CORE) $(MODEL) $(ROOT)/rtl/efov_sram_512x64.sv $(CURDIR)/mbist_sram_tb.sv > $(BUILD)/sram.log 2>&1 \
	  || { tail -30 $(BUILD)/sram.log; exit 1; }

# the sed must have changed the compare, else the broken build proves nothing
$(BUILD)/broken/efov_mbist_channel.sv: $(CHANNEL) Makefile
	mkdir -p $(BUILD)/broken
	sed 's/^\(  assign mismatch_[ab] = \)\(.*\);$$/\1(\2) \& ~64'"'"'d1;/' $(CHANNEL) > $@
	@! cmp -s $(CHANNEL) $@ || { echo "FAIL the compare was not found in $(CHANNEL)"; rm -f $@; exit 1; }
	@diff $(CHANNEL) $@ || true

$(BUILD)/broken/mbist_tb: $(BUILD)/broken/efov_mbist_channel.sv $(SRAM_CORE) $(MODEL) $(GATE) $(WRAPPERS) $(STORES) $(CONTROLLER) mbist_tb.sv
	$(VERILATOR) --top-module mbist_tb -Mdir $(BUILD)/broken -o mbist_tb \
	  $(SRAM_CORE) $(MODEL) $(GATE) $(WRAPPERS) $(BUILD)/broken/efov_mbist_channel.sv $(STORES) $(CONTROLLER) $(CURDIR)/mbist_tb.sv > $(BUILD)/broken.log 2>&1 \
	  || { tail -30 $(BUILD)/broken.log; exit 1; }

run: $(BUILD)/bench/mbist_tb $(BUILD)/sram/mbist_sram_tb
	@start=$$(date +%s); status=0; \
	  printf '%s\n' $(FAULT_RUNS) $(GOOD_RUNS) | ./run_list.sh pass $(BUILD)/bench/mbist_tb $(BUILD)/logs/run $(JOBS) || status=1; \
	  printf '%s\n' $(SRAM_GOOD_RUNS) | ./run_list.sh pass $(BUILD)/sram/mbist_sram_tb $(BUILD)/logs/sram $(JOBS) || status=1; \
	  echo "run: $$(( $$(date +%s) - start )) s"; \
	  exit $$status

broken: $(BUILD)/broken/mbist_tb $(BUILD)/sram/mbist_sram_tb
	@start=$$(date +%s); status=0; \
	  printf '%s\n' $(BROKEN_RUNS) | ./run_list.sh fail $(BUILD)/broken/mbist_tb $(BUILD)/logs/broken $(JOBS) || status=1; \
	  printf '%s\n' $(SRAM_BAD_RUNS) | ./run_list.sh fail $(BUILD)/sram/mbist_sram_tb $(BUILD)/logs/sram_bad $(JOBS) || status=1; \
	  echo "broken: $$(( $$(date +%s) - start )) s"; \
	  exit $$status

# Two mutants of the lowest-bit encoder that the top-level testbench cannot reach, since its
# checker test flips one fixed bit a macro: in the channel of macros 4 and 5 the low bit of an
# index in the upper half of a group stuck at 1, and in the channel of macros 8 and 9 the test of
# bits 5:4 inverted. The fault runs must fail on each.
ENCODER_MUTANTS := stuck_upper_low flip_middle
$(BUILD)/mutant_stuck_upper_low/efov_mbist_channel.sv: $(CHANNEL) Makefile
	mkdir -p $(dir $@)
	sed 's/(index\[1\] ? ~bits\[6\] : ~bits\[4\])/((FIRST == 4) ? 1'"'"'b1 : (index[1] ? ~bits[6] : ~bits[4]))/' $(CHANNEL) > $@
	@! cmp -s $(CHANNEL) $@ || { echo "FAIL the encoder was not found in $(CHANNEL)"; rm -f $@; exit 1; }

$(BUILD)/mutant_flip_middle/efov_mbist_channel.sv: $(CHANNEL) Makefile
	mkdir -p $(dir $@)
	sed 's/index\[2\] ? ~|bits\[5:4\]/index[2] ? ((FIRST == 8) ? |bits[5:4] : ~|bits[5:4])/' $(CHANNEL) > $@
	@! cmp -s $(CHANNEL) $@ || { echo "FAIL the encoder was not found in $(CHANNEL)"; rm -f $@; exit 1; }

$(BUILD)/mutant_%/mbist_tb: $(BUILD)/mutant_%/efov_mbist_channel.sv $(SRAM_CORE) $(MODEL) $(GATE) $(WRAPPERS) $(STORES) $(CONTROLLER) mbist_tb.sv
	$(VERILATOR) --top-module mbist_tb -Mdir $(dir $@) -o mbist_tb \
	  $(SRAM_CORE) $(MODEL) $(GATE) $(WRAPPERS) $< $(STORES) $(CONTROLLER) $(CURDIR)/mbist_tb.sv > $(dir $@)build.log 2>&1 \
	  || { tail -30 $(dir $@)build.log; exit 1; }

mutants: $(foreach mutant,$(ENCODER_MUTANTS),$(BUILD)/mutant_$(mutant)/mbist_tb)
	@status=0; for mutant in $(ENCODER_MUTANTS); do \
	  if printf '%s\n' $(FAULT_RUNS) | ./run_list.sh pass $(BUILD)/mutant_$$mutant/mbist_tb $(BUILD)/logs/mutant_$$mutant $(JOBS) > $(BUILD)/logs/mutant_$$mutant.txt; then \
	    echo "FAIL encoder mutant $$mutant: every fault run passed"; status=1; \
	  else \
	    echo "mutant $$mutant caught by: $$(grep '^FAIL' $(BUILD)/logs/mutant_$$mutant/summary.txt | awk '{print $$2}' | tr '\n' ' ')"; \
	  fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
