# MUTANT PROOFS
# Equivalence proofs of the surviving sign-off mutants 3 and 7, kept as the record of why they survive.
# They stand in for no sign-off check, so neither make signoff nor CI runs them. The list is the newest
# sign-off mutant run; MUTANT_LIST=path overrides it.
MUTANT_LIST ?= $(firstword $(wildcard build/signoff/ldc/mutants/mutants.csv build/signoff/mutants/mutants/mutants.csv))

.PHONY: mutant-proofs
mutant-proofs:
	@test -n "$(MUTANT_LIST)" || { echo "no mutants.csv of a sign-off mutant run; set MUTANT_LIST"; exit 1; }
	python3 checks/mutant_proofs.py --mutants $(MUTANT_LIST)
