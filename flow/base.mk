# The taped-out base: a digest of every GDS layer and every placed component of release 2.0 as its
# release run built it. make signoff fails when the rebuilt database or GDS differs from it.
BASE_DIGEST := signoff/efov_release20.digest
BASE_COMMIT := 36d5668
BASE_CHECK_OUT = $(ECO_OUT)/base_digest

.PHONY: base-digest check-base

# BASE_RUN is build/eco of the release run at BASE_COMMIT and has no default
base-digest:
	@test -n "$(BASE_RUN)" -a -s "$(BASE_RUN)/final.odb" -a -s "$(BASE_RUN)/final.gds" \
	  || { echo "base-digest: give BASE_RUN, the folder of release 2.0's final.odb and final.gds"; exit 1; }
	@mkdir -p $(BASE_RUN)/base_digest
	DIGEST_DB=$(BASE_RUN)/final.odb DIGEST_COMPONENTS=$(BASE_RUN)/base_digest/components.txt \
	  $(OPENROAD) -exit -no_init scripts/checks/components.tcl > $(BASE_RUN)/base_digest/components.log 2>&1 \
	  || { tail -5 $(BASE_RUN)/base_digest/components.log; exit 1; }
	$(PYTHON_EXE) scripts/checks/base_digest.py write --gds $(BASE_RUN)/final.gds \
	  --components $(BASE_RUN)/base_digest/components.txt --digest $(BASE_DIGEST) \
	  --source "build/eco of make signoff at commit $(BASE_COMMIT) (release 2.0's release run)" \
	  --regenerate "make base-digest BASE_RUN=<build/eco of make signoff at $(BASE_COMMIT)>"

# BASE_COMPONENTS, the base's own component list where it is still on the machine, names each
# differing component; without it the check names the bins that differ and what stands in them
check-base:
	@mkdir -p $(BASE_CHECK_OUT)
	@DIGEST_DB=$(ECO_OUT)/final.odb DIGEST_COMPONENTS=$(BASE_CHECK_OUT)/components.txt \
	  $(OPENROAD) -exit -no_init scripts/checks/components.tcl > $(BASE_CHECK_OUT)/components.log 2>&1 \
	  || { echo "base_digest: FAIL no component list of $(ECO_OUT)/final.odb"; tail -5 $(BASE_CHECK_OUT)/components.log; exit 1; }
	$(PYTHON_EXE) scripts/checks/base_digest.py compare --gds $(ECO_OUT)/final.gds \
	  --components $(BASE_CHECK_OUT)/components.txt --digest $(BASE_DIGEST) \
	  $(if $(BASE_COMPONENTS),--base-components $(BASE_COMPONENTS)) > $(BASE_CHECK_OUT)/compare.log 2>&1; \
	  status=$$?; grep '^base_digest:' $(BASE_CHECK_OUT)/compare.log | head -200 || tail -5 $(BASE_CHECK_OUT)/compare.log; \
	  [ $$status -eq 0 ] && grep -q '^base_digest: PASS' $(BASE_CHECK_OUT)/compare.log
