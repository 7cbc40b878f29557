BENCH_DIR := $(BUILD)/bench
BENCH_TOP := tb_mangabey_rop
BENCH_PERIOD_NS := 0.943
BENCH_THREADS ?= 4

-include tools/sim.mk

# file lists from design.json, with fallbacks for a checkout without it
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/rop_pkg.sv $(filter-out rtl/rop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_TB)),)
BENCH_TB := tb/rop_ref_model.sv tb/rop_tb_pkg.sv tb/rop_bank_model.sv tb/tb_mangabey_rop.sv
endif
BENCH_FILES := $(BENCH_RTL) $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard tb/macros/*.sv)) $(BENCH_TB)
BENCH_RUNS := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-one bench-build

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

# every run of design.json, named as sign-off names it
bench: $(BENCH_BIN)
	@status=0
	while IFS= read -r args; do
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g')
	  log=$(BENCH_DIR)/$$name.log
	  start=$$(date +%s%N)
	  if $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.err && ( $(call bench_check,$$log) ); then
	    echo "pass $$name ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"
	  else
	    echo "FAIL $$name, see $$log"
	    status=1
	  fi
	done < <($(BENCH_RUNS))
	exit $$status

# one run: make bench-one TEST=flush ARGS="+seed=4 +trace"
bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) $(ARGS) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
	$(call bench_check,$(BENCH_DIR)/$(TEST).log)

$(BENCH_DIR)/files.f: $(call stamp,bench_list,$(BENCH_FILES))
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@
