# MUTANT PROOFS
# Equivalence proofs of the surviving sign-off mutants 3 and 7, whose proofs in the sign-off command end
# undecided. They stand in for those proofs (the tool: row of signoff/pending), so the own checks of
# make signoff run them on that run's mutant list. Alone, the list is the newest sign-off mutant run;
# MUTANT_LIST=path overrides it.
MUTANT_LIST ?= $(firstword $(wildcard build/signoff/ldc/mutants/mutants.csv build/signoff/mutants/mutants/mutants.csv))

.PHONY: mutant-proofs
mutant-proofs:
	@test -n "$(MUTANT_LIST)" || { echo "no mutants.csv of a sign-off mutant run; set MUTANT_LIST"; exit 1; }
	python3 checks/mutant_proofs.py --mutants $(MUTANT_LIST)
