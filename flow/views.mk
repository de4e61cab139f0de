VIEWS_RUN ?= $(FLOW_OUT)
VIEWS_OUT ?= build/views
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_ENV = VIEWS_RUN=$(VIEWS_RUN) VIEWS_OUT=$(VIEWS_OUT)
VIEWS_CHECK_LOGS := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),checks/clock_tree_$(corner)_$(mode).log))
VIEWS_INPUTS := final.odb final.def final.gds final.v efov.lef $(addsuffix .spef,$(VIEWS_CORNERS)) \
  checks/trunk_rule.log checks/trunk_rule.rpt checks/idle_power.log checks/idle_power.rpt $(VIEWS_CHECK_LOGS)

# runs an OpenROAD script into its log, shows the script's own lines, and fails unless it passed
views_script = $(OPENROAD_RUN) $(1) > $(2) 2>&1; status=$$?; grep '^$(3):' $(2) || tail -5 $(2); \
  [ $$status -eq 0 ] && grep -q '^$(3):.*PASS' $(2)

.PHONY: views views-inputs views-layout views-abstract views-timing views-constraints views-reports

# hand-off views of the run in VIEWS_RUN, which is read and never written
views: views-layout views-abstract views-timing views-constraints views-reports views-spares
	cd $(VIEWS_OUT) && sha256sum efov* port_table.rst *.rpt > SHA256SUMS
	@echo "views: $(VIEWS_RUN) -> $(VIEWS_OUT)"
	@cd $(VIEWS_OUT) && ls -l efov* port_table.rst *.rpt SHA256SUMS | awk '{ print "views:", $$5, $$9 }'

views-inputs:
	@run=$$(realpath -m $(VIEWS_RUN)); views=$$(realpath -m $(VIEWS_OUT)); \
	  case "$$views/" in "$$run/"*) echo "views: FAIL $(VIEWS_OUT) lies in the run folder $(VIEWS_RUN)"; exit 1;; esac
	@missing=0; for file in $(VIEWS_INPUTS); do \
	  test -s $(VIEWS_RUN)/$$file || { echo "views: FAIL no $(VIEWS_RUN)/$$file"; missing=1; }; \
	done; exit $$missing
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_LOGS)

# layout, netlist and parasitics as the run wrote them
views-layout: views-inputs
	cp $(VIEWS_RUN)/final.gds $(VIEWS_OUT)/efov.gds
	cp $(VIEWS_RUN)/final.v $(VIEWS_OUT)/efov.v
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_RUN)/$$corner.spef $(VIEWS_OUT)/efov_$$corner.spef || exit 1; done

# abstract: supply pins on TopMetal1 alone and nothing on TopMetal2
views-abstract: views-inputs
	cp $(VIEWS_RUN)/efov.lef $(VIEWS_OUT)/efov.lef
	@VIEWS_LEF=$(VIEWS_OUT)/efov.lef VIEWS_DEF=$(VIEWS_RUN)/final.def \
	  $(call views_script,scripts/views/lef_check.tcl,$(VIEWS_LOGS)/lef.log,lef)

# timing views in function mode, a session for each corner from the slowest; each corner's insertion
# delay must match its registers and lie below the slower corner's
views-timing: views-inputs
	@slower=; for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SLOWER=$$slower \
	    $(call views_script,scripts/views/liberty.tcl,$(VIEWS_LOGS)/liberty_$$corner.log,liberty) || exit 1; \
	  slower=$(VIEWS_OUT)/efov_$$corner.lib; \
	done

# constraints of each mode standing alone, then the port table of the integration notes
views-constraints: views-inputs
	@for mode in $(VIEWS_MODES); do \
	  $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_STEP=write $(OPENROAD_RUN) scripts/views/sdc.tcl > $(VIEWS_LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(VIEWS_LOGS)/sdc_$$mode.log; exit 1; }; \
	  $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_STEP=check \
	    $(call views_script,scripts/views/sdc.tcl,$(VIEWS_LOGS)/sdc_$${mode}_check.log,sdc) || exit 1; \
	done
	@$(VIEWS_ENV) $(OPENROAD_RUN) scripts/views/port_table.tcl > $(VIEWS_LOGS)/port_table.log 2>&1; status=$$?; \
	  grep '^port_table:' $(VIEWS_LOGS)/port_table.log || tail -5 $(VIEWS_LOGS)/port_table.log; exit $$status
	@sed -n '/^\.\. csv-table::/,$$p' $(VIEWS_OUT)/port_table.rst > $(VIEWS_LOGS)/port_table.body
	@$(PYTHON) -c 'import sys; sys.exit(open(sys.argv[1]).read() not in open(sys.argv[2]).read())' \
	  $(VIEWS_LOGS)/port_table.body doc/integration.rst \
	  || { echo "views: FAIL the port table of doc/integration.rst differs from $(VIEWS_OUT)/port_table.rst"; exit 1; }

# the own checks' reports on the same run, each with its verdict
views-reports: views-inputs
	@grep -Eq '^trunk_rule: (PASS|FAIL)' $(VIEWS_RUN)/checks/trunk_rule.log \
	  || { echo "views: FAIL no verdict in $(VIEWS_RUN)/checks/trunk_rule.log"; exit 1; }
	{ grep '^trunk_rule:' $(VIEWS_RUN)/checks/trunk_rule.log; echo; cat $(VIEWS_RUN)/checks/trunk_rule.rpt; } \
	  > $(VIEWS_OUT)/trunk_rule.rpt
	@grep -Eq '^idle_power: (PASS|FAIL)' $(VIEWS_RUN)/checks/idle_power.log \
	  || { echo "views: FAIL no verdict in $(VIEWS_RUN)/checks/idle_power.log"; exit 1; }
	{ cat $(VIEWS_RUN)/checks/idle_power.rpt; grep -E '^idle_power: (busy standard|idle standard|PASS|FAIL)' $(VIEWS_RUN)/checks/idle_power.log; } \
	  > $(VIEWS_OUT)/idle_power.rpt
	@for log in $(VIEWS_CHECK_LOGS); do \
	  grep -Eq '^clock_tree: \S+ \S+ (PASS|FAIL)' $(VIEWS_RUN)/$$log || { echo "views: FAIL no verdict in $(VIEWS_RUN)/$$log" >&2; exit 1; }; \
	  grep '^clock_tree:' $(VIEWS_RUN)/$$log; \
	done > $(VIEWS_OUT)/clock_tree.rpt
	@grep -hE '^(trunk_rule|idle_power|clock_tree): .*(PASS|FAIL)' $(VIEWS_OUT)/trunk_rule.rpt $(VIEWS_OUT)/idle_power.rpt \
	  $(VIEWS_OUT)/clock_tree.rpt | sed 's/^/views: report /'
