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

# every level from the RTL to GDS, the whole sign-off run, then the project's own checks
# Each step runs even when an earlier one failed, and the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff/mangabey_rop
SIGNOFF_JOBS ?= 8

# RELEASE=1 holds the run to the release bars, where nothing may be open
# RECORD=1 writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release) $(if $(RECORD),--record)

.PHONY: signoff
signoff:
	set -u -o pipefail
	$(MAKE) libs synth floorplan place cts route eco final || { echo "signoff: the build stopped"; exit 1; }
	failed=""
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/mangabey_rop.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log || failed="$$failed sign-off"
	tail -n 1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || failed="$$failed sign-off-verdict"
	$(MAKE) check-cells || failed="$$failed check-cells"
	$(MAKE) checks RESET_NETLIST=$(BUILD)/flow/5_final.v || failed="$$failed checks"
	$(MAKE) clock-report || failed="$$failed clock-report"
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"
	if [ -n "$$failed" ]; then
	  echo "signoff: failed:$$failed"
	  exit 1
	fi
	echo "signoff: every level built, sign-off passed and the project's checks passed"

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
