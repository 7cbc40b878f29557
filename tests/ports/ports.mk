PORTS_DIR := $(BUILD)/ports
PORTS_THREADS ?= 2
PORTS_FILES = $(BENCH_FILES) tests/ports/port_trace.sv
PORTS_RELEASE_FILES = $(patsubst rtl/rop_fifo.sv,tests/ports/rop_fifo_1_0.sv,$(PORTS_FILES))
PORTS_FAULT_SOURCE = $(PORTS_DIR)/full_late/rop_fifo.sv
PORTS_FAULT_FILES = $(patsubst rtl/rop_fifo.sv,$(PORTS_FAULT_SOURCE),$(PORTS_FILES))

.PHONY: port-trace port-trace-fault

# the bench with the trace module as a second top, once per queue
# $(call ports_build,NAME,FILES)
define ports_build
	@mkdir -p $(PORTS_DIR)/$(1)
	$(VERILATOR) --binary --timing --assert -j $(PORTS_THREADS) -Wno-fatal -Wno-MULTITOP --timescale 1ns/1ps \
	  --Mdir $(PORTS_DIR)/$(1)/obj -o Vtb_mangabey_rop $(2) > $(PORTS_DIR)/$(1)/build.log 2>&1 \
	  || { tail -30 $(PORTS_DIR)/$(1)/build.log; exit 1; }
endef

$(PORTS_DIR)/current/obj/Vtb_mangabey_rop: $(call stamp,ports_current,$(PORTS_FILES))
	$(call ports_build,current,$(PORTS_FILES))

$(PORTS_DIR)/release/obj/Vtb_mangabey_rop: $(call stamp,ports_release,$(PORTS_RELEASE_FILES))
	$(call ports_build,release,$(PORTS_RELEASE_FILES))

# the queue broken by the unit bench's late full flag
$(PORTS_DIR)/full_late/obj/Vtb_mangabey_rop: $(call stamp,ports_full_late,$(PORTS_FILES) tests/queue/full_late.patch)
	@mkdir -p $(PORTS_DIR)/full_late
	patch -s -o $$(realpath -m $(PORTS_FAULT_SOURCE)) rtl/rop_fifo.sv tests/queue/full_late.patch \
	  || { echo "port trace: tests/queue/full_late.patch does not apply"; exit 1; }
	$(call ports_build,full_late,$(PORTS_FAULT_FILES))

# $(call ports_run,NAME): every bench run of design.json on one build, each writing its trace
define ports_run
	mkdir -p $(PORTS_DIR)/$(1)
	rm -f $(PORTS_DIR)/$(1)/*.trace $(PORTS_DIR)/$(1)/runs.txt
	bench_failed=""
	while IFS= read -r args; do
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g')
	  log=$(PORTS_DIR)/$(1)/$$name.log
	  $(PORTS_DIR)/$(1)/obj/Vtb_mangabey_rop $$args +period_ns=$(BENCH_PERIOD_NS) \
	    +port_trace=$(PORTS_DIR)/$(1)/$$name.trace > $$log 2> $$log.err
	  ( $(call bench_check,$$log) ) > /dev/null || bench_failed="$$bench_failed $$name"
	  echo "$$name" >> $(PORTS_DIR)/$(1)/runs.txt
	done < <($(BENCH_RUNS))
	echo "$(1): bench failed in:$${bench_failed:- none}"
endef

port-trace: $(PORTS_DIR)/current/obj/Vtb_mangabey_rop $(PORTS_DIR)/release/obj/Vtb_mangabey_rop
	@set -u
	start=$$(date +%s)
	$(call ports_run,release)
	[ -z "$$bench_failed" ] || status=1
	$(call ports_run,current)
	[ -z "$$bench_failed" ] || status=1
	python3 tests/ports/compare_traces.py --rtl rtl/mangabey_rop.sv --runs $(PORTS_DIR)/current/runs.txt \
	  --reference $(PORTS_DIR)/release --trial $(PORTS_DIR)/current --labels "release 1.0,current" \
	  | tee $(PORTS_DIR)/compare.log
	[ $${PIPESTATUS[0]} -eq 0 ] && [ -z "$${status:-}" ] || { echo "port-trace: FAIL"; exit 1; }
	echo "port-trace: PASS ($$(( $$(date +%s) - start )) s)"

# the comparison must refuse a queue whose full flag rises a cycle late
port-trace-fault: $(PORTS_DIR)/full_late/obj/Vtb_mangabey_rop $(PORTS_DIR)/release/obj/Vtb_mangabey_rop
	@set -u
	$(call ports_run,release)
	$(call ports_run,full_late)
	log=$(PORTS_DIR)/fault_compare.log
	python3 tests/ports/compare_traces.py --rtl rtl/mangabey_rop.sv --runs $(PORTS_DIR)/full_late/runs.txt \
	  --reference $(PORTS_DIR)/release --trial $(PORTS_DIR)/full_late --labels "release 1.0,late full" > $$log
	code=$$?
	cat $$log
	if [ $$code -ne 1 ]; then
	  echo "port-trace-fault: the comparison did not fail on a late full flag (exit $$code)"
	  exit 1
	fi
	grep -q "^port trace: FAIL ([0-9]* differences, first in " $$log ||
	  { echo "port-trace-fault: failed, but without a difference"; exit 1; }
	echo "port-trace-fault: PASS (late full flag seen at the ports)"
