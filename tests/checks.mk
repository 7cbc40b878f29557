-include tools/checks.mk

CHECKS := build/checks
FLOW_HOME ?= /opt/orfs/flow
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_R_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(KIT_MODELS)/empty.v)
APPROVED_LIST := build/lib/approved_cells.txt
CHECK_TIMEOUT := 1800

CELLS_NETLIST ?= $(VIEW_OUT)/mangabey_rop.v
RESET_NETLIST ?= build/synth/mangabey_rop.v
SCAN_NETLIST ?= build/flow/5_final.v
SCAN_CHAINS ?= build/flow/reports/scan_chains.txt

.PHONY: checks checks-fault check-cells check-cells-fault check-reset-x check-reset-x-fault
.PHONY: check-scan-shift check-scan-shift-fault check-chains check-chains-fault check-chains-cases

checks: check-cells check-reset-x check-scan-shift check-chains check-chains-cts check-spares check-revision

checks-fault: check-cells-fault check-reset-x-fault check-scan-shift-fault check-chains-fault check-spares-fault \
  check-revision-fault

# L and SL cell models
# The kit ships R models only. The other flavours are the same cells under another suffix, so the
# copies are renamed here and the primitives are left to the R files.
$(CHECKS)/cells/models.f: $(KIT_R_MODELS)
	@set -e
	if [ -z "$(strip $(KIT_R_MODELS))" ]; then
	  echo "error: no cell models under $(KIT_MODELS)"
	  exit 1
	fi
	mkdir -p $(@D)
	rm -f $(@D)/*.v
	for model in $(KIT_R_MODELS); do
	  name=$$(basename $$model .v)
	  for flavour in L SL; do
	    sed -E -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      $$model > $(@D)/$${name}_$$flavour.v
	  done
	done
	ls $(KIT_R_MODELS) $(@D)/*.v > $@

# approved cell list, by default on the delivered netlist
# The delivered netlist is brought up to date first. Any other path is checked as it
# stands, and a missing file fails the check.
check-cells: $(APPROVED_LIST) $(filter $(VIEW_OUT)/mangabey_rop.v,$(CELLS_NETLIST))
	python3 scripts/check_cells.py $(CELLS_NETLIST) --list $(APPROVED_LIST)

check-cells-fault: $(APPROVED_LIST)
	@set -u
	mkdir -p $(CHECKS)/fault
	log=$(CHECKS)/fault/cells_banned.log
	if python3 scripts/check_cells.py tests/cases/cells_banned.v --list $(APPROVED_LIST) > $$log; then
	  cat $$log
	  echo "check-cells-fault: the check passed a netlist with banned cells"
	  exit 1
	fi
	cat $$log
	grep -q "^error: AOI222xp33_ASAP7_75t_R off the approved list" $$log &&
	  grep -q "^error: INVxp33_ASAP7_75t_L off the approved list" $$log ||
	  { echo "check-cells-fault: failed, but not on the two banned cells"; exit 1; }
	log=$(CHECKS)/fault/cells_slvt.log
	if python3 scripts/check_cells.py tests/cases/cells_slvt.v --list $(APPROVED_LIST) > $$log; then
	  cat $$log
	  echo "check-cells-fault: the check passed a netlist above the SLVT limit"
	  exit 1
	fi
	cat $$log
	grep -q "^error: SLVT share 42.86% above 35%" $$log && ! grep -q "off the approved list" $$log ||
	  { echo "check-cells-fault: failed, but not on the SLVT share alone"; exit 1; }
	echo "check-cells-fault: PASS (both bad netlists refused)"

# four-state reset
define reset_x_run
	@set -u
	mkdir -p $(CHECKS)/$(1)
	list=$(CHECKS)/$(1)/files.f
	for file in $(2); do
	  [ -f $$file ] || { echo "error: $$file not found"; exit 1; }
	done
	{ cat $(CHECKS)/cells/models.f; printf '%s\n' $(2); cat tests/reset_x/files.f; } > $$list
	echo "netlist $(2)"
	timeout $(CHECK_TIMEOUT) $(call sim_check,$$list,tb_reset_x) > $(CHECKS)/$(1)/sim.log 2>&1
	echo "exit $$?" >> $(CHECKS)/$(1)/sim.log
	sed -n '/^reset released/,$$p' $(CHECKS)/$(1)/sim.log | grep -v " 0 *-  "
endef

check-reset-x: $(CHECKS)/cells/models.f
	$(call reset_x_run,reset_x,$(RESET_NETLIST))
	tail -n 2 $(CHECKS)/reset_x/sim.log | tr '\n' ' ' | grep -q "^reset_x: PASS exit 0 $$"

check-reset-x-fault: $(CHECKS)/cells/models.f
	$(call reset_x_run,fault/reset_x,tests/cases/reset_x_unreset.sv)
	log=$(CHECKS)/fault/reset_x/sim.log
	if grep -q "^reset_x: PASS" $$log || ! grep -q "^exit 1$$" $$log; then
	  echo "check-reset-x-fault: the check did not fail on a flop without reset"
	  exit 1
	fi
	grep -q "^reset_x: FAIL" $$log && grep -Eq "^ clk +400 +400 .* status_busy$$" $$log &&
	  [ $$(grep -Ec "^ ?p?clk +400 +[1-9]" $$log) -eq 1 ] ||
	  { echo "check-reset-x-fault: failed, but not on status_busy alone"; exit 1; }
	echo "check-reset-x-fault: PASS (status_busy without reset found unknown)"

# scan shift
define scan_shift_run
	@set -u
	mkdir -p $(CHECKS)/$(1)
	for file in $(2) $(3); do
	  [ -f $$file ] || { echo "error: $$file not found"; exit 1; }
	done
	echo "netlist $(2), chains $(3)"
	python3 scripts/scan_chains.py $(2) --chains $(3) --models $(KIT_MODELS) \
	  --out $(CHECKS)/$(1)/chains.txt > $(CHECKS)/$(1)/chains.log
	echo "exit $$?" >> $(CHECKS)/$(1)/chains.log
	grep -E "^(error|[0-9]+ chains)" $(CHECKS)/$(1)/chains.log || true
	list=$(CHECKS)/$(1)/files.f
	{ cat $(CHECKS)/cells/models.f; echo $(2); cat tests/scan_shift/files.f; } > $$list
	timeout $(CHECK_TIMEOUT) $(call sim_check,$$list,tb_scan_shift,+chains=$(CHECKS)/$(1)/chains.txt) \
	  > $(CHECKS)/$(1)/sim.log 2>&1
	echo "exit $$?" >> $(CHECKS)/$(1)/sim.log
	sed -n '/^chain  length/,$$p' $(CHECKS)/$(1)/sim.log | grep -v "^ *[0-9]* *[0-9]* *[01] *[0-9]* *0 *-1$$"
endef

check-scan-shift: $(CHECKS)/cells/models.f
	$(call scan_shift_run,scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS))
	tail -n 1 $(CHECKS)/scan_shift/chains.log | grep -q "^exit 0$$" &&
	  tail -n 2 $(CHECKS)/scan_shift/sim.log | tr '\n' ' ' | grep -q "^scan_shift: PASS exit 0 $$"

check-scan-shift-fault: $(CHECKS)/cells/models.f
	$(call scan_shift_run,fault/scan_shift,tests/cases/scan_shift_broken.v,tests/cases/scan_shift_broken_chains.txt)
	log=$(CHECKS)/fault/scan_shift/sim.log
	if grep -q "^scan_shift: PASS" $$log || ! grep -q "^exit 1$$" $$log; then
	  echo "check-scan-shift-fault: the check did not fail on a broken chain"
	  exit 1
	fi
	grep -q "chain 5 does not flush" $$log && grep -q "^31 of 32 chains flush" $$log ||
	  { echo "check-scan-shift-fault: failed, but not on chain 5 alone"; exit 1; }
	echo "check-scan-shift-fault: PASS (broken link in chain 5 found)"

# scan chains traced on the netlist alone
# The rules come from the flow's settings, and the flop count from here. The order is compared
# with SCAN_CHAINS unless it is set empty.
SCAN_FLOPS := 29559
SCAN_BALANCE ?= 1
flow_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { $$1 = $$2 = ""; gsub(/[{}]/, ""); print }' \
  flow/settings.tcl)
SCAN_RULES = --count $(call flow_setting,scan_chains) --pclk-chain $(call flow_setting,scan_pclk_chain) \
  --max-length $(call flow_setting,scan_max_length) --first-stages $(call flow_setting,sync_first_stages) \
  --tolerance $(SCAN_BALANCE)
trace_chains = timeout $(CHECK_TIMEOUT) python3 scripts/scan_chains.py $(1) --trace --models $(KIT_MODELS) $(2)
CHAIN_CASE := tests/cases/scan_chains_small
CHAIN_CASE_RULES = --count 4 --pclk-chain 3 --flops 12 --first-stages $(call flow_setting,sync_first_stages)

# $(chains_refused) defines the shell function refused NAME NETLIST OPTIONS MESSAGE..., where the
# check must fail on NETLIST with an error starting with each MESSAGE
define chains_refused
	refused() {
	  local name=$$1 netlist=$$2 options=$$3 message
	  local log=$(CHECKS)/fault/chains/$$name.log
	  shift 3
	  if $(call trace_chains,$$netlist,$$options) > $$log; then
	    cat $$log
	    echo "$@: the check passed $$name"
	    return 1
	  fi
	  tail -n 1 $$log | grep -q "^scan_chains: FAIL$$" ||
	    { cat $$log; echo "$@: $$name did not end in FAIL"; return 1; }
	  for message in "$$@"; do
	    grep -Fq "error: $$message" $$log ||
	      { cat $$log; echo "$@: $$name failed, but not on: $$message"; return 1; }
	    echo "$$name: error: $$message"
	  done
	}
endef

check-chains:
	@set -u
	mkdir -p $(CHECKS)/chains
	for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do
	  [ -f $$file ] || { echo "error: $$file not found"; exit 1; }
	done
	echo "netlist $(SCAN_NETLIST), chains $(or $(SCAN_CHAINS),not compared)"
	log=$(CHECKS)/chains/chains.log
	status=0
	options="$(SCAN_RULES) --flops $(SCAN_FLOPS) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))"
	$(call trace_chains,$(SCAN_NETLIST),$$options) > $$log || status=$$?
	cat $$log
	[ $$status -eq 0 ] && tail -n 1 $$log | grep -q "^scan_chains: PASS$$"

# The small case passes, then fails with each fault: a flop left off in mid-chain, the last
# flop left off so that a synchronizer first stage ends the chain, a pclk flop on clk, and a
# listing out of order. With spare islands added it passes, counting their flops, and fails
# with a spare flop on a chain or on clk and with a design flop tied low or left off.
CHAIN_SPARES = python3 tests/scan_chains/add_spares.py --models $(KIT_MODELS)

check-chains-cases:
	@set -u
	$(chains_refused)
	dir=$(CHECKS)/fault/chains
	mkdir -p $$dir
	$(call trace_chains,$(CHAIN_CASE).v,$(CHAIN_CASE_RULES) --chains $(CHAIN_CASE).txt) > $$dir/small.log ||
	  { cat $$dir/small.log; echo "$@: the small case fails"; exit 1; }
	tail -n 2 $$dir/small.log
	drop="python3 tests/scan_chains/drop_flop.py $(CHAIN_CASE).v --models $(KIT_MODELS)"
	rules="$(CHAIN_CASE_RULES)"
	$$drop --out $$dir/small_mid.v > $$dir/small_mid.txt || exit 1
	flop=$$(sed -n 's/^dropped //p' $$dir/small_mid.txt)
	[ -n "$$flop" ] || { echo "$@: no flop dropped"; exit 1; }
	refused small_mid $$dir/small_mid.v "$$rules" "$$flop is on no chain" \
	  "the chains hold 11 flops, not 12" || exit 1
	$$drop --flop 'u_a.count[2]$$_DFF_P_' --out $$dir/small_last.v > /dev/null || exit 1
	refused small_last $$dir/small_last.v "$$rules" 'u_a.count[2]$$_DFF_P_ is on no chain' \
	  'chain 0 ends on the synchronizer first stage u_req_sync.meta$$_DFF_P_' || exit 1
	sed '/u_apb\.ready/s/\.CLK(pclk_a)/.CLK(clk_a)/' $(CHAIN_CASE).v > $$dir/small_clock.v
	refused small_clock $$dir/small_clock.v "$$rules" \
	  'chain 3: u_apb.ready$$_DFF_P_ is clocked from clk, not pclk' || exit 1
	sed '/state\[1\]/{h;d}; /state\[2\]/G' $(CHAIN_CASE).txt > $$dir/small_order.txt
	refused small_order $(CHAIN_CASE).v "$$rules --chains $$dir/small_order.txt" 'chain 1 departs from' || exit 1

	$(CHAIN_SPARES) $(CHAIN_CASE).v --out $$dir/small_spared.v > /dev/null || exit 1
	$(call trace_chains,$$dir/small_spared.v,$$rules --chains $(CHAIN_CASE).txt) > $$dir/small_spared.log ||
	  { cat $$dir/small_spared.log; echo "$@: the small case fails with spare islands"; exit 1; }
	grep -x "spare flops: 4 skipped by prefix spare_" $$dir/small_spared.log ||
	  { echo "$@: the spare flops were not counted"; exit 1; }
	link='u_b.state[1]$$_DFF_P_'
	$(CHAIN_SPARES) $(CHAIN_CASE).v --fault spare-on-chain --after "$$link" --out $$dir/small_spare_chain.v > /dev/null &&
	  refused small_spare_chain $$dir/small_spare_chain.v "$$rules" 'spare flop spare_b0a_05 is on chain 1' || exit 1
	$(CHAIN_SPARES) $(CHAIN_CASE).v --fault spare-clocked --after "$$link" --out $$dir/small_spare_clock.v > /dev/null &&
	  refused small_spare_clock $$dir/small_spare_clock.v "$$rules" \
	  'spare flop spare_b0a_05 is clocked from clk, not tied low' || exit 1
	$(CHAIN_SPARES) $(CHAIN_CASE).v --fault unclocked --after "$$link" --out $$dir/small_unclocked.v > /dev/null &&
	  refused small_unclocked $$dir/small_unclocked.v "$$rules" \
	  "chain 1: $$link is clocked from spare_b0a_tielo/L, not clk" || exit 1
	$(CHAIN_SPARES) $(CHAIN_CASE).v --fault unstitched --after "$$link" --out $$dir/small_unstitched.v > /dev/null &&
	  refused small_unstitched $$dir/small_unstitched.v "$$rules" "$$link is on no chain" || exit 1
	echo "$@: PASS (the small case passes with and without spares, and its eight faults fail)"

# The final netlist with spare islands added passes, and fails with one flop left off its chain,
# its follower reading its predecessor, and with a spare flop stitched into a chain.
check-chains-fault: check-chains-cases
	@set -u
	$(chains_refused)
	[ -f $(SCAN_NETLIST) ] || { echo "error: $(SCAN_NETLIST) not found"; exit 1; }
	dir=$(CHECKS)/fault/chains
	$(CHAIN_SPARES) $(SCAN_NETLIST) --out $$dir/spared.v || { echo "$@: no netlist with spares"; exit 1; }
	options="$(SCAN_RULES) --flops $(SCAN_FLOPS) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))"
	$(call trace_chains,$$dir/spared.v,$$options) > $$dir/spared.log ||
	  { grep "^error" $$dir/spared.log; echo "$@: the netlist fails with spare islands"; exit 1; }
	spares=$$(sed -n 's/^spare flops: \([1-9][0-9]*\) skipped by prefix spare_$$/\1/p' $$dir/spared.log)
	[ -n "$$spares" ] || { echo "$@: the spare flops were not counted"; exit 1; }
	python3 tests/scan_chains/drop_flop.py $$dir/spared.v --models $(KIT_MODELS) --out $$dir/dropped.v \
	  > $$dir/dropped.txt || { cat $$dir/dropped.txt; echo "$@: no fault netlist"; exit 1; }
	cat $$dir/dropped.txt
	flop=$$(sed -n 's/^dropped //p' $$dir/dropped.txt)
	[ -n "$$flop" ] || { echo "$@: no flop dropped"; exit 1; }
	refused dropped $$dir/dropped.v "$(SCAN_RULES) --flops $(SCAN_FLOPS)" "$$flop is on no chain" || exit 1
	$(CHAIN_SPARES) $(SCAN_NETLIST) --fault spare-on-chain --out $$dir/spare_chain.v > $$dir/spare_chain.txt ||
	  { cat $$dir/spare_chain.txt; echo "$@: no fault netlist"; exit 1; }
	cat $$dir/spare_chain.txt
	spare=$$(sed -n 's/^spare-on-chain: \([^ ]*\) .*/\1/p' $$dir/spare_chain.txt)
	refused spare_chain $$dir/spare_chain.v "$(SCAN_RULES) --flops $(SCAN_FLOPS)" "spare flop $$spare is on chain" || exit 1
	echo "$@: PASS ($$spares spare flops skipped, $$flop left off and $$spare on a chain are found)"

# revision tie cells of the synthesized netlist
REVISION_NETLIST ?= build/synth/mangabey_rop.v
check_revision = timeout $(CHECK_TIMEOUT) python3 scripts/check_revision.py $(1) --package rtl/rop_pkg.sv --models $(KIT_MODELS)

.PHONY: check-revision check-revision-fault

check-revision: $(filter build/synth/mangabey_rop.v,$(REVISION_NETLIST))
	$(call check_revision,$(REVISION_NETLIST))

# The run without the hold must fail on the missing tie cells, the synthesized netlist with the
# bit 2 tie cell's output left open on that bit alone, the bit 0 cell tied low on its value,
# and a cut netlist on reading.
check-revision-fault: $(REVISION_FAULT_NETLIST) build/synth/mangabey_rop.v
	@set -u
	dir=$(CHECKS)/fault/revision
	mkdir -p $$dir
	refused() {
	  local name=$$1 netlist=$$2 message
	  local log=$$dir/$$name.log
	  shift 2
	  if $(call check_revision,$$netlist) > $$log; then
	    cat $$log
	    echo "$@: the check passed $$name"
	    return 1
	  fi
	  tail -n 1 $$log | grep -q "^check_revision: FAIL$$" || { cat $$log; echo "$@: $$name did not end in FAIL"; return 1; }
	  for message in "$$@"; do
	    grep -Fq "error: $$message" $$log || { cat $$log; echo "$@: $$name failed, but not on: $$message"; return 1; }
	    echo "$$name: error: $$message"
	  done
	}
	refused unheld $(REVISION_FAULT_NETLIST) "0 tie cells under u_revision, not 8" || exit 1
	sed '/u_revision\.g_bit\[2\]\./{n;s/\.L([^)]*)/.L(revision_open)/}' build/synth/mangabey_rop.v > $$dir/open.v
	refused open $$dir/open.v "bit 2: no load but tie cells" || exit 1
	[ $$(grep -c "^bit [0-9]: pass" $$dir/open.log) -eq 7 ] || { cat $$dir/open.log; echo "$@: open failed on more than bit 2"; exit 1; }
	sed '/u_revision\.g_bit\[0\]\./{s/TIEHIx1/TIELOx1/;n;s/\.H(/.L(/}' build/synth/mangabey_rop.v > $$dir/value.v
	refused value $$dir/value.v "bit 0: gives 0, expected 1" || exit 1
	head -c 5000000 build/synth/mangabey_rop.v > $$dir/cut.v
	refused cut $$dir/cut.v "cannot read" || exit 1
	echo "$@: PASS (the run without the hold, an open tie output, a wrong value and a cut netlist fail)"

# hold buffer census of a layout run's stages
HOLD_FLOW_DIR ?= $(BUILD)/flow
HOLD_STAGES := 2_place 3_cts 4_groute 4_route 4_eco 5_final
HOLD_OUT := $(CHECKS)/hold
hold_census = python3 scripts/hold_buffers.py --placed $(HOLD_FLOW_DIR)/2_place.def

.PHONY: hold-buffers hold-buffers-fault

# release 1.3 keeps at most HOLD_MAX in the final database
HOLD_MAX ?= 4000

hold-buffers:
	@set -u -o pipefail
	mkdir -p $(HOLD_OUT)
	$(hold_census) --details $(HOLD_OUT)/buffers.tsv $(foreach stage,$(HOLD_STAGES),$(HOLD_FLOW_DIR)/$(stage).odb) \
	  | tee $(HOLD_OUT)/buffers.log
	read -r final placement < <(awk '$$2 == "rows" && !header { for (i = 1; i <= NF; i++) column[$$i] = i; header = 1 }
	  $$1 ~ /5_final/ && $$2 == "all" { print $$3, $$column["placement"] }' $(HOLD_OUT)/buffers.log)
	[ -n "$$final" ] && [ -n "$$placement" ] || { echo "hold-buffers: no count for the final database"; exit 1; }
	split="$$placement of them placement's port and design rule buffers"
	if [ $$final -gt $(HOLD_MAX) ]; then
	  echo "hold-buffers: FAIL $$final hold buffers in the final database, more than $(HOLD_MAX) ($$split)"; exit 1
	fi
	echo "hold-buffers: PASS $$final hold buffers in the final database, at most $(HOLD_MAX) ($$split)"

# A hold buffer renamed u_spare_17 and re-mastered BUFx2 falls outside the name pattern and the
# HB cells, so only the rule for buffers added after placement can count it. A placement buffer
# renamed u_port_buffer_moved is no longer in the placed database, so it leaves the placement
# class for a hold buffer class and is still counted.
hold-buffers-fault:
	@set -u
	out=$(HOLD_OUT)/fault
	mkdir -p $$out
	final=$(HOLD_FLOW_DIR)/5_final.def
	[ -f $$final ] || { echo "hold-buffers-fault: $$final not found"; exit 1; }
	$(hold_census) --details $$out/before.tsv $$final > $$out/before.log || { cat $$out/before.log; exit 1; }
	victim=$$(awk -F'\t' '$$6 == "name" && $$7 == "scan" && $$3 ~ /^HB/ { print $$2; exit }' $$out/before.tsv)
	[ -n "$$victim" ] || { echo "hold-buffers-fault: no named HB buffer that feeds scan inputs alone"; exit 1; }
	placed=$$(awk -F'\t' '$$4 == "placement" && $$2 ~ /^[A-Za-z0-9_]+$$/ { print $$2; exit }' $$out/before.tsv)
	counted=$$(awk '$$2 == "all" { print $$3 }' $$out/before.log)
	census="$(hold_census)"
	if [ -z "$$placed" ]; then
	  # With HB cells barred at placement the class is empty, so one port buffer of placement is
	  # made an HB cell in copies of both databases, which must then count it as placement's.
	  placed_def=$(HOLD_FLOW_DIR)/2_place.def
	  placed=$$(awk '/^COMPONENTS/ { inside = 1 } inside && $$1 == "-" && $$2 ~ /^input[0-9]+$$/ && $$3 ~ /^BUFx/ { print $$2; exit }' $$placed_def)
	  [ -n "$$placed" ] || { echo "hold-buffers-fault: no port buffer in $$placed_def"; exit 1; }
	  sed -E "/^ *- $$placed BUFx/s/ BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+ / HB1xp67_ASAP7_75t_R /" $$placed_def > $$out/placed_hb.def
	  sed -E "/^ *- $$placed BUFx/s/ BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+ / HB1xp67_ASAP7_75t_R /" $$final > $$out/final_hb.def
	  census="python3 scripts/hold_buffers.py --placed $$out/placed_hb.def"
	  final=$$out/final_hb.def
	  $$census --details $$out/before.tsv $$final > $$out/before.log || { cat $$out/before.log; exit 1; }
	  grep -qP "\t$$placed\tHB1xp67_ASAP7_75t_R\tplacement\t" $$out/before.tsv ||
	    { echo "hold-buffers-fault: port buffer $$placed made an HB cell was not counted as placement's"; exit 1; }
	  echo "hold-buffers-fault: port buffer $$placed made an HB cell in copies of the placed and final databases"
	fi
	sed -E -e "/^ *- $$victim HB/s/ HB[0-9]xp67_ASAP7_75t_[A-Z]+ / BUFx2_ASAP7_75t_R /" \
	  -e "s/([ (])$$victim /\1u_spare_17 /g" -e "s/([ (])$$placed /\1u_port_buffer_moved /g" $$final > $$out/renamed.def
	$$census --details $$out/after.tsv $$out/renamed.def > $$out/after.log || { cat $$out/after.log; exit 1; }
	grep -E ' (all|new) ' $$out/before.log $$out/after.log
	before=$$(awk '$$2 == "all" { print $$3 }' $$out/before.log)
	after=$$(awk '$$2 == "all" { print $$3 }' $$out/after.log)
	grep -P "\tu_spare_17\tBUFx2_ASAP7_75t_R\tscan\t.*\tadded\t" $$out/after.tsv ||
	  { echo "hold-buffers-fault: $$victim renamed u_spare_17 was not counted"; exit 1; }
	[ "$$before" = "$$after" ] || { echo "hold-buffers-fault: $$before buffers before the rename, $$after after"; exit 1; }
	placement_column='$$2 == "rows" && !header { for (i = 1; i <= NF; i++) column[$$i] = i; header = 1 } $$2 == "all" { print $$column["placement"] }'
	placed_before=$$(awk "$$placement_column" $$out/before.log)
	placed_after=$$(awk "$$placement_column" $$out/after.log)
	[ -n "$$placed_before" ] && [ "$$placed_before" -gt 0 ] && [ "$$placed_after" = "$$((placed_before - 1))" ] ||
	  { echo "hold-buffers-fault: placement buffers $$placed_before before the rename of $$placed, $$placed_after after"; exit 1; }
	grep -P "\tu_port_buffer_moved\tHB[^\t]*\t(macro|scan|crossing|other|unclassified)\t.*\tcell\t" $$out/after.tsv ||
	  { echo "hold-buffers-fault: $$placed renamed u_port_buffer_moved did not leave the placement class"; exit 1; }
	head -c 2000000 $$final > $$out/cut.def
	if $(hold_census) $$out/cut.def > $$out/cut.log; then
	  echo "hold-buffers-fault: a cut DEF was counted"; exit 1
	fi
	grep "cannot read" $$out/cut.log || { echo "hold-buffers-fault: a cut DEF failed, but not on reading"; exit 1; }
	if $(MAKE) --no-print-directory hold-buffers HOLD_MAX=$$((counted - 1)) HOLD_OUT=$$out/bound > $$out/bound.log 2>&1; then
	  echo "hold-buffers-fault: a bound of $$((counted - 1)) passed"; exit 1
	fi
	grep "^hold-buffers: FAIL" $$out/bound.log || { echo "hold-buffers-fault: the bound failed, but not on the count"; exit 1; }
	echo "hold-buffers-fault: PASS ($$victim renamed u_spare_17 counted, $$placed renamed out of the $$placed_before placement buffers, $$after buffers before and after, bound one under refused)"

# scan links of the final database, FF in the functional mode
HOLD_LIB_DIR ?= $(LIB_DIR)
HOLD_CHAINS ?= $(HOLD_FLOW_DIR)/reports/scan_chains.txt
LINKS_OUT = $(abspath $(HOLD_OUT))/links_FF
link_session = FLOW_DIR=$(abspath $(HOLD_FLOW_DIR)) LIB_DIR=$(abspath $(HOLD_LIB_DIR)) DB=5_final.odb \
  SDC=constraints/func.sdc CORNER=FF LINKS=1 $(PNR) scripts/hold_paths.tcl

.PHONY: scan-links scan-links-fault

scan-links:
	@set -u
	mkdir -p $(HOLD_OUT)
	SPEF=$(abspath $(HOLD_FLOW_DIR))/5_final_FF.spef OUT=$(LINKS_OUT) $(link_session) > $(LINKS_OUT).log 2>&1 ||
	  { tail -5 $(LINKS_OUT).log; exit 1; }
	grep -E '^(worst hold|scan link paths)' $(LINKS_OUT).log
	python3 scripts/scan_links.py $(HOLD_FLOW_DIR)/5_final.odb --chains $(HOLD_CHAINS) \
	  --paths $(LINKS_OUT).links.tsv --out $(LINKS_OUT).table.tsv

# A session without its parasitics must fail, and so must a link table whose paths stop short.
scan-links-fault:
	@set -u
	out=$(abspath $(HOLD_OUT))/fault
	mkdir -p $$out
	if SPEF=$$out/none_FF.spef OUT=$$out/links_none $(link_session) > $$out/links_none.log 2>&1; then
	  echo "scan-links-fault: a session without parasitics passed"; exit 1
	fi
	grep "none_FF.spef not found" $$out/links_none.log ||
	  { tail -3 $$out/links_none.log; echo "scan-links-fault: failed, but not on the parasitics"; exit 1; }
	[ -s $(LINKS_OUT).links.tsv ] || { echo "scan-links-fault: no $(LINKS_OUT).links.tsv, run scan-links first"; exit 1; }
	head -n 20000 $(LINKS_OUT).links.tsv > $$out/links_short.tsv
	if python3 scripts/scan_links.py $(HOLD_FLOW_DIR)/5_final.odb --chains $(HOLD_CHAINS) \
	    --paths $$out/links_short.tsv > $$out/links_short.log; then
	  echo "scan-links-fault: a path file 20,000 lines long passed"; exit 1
	fi
	grep "links without a timer path" $$out/links_short.log ||
	  { cat $$out/links_short.log; echo "scan-links-fault: failed, but not on the missing paths"; exit 1; }
	echo "scan-links-fault: PASS (missing parasitics and missing paths refused)"

# reStructuredText of the records and documents, parsed with docutils
DOC_SOURCES := runs doc tools/README.rst
DOC_CASE := tests/cases/docs_overrun.rst

.PHONY: check-docs check-docs-fault

check-docs:
	python3 scripts/check_docs.py $(DOC_SOURCES)

# a table cell that runs past its column must fail on that table alone
check-docs-fault:
	@set -u
	mkdir -p $(CHECKS)/fault
	log=$(CHECKS)/fault/docs_overrun.log
	if python3 scripts/check_docs.py $(DOC_CASE) > $$log; then
	  cat $$log
	  echo "check-docs-fault: the check passed a table with an overrun cell"
	  exit 1
	fi
	cat $$log
	grep -q "^FAIL $(DOC_CASE):10: ERROR Malformed table" $$log && [ $$(grep -c "^FAIL $(DOC_CASE):" $$log) -eq 1 ] ||
	  { echo "check-docs-fault: failed, but not on the overrun table alone"; exit 1; }
	echo "check-docs-fault: PASS (overrun table cell found)"

# spare islands and revision pairs, the floorplan's spares as the reference
SPARES_REFERENCE ?= $(FLOW_OUT)/1_floorplan.def
SPARES_LAYOUT ?= $(FLOW_OUT)/5_final.def
SPARES_LEFS = $(foreach flavour,R L SL,$(LIB_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef fakeram_32x46.lef)
spares_check = timeout $(CHECK_TIMEOUT) python3 scripts/check_spares.py --reference $(1) --layout $(2) \
  --lef $(SPARES_LEFS) --models $(KIT_MODELS)

.PHONY: check-spares check-spares-fault

check-spares: $(APPROVED_LIST)
	@set -u -o pipefail
	mkdir -p $(CHECKS)/spares
	$(call spares_check,$(SPARES_REFERENCE),$(SPARES_LAYOUT)) | tee $(CHECKS)/spares/spares.log

# $(spares_refused) defines the shell function refused NAME LAYOUT VICTIM ITEM..., where the check must
# fail on LAYOUT with errors beyond the unbroken layout's, every one of them under one of the ITEMs,
# each ITEM failing and VICTIM named in them
define spares_refused
	refused() {
	  local name=$$1 layout=$$2 victim=$$3 item
	  local log=$$dir/$$name.log
	  shift 3
	  if $(call spares_check,$(SPARES_REFERENCE),$$layout) > $$log; then
	    echo "$@: the check passed $$name"; return 1
	  fi
	  tail -n 1 $$log | grep -q "^FAIL check_spares$$" || { cat $$log; echo "$@: $$name did not end in FAIL"; return 1; }
	  grep "^error: " $$log | sort > $$dir/$$name.errors
	  comm -13 $$dir/baseline.errors $$dir/$$name.errors > $$dir/$$name.new
	  [ -s $$dir/$$name.new ] || { echo "$@: $$name gave no error beyond the unbroken layout's"; return 1; }
	  for item in "$$@"; do
	    grep -q "^FAIL $$item: " $$log || { echo "$@: $$name did not fail $$item"; return 1; }
	    grep -q "^error: $$item: " $$dir/$$name.new || { echo "$@: $$name gave no new $$item error"; return 1; }
	  done
	  if grep -v -E "^error: ($$(IFS='|'; echo "$$*")): " $$dir/$$name.new; then
	    echo "$@: $$name failed other items too"; return 1
	  fi
	  grep -Fq "$$victim" $$dir/$$name.new || { echo "$@: $$name failed, but not naming $$victim"; return 1; }
	  grep -E "^FAIL " $$log
	  sed 's/^/  /' $$dir/$$name.new | head -n 5
	}
endef

# six broken copies of the layout, the floorplan against itself, which places no design cell, and two
# layouts that cannot be read
check-spares-fault: $(APPROVED_LIST)
	@set -u
	$(spares_refused)
	dir=$(CHECKS)/fault/spares
	mkdir -p $$dir
	[ -f $(SPARES_LAYOUT) ] || { echo "$@: $(SPARES_LAYOUT) not found"; exit 1; }
	$(call spares_check,$(SPARES_REFERENCE),$(SPARES_LAYOUT)) > $$dir/baseline.log
	grep -Eq "^(PASS|FAIL) check_spares$$" $$dir/baseline.log && ! grep -q "^FAIL read" $$dir/baseline.log ||
	  { cat $$dir/baseline.log; echo "$@: the unbroken layout was not read"; exit 1; }
	grep "^error: " $$dir/baseline.log | sort > $$dir/baseline.errors
	echo "unbroken layout: $$(tail -n 1 $$dir/baseline.log), $$(wc -l < $$dir/baseline.errors) errors"
	fault="python3 tests/spares/fault_def.py $(SPARES_LAYOUT)"
	status=0
	broken() {
	  local name=$$1 victim=$$2 items=$$3
	  shift 3
	  $$fault "$$@" --out $$dir/$$name.def > $$dir/$$name.txt || { cat $$dir/$$name.txt; status=1; return; }
	  echo "$$name: $$(cat $$dir/$$name.txt)"
	  refused $$name $$dir/$$name.def $$victim $$items || status=1
	  rm -f $$dir/$$name.def
	}
	broken moved spare_b2a_02 unchanged --fault move --cell spare_b2a_02 --dx 0.54
	broken resized spare_b2a_00 unchanged --fault resize --cell spare_b2a_00 --master INVx1_ASAP7_75t_R
	broken removed spare_b2a_03 "contents unchanged" --fault remove --cell spare_b2a_03
	broken connected spare_b2a_05/Y unchanged --fault connect --cell spare_b2a_05 --pin Y
	broken revision spare_rev3 "revision unchanged" --fault move --cell spare_rev3 --dx 3
	$$fault --fault far --distance 40 --lef $(SPARES_LEFS) --out $$dir/far.def > $$dir/far.txt ||
	  { cat $$dir/far.txt; exit 1; }
	echo "far: $$(cat $$dir/far.txt)"
	refused far $$dir/far.def "$$(awk '{ print $$2 }' $$dir/far.txt)" distance || status=1
	rm -f $$dir/far.def
	echo "floorplan: the reference against itself"
	refused floorplan $(SPARES_REFERENCE) "design cells are unplaced" distance || status=1
	unread() {
	  local name=$$1 message=$$2 log=$$dir/$$1.log
	  if $(call spares_check,$(SPARES_REFERENCE),$$dir/$$name.def) > $$log; then
	    echo "$@: the check passed $$name"; return 1
	  fi
	  grep -F "FAIL read: " $$log | grep -F "$$message" && tail -n 1 $$log | grep -q "^FAIL check_spares$$" ||
	    { cat $$log; echo "$@: $$name failed, but not on reading"; return 1; }
	  rm -f $$dir/$$name.def
	}
	head -c 2000000 $(SPARES_LAYOUT) > $$dir/cut.def
	unread cut "has no END COMPONENTS" || status=1
	sed -E 's/^( *- spare_b2a_04 )NOR2xp67_ASAP7_75t_R /\1NOR2xp67_ASAP7_75t_Q /' $(SPARES_LAYOUT) > $$dir/unknown.def
	unread unknown "masters without a LEF: NOR2xp67_ASAP7_75t_Q" || status=1
	[ $$status -eq 0 ] && echo "$@: PASS (six broken layouts, the unplaced floorplan, a cut layout and an unknown master refused)"
