# ECO 2's level: bench, mutants and coverage of the patched design (in CI)
.PHONY: eco2-bench eco2 signoff-eco2 eco2-checks eco2-masks

eco2-bench: eco2-src
	signoff run signoff/efov_eco2.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)-eco2

eco2: $(ECO2_OUT)/final.odb

# the level's sign-off, with release 2.0's database in ECO2_BASE as its [frozen] start
signoff-eco2: $(ECO2_OUT)/final.odb
	@mkdir -p build/signoff
	signoff run signoff/efov_eco2.toml -D run=$(ECO2_OUT) -D base=$(ECO2_BASE) --out build/signoff/efov_eco2 $(SIGNOFF_ARGS)

# the own checks on ECO 2's database, with its patched RTL, bench and netlist and the used spares; the
# floorplan is release 2.0's
eco2-checks: $(ECO2_OUT)/final.odb
	cp $(ECO2_BASE)/floorplan.odb $(ECO2_OUT)/floorplan.odb
	$(MAKE) --no-print-directory -k checks CHECK_RUN=$(ECO2_OUT) RTL_FILES="$(ECO2_RTL)" CHECK_NETLIST=$(ECO2_SYNTH)/synth.v \
	  CHECK_BENCH=$(ECO2_SRC)/tb/efov_tb.sv SPARE_USED=$(ECO2_MAP)/used_spares.csv

# the masks that ECO 2 changes, against the taped-out base's digest: metal, via and fill layers only
eco2-masks: $(ECO2_OUT)/final.odb
	$(PYTHON_EXE) scripts/checks/base_digest.py layers --gds $(ECO2_OUT)/final.gds --digest $(BASE_DIGEST) \
	  --out $(ECO2_OUT)/masks.txt

# the routed layout around the used spares, for runs/
$(ECO2_OUT)/eco2.png: $(ECO2_OUT)/final.odb flow/eco2_image.py
	klayout -zz -rd def_file=$(ECO2_OUT)/final.def -rd used=$(ECO2_MAP)/used_spares.csv -rd changed=$(ECO2_MAP)/changed_nets.txt \
	  -rd lefs="$(IMAGE_LEFS)" -rd image=$@ -r flow/eco2_image.py
