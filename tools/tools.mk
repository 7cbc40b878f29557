-include tools/sim.mk

PNR_THREADS ?= 4
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
STA_PIC = openroad -no_init -no_splash -exit
SYNTH = gatesyn
EQ = eqcheck
# the repair option that leaves endpoints meeting the hold margin alone (make hold-repair-trial)
HOLD_REPAIR_CONFINE = -hold_missed_only
# Without it laypnr's hold repair goes on padding endpoints after they meet the margin, even
# below a margin of 0. The flow's hold repair appends HOLD_REPAIR_OPTIONS to its call.
export HOLD_REPAIR_OPTIONS := $(HOLD_REPAIR_CONFINE)

LIB_DIR := $(BUILD)/lib
SYNTH_DIR := $(BUILD)/synth
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES := rtl/rop_pkg.sv $(filter-out rtl/rop_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: libs check-libs synth synth-units eq

# reduced libraries
libs: $(LIB_DIR)/approved_cells.txt

$(LIB_DIR)/approved_cells.txt: $(call stamp,libs,flow/derive_libs.py)
	python3 flow/derive_libs.py --out $(LIB_DIR)

check-libs:
	python3 flow/derive_libs.py --check $(LIB_DIR)

# synthesis
synth: $(SYNTH_DIR)/mangabey_rop.v

$(SYNTH_DIR)/mangabey_rop.v: $(call stamp,synth,$(RTL_FILES) constraints/func.sdc constraints/implementation.mk tools/synth.tcl) $(LIB_DIR)/approved_cells.txt
	set -e
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_counts.txt

# the run without the revision hold, for check-revision-fault
# The source's own cells are kept by default, hold or not, so the copy also rebuilds them as
# plain logic. That is the setting under which an unheld tie cell is swept.
REVISION_FAULT_DIR := $(BUILD)/synth_revision_fault
REVISION_FAULT_NETLIST := $(REVISION_FAULT_DIR)/mangabey_rop.v

$(REVISION_FAULT_NETLIST): $(call stamp,synth_revision_fault,$(RTL_FILES) constraints/func.sdc constraints/implementation.mk tools/synth.tcl) $(LIB_DIR)/approved_cells.txt
	set -e
	mkdir -p $(REVISION_FAULT_DIR)
	script=$(REVISION_FAULT_DIR)/synth.tcl
	sed -e '/^set_dont_touch .*u_revision/d' -e 's/^set_design_rules -same_polarity$$/&\nset_design_rules -rebuild cells/' \
	  tools/synth.tcl > $$script
	changes=$$(diff tools/synth.tcl $$script | grep -E '^[<>]' | cut -c1 | LC_ALL=C sort | tr -d '\n' || true)
	[ "$$changes" = "<>" ] || { echo "revision fault: the script copy did not lose the hold and gain the rebuild"; exit 1; }
	$(SYNTH) $$script $(REVISION_FAULT_DIR) > $(REVISION_FAULT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(REVISION_FAULT_DIR)/synth.log; exit 1; }
	grep -E '^cells|FLOW-020' $(REVISION_FAULT_DIR)/synth.log

# cells per unit, from a run that keeps the hierarchy; ROWS_TRIAL overrides the row count
synth-units: $(LIB_DIR)/approved_cells.txt
	set -e
	mkdir -p $(SYNTH_DIR)/units$(ROWS_TRIAL)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/units$(ROWS_TRIAL) "$(ROWS_TRIAL)" units > $(SYNTH_DIR)/units$(ROWS_TRIAL)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/units$(ROWS_TRIAL)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/units$(ROWS_TRIAL)/unit_counts.txt

# equivalence of a netlist with the RTL, scan_en held low and scan outputs removed on both sides
EQ_NETLIST ?= $(SYNTH_DIR)/mangabey_rop.v
EQ_DIR := $(SYNTH_DIR)/eq
EQ_WALL_S ?= 1800
EQ_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib) $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeram_32x46.lib

eq: $(EQ_NETLIST) $(LIB_DIR)/approved_cells.txt
	set -e
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	real=$$(realpath $(EQ_DIR))
	$(SYNTH) ref --top mangabey_rop $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $$real/in/findings.txt -o $$real/in/ref.v $(RTL_FILES) > $$real/ref.log 2>&1 \
	  || { tail -20 $$real/ref.log; exit 1; }
	perl -0pe 's/(module\s+mangabey_rop\s*\()([^;]*?)\)\s*;/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . ");"/se; s/\boutput\s+(\[31:0\]\s+)?scan_out\s*;/wire [31:0] scan_out;/' \
	  $(EQ_NETLIST) > $$real/in/net.v
	cp -r $(SYNTH_DIR)/stages $$real/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))',)|; s|,]|]|; s|@WALL@|$(EQ_WALL_S)|" \
	  tools/eq_job.yaml > $$real/job.yaml
	status=0
	cd $$real && $(EQ) --config job.yaml > eq.out 2>&1 || status=$$?
	tail -5 $$real/eq.out
	exit $$status
