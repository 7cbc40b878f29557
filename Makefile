# mangabey_rop build
SHELL := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

BUILD := build
STAMPS := $(BUILD)/stamps

# content stamps: a prerequisite $(call stamp,NAME,FILES) changes only when the files' content changes
define stamp_rule
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
stamp = $(eval $(call stamp_rule,$(1),$(2)))$(STAMPS)/$(1).sum

.PHONY: FORCE all help
FORCE:

all: help

help:
	@echo "targets: bench model libs synth floorplan place cts route final signoff handoff ci"

.PHONY: ci
ci:
	scripts/ci.sh

# every level from the RTL to GDS, the whole sign-off run of each grade, then the project's own checks
# Each step runs even when an earlier one failed, and the target fails if any did.
SIGNOFF_CONFIGS := mangabey_rop mangabey_rop_1200
SIGNOFF_JOBS ?= 8

# RELEASE=1 holds the run to the release bars, where nothing may be open
# RECORD=1 writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release) $(if $(RECORD),--record)

.PHONY: signoff ir-share ir-share-fault
signoff:
	set -u -o pipefail
	$(MAKE) libs synth floorplan place cts route eco final || { echo "signoff: the build stopped"; exit 1; }
	failed=""
	mkdir -p $(BUILD)/signoff
	for config in $(SIGNOFF_CONFIGS); do
	  out=$(BUILD)/signoff/$$config
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $$out 2>&1 | tee $$out.log || failed="$$failed sign-off($$config)"
	  tail -n 1 $$out.log | grep -q '^SIGNOFF PASS' || failed="$$failed verdict($$config)"
	done
	$(MAKE) ir-share || failed="$$failed ir-share"
	$(MAKE) check-cells || failed="$$failed check-cells"
	$(MAKE) checks RESET_NETLIST=$(BUILD)/flow/5_final.v || failed="$$failed checks"
	$(MAKE) hold-buffers || failed="$$failed hold-buffers"
	$(MAKE) check-chains-fault hold-buffers-fault || failed="$$failed chain-and-count-faults"
	$(MAKE) check-spares-fault check-revision-fault check-unclocked-fault || failed="$$failed spare-and-revision-faults"
	$(MAKE) check-eco-parasitics-fault || failed="$$failed eco-parasitics-fault"
	$(MAKE) spare-power || failed="$$failed spare-power"
	$(MAKE) clock-report || failed="$$failed clock-report"
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"
	if [ -n "$$failed" ]; then
	  echo "signoff: failed:$$failed"
	  exit 1
	fi
	echo "signoff: every level built, both grades signed off and the project's checks passed"

# The 1.2 GHz grade keeps the block's static drop within release 1.0's figures, which set the
# parent's share of the supply. Sign-off's goal binds the worst rail, this check each rail.
IR_SHARE_REPORT ?= $(BUILD)/signoff/mangabey_rop_1200/report.json
IR_SHARE_BOUNDS := --max VDD=2.67 --max VSS=1.99

ir-share:
	python3 scripts/ir_share.py $(IR_SHARE_REPORT) $(IR_SHARE_BOUNDS)

# a report whose VSS drop is 2.05% must fail the check
ir-share-fault:
	@set -u
	if python3 scripts/ir_share.py tests/cases/ir_vss_over.json $(IR_SHARE_BOUNDS); then
	  echo "ir-share-fault: the check passed a 2.05% drop on VSS"; exit 1
	fi
	python3 scripts/ir_share.py tests/cases/ir_vss_over.json $(IR_SHARE_BOUNDS) | grep -q '^FAIL VSS: 2.0500 %' ||
	  { echo "ir-share-fault: failed, but not on VSS"; exit 1; }
	echo "ir-share-fault: PASS (VSS over its share found)"

include constraints/implementation.mk
-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include flow/route.mk
-include tests/checks.mk
-include tests/queue/queue.mk
-include tests/ports/ports.mk
-include tests/macro_clocks/macro_clocks.mk
-include tests/workload/workload.mk
