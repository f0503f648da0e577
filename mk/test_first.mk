# TEST FIRST
# The release 1.3 testbench on the release 1.2 RTL must fail on its new checks and on nothing else:
# the relock run on the lock loss clear, and the runs that read LDC_ID or IDCODE on the revision.
# Every run must finish. The design file and configuration are copies made afresh in the output
# folder, with the bench defines of release 1.3's design description.
TEST_FIRST_DIR ?= build/test_first
TEST_FIRST_DESIGN ?= design_1_2.json
TEST_FIRST_DEFINES ?= design_1_3.json
TEST_FIRST_CONFIG ?= signoff/ldc.toml
TEST_FIRST_JOBS ?= 4
TEST_FIRST_LINES = lock_loss_clear: |LDC_ID|IDCODE|register 0x0000 reads
TEST_FIRST_KEYS = lock_loss_clear|ldc_id|ro_write|first_access|idcode|trst|tms_reset

.PHONY: test-first
test-first:
	rm -f $(TEST_FIRST_DIR)/design.json $(TEST_FIRST_DIR)/ldc.toml $(TEST_FIRST_DIR)/signoff.log
	mkdir -p $(TEST_FIRST_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["defines"] = json.load(open(sys.argv[3]))["bench"]["defines"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    $(TEST_FIRST_DESIGN) $(TEST_FIRST_DIR)/design.json $(TEST_FIRST_DEFINES)
	sed -e 's|^design = .*|design = "$(TEST_FIRST_DIR)/design.json"|' $(TEST_FIRST_CONFIG) > $(TEST_FIRST_DIR)/ldc.toml
	grep -q '^design = "$(TEST_FIRST_DIR)/design.json"$$' $(TEST_FIRST_DIR)/ldc.toml
	signoff run $(TEST_FIRST_DIR)/ldc.toml --only design,bench --out $(TEST_FIRST_DIR)/run -j $(TEST_FIRST_JOBS) \
	    > $(TEST_FIRST_DIR)/signoff.log 2>&1; echo "signoff exit $$?" >> $(TEST_FIRST_DIR)/signoff.log
	@cat $(TEST_FIRST_DIR)/signoff.log
	@status=0; runs=$(TEST_FIRST_DIR)/run/bench; \
	grep -q '^PASS  design' $(TEST_FIRST_DIR)/signoff.log || { echo "test-first: the design check did not pass"; status=1; }; \
	grep -q '^FAIL  bench' $(TEST_FIRST_DIR)/signoff.log || { echo "test-first: the bench did not fail"; status=1; }; \
	test -f $$runs/run.test=relock.log || { echo "test-first: no relock run"; status=1; }; \
	for log in $$runs/run.*.log; do \
	    test -f $$log || continue; \
	    grep -Eq '^BENCH (PASS$$|FAIL [0-9]+ failed checks)' $$log || { echo "test-first: $$log did not finish"; status=1; }; \
	    other=$$(grep -E '^BENCH FAIL t=' $$log | grep -Ev '$(TEST_FIRST_LINES)'; \
	        grep -E '^BENCH FAIL summary ' $$log | grep -Ev '^BENCH FAIL summary ($(TEST_FIRST_KEYS)): '); \
	    if [ -n "$$other" ]; then echo "test-first: $$log fails for another reason:"; echo "$$other"; status=1; fi; \
	done; \
	grep -h -e '^BENCH FAIL t=.* lock_loss_clear: ' -e '^BENCH FAIL summary lock_loss_clear: ' \
	    $$runs/run.test=relock.log 2>/dev/null || { echo "test-first: relock does not fail on the lock loss clear"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "test-first: PASS (the new checks fail on $(TEST_FIRST_DESIGN), and only they)"; \
	else echo "test-first: FAIL"; fi; \
	exit $$status

# SATURATION
# The relock run with +saturate adds the clear at saturation, 2.1 million cycles (about 25 s) that the
# sign-off runs leave out to stay under 40 s together. It runs alone, from a copy of the design file
# whose bench has that one run.
SATURATION_DIR ?= build/bench_saturation
SATURATION_DESIGN ?= design.json

.PHONY: bench-saturation
bench-saturation:
	rm -f $(SATURATION_DIR)/design.json $(SATURATION_DIR)/ldc.toml $(SATURATION_DIR)/signoff.log
	mkdir -p $(SATURATION_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = ["+test=relock +saturate"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    $(SATURATION_DESIGN) $(SATURATION_DIR)/design.json
	sed -e 's|^design = .*|design = "$(SATURATION_DIR)/design.json"|' $(TEST_FIRST_CONFIG) > $(SATURATION_DIR)/ldc.toml
	grep -q '^design = "$(SATURATION_DIR)/design.json"$$' $(SATURATION_DIR)/ldc.toml
	signoff run $(SATURATION_DIR)/ldc.toml --only design,bench --out $(SATURATION_DIR)/run \
	    > $(SATURATION_DIR)/signoff.log 2>&1; echo "signoff exit $$?" >> $(SATURATION_DIR)/signoff.log
	@cat $(SATURATION_DIR)/signoff.log
	@log=$(SATURATION_DIR)/run/bench/run.test=relock,saturate.log; \
	grep -q '^relock: port 3 is driven to saturation$$' $$log || { echo "bench-saturation: the saturation part did not run"; exit 1; }; \
	grep -q '^PASS  bench' $(SATURATION_DIR)/signoff.log || { echo "bench-saturation: FAIL"; exit 1; }; \
	echo "bench-saturation: PASS"
