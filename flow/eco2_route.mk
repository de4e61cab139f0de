# ECO 2: routing of the changed nets on release 2.0's database and the finishing of the result. The
# mapping stage writes $(ECO2_OUT)/map; the route stage holds every other net, routes the changed nets in
# a scratch session from the DEF, splices their wiring into the mapped database and finishes it without
# any cell change.
ECO2_OUT ?= build/eco2
ECO2_BASE ?= $(ECO_OUT)
ECO2_MAP = $(ECO2_OUT)/map
ECO2_ROUTE = $(ECO2_OUT)/route
ECO2_ROUTE_SCRIPTS := flow/eco2_wiring.tcl flow/eco2_taps.tcl flow/held_nets.tcl flow/setup.tcl flow/channels.tcl
ECO2_FINAL_VIEWS = $(ECO2_OUT)/final.def $(ECO2_OUT)/final.v $(ECO2_OUT)/final.gds $(ECO2_OUT)/efov.lef \
  $(ECO2_OUT)/slow.spef $(ECO2_OUT)/typ.spef $(ECO2_OUT)/fast.spef

.PHONY: eco2-route eco2-final

eco2-route: $(ECO2_OUT)/route.odb
eco2-final: $(ECO2_OUT)/final.odb

# every net's pins and shapes and every cell of the base, for the comparison
$(ECO2_ROUTE)/base_wiring.txt: $(ECO2_BASE)/final.odb flow/eco2_dump.tcl $(ECO2_ROUTE_SCRIPTS)
	@mkdir -p $(ECO2_ROUTE)
	DUMP_DB=$(ECO2_BASE)/final.odb DUMP_WIRING=$@.tmp DUMP_CELLS=$(ECO2_ROUTE)/base_cells.txt \
	  $(OPENROAD_RUN) flow/eco2_dump.tcl > $(ECO2_ROUTE)/base_dump.log 2>&1 || { tail -20 $(ECO2_ROUTE)/base_dump.log; exit 1; }
	mv $@.tmp $@

$(ECO2_ROUTE)/mapped.def: $(ECO2_MAP)/mapped.odb $(ECO2_MAP)/changed_nets.txt flow/eco2_dump.tcl $(ECO2_ROUTE_SCRIPTS)
	@mkdir -p $(ECO2_ROUTE)
	DUMP_DB=$(ECO2_MAP)/mapped.odb DUMP_DEF=$@ $(OPENROAD_RUN) flow/eco2_dump.tcl \
	  > $(ECO2_ROUTE)/mapped_def.log 2>&1 || { tail -20 $(ECO2_ROUTE)/mapped_def.log; rm -f $@; exit 1; }

# the scratch routes, changed trunks first, then the splice into the mapped database with its antenna check
$(ECO2_ROUTE)/trunk_wires.txt: $(ECO2_ROUTE)/mapped.def $(ECO2_MAP)/changed_nets.txt flow/eco2_route.tcl $(ECO2_ROUTE_SCRIPTS)
	rm -f $@
	ECO2_PASS=trunk FLOW_OUT=$(ECO2_ROUTE) ECO2_CHANGED=$(ECO2_MAP)/changed_nets.txt $(OPENROAD_RUN) flow/eco2_route.tcl \
	  > $(ECO2_ROUTE)/trunk_route.log 2>&1 || { tail -20 $(ECO2_ROUTE)/trunk_route.log; rm -f $@; exit 1; }
	@grep '^eco2_route:' $(ECO2_ROUTE)/trunk_route.log

$(ECO2_ROUTE)/signal_wires.txt: $(ECO2_ROUTE)/trunk_wires.txt
	rm -f $@ $(ECO2_ROUTE)/antenna_nets.txt
	ECO2_PASS=signal FLOW_OUT=$(ECO2_ROUTE) ECO2_CHANGED=$(ECO2_MAP)/changed_nets.txt $(OPENROAD_RUN) flow/eco2_route.tcl \
	  > $(ECO2_ROUTE)/signal_route.log 2>&1 || { tail -20 $(ECO2_ROUTE)/signal_route.log; rm -f $@; exit 1; }
	@grep '^eco2_route:' $(ECO2_ROUTE)/signal_route.log

# the antenna pass runs only for nets that the jumpers left over the antenna ratio
$(ECO2_ROUTE)/wires.txt: $(ECO2_ROUTE)/signal_wires.txt
	rm -f $@
	if [ -s $(ECO2_ROUTE)/antenna_nets.txt ]; then \
	  ECO2_PASS=antenna FLOW_OUT=$(ECO2_ROUTE) ECO2_CHANGED=$(ECO2_MAP)/changed_nets.txt $(OPENROAD_RUN) flow/eco2_route.tcl \
	    > $(ECO2_ROUTE)/antenna_route.log 2>&1 || { tail -20 $(ECO2_ROUTE)/antenna_route.log; rm -f $@; exit 1; }; \
	  grep '^eco2_route:' $(ECO2_ROUTE)/antenna_route.log; \
	else \
	  cp $< $@; \
	fi

$(ECO2_OUT)/route.odb: $(ECO2_ROUTE)/wires.txt $(ECO2_MAP)/mapped.odb flow/eco2_splice.tcl $(ECO2_ROUTE_SCRIPTS)
	rm -f $@
	FLOW_OUT=$(ECO2_OUT) ECO2_MAPPED=$(ECO2_MAP)/mapped.odb ECO2_CHANGED=$(ECO2_MAP)/changed_nets.txt \
	  $(OPENROAD_RUN) flow/eco2_splice.tcl > $(ECO2_ROUTE)/splice.log 2>&1 || { tail -20 $(ECO2_ROUTE)/splice.log; rm -f $@; exit 1; }
	@grep '^eco2_route:' $(ECO2_ROUTE)/splice.log

# comparison with the base in route_compare.txt, then the final database and its views; none is left
# from an earlier run when the comparison fails
$(ECO2_OUT)/final.odb: $(ECO2_OUT)/route.odb $(ECO2_ROUTE)/base_wiring.txt $(ECO2_MAP)/changed_nets.txt flow/eco2_finish.tcl \
  $(ECO2_ROUTE_SCRIPTS) $(CONSTRAINTS)
	rm -f $@ $(ECO2_FINAL_VIEWS) $(ECO2_OUT)/route_compare.txt
	FLOW_OUT=$(ECO2_OUT) ECO2_BASE=$(ECO2_BASE) ECO2_CHANGED=$(ECO2_MAP)/changed_nets.txt $(OPENROAD_RUN) flow/eco2_finish.tcl \
	  > $(ECO2_OUT)/finish.log 2>&1 || { tail -20 $(ECO2_OUT)/finish.log; rm -f $@ $(ECO2_FINAL_VIEWS); exit 1; }
	@grep '^eco2_route:\|^gds:' $(ECO2_OUT)/finish.log

$(ECO2_FINAL_VIEWS) $(ECO2_OUT)/route_compare.txt: $(ECO2_OUT)/final.odb ;
