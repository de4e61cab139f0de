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
