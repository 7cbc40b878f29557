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

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include flow/route.mk
-include tests/checks.mk
