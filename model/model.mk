MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := rop_protocol rop_bank_pipeline

# name, model, sed expression that puts back a pre-review rule
MODEL_FAULTS := \
	flush_order,rop_protocol,/FLUSH_BEHIND_EVICTIONS:/s/true/false/ \
	dr2_overdraw,rop_bank_pipeline,/DRAINING_AT_WRITE:/s/false/true/ \
	dr1_stale_merge,rop_bank_pipeline,/READ_FULL_STORED_LINE:/s/true/false/

.PHONY: model model-faults model-cases model-tool

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }

# generate, compile and run one model; fails on an error, a deadlock or the time limit
define model_check
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck -o $(2).c $(1)
	cc -O2 -mcx16 -o $(2) $(2).c -lpthread
	status=0
	timeout $(MODEL_TIMEOUT) ./$(2) > $(2).log 2>&1 || status=$$?
	grep -A8 '^Status' $(2).log | grep -v '^\s*$$'
endef

model: model-tool
	@set -e
	mkdir -p $(MODEL_DIR)
	cd $(MODEL_DIR)
	for name in $(MODELS); do
		$(call model_check,$(CURDIR)/model/$$name.m,$$name)
		if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_TIMEOUT) s"; exit 1; fi
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $$name.log; then
			echo "model: $$name failed, see $(MODEL_DIR)/$$name.log"; exit 1
		fi
	done

model-faults: model-tool
	@set -e
	mkdir -p $(MODEL_DIR)/faults
	cd $(MODEL_DIR)/faults
	for fault in $(MODEL_FAULTS); do
		name=$${fault%%,*}; rest=$${fault#*,}; base=$${rest%%,*}; edit=$${rest#*,}
		sed "$$edit" $(CURDIR)/model/$$base.m > $$name.m
		if cmp -s $$name.m $(CURDIR)/model/$$base.m; then echo "model-faults: $$name changed nothing"; exit 1; fi
		$(call model_check,$$name.m,$$name)
		if grep -q 'error(s) found' $$name.log; then
			echo "model-faults: $$name fails as expected"
		else
			echo "model-faults: $$name was not caught"; exit 1
		fi
	done

model-cases: model-faults
	@set -e
	for fault in $(MODEL_FAULTS); do
		name=$${fault%%,*}
		python3 model/trace_to_case.py $(MODEL_DIR)/faults/$$name.log tests/cases/model_$$name.txt "$$name"
	done
