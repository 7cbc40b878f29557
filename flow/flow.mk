FLOW_OUT := $(BUILD)/flow
NETLIST_FILE := $(BUILD)/synth/mangabey_rop.v
FLOORPLAN_CASE := tests/cases/floorplan_fault

.PHONY: floorplan place place-global picture equiv-place check-floorplan check-floorplan-fault

floorplan: $(FLOW_OUT)/1_floorplan.odb

$(STAMPS)/floorplan.sum: | $(NETLIST_FILE)

$(FLOW_OUT)/1_floorplan.odb: $(call stamp,floorplan,$(NETLIST_FILE) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/settings.tcl constraints/func.sdc)
	set -e
	mkdir -p $(FLOW_OUT)/reports
	$(PNR) flow/floorplan.tcl > $(FLOW_OUT)/floorplan.log 2>&1 || { tail -30 $(FLOW_OUT)/floorplan.log; exit 1; }
	grep -E '^(macros placed|scan swap)|IFP-010[0-4]|TAP-000|PSM-0040' $(FLOW_OUT)/floorplan.log

place place-global: $(FLOW_OUT)/2_place.odb

$(STAMPS)/place.sum: | $(FLOW_OUT)/1_floorplan.odb

$(FLOW_OUT)/2_place.odb: $(call stamp,place,$(FLOW_OUT)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl constraints/func.sdc)
	set -e
	$(PNR) flow/place.tcl > $(FLOW_OUT)/place.log 2>&1 || { tail -30 $(FLOW_OUT)/place.log; exit 1; }
	grep -E '^(scan flops|scan chains)|GPL-1019|Design area' $(FLOW_OUT)/place.log
	head -20 $(FLOW_OUT)/reports/2_place_timing.rpt

picture: $(FLOW_OUT)/pictures/placed.png

$(FLOW_OUT)/pictures/placed.png: $(FLOW_OUT)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(STA_PIC) flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }
	test -s $@

equiv-place: $(FLOW_OUT)/2_place.odb
	$(MAKE) eq EQ_NETLIST=$(FLOW_OUT)/2_place.v

check-floorplan: $(FLOW_OUT)/2_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/2_place.def --settings flow/settings.tcl \
	  --floorplan-def $(FLOW_OUT)/1_floorplan.def --chains $(FLOW_OUT)/reports/scan_chains.txt

# the check must fail on a floorplan that breaks its targets
check-floorplan-fault:
	set -e
	mkdir -p $(FLOW_OUT)/checks
	if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/placed.def --settings flow/settings.tcl \
	  > $(FLOW_OUT)/checks/floorplan_fault.log 2>&1; then
	  echo "check_floorplan passed a faulty floorplan"; cat $(FLOW_OUT)/checks/floorplan_fault.log; exit 1
	fi
	grep -E '^FAIL (aspect|macro place|macro halos|pin side|clock pin|signal pin|supply pin|scan flops|chain 0)' \
	  $(FLOW_OUT)/checks/floorplan_fault.log
	grep -q '^FAIL check_floorplan' $(FLOW_OUT)/checks/floorplan_fault.log
