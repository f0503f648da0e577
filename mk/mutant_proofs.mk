# MUTANT PROOFS
# Equivalence proofs for sign-off mutants whose own proof gave no answer. The list is the newest
# sign-off mutant run; MUTANT_LIST=path overrides it.
MUTANT_LIST ?= $(firstword $(wildcard build/signoff/ldc/mutants/mutants.csv build/signoff/mutants/mutants/mutants.csv))

.PHONY: mutant-proofs
mutant-proofs:
	@test -n "$(MUTANT_LIST)" || { echo "no mutants.csv of a sign-off mutant run; set MUTANT_LIST"; exit 1; }
	python3 checks/mutant_proofs.py --mutants $(MUTANT_LIST)
