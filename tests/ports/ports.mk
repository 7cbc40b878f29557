PORTS_DIR := $(BUILD)/ports
PORTS_THREADS ?= 2
PORTS_FILES = $(BENCH_FILES) tests/ports/port_trace.sv
PORTS_BENCH_FILES = $(filter-out $(BENCH_RTL),$(PORTS_FILES))

# release 1.1, read from git into the build folder
# Its status_busy rises a cycle after the acceptance or flush start, which the bench now
# fails, so the reference takes the mend from a patch and the comparison holds every other
# port to release 1.1.
PORTS_RELEASE := 5e48217f5ad80f4f3057449fe9dee0945d42dd39
PORTS_RELEASE_PATCH := tests/ports/busy_from_acceptance.patch
PORTS_RELEASE_LABEL := release 1.1 with busy from acceptance
PORTS_RELEASE_RTL := $(PORTS_DIR)/rtl_$(PORTS_RELEASE)

.PHONY: port-trace port-trace-fault port-trace-flush-fault

# Every file of rtl/ at the release commit is compiled, in the order of that commit's
# design.json. The folder is named after the commit, so it is read once and again only
# when the commit or the patch changes.
$(PORTS_RELEASE_RTL)/files.f: $(call stamp,ports_release_patch,$(PORTS_RELEASE_PATCH))
	@set -u -o pipefail
	if ! git cat-file -e "$(PORTS_RELEASE)^{commit}" 2>/dev/null; then
	  echo "port trace: commit $(PORTS_RELEASE) ($(PORTS_RELEASE_LABEL)) is not in this repository"
	  [ "$$(git rev-parse --is-shallow-repository 2>/dev/null)" = true ] \
	    && echo "port trace: the clone is shallow; fetch the commit or the full history (git fetch --unshallow)"
	  exit 1
	fi
	rm -rf $(PORTS_RELEASE_RTL)
	mkdir -p $(PORTS_RELEASE_RTL)
	git archive $(PORTS_RELEASE) rtl | tar -x -C $(PORTS_RELEASE_RTL) \
	  || { echo "port trace: rtl/ of $(PORTS_RELEASE) could not be read"; exit 1; }
	git show $(PORTS_RELEASE):design.json \
	  | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(PORTS_RELEASE_RTL)/order.txt \
	  || { echo "port trace: design.json of $(PORTS_RELEASE) could not be read"; exit 1; }
	extracted=$$(cd $(PORTS_RELEASE_RTL) && find rtl -type f | sort)
	listed=$$(sort $(PORTS_RELEASE_RTL)/order.txt)
	if [ "$$extracted" != "$$listed" ]; then
	  echo "port trace: design.json of $(PORTS_RELEASE) does not list exactly the files of its rtl/"
	  diff <(echo "$$listed") <(echo "$$extracted")
	  exit 1
	fi
	patch -s -d $(PORTS_RELEASE_RTL) -p1 < $(PORTS_RELEASE_PATCH) \
	  || { echo "port trace: $(PORTS_RELEASE_PATCH) does not apply to $(PORTS_RELEASE)"; exit 1; }
	sed 's|^|$(PORTS_RELEASE_RTL)/|' $(PORTS_RELEASE_RTL)/order.txt > $@

# the bench with the trace module as a second top
# The C++ is compiled without optimization. The bench's main initial block becomes one
# coroutine of about 64,000 lines, which took 307 s to compile at -Os and 28 s at -O0.
PORTS_OPT ?= -O0

# $(call ports_build,NAME,FILES)
define ports_build
	@mkdir -p $(PORTS_DIR)/$(1)
	$(VERILATOR) --binary --timing --assert -j $(PORTS_THREADS) -Wno-fatal -Wno-MULTITOP --timescale 1ns/1ps \
	  -MAKEFLAGS "OPT_FAST=$(PORTS_OPT) OPT_SLOW=$(PORTS_OPT)" \
	  --Mdir $(PORTS_DIR)/$(1)/obj -o Vtb_mangabey_rop $(2) > $(PORTS_DIR)/$(1)/build.log 2>&1 \
	  || { tail -30 $(PORTS_DIR)/$(1)/build.log; exit 1; }
endef

$(PORTS_DIR)/current/obj/Vtb_mangabey_rop: $(call stamp,ports_current,$(PORTS_FILES))
	$(call ports_build,current,$(PORTS_FILES))

$(PORTS_DIR)/release/obj/Vtb_mangabey_rop: $(PORTS_RELEASE_RTL)/files.f $(call stamp,ports_release,$(PORTS_BENCH_FILES))
	$(call ports_build,release,-f $(PORTS_RELEASE_RTL)/files.f $(PORTS_BENCH_FILES))

# current RTL with one file broken by a patch
# $(call ports_fault_build,NAME,RTL FILE,PATCH)
define ports_fault_build
$(PORTS_DIR)/$(1)/obj/Vtb_mangabey_rop: $(call stamp,ports_$(1),$(PORTS_FILES) $(3))
	@mkdir -p $(PORTS_DIR)/$(1)
	patch -s -o $$$$(realpath -m $(PORTS_DIR)/$(1)/$(notdir $(2))) $(2) $(3) \
	  || { echo "port trace: $(3) does not apply"; exit 1; }
	$$(call ports_build,$(1),$(patsubst $(2),$(PORTS_DIR)/$(1)/$(notdir $(2)),$(PORTS_FILES)))
endef

$(eval $(call ports_fault_build,full_late,rtl/rop_fifo.sv,tests/queue/full_late.patch))
$(eval $(call ports_fault_build,flush_done_late,rtl/rop_flush_ctl.sv,tests/ports/flush_done_late.patch))

# Every bench run of design.json on one build, each writing its trace. The list of runs
# is written last, so a build whose runs were cut short has none.
$(PORTS_DIR)/%/runs.txt: $(PORTS_DIR)/%/obj/Vtb_mangabey_rop design.json
	@set -u
	rm -f $(@D)/*.trace $@ $(@D)/bench_failed.txt
	start=$$(date +%s)
	bench_failed=""
	names=""
	while IFS= read -r args; do
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g')
	  log=$(@D)/$$name.log
	  $< $$args +period_ns=$(BENCH_PERIOD_NS) +port_trace=$(@D)/$$name.trace > $$log 2> $$log.err
	  ( $(call bench_check,$$log) ) > /dev/null || bench_failed="$$bench_failed $$name"
	  names="$$names$$name"$$'\n'
	done < <($(BENCH_RUNS))
	echo "$*: runs $$(( $$(date +%s) - start )) s, bench failed in:$${bench_failed:- none}"
	echo "$${bench_failed}" > $(@D)/bench_failed.txt
	printf '%s' "$$names" > $@

# $(call ports_compare,TRIAL,LABEL,LOG): trial traces against release 1.1's, exit code kept in $code
define ports_compare
	python3 tests/ports/compare_traces.py --rtl rtl/mangabey_rop.sv --runs $(PORTS_DIR)/$(1)/runs.txt \
	  --reference $(PORTS_DIR)/release --trial $(PORTS_DIR)/$(1) --labels "$(PORTS_RELEASE_LABEL),$(2)" > $(3)
	code=$$?
	cat $(3)
endef

port-trace: $(PORTS_DIR)/current/runs.txt $(PORTS_DIR)/release/runs.txt
	@set -u
	start=$$(date +%s)
	$(call ports_compare,current,current,$(PORTS_DIR)/compare.log)
	status=$$code
	for name in release current; do
	  [ -z "$$(tr -d ' \n' < $(PORTS_DIR)/$$name/bench_failed.txt)" ] \
	    || { echo "$$name: bench failed in:$$(cat $(PORTS_DIR)/$$name/bench_failed.txt)"; status=1; }
	done
	[ $$status -eq 0 ] || { echo "port-trace: FAIL"; exit 1; }
	echo "port-trace: PASS (comparison $$(( $$(date +%s) - start )) s)"

# $(call ports_fault,NAME,LABEL,PORT): the comparison must fail, with its first difference on PORT
# (a regular expression)
define ports_fault
	@set -u
	$(call ports_compare,$(1),$(2),$(PORTS_DIR)/$(1)/compare.log)
	if [ $$code -ne 1 ]; then
	  echo "$@: the comparison did not fail on the $(2) copy (exit $$code)"
	  exit 1
	fi
	grep -q "^port trace: FAIL ([0-9]* differences, first in .* on $(3))$$" $(PORTS_DIR)/$(1)/compare.log \
	  || { echo "$@: failed, but without a first difference on $(3)"; exit 1; }
	echo "$@: PASS ($(2) seen at the ports)"
endef

# the queue's full flag a cycle late, which reaches several ports
port-trace-fault: $(PORTS_DIR)/full_late/runs.txt $(PORTS_DIR)/release/runs.txt
	$(call ports_fault,full_late,late full,[a-z0-9_]*)

# one register stage on flush_done, outside the queues
port-trace-flush-fault: $(PORTS_DIR)/flush_done_late/runs.txt $(PORTS_DIR)/release/runs.txt
	$(call ports_fault,flush_done_late,late flush_done,flush_done)
