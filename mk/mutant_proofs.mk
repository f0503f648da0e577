# MUTANT PROOFS
# Equivalence proofs of surviving sign-off mutants whose proofs in the sign-off command end undecided or
# refuted for want of the interface's assumptions: release 1.x's mutants 3 (hold_addr) and 7 (realign),
# and release 2.0's mutant 27 (the same realign change, one line later). They stand in for those proofs
# (the tool: rows of signoff/pending), so the own checks of make signoff run them on that run's mutant
# list. Release 2.0's control survivor 90 (rx_stamp_2_0) is proved as well, at the outputs as their only
# reader loads them. Alone, the list is the newest sign-off mutant run; MUTANT_LIST=path overrides it,
# and MUTANT_BUILD=path moves the scratch copies.
MUTANT_LIST ?= $(firstword $(wildcard $(SIGNOFF_OUT)/mutants/mutants.csv build/signoff/mutants/mutants/mutants.csv))
MUTANT_CLAIMS_2.0 = realign_2_0 rx_stamp_2_0
MUTANT_RTL_2.0 = rtl
# LDC16's draw holds the same two mutants; the front end does not depend on the container count.
MUTANT_CLAIMS_16 = realign_2_0 rx_stamp_2_0
MUTANT_RTL_16 = rtl
MUTANT_RTL_1.2 = rtl/release_1
MUTANT_RTL_1.3 = rtl/release_1
MUTANT_RTL_1.5 = build/rtl_1_5
# Release 1.5 passes its mutant bar; its draw holds the realign change of release 1.x (survivor 6), which is
# proved as release 2.0's is.
MUTANT_CLAIMS_1.5 = realign
MUTANT_BUILD ?= build/mutant_proofs

.PHONY: mutant-proofs
mutant-proofs:
	@test -n "$(MUTANT_LIST)" || { echo "no mutants.csv of a sign-off mutant run; set MUTANT_LIST"; exit 1; }
	python3 checks/mutant_proofs.py --build $(MUTANT_BUILD) --rtl $(MUTANT_RTL_$(RELEASE)) --mutants $(MUTANT_LIST) $(MUTANT_CLAIMS_$(RELEASE))
