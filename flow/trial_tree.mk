TRIAL_PLACE ?= $(FLOW_OUT)
TRIAL_OUT ?= build/trial
TRIAL_JOBS ?= $(FLOW_THREADS)

TRIAL_CHECKS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),clock_tree:$(corner):$(mode) port_window:$(corner):$(mode))) \
  $(foreach mode,$(MODES),clock_pin_slew:typ:$(mode))
TRIAL_TIMING := $(foreach stage,cts_tree cts,$(foreach mode,$(MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(stage):$(mode):$(corner))))

.PHONY: trial-tree trial-tree-checks

# The tree on a copy of a placed database, judged with placement estimates, since the sign-off needs a
# routed one. The placed database is copied as it stands: naming it as a prerequisite would let make
# rebuild it when TRIAL_PLACE is the flow's own folder.
trial-tree:
	@test -f $(TRIAL_PLACE)/place.odb || { echo "trial_tree: FAIL no $(TRIAL_PLACE)/place.odb"; exit 1; }
	@mkdir -p $(TRIAL_OUT)
	@test "$(abspath $(TRIAL_PLACE))" = "$(abspath $(TRIAL_OUT))" || cp $(TRIAL_PLACE)/place.odb $(TRIAL_OUT)/place.odb
	rm -f $(TRIAL_OUT)/cts.odb $(TRIAL_OUT)/cts_tree.odb
	FLOW_OUT=$(TRIAL_OUT) $(OPENROAD_RUN) flow/cts.tcl > $(TRIAL_OUT)/cts.log 2>&1 || { tail -20 $(TRIAL_OUT)/cts.log; exit 1; }
	@$(MAKE) --no-print-directory trial-tree-checks TRIAL_OUT=$(TRIAL_OUT)

# Setup and hold are judged after the tree stage's repair and shown before it.
trial-tree-checks:
	@grep '^cts:' $(TRIAL_OUT)/cts.log
	@rm -rf $(TRIAL_OUT)/checks $(TRIAL_OUT)/timing
	@mkdir -p $(TRIAL_OUT)/checks $(TRIAL_OUT)/timing
	@printf '%s\n' $(TRIAL_CHECKS) | tr ':' ' ' | xargs -P $(TRIAL_JOBS) -L 1 sh -c \
	  'FLOW_OUT=$(TRIAL_OUT) CHECK_STAGE=cts CHECK_CORNER=$$1 CHECK_MODE=$$2 $(OPENROAD) -exit -no_init -threads 1 \
	     scripts/checks/$$0.tcl > $(TRIAL_OUT)/checks/$$0_$$1_$$2.log 2>&1' || true
	@printf '%s\n' $(TRIAL_TIMING) | tr ':' ' ' | xargs -P $(TRIAL_JOBS) -L 1 sh -c \
	  'TIMING_DB=$(TRIAL_OUT)/$$0.odb TIMING_SPEF= TIMING_TREE=1 TIMING_STAGE=$$0 TIMING_MODE=$$1 TIMING_CORNER=$$2 \
	     $(OPENROAD) -exit -no_init -threads 1 flow/stage_timing.tcl > $(TRIAL_OUT)/timing/$$0_$$1_$$2.log 2>&1' || true
	@failed=0; \
	for check in $(TRIAL_CHECKS); do \
	  set -- $$(echo $$check | tr ':' ' '); log=$(TRIAL_OUT)/checks/$$1_$$2_$$3.log; \
	  grep "^$$1: " $$log || { tail -3 $$log; echo "$$1: $$2 $$3 FAIL no result"; }; \
	  grep -q "^$$1: $$2 $$3 PASS$$" $$log || failed=1; \
	done; \
	for run in $(TRIAL_TIMING); do \
	  set -- $$(echo $$run | tr ':' ' '); log=$(TRIAL_OUT)/timing/$$1_$$2_$$3.log; \
	  line=$$(grep "^stage_timing: $$1 $$2 $$3 setup " $$log); \
	  if [ -z "$$line" ]; then tail -3 $$log; echo "stage_timing: $$1 $$2 $$3 FAIL no result"; failed=1; continue; fi; \
	  echo "$$line"; \
	  [ $$1 = cts_tree ] || echo "$$line" | awk '$$6 < 0 || $$8 < 0 { exit 1 }' || { echo "stage_timing: $$1 $$2 $$3 FAIL negative slack"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "trial_tree: PASS $(TRIAL_OUT)"; else echo "trial_tree: FAIL $(TRIAL_OUT)"; fi; \
	exit $$failed
