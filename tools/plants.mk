# PLANTED FAULTS
# Each row of a plant list (tab-separated: name, container counts, RTL file, sed expression, test,
# message) runs on its own copy of rtl/ when its counts name the count of the run. A row is caught only
# when its message is in the log, and a BENCH FAIL message also needs the bench to have failed.
# @CONTAINERS@ in a message stands for the count of the run. Every test of the list runs first on the
# unchanged RTL, where it must pass without printing any of its rows' messages.
POPPY ?= poppy
# top, or directed for the map bench and tests/directed/plants.tsv
PLANTS_BENCH ?= top
PLANTS_DIR ?= build/plants
PLANTS_THREADS ?= 2

# The container count picks the design description and the file list of the top-level bench, and the
# count joins the bench defines where the description does not give it.
PLANTS_COUNT ?= 12
PLANTS_DESIGN_12 = design.json
PLANTS_DESIGN_16 = design_16.json
PLANTS_RTL_12 = rtl/files.f
PLANTS_RTL_16 = rtl/files_16.f
PLANTS_DESIGN ?= $(PLANTS_DESIGN_$(PLANTS_COUNT))
PLANTS_RTL ?= $(PLANTS_RTL_$(PLANTS_COUNT))
PLANTS_DEFINES = $(if $(wildcard $(PLANTS_DESIGN)),$(shell python3 -c 'import json, sys; \
    defines = json.load(open(sys.argv[1]))["bench"]["defines"]; defines.setdefault("LDC_CONTAINERS", sys.argv[2]); \
    print(" ".join(name + "=" + value for name, value in defines.items()))' $(PLANTS_DESIGN) $(PLANTS_COUNT)))
PLANTS_SUFFIX = $(if $(filter 12,$(PLANTS_COUNT)),,_$(PLANTS_COUNT))

PLANTS_LIST_top = tests/assertions/plants.tsv
PLANTS_FILES_top = $(PLANTS_RTL)
PLANTS_TB_top = tb/ldc_tb.sv
PLANTS_TOP_top = ldc_tb
PLANTS_LIST_directed = tests/directed/plants.tsv
PLANTS_FILES_directed = tests/directed/files.f
PLANTS_TB_directed = tests/directed/ldc_hitless_tb.sv
PLANTS_TOP_directed = ldc_hitless_tb

PLANTS_LIST ?= $(PLANTS_LIST_$(PLANTS_BENCH))
PLANTS_FILES = $(PLANTS_FILES_$(PLANTS_BENCH))
PLANTS_TB = $(PLANTS_TB_$(PLANTS_BENCH))
PLANTS_TOP = $(PLANTS_TOP_$(PLANTS_BENCH))
PLANTS_WORK = $(PLANTS_DIR)/$(PLANTS_BENCH)$(PLANTS_SUFFIX)

# $(1) file list, $(2) test, $(3) log
plants_sim = $(POPPY) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(PLANTS_DEFINES)) -I . --threads $(PLANTS_THREADS) --build-threads $(PLANTS_THREADS) $(NETSIM_MODELS) -f $(1) $(PLANTS_TB) --top $(PLANTS_TOP) --seed 1 +test=$(2) +period_ns=8.138 > $(3) 2>&1 < /dev/null

# The design description must give the count of the run, or none.
define plants_count_check
	@test -s "$(PLANTS_DESIGN)" || { echo "plants: no design description for $(PLANTS_COUNT) containers"; exit 1; }
	@test -s "$(PLANTS_RTL)" || { echo "plants: no file list for $(PLANTS_COUNT) containers"; exit 1; }
	@case " $(PLANTS_DEFINES) " in *" LDC_CONTAINERS=$(PLANTS_COUNT) "*) ;; \
	    *) echo "plants: $(PLANTS_DESIGN) gives $(filter LDC_CONTAINERS=%,$(PLANTS_DEFINES)), not $(PLANTS_COUNT) containers"; exit 1;; esac
endef

plants_elapsed = $$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }')

.PHONY: assertion-plants directed-plants assertion-plants-16 directed-plants-16 directed

# Rows whose counts leave out the count of the run are listed and skipped. Counts outside 12 to 16 make
# the row malformed.
directed-plants: PLANTS_BENCH = directed
assertion-plants directed-plants:
	@test -n "$(PLANTS_TOP)" || { echo "plants: no bench $(PLANTS_BENCH), use top or directed"; exit 1; }
	@test -s "$(PLANTS_LIST)" || { echo "plants: no plant list $(PLANTS_LIST)"; exit 1; }
	$(plants_count_check)
	rm -rf $(PLANTS_WORK)
	mkdir -p $(PLANTS_WORK)/control
	@status=0; rows=0; caught=0; failed=""; \
	grep -v -e '^#' -e '^[[:space:]]*$$' $(PLANTS_LIST) > $(PLANTS_WORK)/all_rows.tsv; \
	test -s $(PLANTS_WORK)/all_rows.tsv || { echo "plants: no rows in $(PLANTS_LIST)"; exit 1; }; \
	: > $(PLANTS_WORK)/rows.tsv; \
	while IFS= read -r line; do \
	    if [ "$$(printf '%s' "$$line" | awk -F'\t' '{ print NF }')" -ne 6 ]; then \
	        echo "plants: malformed row, 6 tab-separated fields needed: $$line"; status=1; continue; \
	    fi; \
	    name=$$(printf '%s' "$$line" | cut -f1); counts=$$(printf '%s' "$$line" | cut -f2); \
	    if ! printf '%s' "$$counts" | grep -qE '^(1[2-6])( 1[2-6])*$$'; then \
	        echo "plants: malformed counts '$$counts' in row $$name, give counts from 12 to 16"; status=1; continue; \
	    fi; \
	    case " $$counts " in \
	        *" $(PLANTS_COUNT) "*) printf '%s\n' "$$line" | sed -e 's/@CONTAINERS@/$(PLANTS_COUNT)/g' >> $(PLANTS_WORK)/rows.tsv;; \
	        *) echo "plant $$name: for $$counts containers, not run at $(PLANTS_COUNT)";; \
	    esac; \
	done < $(PLANTS_WORK)/all_rows.tsv; \
	test $$status -eq 0 || exit 1; \
	test -s $(PLANTS_WORK)/rows.tsv || { echo "plants: no row of $(PLANTS_LIST) at $(PLANTS_COUNT) containers"; exit 1; }; \
	for test in $$(cut -f5 $(PLANTS_WORK)/rows.tsv | sort -u); do \
	    log=$(PLANTS_WORK)/control/$$test.log; start=$$EPOCHREALTIME; \
	    $(call plants_sim,$(PLANTS_FILES),$$test,$$log); code=$$?; \
	    seconds=$(plants_elapsed); \
	    if [ $$code -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	        echo "control $$test: FAIL (exit $$code, $$seconds s), see $$log"; status=1; failed="$$failed $$test"; continue; \
	    fi; \
	    clean=1; \
	    while IFS=$$'\t' read -r name counts file expression row_test message; do \
	        if [ "$$row_test" = "$$test" ] && grep -qF -- "$$message" $$log; then \
	            echo "control $$test: FAIL, the clean run prints '$$message'"; clean=0; status=1; failed="$$failed $$test"; \
	        fi; \
	    done < $(PLANTS_WORK)/rows.tsv; \
	    test $$clean -eq 1 && echo "control $$test: pass ($$seconds s)"; \
	done; \
	while IFS=$$'\t' read -r name counts file expression test message; do \
	    rows=$$((rows + 1)); dir=$(PLANTS_WORK)/$$name; log=$$dir/$$test.log; \
	    case " $$failed " in *" $$test "*) echo "plant $$name: not judged, the control of $$test failed"; status=1; continue;; esac; \
	    mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	    if [ ! -f "$$file" ]; then echo "plant $$name: no file $$file"; status=1; continue; fi; \
	    if ! sed -e "$$expression" $$file > $$dir/$$file; then echo "plant $$name: sed failed"; status=1; continue; fi; \
	    if cmp -s $$file $$dir/$$file; then echo "plant $$name: the sed changed nothing in $$file"; status=1; continue; fi; \
	    diff -u $$file $$dir/$$file > $$dir/plant.diff; \
	    sed -e "s|^rtl/|$$dir/rtl/|" $(PLANTS_FILES) > $$dir/files.f; \
	    start=$$EPOCHREALTIME; \
	    $(call plants_sim,$$dir/files.f,$$test,$$log); code=$$?; \
	    seconds=$(plants_elapsed); \
	    found=0; grep -qF -- "$$message" $$log && found=1; \
	    if [ "$${message#BENCH FAIL}" != "$$message" ] && { grep -qx 'BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; }; then \
	        found=0; \
	    fi; \
	    if [ $$found -eq 1 ]; then \
	        caught=$$((caught + 1)); echo "plant $$name: caught by $$test (exit $$code, $$seconds s)"; \
	    else \
	        echo "plant $$name: NOT caught by $$test, no '$$message' in $$log (exit $$code, $$seconds s)"; status=1; \
	    fi; \
	    if [ $$(stat -c %s $$log) -gt 1000000 ]; then gzip -f $$log; fi; \
	done < $(PLANTS_WORK)/rows.tsv; \
	echo "plants: $$caught of $$rows caught at $(PLANTS_COUNT) containers, list $(PLANTS_LIST)"; \
	exit $$status

assertion-plants-16 directed-plants-16:
	$(MAKE) --no-print-directory $(@:-16=) PLANTS_COUNT=16

# DIRECTED MAP TESTS
# The held entries of one port's map, in the directed bench around the map block, at each count of
# DIRECTED_COUNTS. A case passes only on exit 0 with the bench's pass line as its last line.
DIRECTED_DIR ?= build/directed
DIRECTED_COUNTS ?= 12 16
DIRECTED_TESTS ?= reset_write stopped_swap running_swap write_through mbist_clear mbist_swap copy

directed:
	rm -rf $(DIRECTED_DIR)
	@status=0; for count in $(DIRECTED_COUNTS); do \
	    mkdir -p $(DIRECTED_DIR)/$$count; \
	    $(MAKE) --no-print-directory directed-count PLANTS_COUNT=$$count DIRECTED_LOGS=$(DIRECTED_DIR)/$$count || status=1; \
	done; exit $$status

.PHONY: directed-count
directed-count: PLANTS_BENCH = directed
directed-count:
	$(plants_count_check)
	@status=0; for test in $(DIRECTED_TESTS); do \
	    log=$(DIRECTED_LOGS)/$$test.log; start=$$EPOCHREALTIME; \
	    $(call plants_sim,$(PLANTS_FILES_directed),$$test,$$log); code=$$?; \
	    seconds=$(plants_elapsed); \
	    grep -h '^directed ' $$log; \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "directed $$test at $(PLANTS_COUNT) containers: PASS ($$seconds s)"; \
	    else \
	        grep -h 'BENCH FAIL\|error' $$log | head -5; \
	        echo "directed $$test at $(PLANTS_COUNT) containers: FAIL (exit $$code, $$seconds s), see $$log"; status=1; \
	    fi; \
	done; exit $$status
