WORKLOAD_DIR := $(BUILD)/workload
WORKLOAD_FILES = $(BENCH_FILES) tests/workload/stall_counters.sv

.PHONY: workload-stalls

# the workload run with counters of why each bank's eviction queue waits
$(WORKLOAD_DIR)/obj/V$(BENCH_TOP): $(call stamp,workload,$(WORKLOAD_FILES))
	@mkdir -p $(WORKLOAD_DIR)
	$(VERILATOR) --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(WORKLOAD_DIR)/obj $(WORKLOAD_FILES) > $(WORKLOAD_DIR)/build.log 2>&1 \
	  || { tail -30 $(WORKLOAD_DIR)/build.log; exit 1; }

workload-stalls: $(WORKLOAD_DIR)/obj/V$(BENCH_TOP)
	@set -u -o pipefail
	$< +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(WORKLOAD_DIR)/workload.log 2>&1
	# the counters print after the bench's verdict
	! grep "BENCH FAIL" $(WORKLOAD_DIR)/workload.log
	grep -qx "BENCH PASS" $(WORKLOAD_DIR)/workload.log
	grep -E '^(workload|FIGURE)' $(WORKLOAD_DIR)/workload.log
	python3 tests/workload/stall_summary.py $(WORKLOAD_DIR)/workload.log
