# Mutant proofs

# Mutants proved equal to the frozen RTL at the bank's ports. Each has a
# folder formal/NAME with NAME.sby and miter.args, or with equiv.args.
PROVED_MUTANTS ?= bank1 bank102 bank104

.PHONY: prove-mutants prove-mutants-bad
prove-mutants:
	@status=0; \
	for mutant in $(PROVED_MUTANTS); do \
	  formal/prove.sh $$mutant || status=1; \
	done; \
	exit $$status

# The same run on mutants that a port must tell apart, each of which must fail.
# 107 reports a fill dropped when it meets its group, and bank108scan has
# group 3's entry clock gate deaf to scan_en, so that it differs from the RTL
# only where scan_en is high; each must give a counterexample. bank1bad reads
# slot 37's link past its register in every cycle and must leave registers
# unproven. bankxlive resets a group's member flags to undefined values, and its
# miter must not be built.
FAILING_MUTANTS ?= bank107 bank108scan bank1bad bankxlive

prove-mutants-bad:
	@status=0; \
	for mutant in $(FAILING_MUTANTS); do \
	  if formal/prove.sh $$mutant; then \
	    echo "prove-mutants-bad: $$mutant passed, the proof cannot fail"; status=1; \
	  elif grep -q 'Status returned by engine: FAIL\|DONE (FAIL' $(BUILD)/formal/$$mutant/sby.log 2>/dev/null; then \
	    echo "prove-mutants-bad: $$mutant fails with a counterexample, as it must"; \
	  elif grep -q 'Unproven .*_gold' $(BUILD)/formal/$$mutant/equiv/rmc_bank/equiv.log.full 2>/dev/null; then \
	    echo "prove-mutants-bad: $$mutant fails on unproven registers or ports, as it must"; \
	  elif grep -q 'undefined bits reach a register or an output' $(BUILD)/formal/$$mutant/miter.log 2>/dev/null; then \
	    echo "prove-mutants-bad: $$mutant fails on an undefined bit that reaches a register, as it must"; \
	  else \
	    echo "prove-mutants-bad: $$mutant failed without a counterexample"; status=1; \
	  fi; \
	done; \
	exit $$status

# Top mutant 93, proved at the dispatch's ports under an environment that is
# proved on the top of rtl/.
.PHONY: prove-top93 prove-top93-bad
prove-mutants: prove-top93
prove-mutants-bad: prove-top93-bad
prove-top93:
	@formal/top93/prove.sh prove
prove-top93-bad:
	@formal/top93/prove.sh bad
