# ECO 2 on the release 2.0 database: the input-error interrupt, as a metal-only change. The patches in
# eco/eco2 apply to a copy of the released sources under build, where the cases are written again from
# the patched model and the patched RTL is synthesized with the release's script.
ECO2_OUT ?= build/eco2
ECO2_SRC := $(ECO2_OUT)/src
ECO2_SYNTH := $(ECO2_OUT)/synth
ECO2_JSON := designs/efov_eco2.json
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES = $(shell git ls-files rtl model tb tests/cases)

.PHONY: eco2-src eco2-synth

eco2-src: $(ECO2_SRC)/.patched
eco2-synth: $(ECO2_SYNTH)/synth.v

# The copy is built aside and synced by content, so that a file whose content did not change keeps its
# date and a change of the bench alone leaves the synthesis and the mapping alone.
$(ECO2_SRC)/.patched: $(ECO2_PATCHES) $(ECO2_SOURCES)
	rm -rf $(ECO2_OUT)/src.new
	@mkdir -p $(ECO2_OUT)/src.new $(ECO2_SRC)
	git ls-files -z rtl model tb tests/cases | xargs -0 cp --parents -t $(ECO2_OUT)/src.new
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s -d $(ECO2_OUT)/src.new < $$patch || exit 1; \
	done
	cd $(ECO2_OUT)/src.new && $(PYTHON) model/test_model.py && $(PYTHON) model/gen_cases.py
	rsync -rc --delete --exclude .patched $(ECO2_OUT)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2_OUT)/src.new
	touch $@

ECO2_RTL = $(patsubst build/eco2/src/%,$(ECO2_SRC)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_JSON)"))["files"]))'))

$(ECO2_RTL): $(ECO2_SRC)/.patched ;

# The design description is read for its file list alone, so a new bench run in it does not synthesize
# the design again.
$(ECO2_SYNTH)/synth.v: $(ECO2_RTL) flow/synth.tcl | $(ECO2_SRC)/.patched
	@test -n "$(ECO2_RTL)" || { echo "$(ECO2_JSON) gives no files"; exit 1; }
	@mkdir -p $(ECO2_SYNTH)
	FLOW_OUT=$(ECO2_SYNTH) RTL_FILES="$(ECO2_RTL)" CLOCK_PERIOD_PS=10000 $(YOSYS) -c flow/synth.tcl \
	  > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@cat $(ECO2_SYNTH)/synth_cells.txt
