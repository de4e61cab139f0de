# ECO 2's level: bench, mutants and coverage of the patched design (in CI)
.PHONY: eco2-bench

eco2-bench: eco2-src
	signoff run signoff/efov_eco2.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)-eco2
