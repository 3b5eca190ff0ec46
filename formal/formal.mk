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

# The same run on mutants that a port must tell apart, each of which must fail
# with a counterexample: 109 reports a fill dropped when it meets its group,
# and bank108scan has group 3's entry clock gate deaf to scan_en, so that it
# differs from the RTL only where scan_en is high.
FAILING_MUTANTS ?= bank109 bank108scan

prove-mutants-bad:
	@status=0; \
	for mutant in $(FAILING_MUTANTS); do \
	  if formal/prove.sh $$mutant; then \
	    echo "prove-mutants-bad: $$mutant passed, the proof cannot fail"; status=1; \
	  elif grep -q 'Status returned by engine: FAIL\|DONE (FAIL' $(BUILD)/formal/$$mutant/sby.log; then \
	    echo "prove-mutants-bad: $$mutant fails with a counterexample, as it must"; \
	  else \
	    echo "prove-mutants-bad: $$mutant failed without a counterexample"; status=1; \
	  fi; \
	done; \
	exit $$status

# Top mutant 94, proved at the dispatch's ports under an environment that is
# proved on the top of rtl/.
.PHONY: prove-top94 prove-top94-bad
prove-mutants: prove-top94
prove-mutants-bad: prove-top94-bad
prove-top94:
	@formal/top94/prove.sh prove
prove-top94-bad:
	@formal/top94/prove.sh bad
