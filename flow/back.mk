ECO_OUT ?= build/eco
ECO_BASE_SIGNOFF ?= $(ECO_OUT)/base_signoff
ECO_PARASITICS ?= $(ECO_BASE_SIGNOFF)/parasitics
CHECK_RUN ?= $(FLOW_OUT)
CHECK_OUT = $(CHECK_RUN)/checks
PYTHON_EXE ?= python3
STA ?= sta
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
CORNERS := slow typ fast
MODES := func shift
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_SOURCES := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
CHECK_NETLIST ?= $(FLOW_OUT)/synth.v
CHECK_BENCH ?= tb/efov_tb.sv
GATE_MODELS := $(CHECK_OUT)/cells.v scripts/checks/clock_gate_cell.v $(SRAM_SOURCES)
VERILATOR_BUILD = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -j $(FLOW_THREADS)

.PHONY: cts route finish eco checks check-clock-tree check-trunk-rule check-topmetal2 check-idle-power \
  check-utilization check-sdc-grade check-scan-flush check-four-state check-antenna antenna-cases

cts: $(FLOW_OUT)/cts.odb
route: $(FLOW_OUT)/route.odb
finish: $(FLOW_OUT)/final.odb
eco: $(ECO_OUT)/final.odb

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/place.odb flow/cts.tcl flow/setup.tcl flow/channels.tcl flow/trunk_rule.tcl $(CONSTRAINTS)
	$(OPENROAD_RUN) flow/cts.tcl > $(FLOW_OUT)/cts.log 2>&1 || { tail -20 $(FLOW_OUT)/cts.log; exit 1; }
	@grep '^cts:\|^channels: .* legalization' $(FLOW_OUT)/cts.log
	@$(call stage_timing,$(FLOW_OUT)/cts.odb,,1,cts)

# global route and repair; the clock trunks' detailed route alone; every other net; each in a session
# of its own
$(FLOW_OUT)/global_route.odb: $(FLOW_OUT)/cts.odb flow/route.tcl flow/diodes.tcl flow/setup.tcl flow/channels.tcl $(CONSTRAINTS)
	$(OPENROAD_RUN) flow/route.tcl > $(FLOW_OUT)/route.log 2>&1 || { tail -20 $(FLOW_OUT)/route.log; exit 1; }
	@grep '^route:\|^channels: .* legalization' $(FLOW_OUT)/route.log
	@$(call stage_timing,$(FLOW_OUT)/global_route.odb,$(FLOW_OUT)/global_route_SHORT.spef,1,global_route)

$(FLOW_OUT)/trunk_route.odb: $(FLOW_OUT)/global_route.odb flow/trunk_route.tcl flow/held_nets.tcl flow/setup.tcl flow/channels.tcl $(CONSTRAINTS)
	$(OPENROAD_RUN) flow/trunk_route.tcl > $(FLOW_OUT)/trunk_route.log 2>&1 || { tail -20 $(FLOW_OUT)/trunk_route.log; exit 1; }
	@grep '^route:' $(FLOW_OUT)/trunk_route.log

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/trunk_route.odb flow/detailed_route.tcl flow/held_nets.tcl flow/setup.tcl flow/channels.tcl $(CONSTRAINTS)
	$(OPENROAD_RUN) flow/detailed_route.tcl > $(FLOW_OUT)/detailed_route.log 2>&1 || { tail -20 $(FLOW_OUT)/detailed_route.log; exit 1; }
	@grep '^route:' $(FLOW_OUT)/detailed_route.log

# final database, GDS, netlist, SPEF for each corner, LEF abstract
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/route.odb flow/finish.tcl flow/setup.tcl flow/channels.tcl $(CONSTRAINTS)
	$(OPENROAD_RUN) flow/finish.tcl > $(FLOW_OUT)/finish.log 2>&1 || { tail -20 $(FLOW_OUT)/finish.log; exit 1; }
	@grep '^gds:\|^finish:' $(FLOW_OUT)/finish.log
	@$(call stage_timing,$(FLOW_OUT)/final.odb,$(FLOW_OUT)/SHORT.spef,1,final)

# An ECO round on the finished database, repaired against the sign-off's own extraction of that database,
# then the same finishing steps. make signoff judges the result; the floorplan goes along for the
# utilization check.
$(ECO_BASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(FLOW_OUT)/final.odb
	@mkdir -p $(ECO_OUT)
	signoff run signoff/efov.toml -D run=$(FLOW_OUT) --only parasitics -j $(FLOW_THREADS) --out $(ECO_BASE_SIGNOFF) \
	  > $(ECO_OUT)/base_signoff.log 2>&1 || { tail -20 $(ECO_OUT)/base_signoff.log; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(ECO_BASE_SIGNOFF)/parasitics/$$corner.spef || { echo "eco: no $$corner.spef from the sign-off"; exit 1; }; \
	done

$(ECO_OUT)/route.odb: $(FLOW_OUT)/final.odb $(ECO_PARASITICS)/slow_1p08V_125C.spef flow/eco.tcl flow/diodes.tcl flow/held_nets.tcl flow/setup.tcl flow/channels.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO_OUT)
	cp $(FLOW_OUT)/synth.v $(FLOW_OUT)/floorplan.odb $(ECO_OUT)/
	ECO_BASE=$(FLOW_OUT) ECO_PARASITICS=$(ECO_PARASITICS) FLOW_OUT=$(ECO_OUT) $(OPENROAD_RUN) flow/eco.tcl \
	  > $(ECO_OUT)/eco.log 2>&1 || { tail -20 $(ECO_OUT)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_OUT)/eco.log

$(ECO_OUT)/final.odb: $(ECO_OUT)/route.odb flow/finish.tcl flow/setup.tcl flow/channels.tcl $(CONSTRAINTS)
	FLOW_OUT=$(ECO_OUT) $(OPENROAD_RUN) flow/finish.tcl > $(ECO_OUT)/finish.log 2>&1 || { tail -20 $(ECO_OUT)/finish.log; exit 1; }
	@grep '^gds:\|^finish:' $(ECO_OUT)/finish.log
	@$(call stage_timing,$(ECO_OUT)/final.odb,$(ECO_OUT)/SHORT.spef,1,eco)

# own checks, on the run in CHECK_RUN
checks: check-sdc-grade check-four-state check-utilization check-trunk-rule check-topmetal2 check-clock-tree \
  check-scan-flush check-idle-power check-interface check-spares check-antenna

$(CHECK_OUT):
	@mkdir -p $@

check-clock-tree: | $(CHECK_OUT)
	@failed=0; for corner in $(CORNERS); do for mode in $(MODES); do \
	  log=$(CHECK_OUT)/clock_tree_$${corner}_$$mode.log; \
	  FLOW_OUT=$(CHECK_RUN) CHECK_CORNER=$$corner CHECK_MODE=$$mode $(OPENROAD) -exit -no_init scripts/checks/clock_tree.tcl > $$log 2>&1; \
	  status=$$?; grep '^clock_tree:' $$log || tail -5 $$log; \
	  [ $$status -eq 0 ] && grep -q "^clock_tree: $$corner $$mode PASS$$" $$log || failed=1; \
	done; done; exit $$failed

check-trunk-rule: | $(CHECK_OUT)
	FLOW_OUT=$(CHECK_RUN) CHECK_STAGE=final CHECK_OUT=$(CHECK_OUT) $(OPENROAD) -exit -no_init scripts/checks/trunk_rule.tcl \
	  > $(CHECK_OUT)/trunk_rule.log 2>&1; status=$$?; grep '^trunk_rule:' $(CHECK_OUT)/trunk_rule.log || tail -5 $(CHECK_OUT)/trunk_rule.log; \
	  [ $$status -eq 0 ] && grep -q '^trunk_rule: PASS$$' $(CHECK_OUT)/trunk_rule.log

check-topmetal2: | $(CHECK_OUT)
	$(PYTHON_EXE) scripts/checks/topmetal2.py $(CHECK_RUN)/final.gds

# the GDS's antenna ratios by a strict copy of the kit's deck, which the sign-off's check_antennas
# cannot give (scripts/checks/antenna_gds.py)
check-antenna: | $(CHECK_OUT)
	python3 scripts/checks/antenna_gds.py $(CHECK_RUN)/final.gds $(DESIGN_TOP) $(CHECK_OUT)/antenna $(FLOW_THREADS) \
	  > $(CHECK_OUT)/antenna.log 2>&1; status=$$?; grep -v ' 0$$' $(CHECK_OUT)/antenna.log | grep '^antenna_gds:' | head -60 \
	  || tail -5 $(CHECK_OUT)/antenna.log; [ $$status -eq 0 ] && grep -q '^antenna_gds: PASS' $(CHECK_OUT)/antenna.log

# the strict antenna check on its five test layouts: it must fail on markers for a gate without a
# diode and for one whose diode only Metal3 joins, pass with the diode on Metal1, pass with a ratio
# of 210 standing and fail on one of 230
ANTENNA_CASES ?= build/antenna_cases
antenna-cases:
	$(PYTHON_EXE) scripts/checks/antenna_cases.py $(ANTENNA_CASES)
	@failed=0; for case in no_diode:FAIL diode_metal1:PASS diode_metal3:FAIL ratio_210:PASS ratio_230:FAIL; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  python3 scripts/checks/antenna_gds.py $(ANTENNA_CASES)/$$name.gds antenna_case $(ANTENNA_CASES)/$$name 2 \
	    > $(ANTENNA_CASES)/$$name.log 2>&1; \
	  got=$$(grep -o '^antenna_gds: \(PASS\|FAIL [0-9]* markers\)' $(ANTENNA_CASES)/$$name.log | cut -d' ' -f2); \
	  echo "antenna-cases: $$name $${got:-no verdict} (wanted $$want): $$(grep '^antenna_gds: \(PASS\|FAIL\)' $(ANTENNA_CASES)/$$name.log)"; \
	  [ "$$got" = "$$want" ] || failed=1; \
	done; exit $$failed

check-utilization: | $(CHECK_OUT)
	FLOW_OUT=$(CHECK_RUN) CHECK_STAGE=final $(OPENROAD) -exit -no_init scripts/checks/utilization.tcl > $(CHECK_OUT)/utilization.log 2>&1; \
	  status=$$?; grep '^utilization:' $(CHECK_OUT)/utilization.log || tail -5 $(CHECK_OUT)/utilization.log; \
	  [ $$status -eq 0 ] && grep -q '^utilization: PASS' $(CHECK_OUT)/utilization.log

check-sdc-grade: | $(CHECK_OUT)
	@test -f $(CHECK_NETLIST) || { echo "sdc_grade: FAIL no $(CHECK_NETLIST)"; exit 1; }
	@failed=0; for sdc in constraints/efov_func.sdc constraints/efov_shift.sdc constraints/efov_flow.sdc; do \
	  log=$(CHECK_OUT)/sdc_grade_$$(basename $$sdc .sdc).log; \
	  CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SDC=$$sdc CHECK_OUT=$(CHECK_OUT) $(STA) -no_init -exit scripts/checks/sdc_grade.tcl > $$log 2>&1; \
	  status=$$?; grep '^sdc_grade:' $$log || tail -5 $$log; \
	  [ $$status -eq 0 ] && grep -q "^sdc_grade: PASS $$sdc$$" $$log || failed=1; \
	done; exit $$failed

# gate-level models: the kit's cells from its Liberty, the clock gate by hand, the SRAMs from the kit
$(CHECK_OUT)/cells.v: | $(CHECK_OUT)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

check-scan-flush: $(CHECK_OUT)/cells.v
	FLOW_OUT=$(CHECK_RUN) CHECK_STAGE=final CHECK_OUT=$(CHECK_OUT) SPARE_USED=$(SPARE_USED) $(OPENROAD) -exit -no_init scripts/checks/scan_chains.tcl \
	  > $(CHECK_OUT)/scan_chains.log 2>&1; status=$$?; grep '^scan_chains:' $(CHECK_OUT)/scan_chains.log || tail -5 $(CHECK_OUT)/scan_chains.log; \
	  [ $$status -eq 0 ] && grep -q '^scan_chains: PASS' $(CHECK_OUT)/scan_chains.log
	$(VERILATOR_BUILD) --top-module scan_flush_tb -Mdir $(CHECK_OUT)/scan_flush -o scan_flush \
	  $(GATE_MODELS) $(CHECK_RUN)/final.v scripts/checks/scan_flush_tb.sv > $(CHECK_OUT)/scan_flush_build.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/scan_flush_build.log; exit 1; }
	$(CHECK_OUT)/scan_flush/scan_flush $$(cat $(CHECK_OUT)/scan_chains.args) > $(CHECK_OUT)/scan_flush.log 2>&1; \
	  status=$$?; grep '^scan_flush:' $(CHECK_OUT)/scan_flush.log || tail -5 $(CHECK_OUT)/scan_flush.log; \
	  [ $$status -eq 0 ] && grep -q '^scan_flush: PASS$$' $(CHECK_OUT)/scan_flush.log

check-four-state: | $(CHECK_OUT)
	@test -n "$(RTL_FILES)" || { echo "four_state: FAIL $(DESIGN_JSON) names no RTL files"; exit 1; }
	$(IVERILOG) -g2012 -DFUNCTIONAL -s four_state_tb -o $(CHECK_OUT)/four_state.vvp \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(SRAM_SOURCES) $(RTL_FILES) scripts/checks/four_state_tb.sv > $(CHECK_OUT)/four_state_build.log 2>&1 \
	  || { grep -v sorry $(CHECK_OUT)/four_state_build.log | tail -20; exit 1; }
	$(VVP) -n $(CHECK_OUT)/four_state.vvp > $(CHECK_OUT)/four_state.log 2>&1; \
	  status=$$?; grep '^four_state:' $(CHECK_OUT)/four_state.log || tail -5 $(CHECK_OUT)/four_state.log; \
	  [ $$status -eq 0 ] && grep -q '^four_state: PASS$$' $(CHECK_OUT)/four_state.log

# the testbench's workload run on the routed netlist, once for its windows and once for each window's activity.
# The testbench's own signals stay out of the dump, since tracing them stops Verilator with an internal error.
check-idle-power: $(CHECK_OUT)/cells.v
	@mkdir -p $(CHECK_OUT)/idle_power
	awk '/^[[:space:]]*efov dut \(/ { start = NR } start && !stop && /\);/ { stop = NR } \
	  END { if (!start || !stop) exit 1; print "`verilator_config"; \
	        print "tracing_off -file \"$(CHECK_BENCH)\" -lines 1-" start - 1; \
	        print "tracing_off -file \"$(CHECK_BENCH)\" -lines " stop + 1 "-" NR; \
	        print "tracing_off -file \"*/cells.v\""; print "tracing_off -file \"scripts/checks/clock_gate_cell.v\""; \
	        print "tracing_off -file \"*/RM_IHPSG13_1P_*\"" }' $(CHECK_BENCH) > $(CHECK_OUT)/idle_power/trace.vlt \
	  || { echo "idle_power: FAIL no dut instance in $(CHECK_BENCH)"; exit 1; }
	$(VERILATOR_BUILD) --trace --trace-underscore --top-module idle_power_top -Mdir $(CHECK_OUT)/idle_power/sim -o idle_power \
	  $(CHECK_OUT)/idle_power/trace.vlt $(GATE_MODELS) $(CHECK_RUN)/final.v $(CHECK_BENCH) scripts/checks/idle_power_top.sv \
	  > $(CHECK_OUT)/idle_power_build.log 2>&1 || { tail -20 $(CHECK_OUT)/idle_power_build.log; exit 1; }
	FLOW_OUT=$(CHECK_RUN) CHECK_OUT=$(CHECK_OUT) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) -exit -no_init scripts/checks/idle_power.tcl \
	  > $(CHECK_OUT)/idle_power.log 2>&1; status=$$?; grep '^idle_power:' $(CHECK_OUT)/idle_power.log || tail -5 $(CHECK_OUT)/idle_power.log; \
	  [ $$status -eq 0 ] && grep -q '^idle_power: PASS$$' $(CHECK_OUT)/idle_power.log

# pictures of the routed layout for runs/: the layout and the routing density
.PHONY: pictures channel-picture bist-picture
pictures: $(FLOW_OUT)/final.png $(FLOW_OUT)/density.png
$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.odb flow/layout_image.py
	klayout -zz -rd def_file=$(FLOW_OUT)/final.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd layers="OUTLINE Metal2 Metal3 Metal4 Metal5 TopMetal1" -rd image=$@ -r flow/layout_image.py
$(FLOW_OUT)/density.png: $(FLOW_OUT)/final.odb flow/density_map.py
	$(PYTHON_EXE) flow/density_map.py $(FLOW_OUT)/final.gds $@
# the upper frame pair's pin channel and its east mouth at detailed placement, cells and pins alone
channel-picture: $(FLOW_OUT)/channel.png
$(FLOW_OUT)/channel.png: $(FLOW_OUT)/place.odb flow/layout_image.py
	klayout -zz -rd def_file=$(FLOW_OUT)/place.def -rd lefs="$(IMAGE_LEFS)" -rd layers="OUTLINE Metal2.PIN Metal3.PIN" \
	  -rd box="550 1060 1000 1270" -rd image=$@ -r flow/layout_image.py
# the upper frame pair's pin channel and its east mouth, routed, with the self-test's nets drawn over the cells
bist-picture: $(FLOW_OUT)/channel_bist.png
$(FLOW_OUT)/channel_bist.png: $(FLOW_OUT)/final.odb flow/layout_image.py flow/bist_nets.tcl
	NETS_DB=$(FLOW_OUT)/final.odb NETS_OUT=$(FLOW_OUT)/bist_nets.txt $(OPENROAD) -exit -no_init flow/bist_nets.tcl
	klayout -zz -rd def_file=$(FLOW_OUT)/final.def -rd lefs="$(IMAGE_LEFS)" -rd layers="OUTLINE Metal2.PIN" \
	  -rd net_file=$(FLOW_OUT)/bist_nets.txt -rd box="550 1060 1000 1270" -rd image=$@ -r flow/layout_image.py
