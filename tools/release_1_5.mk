# RELEASE 1.5 DIRECTED TESTS
# The bench tests of each row of RELEASE_1_5_LIST run on release 1.3's frozen RTL, on release 1.5's RTL and
# on a copy of release 1.5's RTL with the row's cause put back, each with the held request monitor bound
# into the register port. An item is shown when release 1.3 and the plant fail with its message and
# release 1.5 passes without any row's message. A pass is exit 0 with the bench's pass line as the last
# line, and a run that times out is never taken for a pass or a failure.
RELEASE_1_5_TESTS_DIR ?= build/release_1_5_tests
RELEASE_1_5_LIST = tests/release_1_5/plants.tsv
RELEASE_1_5_JOBS ?= 4
RELEASE_1_5_THREADS ?= 2
RELEASE_1_5_TIMEOUT ?= 300
RELEASE_1_5_MONITOR = tb/ldc_held_request_check.sv
RELEASE_1_5_NAMES = $(shell awk -F'\t' '!/^\#/ && NF { print $$1 }' $(RELEASE_1_5_LIST) 2>/dev/null)
RELEASE_1_5_BENCH_TESTS = $(shell awk -F'\t' '!/^\#/ && NF { print $$5 }' $(RELEASE_1_5_LIST) 2>/dev/null | sort -u)
RELEASE_1_3_DEFINES = $(call design_defines,design_1_3.json)
RELEASE_1_5_DEFINES = $(call design_defines,design_1_5.json)

# $(1) file list, $(2) defines, $(3) test, $(4) log; the exit code and seconds go to the .status file beside it
release_1_5_sim = start=$$EPOCHREALTIME; \
    timeout $(RELEASE_1_5_TIMEOUT) $(POPPY) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(2)) -I . \
    --threads $(RELEASE_1_5_THREADS) --build-threads $(RELEASE_1_5_THREADS) $(NETSIM_MODELS) -f $(1) \
    tb/ldc_tb.sv $(RELEASE_1_5_MONITOR) --top ldc_tb --seed 1 +test=$(3) +period_ns=8.138 > $(4) 2>&1 < /dev/null; \
    code=$$?; echo "$$code $(plants_elapsed)" > $(basename $(4)).status

$(RELEASE_1_5_TESTS_DIR)/release_1_3/%.log:
	@mkdir -p $(@D)
	@$(call release_1_5_sim,rtl/release_1/files_1_3.f,$(RELEASE_1_3_DEFINES),$*,$@)

$(RELEASE_1_5_TESTS_DIR)/release_1_5/%.log:
	@mkdir -p $(@D)
	@$(call release_1_5_sim,$(RTL_1_5_DIR)/files.f,$(RELEASE_1_5_DEFINES),$*,$@)

# A plant that can't be made leaves its reason in the .status file and runs nothing.
$(RELEASE_1_5_TESTS_DIR)/plants/%/run.log:
	@mkdir -p $(@D)
	@IFS=$$'\t' read -r name item file expression test message \
	    < <(awk -F'\t' -v name=$* '!/^#/ && $$1 == name' $(RELEASE_1_5_LIST)); \
	status=$(@D)/run.status; \
	case "$$file" in $(RTL_1_5_DIR)/*) ;; *) echo "no file of $(RTL_1_5_DIR): '$$file'" > $$status; exit 0;; esac; \
	if [ ! -f "$$file" ]; then echo "no file $$file" > $$status; exit 0; fi; \
	cp -r $(RTL_1_5_DIR) $(@D)/rtl; \
	planted=$(@D)/rtl/$${file#$(RTL_1_5_DIR)/}; \
	if ! sed -e "$$expression" $$file > $$planted; then echo "the sed failed on $$file" > $$status; exit 0; fi; \
	if cmp -s $$file $$planted; then echo "the sed changed nothing in $$file" > $$status; exit 0; fi; \
	diff -u $$file $$planted > $(@D)/plant.diff; \
	sed -e 's|^$(RTL_1_5_DIR)/|$(@D)/rtl/|' $(RTL_1_5_DIR)/files.f > $(@D)/files.f; \
	$(call release_1_5_sim,$(@D)/files.f,$(RELEASE_1_5_DEFINES),$$test,$@)

.PHONY: release-1-5-runs release-1-5-tests
release-1-5-runs: $(foreach test,$(RELEASE_1_5_BENCH_TESTS),$(RELEASE_1_5_TESTS_DIR)/release_1_3/$(test).log \
    $(RELEASE_1_5_TESTS_DIR)/release_1_5/$(test).log) $(foreach name,$(RELEASE_1_5_NAMES),$(RELEASE_1_5_TESTS_DIR)/plants/$(name)/run.log)

release-1-5-tests: rtl-1-5
	@test -s $(RELEASE_1_5_LIST) || { echo "release-1-5-tests: no list $(RELEASE_1_5_LIST)"; exit 1; }
	@test -n "$(RELEASE_1_3_DEFINES)" && test -n "$(RELEASE_1_5_DEFINES)" \
	    || { echo "release-1-5-tests: the bench defines of a design description could not be read"; exit 1; }
	@status=0; \
	while IFS= read -r line; do \
	    if [ "$$(printf '%s' "$$line" | awk -F'\t' '{ print NF }')" -ne 6 ]; then \
	        echo "release-1-5-tests: malformed row, 6 tab-separated fields needed: $$line"; status=1; \
	    fi; \
	done < <(grep -v -e '^#' -e '^[[:space:]]*$$' $(RELEASE_1_5_LIST)); \
	duplicates=$$(printf '%s\n' $(RELEASE_1_5_NAMES) | sort | uniq -d); \
	if [ -n "$$duplicates" ]; then echo "release-1-5-tests: rows named twice: $$duplicates"; status=1; fi; \
	exit $$status
	rm -rf $(RELEASE_1_5_TESTS_DIR)
	mkdir -p $(RELEASE_1_5_TESTS_DIR)
	$(MAKE) --no-print-directory -j $(RELEASE_1_5_JOBS) release-1-5-runs
	@outcome() { \
	    local code seconds; \
	    if [ ! -s $$1.status ]; then echo "no run"; return; fi; \
	    read -r code seconds < $$1.status; \
	    case "$$code" in ''|*[!0-9]*) echo "not run, $$(cat $$1.status)"; return;; esac; \
	    if [ $$code -eq 124 ]; then echo "timed out ($$seconds s)"; \
	    elif [ $$code -eq 0 ] && [ "$$(tail -n 1 $$1.log)" = "BENCH PASS" ]; then echo "pass ($$seconds s)"; \
	    else echo "fail (exit $$code, $$seconds s)"; fi; \
	}; \
	status=0; rows=0; shown=0; \
	while IFS=$$'\t' read -r name item file expression test message; do \
	    rows=$$((rows + 1)); ok=1; \
	    frozen=$(RELEASE_1_5_TESTS_DIR)/release_1_3/$$test; clean=$(RELEASE_1_5_TESTS_DIR)/release_1_5/$$test; \
	    plant=$(RELEASE_1_5_TESTS_DIR)/plants/$$name/run; \
	    frozen_result=$$(outcome $$frozen); \
	    if grep -qE -- "$$message" $$frozen.log 2>/dev/null; then frozen_seen="message seen"; else frozen_seen="no message"; ok=0; fi; \
	    case "$$frozen_result" in fail*) ;; *) ok=0;; esac; \
	    clean_result=$$(outcome $$clean); clean_seen="none of the messages"; \
	    case "$$clean_result" in pass*) ;; *) ok=0;; esac; \
	    plant_result=$$(outcome $$plant); \
	    if grep -qE -- "$$message" $$plant.log 2>/dev/null; then plant_seen="message seen"; else plant_seen="no message"; ok=0; fi; \
	    while IFS=$$'\t' read -r other_name other_item other_file other_expression other_test other_message; do \
	        if grep -qE -- "$$other_message" $$clean.log 2>/dev/null; then clean_seen="message of item $$other_item"; ok=0; fi; \
	        if [ "$$other_name" != "$$name" ] && grep -qE -- "$$other_message" $$plant.log 2>/dev/null; then \
	            plant_seen="$$plant_seen, also that of item $$other_item"; \
	        fi; \
	    done < <(grep -v -e '^#' -e '^[[:space:]]*$$' $(RELEASE_1_5_LIST)); \
	    case "$$plant_result" in fail*) ;; *) ok=0;; esac; \
	    if [ $$ok -eq 1 ]; then verdict=shown; shown=$$((shown + 1)); else verdict=MISSED; status=1; fi; \
	    echo "item $$item $$name, $$test: $$verdict. Release 1.3 $$frozen_result, $$frozen_seen. Release 1.5 $$clean_result, $$clean_seen. Plant $$plant_result, $$plant_seen."; \
	done < <(grep -v -e '^#' -e '^[[:space:]]*$$' $(RELEASE_1_5_LIST)); \
	echo "release-1-5-tests: $$shown of $$rows items shown, logs in $(RELEASE_1_5_TESTS_DIR)"; \
	exit $$status
