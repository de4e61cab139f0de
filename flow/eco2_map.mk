# ECO 2 mapped onto release 2.0's spare cells: the patched synthesis is compared with the base, and the
# new logic and registers take spare gates and flops, so that only connections change. The stage first
# compares the base with the taped-out base's digest and stops on any difference.
ECO2_BASE ?= $(ECO_OUT)
ECO2_MAP = $(ECO2_OUT)/map
# the release's extraction lies beside its database, which a trial's base folder links to
ECO2_PARASITICS ?= $(patsubst %/,%,$(dir $(realpath $(ECO2_BASE)/final.odb)))

.PHONY: eco2-map

eco2-map: $(ECO2_MAP)/mapped.odb

$(ECO2_MAP)/mapped.odb: $(ECO2_BASE)/final.odb $(ECO2_BASE)/final.gds $(BASE_DIGEST) scripts/checks/base_digest.py \
  scripts/checks/components.tcl $(ECO2_SYNTH)/synth.v flow/eco2_map.tcl flow/eco2_change.py flow/eco2_wiring.tcl flow/held_nets.tcl flow/layer_rc.tcl \
  constraints/efov_func.sdc constraints/efov_grade.sdc
	@mkdir -p $(ECO2_MAP)
	rm -f $@ $(ECO2_MAP)/mapped.v $(ECO2_MAP)/changed_nets.txt $(ECO2_MAP)/used_spares.csv
	$(MAKE) --no-print-directory check-base ECO_OUT=$(ECO2_BASE) BASE_CHECK_OUT=$(ECO2_MAP)/base_digest
	ECO2_BASE=$(ECO2_BASE) ECO2_PARASITICS=$(ECO2_PARASITICS) ECO2_NETLIST=$(ECO2_SYNTH)/synth.v ECO2_MAP=$(ECO2_MAP) \
	  $(OPENROAD) -exit -no_init -threads 2 flow/eco2_map.tcl > $(ECO2_MAP)/map.log 2>&1 \
	  || { rm -f $@; grep '^eco2_map:' $(ECO2_MAP)/map.log; tail -5 $(ECO2_MAP)/map.log; exit 1; }
	@grep '^eco2_map:' $(ECO2_MAP)/map.log

$(ECO2_MAP)/mapped.v $(ECO2_MAP)/changed_nets.txt $(ECO2_MAP)/used_spares.csv: $(ECO2_MAP)/mapped.odb ;
