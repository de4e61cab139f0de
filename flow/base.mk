# The tape-out base: a digest of every GDS layer and every placed component of release 4.2 as its
# release run built it. Once it is committed, make signoff fails when a rebuild differs from it.
BASE_DIGEST := signoff/efov_release42.digest
BASE_CHECK_OUT = $(ECO_OUT)/base_digest
BASE_SOURCE ?= build/eco of make signoff at commit $(shell git rev-parse --short HEAD)

.PHONY: base-digest check-base base-digest-or-check

$(BASE_CHECK_OUT)/components.txt: $(ECO_OUT)/final.odb scripts/checks/components.tcl
	@mkdir -p $(BASE_CHECK_OUT)
	@DIGEST_DB=$(ECO_OUT)/final.odb DIGEST_COMPONENTS=$@ \
	  $(OPENROAD) -exit -no_init scripts/checks/components.tcl > $(BASE_CHECK_OUT)/components.log 2>&1 \
	  || { echo "base_digest: FAIL no component list of $(ECO_OUT)/final.odb"; tail -5 $(BASE_CHECK_OUT)/components.log; exit 1; }

# written from build/eco of the release run
base-digest: $(BASE_CHECK_OUT)/components.txt
	$(PYTHON_EXE) scripts/checks/base_digest.py write --gds $(ECO_OUT)/final.gds \
	  --components $(BASE_CHECK_OUT)/components.txt --digest $(BASE_DIGEST) \
	  --source "$(BASE_SOURCE) (release 4.2's release run)" \
	  --regenerate "make base-digest, after make signoff at that commit"

# BASE_COMPONENTS, the base's own component list where it is still on the machine, names each
# differing component; without it the check names the bins that differ and what stands in them
check-base: $(BASE_CHECK_OUT)/components.txt
	$(PYTHON_EXE) scripts/checks/base_digest.py compare --gds $(ECO_OUT)/final.gds \
	  --components $(BASE_CHECK_OUT)/components.txt --digest $(BASE_DIGEST) \
	  $(if $(BASE_COMPONENTS),--base-components $(BASE_COMPONENTS)) > $(BASE_CHECK_OUT)/compare.log 2>&1; \
	  status=$$?; grep '^base_digest:' $(BASE_CHECK_OUT)/compare.log | head -200 || tail -5 $(BASE_CHECK_OUT)/compare.log; \
	  [ $$status -eq 0 ] && grep -q '^base_digest: PASS' $(BASE_CHECK_OUT)/compare.log

# the release run writes the digest, which is then committed; every later rebuild is compared with it
base-digest-or-check:
	@if git ls-files --error-unmatch $(BASE_DIGEST) >/dev/null 2>&1; then \
	  $(MAKE) --no-print-directory check-base; \
	else \
	  echo "base_digest: no committed $(BASE_DIGEST), written from this run"; \
	  $(MAKE) --no-print-directory base-digest; \
	fi
