BENCH_DIR := $(BUILD)/bench
BENCH_TOP := tb_mangabey_rop
BENCH_PERIOD_NS := 0.943
BENCH_THREADS ?= 4
BENCH_SEED ?= 1

-include tools/sim.mk

# rtl list from design.json, with the package first where the file is not there yet
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/rop_pkg.sv $(filter-out rtl/rop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
BENCH_FILES := $(BENCH_RTL) $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard tb/macros/*.sv)) \
	tb/rop_ref_model.sv tb/rop_tb_pkg.sv tb/tb_mangabey_rop.sv
BENCH_TESTS := workload layers overdraw conflict starve flush apb reset_core reset_apb random merge model_cases
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-one bench-poppy bench-build

$(BENCH_BIN): $(call stamp,bench,$(BENCH_FILES))
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# one run: the last line must be BENCH PASS, ahead of the simulator's own closing lines
define bench_check
grep -q "BENCH FAIL" $(1) && { grep "BENCH FAIL" $(1) | head -5; exit 1; }; \
grep -v "^- " $(1) | tail -n 1 | grep -qx "BENCH PASS" || { tail -n 5 $(1); exit 1; }
endef

bench: $(BENCH_BIN)
	@status=0
	for test in $(BENCH_TESTS); do
	  log=$(BENCH_DIR)/$$test.log
	  start=$$(date +%s%N)
	  if $(BENCH_BIN) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.err && ( $(call bench_check,$$log) ); then
	    echo "pass $$test ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"
	  else
	    echo "FAIL $$test, see $$log"
	    status=1
	  fi
	done
	exit $$status

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
	$(call bench_check,$(BENCH_DIR)/$(TEST).log)

$(BENCH_DIR)/files.f: $(call stamp,bench_list,$(BENCH_FILES))
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/files.f
	@status=0
	for test in $(BENCH_TESTS); do
	  log=$(BENCH_DIR)/$$test.4state.log
	  if $(SIM) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.err && ( $(call bench_check,$$log) ); then
	    echo "pass $$test"
	  else
	    echo "FAIL $$test, see $$log"
	    status=1
	  fi
	done
	exit $$status
