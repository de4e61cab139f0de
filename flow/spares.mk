SPARE_REFERENCE ?= $(FLOW_OUT)/global.odb

.PHONY: check-spares views-spares

# spares of the run in CHECK_RUN against the global placement in which they were placed
check-spares:
	@mkdir -p $(CHECK_OUT)
	FLOW_OUT=$(CHECK_RUN) CHECK_OUT=$(CHECK_OUT) SPARE_REFERENCE=$(SPARE_REFERENCE) SPARE_USED=$(SPARE_USED) $(OPENROAD) -exit -no_init scripts/checks/spares.tcl \
	  > $(CHECK_OUT)/spares.log 2>&1; status=$$?; grep '^spares:' $(CHECK_OUT)/spares.log || tail -5 $(CHECK_OUT)/spares.log; \
	  [ $$status -eq 0 ] && grep -q '^spares: PASS$$' $(CHECK_OUT)/spares.log

# the spare map of the run in VIEWS_RUN, from a passing spare check
views-spares: views-inputs
	@grep -q '^spares: PASS$$' $(VIEWS_RUN)/checks/spares.log \
	  || { echo "views: FAIL no spares: PASS in $(VIEWS_RUN)/checks/spares.log"; exit 1; }
	@for view in spare_map spare_islands; do \
	  test -s $(VIEWS_RUN)/checks/$$view.csv || { echo "views: FAIL no $(VIEWS_RUN)/checks/$$view.csv"; exit 1; }; \
	  cp $(VIEWS_RUN)/checks/$$view.csv $(VIEWS_OUT)/efov_$$view.csv || exit 1; \
	done

# The access-point part seen failing: a copy of the run in CHECK_RUN gets one Metal2 wire of a new net
# over an open spare output that has an access point there, and the spare check of the copy must fail
# and name that pin. CHECK_RUN may fail the check itself (release 2.0 does), so only the pin is judged.
SPARE_TEST_OUT ?= build/tests/spares
.PHONY: test-spares-access
test-spares-access:
	@mkdir -p $(SPARE_TEST_OUT)/base $(SPARE_TEST_OUT)/covered/checks
	@rm -f $(SPARE_TEST_OUT)/covered/pin.txt
	@$(MAKE) --no-print-directory check-spares CHECK_RUN=$(CHECK_RUN) CHECK_OUT=$(SPARE_TEST_OUT)/base \
	  SPARE_REFERENCE=$(SPARE_REFERENCE) > /dev/null 2>&1 || true
	@grep -q '^spares: access points checked' $(SPARE_TEST_OUT)/base/spares.log \
	  || { echo "test-spares-access: FAIL the check gave no access-point result on $(CHECK_RUN)"; exit 1; }
	FLOW_OUT=$(CHECK_RUN) TEST_OUT=$(SPARE_TEST_OUT)/covered SPARE_BASE_LOG=$(SPARE_TEST_OUT)/base/spares.log \
	  $(OPENROAD) -exit -no_init tests/spares/cover_output.tcl > $(SPARE_TEST_OUT)/cover.log 2>&1; \
	  status=$$?; grep '^cover:' $(SPARE_TEST_OUT)/cover.log || tail -5 $(SPARE_TEST_OUT)/cover.log; \
	  [ $$status -eq 0 ] && test -s $(SPARE_TEST_OUT)/covered/pin.txt
	@$(MAKE) --no-print-directory check-spares CHECK_RUN=$(SPARE_TEST_OUT)/covered CHECK_OUT=$(SPARE_TEST_OUT)/covered/checks \
	  SPARE_REFERENCE=$(SPARE_REFERENCE) > /dev/null 2>&1 || true
	@pin=$$(cat $(SPARE_TEST_OUT)/covered/pin.txt); log=$(SPARE_TEST_OUT)/covered/checks/spares.log; \
	  grep '^spares: access points checked' $(SPARE_TEST_OUT)/base/spares.log $$log; \
	  grep "^spares: no access point at $$pin " $$log; grep '^spares: FAIL' $$log; \
	  if grep -q "^spares: no access point at $$pin " $$log && grep -q '^spares: FAIL' $$log; then \
	    echo "test-spares-access: PASS the check fails on the copy and names $$pin"; \
	  else \
	    echo "test-spares-access: FAIL the check does not name $$pin on the copy"; exit 1; \
	  fi
