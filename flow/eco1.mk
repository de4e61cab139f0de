# ECO 1 on the release 1.2 database: the interrupt enable register and the fit-failure interrupt.
# The patches in eco/eco1 apply to a copy of the released sources under build, where the cases are
# written again from the patched model and the patched RTL is synthesized with the release's script.
ECO1_OUT ?= build/eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_JSON := designs/efov_eco1.json
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
RELEASED_SOURCES = $(shell git ls-files rtl model tb tests/cases)

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_SRC)/.patched
eco1-synth: $(ECO1_OUT)/synth.v

$(ECO1_SRC)/.patched: $(ECO1_PATCHES) $(RELEASED_SOURCES)
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	git ls-files -z rtl model tb tests/cases | xargs -0 cp --parents -t $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py && $(PYTHON) model/gen_cases.py
	touch $@

$(ECO1_OUT)/synth.v: $(ECO1_SRC)/.patched flow/synth.tcl $(ECO1_JSON)
	$(MAKE) --no-print-directory DESIGN_JSON=$(ECO1_JSON) FLOW_OUT=$(ECO1_OUT) synth
