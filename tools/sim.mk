SIM ?= poppy sim --threads 4
VERILATOR ?= verilator

# every bench run in four states
# tools/tools.mk reads this file before tb/tb.mk sets the bench paths, so the target is
# defined on the second reading only. Make takes an indented else as its own directive in
# a skipped block, so the recipe holds none.
ifdef BENCH_DIR
.PHONY: bench-4state

bench-4state: $(BENCH_DIR)/files.f
	@status=0
	while IFS= read -r args; do
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g')
	  log=$(BENCH_DIR)/$$name.4state.log
	  if $(SIM) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.err \
	    && ( $(call bench_check,$$log) ); then
	    echo "pass $$name"
	    continue
	  fi
	  echo "FAIL $$name, see $$log"
	  status=1
	done < <($(BENCH_RUNS))
	exit $$status

# queue unit bench in four states, at every size and seed
.PHONY: queue-bench-4state

queue-bench-4state:
	@status=0
	for size in $(QUEUE_SIZES) $(QUEUE_SMALL_SIZES); do
	  mkdir -p $(QUEUE_DIR)/$$size
	  for seed in $(QUEUE_SEEDS); do
	    log=$(QUEUE_DIR)/$$size/seed$$seed.4state.log
	    if timeout 120 $(SIM) --timescale 1ns/1ps --top tb_queue -GDEPTH=$${size%%x*} -GWIDTH=$$(echo $$size | cut -dx -f2) \
	      -GHEAD_REGISTER=$${size##*x} \
	      rtl/rop_fifo.sv $(QUEUE_COMMON) +seed=$$seed +cycles=$(QUEUE_CYCLES) > $$log 2>&1 \
	      && grep -q "^queue bench: PASS$$" $$log; then
	      echo "pass $$size seed $$seed"
	      continue
	    fi
	    echo "FAIL $$size seed $$seed, see $$log"
	    grep -E "^(mismatch|queue bench)" $$log | head -3
	    status=1
	  done
	done
	exit $$status
endif
