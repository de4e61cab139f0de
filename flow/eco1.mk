# ECO 1 on the release 1.2 database: the interrupt enable register and the fit-failure interrupt.
# The patches in eco/eco1 apply to a copy of the released sources under build, where the cases are
# written again from the patched model and the patched RTL is synthesized with the release's script.
ECO1_OUT ?= build/eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_SYNTH := $(ECO1_OUT)/synth
ECO1_JSON := designs/efov_eco1.json
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
RELEASED_SOURCES = $(shell git ls-files rtl model tb tests/cases)

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_SRC)/.patched
eco1-synth: $(ECO1_SYNTH)/synth.v

# The copy is built aside and synced by content, so that a file whose content did not change keeps its
# date and a change of the bench alone leaves the synthesis and the ECO stage alone.
$(ECO1_SRC)/.patched: $(ECO1_PATCHES) $(RELEASED_SOURCES)
	rm -rf $(ECO1_OUT)/src.new
	@mkdir -p $(ECO1_OUT)/src.new $(ECO1_SRC)
	git ls-files -z rtl model tb tests/cases | xargs -0 cp --parents -t $(ECO1_OUT)/src.new
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s -d $(ECO1_OUT)/src.new < $$patch || exit 1; \
	done
	cd $(ECO1_OUT)/src.new && $(PYTHON) model/test_model.py && $(PYTHON) model/gen_cases.py
	rsync -rc --delete --exclude .patched $(ECO1_OUT)/src.new/ $(ECO1_SRC)/
	rm -rf $(ECO1_OUT)/src.new
	touch $@

ECO1_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_JSON)"))["files"]))')

$(ECO1_RTL): $(ECO1_SRC)/.patched ;

$(ECO1_SYNTH)/synth.v: $(ECO1_RTL) flow/synth.tcl $(ECO1_JSON) | $(ECO1_SRC)/.patched
	@mkdir -p $(ECO1_SYNTH)
	FLOW_OUT=$(ECO1_SYNTH) RTL_FILES="$(ECO1_RTL)" CLOCK_PERIOD_PS=10000 $(YOSYS) -c flow/synth.tcl \
	  > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@cat $(ECO1_SYNTH)/synth_cells.txt

# The ECO stage on release 1.2's final database (the one that make signoff signs off): the changed
# registers' cones go in and are routed, then the release's repair round runs on the sign-off's
# extraction of that database, then the release's finishing steps.
ECO1_CONE := $(ECO1_OUT)/cone
ECO1_CONE_SIGNOFF := $(ECO1_OUT)/cone_signoff
ECO1_TIMING := $(ECO1_OUT)/timing
SIGNOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: eco1 eco1-bench signoff-eco1 eco1-checks

eco1: $(ECO1_OUT)/final.odb

$(ECO1_OUT)/cones.tcl: $(ECO1_SYNTH)/synth.v flow/eco1_cones.tcl flow/setup.tcl
	ECO1_NETLIST=$(ECO1_SYNTH)/synth.v FLOW_OUT=$(ECO1_OUT) $(OPENROAD_RUN) flow/eco1_cones.tcl \
	  > $(ECO1_OUT)/cones.log 2>&1 || { tail -20 $(ECO1_OUT)/cones.log; exit 1; }
	@grep '^eco1_cones:' $(ECO1_OUT)/cones.log

$(ECO1_CONE)/final.odb: $(ECO_OUT)/final.odb $(ECO1_OUT)/cones.tcl flow/eco1.tcl flow/held_nets.tcl flow/setup.tcl $(CONSTRAINTS)
	ECO1_BASE=$(ECO_OUT) FLOW_OUT=$(ECO1_OUT) $(OPENROAD_RUN) flow/eco1.tcl > $(ECO1_OUT)/eco1.log 2>&1 \
	  || { tail -20 $(ECO1_OUT)/eco1.log; exit 1; }
	@grep '^eco1:' $(ECO1_OUT)/eco1.log

# setup and hold in each of the sign-off's modes at its slow and fast corners, on given parasitics
eco1_timing = mkdir -p $(ECO1_TIMING); for mode in $(MODES); do for corner in $(SIGNOFF_CORNERS); do \
	  TIMING_DB=$(1) TIMING_SPEF=$(2) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	  $(OPENROAD) -exit -no_init flow/eco1_timing.tcl > $(ECO1_TIMING)/$(3)_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; grep -h '^eco1_timing:' $(ECO1_TIMING)/$(3)_*.log | sed 's/^eco1_timing:/eco1_timing: $(3)/'; \
	test $$(grep -h '^eco1_timing:' $(ECO1_TIMING)/$(3)_*.log | wc -l) -eq 4 || { echo "eco1_timing: FAIL a timing session of $(3) ended without its figures"; exit 1; }

$(ECO1_CONE_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(ECO1_CONE)/final.odb
	signoff run signoff/efov_eco1.toml -D run=$(ECO1_CONE) --only parasitics -j $(FLOW_THREADS) --out $(ECO1_CONE_SIGNOFF) \
	  > $(ECO1_OUT)/cone_signoff.log 2>&1 || { tail -20 $(ECO1_OUT)/cone_signoff.log; exit 1; }
	@for corner in $(SIGNOFF_CORNERS); do \
	  test -s $(ECO1_CONE_SIGNOFF)/parasitics/$$corner.spef || { echo "eco1: no $$corner.spef from the sign-off"; exit 1; }; \
	done
	$(call eco1_timing,$(ECO1_CONE)/final.odb,$(ECO1_CONE_SIGNOFF)/parasitics/CORNER.spef,cone)

# the release's repair round and finishing, unchanged
$(ECO1_OUT)/route.odb: $(ECO1_CONE)/final.odb $(ECO1_CONE_SIGNOFF)/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/held_nets.tcl \
  flow/setup.tcl $(CONSTRAINTS)
	cp $(ECO1_SYNTH)/synth.v $(FLOW_OUT)/floorplan.odb $(ECO1_OUT)/
	ECO_BASE=$(ECO1_CONE) ECO_PARASITICS=$(ECO1_CONE_SIGNOFF)/parasitics FLOW_OUT=$(ECO1_OUT) $(OPENROAD_RUN) flow/eco.tcl \
	  > $(ECO1_OUT)/eco.log 2>&1 || { tail -20 $(ECO1_OUT)/eco.log; exit 1; }
	@grep '^eco:' $(ECO1_OUT)/eco.log

$(ECO1_OUT)/final.odb: $(ECO1_OUT)/route.odb flow/finish.tcl flow/setup.tcl $(CONSTRAINTS)
	FLOW_OUT=$(ECO1_OUT) $(OPENROAD_RUN) flow/finish.tcl > $(ECO1_OUT)/finish.log 2>&1 || { tail -20 $(ECO1_OUT)/finish.log; exit 1; }
	@grep '^gds:\|^finish:' $(ECO1_OUT)/finish.log
	$(call eco1_timing,$(ECO1_OUT)/final.odb,$(ECO1_OUT)/SHORT.spef,final)

# the ECO level's sign-off; SIGNOFF_ARGS as for efov
signoff-eco1: $(ECO1_OUT)/final.odb
	signoff run signoff/efov_eco1.toml -D run=$(ECO1_OUT) --out build/signoff/efov_eco1 $(SIGNOFF_ARGS)

# the own checks on the ECO's database, with its patched RTL, bench and netlist
eco1-checks: $(ECO1_OUT)/final.odb
	$(MAKE) --no-print-directory -k checks CHECK_RUN=$(ECO1_OUT) RTL_FILES="$(ECO1_RTL)" \
	  CHECK_NETLIST=$(ECO1_SYNTH)/synth.v CHECK_BENCH=$(ECO1_SRC)/tb/efov_tb.sv

# bench, mutants and coverage of the patched design, in CI
eco1-bench: eco1-src
	signoff run signoff/efov_eco1.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)-eco1

# the routed layout around the cells that the ECO added, for runs/
$(ECO1_OUT)/eco1.png: $(ECO1_OUT)/final.odb flow/eco1_image.py
	klayout -zz -rd def_file=$(ECO1_OUT)/final.def -rd start_def=$(ECO_OUT)/final.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd image=$@ -r flow/eco1_image.py
