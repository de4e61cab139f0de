# release 1.3's die, core rows, pins and macros, which release 2.0 keeps. FROZEN_SOURCE is that release's final
# database from make signoff at its commit and has no default.
FROZEN_COMMIT := 8ce0802
FROZEN_RELEASE := 1.3
FROZEN_DEF := signoff/efov_release13.def

.PHONY: frozen-start frozen-verify check-interface

frozen-start:
	@test -n "$(FROZEN_SOURCE)" || { echo "frozen-start: give FROZEN_SOURCE, release $(FROZEN_RELEASE)'s final.odb"; exit 1; }
	@test -s "$(FROZEN_SOURCE)" || { echo "frozen-start: no $(FROZEN_SOURCE)"; exit 1; }
	FROZEN_SOURCE=$(FROZEN_SOURCE) FROZEN_DEF=$(FROZEN_DEF) FROZEN_COMMIT=$(FROZEN_COMMIT) FROZEN_RELEASE=$(FROZEN_RELEASE) \
	  $(OPENROAD) -exit -no_init scripts/signoff/frozen_start.tcl

# a DEF given as FROZEN_VERIFY against release 1.3's final database, as the start is checked when written
frozen-verify:
	@test -n "$(FROZEN_SOURCE)" -a -n "$(FROZEN_VERIFY)" || { echo "frozen-verify: give FROZEN_SOURCE and FROZEN_VERIFY"; exit 1; }
	FROZEN_SOURCE=$(FROZEN_SOURCE) FROZEN_VERIFY=$(FROZEN_VERIFY) FROZEN_DEF=$(FROZEN_DEF) FROZEN_COMMIT=$(FROZEN_COMMIT) \
	  FROZEN_RELEASE=$(FROZEN_RELEASE) $(OPENROAD) -exit -no_init scripts/signoff/frozen_start.tcl

# the run's abstract against release 1.3's: size, and every pin's direction, use, layers and rectangles
check-interface:
	@mkdir -p $(CHECK_OUT)
	INTERFACE_LEF=$(CHECK_RUN)/efov.lef INTERFACE_REFERENCE=signoff/efov_release13.lef $(OPENROAD) -exit -no_init \
	  scripts/checks/interface.tcl > $(CHECK_OUT)/interface.log 2>&1; status=$$?; \
	  grep '^interface:' $(CHECK_OUT)/interface.log || tail -5 $(CHECK_OUT)/interface.log; \
	  [ $$status -eq 0 ] && grep -q '^interface: PASS' $(CHECK_OUT)/interface.log
