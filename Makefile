# stages are redone on a change of content, not of date
CONTENT_DATES := $(shell python3 scripts/build/content_dates.py)

DESIGN_JSON ?= design.json
FLOW_OUT ?= build/flow
FLOW_THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)
DESIGN_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)

export FLOW_OUT FLOW_THREADS DESIGN_TOP
export RTL_FILES

CONSTRAINTS := constraints/efov_func.sdc constraints/efov_shift.sdc constraints/efov_flow.sdc constraints/efov_grade.sdc
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)

# Setup and hold of a stage in each sign-off mode at the slow and fast corners, from the modes' own
# constraints: the database, its parasitics (CORNER and SHORT stand for the corner's names) or nothing for
# placement estimates, 1 once the tree is built, and the stage's name. Fails unless all four sessions
# gave their figures.
SIGNOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
stage_timing = mkdir -p $(dir $(1))timing; for mode in func shift; do for corner in $(SIGNOFF_CORNERS); do \
	  TIMING_DB=$(1) TIMING_SPEF="$(2)" TIMING_TREE=$(3) TIMING_STAGE=$(4) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	  $(OPENROAD) -exit -no_init -threads 2 flow/stage_timing.tcl > $(dir $(1))timing/$(4)_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; grep -h '^stage_timing:' $(dir $(1))timing/$(4)_*.log; \
	test $$(grep -h '^stage_timing: $(4) ' $(dir $(1))timing/$(4)_*.log | wc -l) -eq 4 \
	  || { echo "stage_timing: FAIL a timing session of $(4) ended without its figures"; exit 1; }

.PHONY: ci unit-mutants mbist-faults model bench signoff-early grade synth floorplan pdn global place ci-flow check-floorplan layout-image clean-flow \
  supply-sources

grade:
	$(OPENROAD) -exit -no_init scripts/grade/derive_grade.tcl

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
global: $(FLOW_OUT)/global.odb
place: $(FLOW_OUT)/place.odb

$(FLOW_OUT)/synth.v: flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES)
	@test -n "$(DESIGN_TOP)" -a -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) gives no top or files"; exit 1; }
	@mkdir -p $(FLOW_OUT)
	CLOCK_PERIOD_PS=10000 $(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/synth.log 2>&1 || { tail -20 $(FLOW_OUT)/synth.log; exit 1; }
	@cat $(FLOW_OUT)/synth_cells.txt

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/synth.v flow/floorplan.tcl flow/setup.tcl flow/scan.tcl $(CONSTRAINTS)
	$(OPENROAD_RUN) flow/floorplan.tcl > $(FLOW_OUT)/floorplan.log 2>&1 || { tail -20 $(FLOW_OUT)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(FLOW_OUT)/floorplan.log

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/floorplan.odb flow/pdn.tcl flow/setup.tcl
	$(OPENROAD_RUN) flow/pdn.tcl > $(FLOW_OUT)/pdn.log 2>&1 || { tail -20 $(FLOW_OUT)/pdn.log; exit 1; }

$(FLOW_OUT)/global.odb: $(FLOW_OUT)/pdn.odb flow/global_place.tcl flow/scan.tcl flow/spares.tcl flow/setup.tcl flow/channels.tcl $(CONSTRAINTS)
	$(OPENROAD_RUN) flow/global_place.tcl > $(FLOW_OUT)/global.log 2>&1 || { tail -20 $(FLOW_OUT)/global.log; exit 1; }
	@grep '^global_place: .*\(free cells\|spares\)' $(FLOW_OUT)/global.log || true
	@$(call stage_timing,$(FLOW_OUT)/global.odb,,0,global)

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/global.odb flow/place.tcl flow/setup.tcl flow/channels.tcl $(CONSTRAINTS)
	$(OPENROAD_RUN) flow/place.tcl > $(FLOW_OUT)/place.log 2>&1 || { tail -20 $(FLOW_OUT)/place.log; exit 1; }
	@grep '^place:\|^channels: .* legalization' $(FLOW_OUT)/place.log
	@$(call stage_timing,$(FLOW_OUT)/place.odb,,0,place)

# synthesis through global placement, then the constraints of every mode, the macros, the supplies
# and the floorplan and scan targets
ci-flow: $(FLOW_OUT)/global.odb
	@for mode in func shift flow; do \
	  CHECK_MODE=$$mode $(OPENROAD_RUN) flow/ci_checks.tcl > $(FLOW_OUT)/ci_checks_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ci_checks)' $(FLOW_OUT)/ci_checks_$$mode.log || tail -5 $(FLOW_OUT)/ci_checks_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_OUT)/global.odb CHECK_LEGALIZED=0

CHECK_DB ?= $(FLOW_OUT)/place.odb
CHECK_LEGALIZED ?= 1
check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_LEGALIZED=$(CHECK_LEGALIZED) CHECK_FLOORPLAN_DB=$(FLOW_OUT)/floorplan.odb CHECK_SYNC_LIST=$(FLOW_OUT)/sync_flops.txt \
	  $(OPENROAD_RUN) scripts/checks/check_floorplan.tcl > $(FLOW_OUT)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|floorplan:|scan:|check_floorplan)' $(FLOW_OUT)/check_floorplan.log || tail -5 $(FLOW_OUT)/check_floorplan.log; \
	  exit $$status

# the sign-off's supply feed points, from the power grid stage
supply-sources: $(FLOW_OUT)/pdn.odb
	SOURCES_TOML=signoff/efov.sources.toml $(OPENROAD) -exit -no_init scripts/signoff/supply_sources.tcl

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IMAGE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
layout-image: $(FLOW_OUT)/place.png
$(FLOW_OUT)/place.png: $(FLOW_OUT)/place.odb flow/layout_image.py
	klayout -zz -rd def_file=$(FLOW_OUT)/place.def -rd lefs="$(IMAGE_LEFS)" -rd image=$@ -r flow/layout_image.py

clean-flow:
	rm -rf $(FLOW_OUT)

# the checks that every landing runs
SIGNOFF_OUT ?= build/signoff-ci
ci: model bench unit-mutants mbist-faults antenna-cases ci-flow signoff-early

# unit tests of the mutants that the block's ports do not show, and the proof of the one that is equivalent
unit-mutants:
	$(MAKE) -C tests/unit/warp mutants proof
	$(MAKE) -C tests/unit/top mutants

# the self-test on the kit's macro model behind a fault wrapper: every fault found with its macro,
# address and bit, and the bench seen failing on a broken compare and a bad A_BIST_EN change
mbist-faults:
	$(MAKE) -C tests/mbist all

bench:
	signoff run signoff/efov.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)

signoff-early: $(FLOW_OUT)/global.odb
	signoff run signoff/efov.toml --early $(FLOW_OUT)/global.odb

model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

include flow/back.mk
include flow/trial_tree.mk

# Every stage to GDS, the ECO round on the sign-off's extraction of the flow's database, then the whole
# sign-off of level efov on the ECO's database beside the project's own checks, the comparison with the
# base digest and the hand-off views. Where signoff/efov_release42.digest is not yet committed, the run
# writes it from its own database instead. SIGNOFF_RUN=$(FLOW_OUT) judges the flow's own database
# instead, without the digest. SIGNOFF_ARGS=--record also writes the figures into runs/signoff.csv.
SIGNOFF_RUN ?= $(ECO_OUT)
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(SIGNOFF_RUN)/final.odb
	@mkdir -p build/signoff
	status=0; \
	  signoff run signoff/efov.toml -D run=$(SIGNOFF_RUN) --out build/signoff/efov $(SIGNOFF_ARGS) > build/signoff/efov.log 2>&1 & \
	  release=$$!; \
	  $(MAKE) --no-print-directory -k checks CHECK_RUN=$(SIGNOFF_RUN) || status=1; \
	  $(MAKE) --no-print-directory mbist-faults || status=1; \
	  $(if $(filter $(ECO_OUT),$(SIGNOFF_RUN)),$(MAKE) --no-print-directory base-digest-or-check || status=1;) \
	  wait $$release || status=1; \
	  cat build/signoff/efov.log; \
	  $(MAKE) --no-print-directory views VIEWS_RUN=$(SIGNOFF_RUN) || status=1; \
	  exit $$status

include flow/views.mk
include flow/spares.mk
include flow/frozen.mk
include flow/base.mk
include flow/power.mk

# each macro's worst read path, from A_DOUT to its capture flops, in func at the slow corner
READ_RUN ?= $(ECO_OUT)
.PHONY: read-paths
read-paths: $(READ_RUN)/final.odb
	@READ_RUN=$(READ_RUN) $(OPENROAD) -exit -no_init -threads 4 flow/read_paths.tcl > $(READ_RUN)/read_paths.log 2>&1; \
	  status=$$?; grep '^read_paths:' $(READ_RUN)/read_paths.log || tail -5 $(READ_RUN)/read_paths.log; exit $$status
