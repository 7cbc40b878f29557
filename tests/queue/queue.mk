QUEUE_DIR := $(BUILD)/queue
comma := ,
QUEUE_SEEDS ?= 1 2 3 4 5
QUEUE_CYCLES ?= 10000
QUEUE_THREADS ?= 4

# DEPTHxWIDTHxHEAD_REGISTER: the block's input FIFO and eviction queue gate the bench, the
# other forms and small sizes are listed apart
QUEUE_SIZES := 4x174x0 6x169x1
QUEUE_SMALL_SIZES := 4x174x1 6x169x0 2x8x0 2x8x1 3x8x0 3x8x1
QUEUE_COMMON := rtl/rop_clock_gate.sv $(sort $(wildcard tb/cells/*.sv)) tests/queue/tb_queue.sv
QUEUE_SOURCES := rtl/rop_fifo.sv $(wildcard tests/queue/*.patch) $(QUEUE_COMMON)

.PHONY: queue-bench queue-bench-small queue-bench-fault

# one build a size, named DEPTHxWIDTH for the queue in rtl/ or BREAK.DEPTHxWIDTH for a copy broken
# by tests/queue/BREAK.patch, which must still apply to the module as it stands
$(QUEUE_DIR)/%/obj/Vtb_queue: $(QUEUE_SOURCES)
	@set -u
	name=$*
	size=$${name#*.}
	source=rtl/rop_fifo.sv
	mkdir -p $(QUEUE_DIR)/$*
	if [ "$$size" != "$$name" ]; then
	  source=$$(realpath -m $(QUEUE_DIR)/$*/rop_fifo.sv)
	  patch -s -o $$source rtl/rop_fifo.sv tests/queue/$${name%%.*}.patch \
	    || { echo "queue bench: tests/queue/$${name%%.*}.patch does not apply"; exit 1; }
	fi
	$(VERILATOR) --binary --timing --assert -j $(QUEUE_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module tb_queue -GDEPTH=$${size%%x*} -GWIDTH=$$(echo $$size | cut -dx -f2) \
	  -GHEAD_REGISTER=$${size##*x} --Mdir $(@D) \
	  $$source $(QUEUE_COMMON) > $(QUEUE_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(QUEUE_DIR)/$*/build.log; echo "queue bench: $* did not build"; exit 1; }

# $(call queue_runs,NAME): every seed, each ending in its pass line
define queue_runs
	status=0
	for seed in $(QUEUE_SEEDS); do
	  log=$(QUEUE_DIR)/$(1)/seed$$seed.log
	  start=$$(date +%s%N)
	  timeout 60 $(QUEUE_DIR)/$(1)/obj/Vtb_queue +seed=$$seed +cycles=$(QUEUE_CYCLES) > $$log 2>&1
	  code=$$?
	  if [ $$code -eq 0 ] && grep -q "^queue bench: PASS$$" $$log; then
	    echo "pass $(1) seed $$seed ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"
	  else
	    echo "FAIL $(1) seed $$seed (exit $$code), see $$log"
	    grep -E "^(mismatch|queue bench)" $$log | head -3
	    status=1
	  fi
	done
endef

queue-bench: $(foreach size,$(QUEUE_SIZES),$(QUEUE_DIR)/$(size)/obj/Vtb_queue)
	@set -u
	failed=0
	for size in $(QUEUE_SIZES); do
	  $(call queue_runs,$$size)
	  [ $$status -eq 0 ] || failed=1
	done
	[ $$failed -eq 0 ] || { echo "queue-bench: FAIL"; exit 1; }
	echo "queue-bench: PASS ($(QUEUE_SIZES), seeds $(QUEUE_SEEDS), $(QUEUE_CYCLES) cycles each)"

# sizes under the block's own, built and run one by one so that each is listed
queue-bench-small:
	@set -u
	failed=""
	for size in $(QUEUE_SMALL_SIZES); do
	  if ! $(MAKE) --no-print-directory $(QUEUE_DIR)/$$size/obj/Vtb_queue; then
	    failed="$$failed $$size"
	    continue
	  fi
	  $(call queue_runs,$$size)
	  [ $$status -eq 0 ] || failed="$$failed $$size"
	done
	[ -z "$$failed" ] || { echo "queue-bench-small: FAIL:$$failed"; exit 1; }
	echo "queue-bench-small: PASS ($(QUEUE_SMALL_SIZES))"

# $(call queue_fault,BREAK,PATTERN): the bench must fail on the broken copy with the given first mismatch
define queue_fault
	log=$(QUEUE_DIR)/$(1)/seed1.log
	timeout 60 $(QUEUE_DIR)/$(1)/obj/Vtb_queue +seed=1 +cycles=$(QUEUE_CYCLES) > $$log 2>&1
	code=$$?
	echo "$(1):"
	grep -E "^(mismatch|queue bench)" $$log | head -4
	if [ $$code -eq 0 ] || grep -q "^queue bench: PASS" $$log; then
	  echo "queue-bench-fault: the bench passed $(1)"
	  exit 1
	fi
	grep "^mismatch" $$log | head -1 | grep -Eq "^mismatch at cycle [0-9]+: $(2)$$" &&
	  grep -q "^queue bench: FAIL ([0-9]* mismatches" $$log ||
	  { echo "queue-bench-fault: $(1) failed, but not on the expected mismatch"; exit 1; }
endef

# a full flag a cycle late, a head that skips the slot entry when push and pop meet at two held, and
# pointers that stay where a scan shift left them after the queue is flushed
queue-bench-fault: $(QUEUE_DIR)/full_late.4x174x0/obj/Vtb_queue $(QUEUE_DIR)/head_skip.6x169x1/obj/Vtb_queue \
  $(QUEUE_DIR)/no_clear.4x174x0/obj/Vtb_queue
	@set -u
	$(call queue_fault,full_late.4x174x0,full expected 1$(comma) actual 0 \(held 4\))
	$(call queue_fault,head_skip.6x169x1,head_data expected [0-9a-f]+$(comma) actual [0-9a-f]+ \(held 2\))
	$(call queue_fault,no_clear.4x174x0,write_slot after flush expected 1$(comma) actual [0-9a-f]+ \(held 0\))
	echo "queue-bench-fault: PASS (late full flag, skipped head entry and uncleared pointers found)"
