MACRO_CLOCK_DIR := $(BUILD)/macro_clocks
MACRO_CLOCK_THREADS ?= 4
# The C++ is compiled without optimization, as the port trace's is: the bench's main initial
# block compiles in seconds at -O0 and in minutes at -Os.
MACRO_CLOCK_OPT ?= -O0
MACRO_CLOCK_SOURCES := $(BENCH_FILES) tests/macro_clocks/macro_edges.sv tests/macro_clocks/shared_gate.patch

.PHONY: macro-clocks macro-clocks-fault

# NAME is "rtl" for the design as it stands, or BREAK for rtl/rop_tile_store.sv patched by
# tests/macro_clocks/BREAK.patch, which must still apply
$(MACRO_CLOCK_DIR)/%/obj/V$(BENCH_TOP): $(MACRO_CLOCK_SOURCES)
	@set -u
	mkdir -p $(MACRO_CLOCK_DIR)/$*
	files="$(BENCH_FILES)"
	if [ "$*" != rtl ]; then
	  copy=$$(realpath -m $(MACRO_CLOCK_DIR)/$*/rop_tile_store.sv)
	  patch -s -o $$copy rtl/rop_tile_store.sv tests/macro_clocks/$*.patch \
	    || { echo "macro clocks: tests/macro_clocks/$*.patch does not apply"; exit 1; }
	  files=$$(echo " $$files " | sed "s| rtl/rop_tile_store.sv | $$copy |")
	  echo " $$files " | grep -q " $$copy " || { echo "macro clocks: no tile store in the bench list"; exit 1; }
	fi
	$(VERILATOR) --binary --timing --assert -j $(MACRO_CLOCK_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  -MAKEFLAGS "OPT_FAST=$(MACRO_CLOCK_OPT) OPT_SLOW=$(MACRO_CLOCK_OPT)" \
	  --top-module $(BENCH_TOP) --Mdir $(@D) $$files tests/macro_clocks/macro_edges.sv \
	  > $(MACRO_CLOCK_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(MACRO_CLOCK_DIR)/$*/build.log; echo "macro clocks: $* did not build"; exit 1; }

# $(call macro_clock_runs,NAME): every bench run of design.json must pass, its counts left aside,
# then the count is checked over all of them, with its exit code in check
define macro_clock_runs
	status=0
	logs=""
	while IFS= read -r args; do
	  run=$$(echo "$$args" | sed 's/^+//; s/ +/,/g')
	  log=$(MACRO_CLOCK_DIR)/$(1)/$$run.log
	  logs="$$logs $$log"
	  code=0
	  timeout 300 $(MACRO_CLOCK_DIR)/$(1)/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || code=$$?
	  grep -v "^macro edges:" $$log > $$log.bench
	  if [ $$code -ne 0 ] || ! ( $(call bench_check,$$log.bench) ); then
	    echo "FAIL $$run: the bench run failed, see $$log"
	    status=1
	  fi
	done < <($(BENCH_RUNS))
	[ -n "$$logs" ] || { echo "macro clocks: no bench runs listed"; exit 1; }
	[ $$status -eq 0 ] || { echo "macro clocks: a bench run failed"; exit 1; }
	check=0
	tests/macro_clocks/check_edges.py $$logs || check=$$?
endef

macro-clocks: $(MACRO_CLOCK_DIR)/rtl/obj/V$(BENCH_TOP)
	@set -u
	$(call macro_clock_runs,rtl)
	[ $$check -eq 0 ] || { echo "macro-clocks: FAIL"; exit 1; }
	echo "macro-clocks: PASS (every macro clock edge of every bench run carries an access)"

# both gates opened on either enable, as one shared gate would: every run must still pass and
# the count must find edges without an access
macro-clocks-fault: $(MACRO_CLOCK_DIR)/shared_gate/obj/V$(BENCH_TOP)
	@set -u
	$(call macro_clock_runs,shared_gate)
	[ $$check -eq 1 ] || { echo "macro-clocks-fault: expected edges without an access, check gave $$check"; exit 1; }
	echo "macro-clocks-fault: PASS (edges without an access found with one gate for all three macros)"
