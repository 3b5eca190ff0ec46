# Mutant proofs

# Mutants proved equal to the frozen RTL at the bank's ports. Each has a
# folder formal/NAME with NAME.sby and miter.args.
PROVED_MUTANTS ?= bank101 bank104 bank108

.PHONY: prove-mutants prove-mutants-bad
prove-mutants:
	@status=0; \
	for mutant in $(PROVED_MUTANTS); do \
	  formal/prove.sh $$mutant || status=1; \
	done; \
	exit $$status

# The same run on mutant 109, which reports a fill dropped when it meets its group:
# it must fail with a counterexample.
prove-mutants-bad:
	@if formal/prove.sh bank109; then \
	  echo "prove-mutants-bad: bank109 passed, the proof cannot fail"; exit 1; \
	fi; \
	grep -q 'Status returned by engine: FAIL\|DONE (FAIL' $(BUILD)/formal/bank109/sby.log || \
	  { echo "prove-mutants-bad: bank109 failed without a counterexample"; exit 1; }; \
	echo "prove-mutants-bad: bank109 fails with a counterexample, as it must"

# Top mutant 94, proved at the dispatch's ports under an environment that is
# proved on the top of rtl/.
.PHONY: prove-top94 prove-top94-bad
prove-mutants: prove-top94
prove-mutants-bad: prove-top94-bad
prove-top94:
	@formal/top94/prove.sh prove
prove-top94-bad:
	@formal/top94/prove.sh bad
