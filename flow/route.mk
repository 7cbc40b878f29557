FLOW_OUT := $(BUILD)/flow
VIEW_OUT := $(BUILD)/views
REPORT_OUT := $(FLOW_OUT)/reports
CORNERS := SS TT FF

.PHONY: cts check-chains-cts route eco final clock-report clock-report-fault handoff

define run_stage
	set -e
	mkdir -p $(REPORT_OUT)
	$(2) $(PNR) $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

cts: $(FLOW_OUT)/3_cts.odb

$(STAMPS)/cts.sum: | $(FLOW_OUT)/2_place.odb

$(FLOW_OUT)/3_cts.odb: $(call stamp,cts,$(FLOW_OUT)/2_place.odb flow/cts.tcl flow/scan_restitch.tcl flow/scan_common.tcl flow/hold_repair.tcl tools/tools.mk flow/port_buffers.tcl flow/settings.tcl constraints/func.sdc constraints/implementation.mk)
	$(call run_stage,flow/cts.tcl,,$(FLOW_OUT)/cts.log)
	grep -E '^(macro clock|mean register|scan chains)|worst slack|^tns' $(FLOW_OUT)/cts.log

# the chains restitched in the clock tree stage, traced on that stage's netlist
check-chains-cts: $(FLOW_OUT)/3_cts.odb
	$(MAKE) check-chains SCAN_NETLIST=$(FLOW_OUT)/3_cts.v CHECKS=$(CHECKS)/cts

route: $(FLOW_OUT)/4_route.odb

$(STAMPS)/groute.sum: | $(FLOW_OUT)/3_cts.odb

$(FLOW_OUT)/4_groute.odb: $(call stamp,groute,$(FLOW_OUT)/3_cts.odb flow/route.tcl flow/hold_repair.tcl tools/tools.mk flow/port_buffers.tcl flow/settings.tcl constraints/func.sdc constraints/implementation.mk constraints/shift.sdc)
	$(call run_stage,flow/route.tcl,ROUTE_STEP=global,$(FLOW_OUT)/groute.log)
	grep -E 'worst slack|^tns|GRT-9010|overflow' $(FLOW_OUT)/groute.log | tail -8

$(STAMPS)/droute.sum: | $(FLOW_OUT)/4_groute.odb

$(FLOW_OUT)/4_route.odb: $(call stamp,droute,$(FLOW_OUT)/4_groute.odb flow/route.tcl flow/settings.tcl)
	$(call run_stage,flow/route.tcl,ROUTE_STEP=detailed,$(FLOW_OUT)/droute.log)
	grep -E 'violations are left|Violations left|worst slack|^tns' $(FLOW_OUT)/droute.log | tail -6

eco: $(FLOW_OUT)/4_eco.odb

$(STAMPS)/eco.sum: | $(FLOW_OUT)/4_route.odb

$(FLOW_OUT)/4_eco.odb: $(call stamp,eco,$(FLOW_OUT)/4_route.odb flow/eco.tcl flow/parasitics.tcl flow/hold_repair.tcl tools/tools.mk flow/settings.tcl constraints/func.sdc constraints/implementation.mk constraints/shift.sdc)
	$(call run_stage,flow/eco.tcl,,$(FLOW_OUT)/eco.log)
	grep -E '^(before|after|nets rerouted|shift|functional|eco_hold|eco_shift_hold|hold (buffers|repair))|Violations left' $(FLOW_OUT)/eco.log

# the ECO stage reads only parasitics that it extracted from the database as it stands
.PHONY: check-eco-parasitics-fault

check-eco-parasitics-fault: $(FLOW_OUT)/4_route.odb
	set -u -o pipefail
	mkdir -p $(FLOW_OUT)/checks/eco_parasitics
	log=$(FLOW_OUT)/checks/eco_parasitics/fault.log
	CHECK_DIR=$(abspath $(FLOW_OUT))/checks/eco_parasitics $(PNR) tests/eco/parasitics_fault.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }
	grep '^parasitics-fault' $$log
	grep -q '^parasitics-fault: PASS' $$log
	rm -f $(FLOW_OUT)/checks/eco_parasitics/*.spef

final: $(FLOW_OUT)/5_final.odb

$(STAMPS)/final.sum: | $(FLOW_OUT)/4_eco.odb

$(FLOW_OUT)/5_final.odb: $(call stamp,final,$(FLOW_OUT)/4_eco.odb flow/finish.tcl flow/gds.py flow/settings.tcl constraints/func.sdc constraints/implementation.mk)
	$(call run_stage,flow/finish.tcl,,$(FLOW_OUT)/final.log)
	grep -E '^wrote .*gds|^tns' $(FLOW_OUT)/final.log

# insertion delay, skew and port registers against the mean, each corner with its own SPEF
clock-report: $(FLOW_OUT)/5_final.odb
	set -e
	for corner in $(CORNERS); do
	  CORNER=$$corner $(PNR) scripts/clock_report.tcl > $(REPORT_OUT)/clock_$$corner.rpt 2>&1 \
	    || { grep -E '^(corner|SS|TT|FF|FAIL|no clock)' $(REPORT_OUT)/clock_$$corner.rpt; exit 1; }
	  grep -E '^(corner|SS|TT|FF|FAIL|clk macro)' $(REPORT_OUT)/clock_$$corner.rpt
	done

# leakage and area of the spare cells at TT, by master
.PHONY: spare-power

spare-power: $(FLOW_OUT)/5_final.odb
	$(PNR) scripts/spare_power.tcl > $(FLOW_OUT)/spare_power.log 2>&1 || { tail -5 $(FLOW_OUT)/spare_power.log; exit 1; }
	cat $(REPORT_OUT)/spare_power.txt

# a skew target of 1 ps must make the report fail
clock-report-fault: $(FLOW_OUT)/5_final.odb
	set -e
	if CORNER=SS MAX_SKEW=1 $(PNR) scripts/clock_report.tcl > $(REPORT_OUT)/clock_fault.rpt 2>&1; then
	  echo "clock report passed a 1 ps skew target"; exit 1
	fi
	grep -q '^FAIL clk skew' $(REPORT_OUT)/clock_fault.rpt
	grep '^FAIL' $(REPORT_OUT)/clock_fault.rpt

# hand-off views, each corner's Liberty in a session of its own
# Each grade is named by its sign-off configuration, which also sets its core period. The
# period reaches the timing model only in the last digits of the clock's minimum period, so
# one Liberty set, written at the first grade's period, serves both grades.
VIEW_WORK := $(FLOW_OUT)/views
VIEW_MODES := func shift
VIEW_GRADES := mangabey_rop mangabey_rop_1200
VIEW_SDC_FILES := $(foreach grade,$(VIEW_GRADES),$(VIEW_MODES:%=$(grade)_%.sdc))
VIEW_FILES := $(addprefix $(VIEW_OUT)/,$(addprefix mangabey_rop,.gds .lef .v $(CORNERS:%=_%.lib) $(CORNERS:%=_%.spef)) $(VIEW_SDC_FILES))

define grade_period
python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; print(next(m["vars"]["CORE_PERIOD_PS"] for m in modes if m["name"] == "func"))'
endef

handoff: $(VIEW_OUT)/checksums.txt

$(VIEW_FILES) $(VIEW_OUT)/mangabey_rop_pins.txt: $(VIEW_OUT)/checksums.txt ;

$(STAMPS)/views.sum: | $(FLOW_OUT)/5_final.odb

$(VIEW_OUT)/checksums.txt: $(call stamp,views,$(FLOW_OUT)/5_final.odb flow/views.tcl flow/view_sdc.tcl scripts/read_abstract.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc $(VIEW_GRADES:%=signoff/%.toml))
	set -e
	rm -rf $(VIEW_OUT)
	mkdir -p $(VIEW_OUT) $(VIEW_WORK)
	period=$$($(grade_period) signoff/$(firstword $(VIEW_GRADES)).toml)
	for corner in FF TT SS; do
	  CORE_PERIOD_PS=$$period VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEW_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/views_$$corner.log; exit 1; }
	done
	grep -E '^(supply|timing model)' $(VIEW_WORK)/views_SS.log

	# plain SDC for each grade and mode, its -min delays from the FF session
	for grade in $(VIEW_GRADES); do
	  period=$$($(grade_period) signoff/$$grade.toml)
	  for mode in $(VIEW_MODES); do
	    for corner in FF SS; do
	      log=$(VIEW_WORK)/sdc_$${grade}_$${mode}_$$corner.log
	      CORE_PERIOD_PS=$$period VIEW_NAME=$$grade VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR) flow/view_sdc.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }
	    done
	    grep '^wrote' $(VIEW_WORK)/sdc_$${grade}_$${mode}_SS.log
	  done
	done

	# abstract read back alone
	$(PNR) scripts/read_abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -30 $(VIEW_WORK)/abstract.log; exit 1; }
	grep -A 3 '^supply pins' $(VIEW_OUT)/mangabey_rop_pins.txt

	# sizes and checksums
	cd $(VIEW_OUT)
	{
	  printf '%-28s %12s  %s\n' file bytes sha256
	  for file in $(notdir $(VIEW_FILES)) mangabey_rop_pins.txt; do
	    [ -f $$file ] || { echo "handoff: $$file was not written" >&2; exit 1; }
	    printf '%-28s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)
	  done
	} > checksums.txt.new
	mv checksums.txt.new checksums.txt
	cat checksums.txt

# For every grade, the plain SDC of each mode, read alone, must give the committed constraints'
# worst slack at that grade's period, setup at SS and hold at FF. CHECK_VIEW_DIR can point at
# another copy of the views.
CHECK_VIEW_DIR ?= $(VIEW_OUT)
SLACK_TOLERANCE ?= 1

# committed and view sessions of one grade, mode and corner: grade, mode, corner, view SDC, results, log prefix
# The view session runs without CORE_PERIOD_PS, so that a view which still reads it fails.
define slack_pair
	period=$$($(grade_period) signoff/$(1).toml) || status=1
	log=$(6)_committed_$(3).log
	CORE_PERIOD_PS=$$period SLACK_LABEL="$(1) $(2) committed" SLACK_CORNER=$(3) SLACK_SDC=constraints/$(2).sdc \
	  CLOCK_TREE_BUILT=1 SLACK_RESULTS=$(5) $(PNR) scripts/view_slack.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }
	log=$(6)_view_$(3).log
	env -u CORE_PERIOD_PS SLACK_LABEL="$(1) $(2) view" SLACK_CORNER=$(3) SLACK_SDC=$(4) \
	  SLACK_RESULTS=$(5) $(PNR) scripts/view_slack.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }
	if grep -E '^\[(WARNING|ERROR)' $$log; then
	  echo "$(notdir $(4)) is not read cleanly at $(3)"
	  status=1
	fi
endef

.PHONY: handoff-check handoff-check-fault
handoff-check: $(VIEW_OUT)/checksums.txt
	set -u
	mkdir -p $(VIEW_WORK)/check
	results=$(VIEW_WORK)/check/slack.txt
	rm -f $$results
	status=0
	for grade in $(VIEW_GRADES); do
	  for mode in $(VIEW_MODES); do
	    for corner in SS FF; do
	      $(call slack_pair,$$grade,$$mode,$$corner,$(CHECK_VIEW_DIR)/$${grade}_$$mode.sdc,$$results,$(VIEW_WORK)/check/$${grade}_$${mode})
	    done
	  done
	done
	python3 scripts/compare_slack.py $$results --grades $(VIEW_GRADES) --modes $(VIEW_MODES) --tolerance $(SLACK_TOLERANCE) \
	  | tee $(VIEW_WORK)/check/slack_compare.txt
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1
	python3 scripts/pin_table.py check --table flow/pins_1_0.csv --listing $(CHECK_VIEW_DIR)/mangabey_rop_pins.txt \
	  > $(VIEW_WORK)/check/pins_compare.txt
	[ $$? -eq 0 ] || status=1
	grep -E '^FAIL pin |pins:' $(VIEW_WORK)/check/pins_compare.txt | head -20
	exit $$status

# the 1.06 GHz func view with the 1.2 GHz clock period must fail setup at SS
handoff-check-fault: $(VIEW_OUT)/checksums.txt
	set -u
	fault=$(VIEW_WORK)/fault
	rm -rf $$fault
	mkdir -p $$fault
	sed -E 's/^(create_clock -name clk -period )943(\.0+)? /\1833.000000 /' $(VIEW_OUT)/mangabey_rop_func.sdc > $$fault/mangabey_rop_func.sdc
	[ $$(diff $(VIEW_OUT)/mangabey_rop_func.sdc $$fault/mangabey_rop_func.sdc | grep -c '^>') -eq 1 ] \
	  || { echo "handoff-check-fault: the clock period was not edited"; exit 1; }
	status=0
	$(call slack_pair,mangabey_rop,func,SS,$$fault/mangabey_rop_func.sdc,$$fault/slack.txt,$$fault/func)
	[ $$status -eq 0 ] || { echo "handoff-check-fault: a timing session failed"; exit 1; }
	python3 scripts/compare_slack.py $$fault/slack.txt --grades mangabey_rop --modes func --corners SS \
	  --tolerance $(SLACK_TOLERANCE) > $$fault/slack_compare.txt
	code=$$?
	cat $$fault/slack_compare.txt
	[ $$code -eq 1 ] || { echo "handoff-check-fault: the comparison gave exit $$code"; exit 1; }
	grep -q '^error: mangabey_rop func setup at SS: differs by' $$fault/slack_compare.txt \
	  && ! grep -q 'no figure' $$fault/slack_compare.txt \
	  || { echo "handoff-check-fault: failed, but not on setup at SS"; exit 1; }
	echo "handoff-check-fault: PASS (a view at the wrong period found)"

# The pins of any abstract, read back alone, against release 1.0. ABSTRACT_LEF and ABSTRACT_NETLIST
# name the views; the fault run moves apb_paddr[0] by one M5 track in a copy of the abstract.
ABSTRACT_LEF ?= $(VIEW_OUT)/mangabey_rop.lef
ABSTRACT_NETLIST ?= $(VIEW_OUT)/mangabey_rop.v
ABSTRACT_CHECK := $(VIEW_WORK)/check

define abstract_pins_run
	mkdir -p $(ABSTRACT_CHECK)
	ABSTRACT_LEF=$(1) ABSTRACT_NETLIST=$(ABSTRACT_NETLIST) ABSTRACT_PINS=$(2).txt $(PNR) scripts/read_abstract.tcl \
	  > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
	python3 scripts/pin_table.py check --table flow/pins_1_0.csv --listing $(2).txt > $(2)_compare.txt
endef

.PHONY: abstract-pins abstract-pins-fault

abstract-pins:
	set -u
	$(call abstract_pins_run,$(ABSTRACT_LEF),$(ABSTRACT_CHECK)/abstract_pins)
	status=$$?
	cat $(ABSTRACT_CHECK)/abstract_pins_compare.txt
	exit $$status

abstract-pins-fault:
	set -u
	mkdir -p $(ABSTRACT_CHECK)
	moved=$(ABSTRACT_CHECK)/moved.lef
	awk '/^  PIN apb_paddr\[0\]$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; inside = 0; $$0 = "        " $$0 } 1' \
	  $(ABSTRACT_LEF) > $$moved
	[ $$(diff $(ABSTRACT_LEF) $$moved | grep -c '^>') -eq 1 ] || { echo "abstract-pins-fault: the pin was not moved"; exit 1; }
	$(call abstract_pins_run,$$moved,$(ABSTRACT_CHECK)/moved_pins)
	status=$$?
	cat $(ABSTRACT_CHECK)/moved_pins_compare.txt
	if [ $$status -eq 0 ]; then
	  echo "abstract-pins-fault: the check passed an abstract with a moved pin"
	  exit 1
	fi
	log=$(ABSTRACT_CHECK)/moved_pins_compare.txt
	grep -q '^FAIL pin apb_paddr\[0\]: ' $$log && [ $$(grep -c '^FAIL pin ' $$log) -eq 1 ] ||
	  { echo "abstract-pins-fault: failed, but not on apb_paddr[0] alone"; exit 1; }
	echo "abstract-pins-fault: PASS (moved pin found)"

# Slack by path class at a grade's period, on a routed database and sign-off's SPEF. Each corner
# is timed in a session of its own, and every run must leave no endpoint unclassified.
GRADE_PERIOD_PS ?= $(CORE_PERIOD_PS)
GRADE_FLOW_DIR ?= $(FLOW_OUT)
GRADE_LIB_DIR ?= $(LIB_DIR)
GRADE_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
GRADE_OUT ?= $(FLOW_OUT)/grade_$(GRADE_PERIOD_PS)
GRADE_RUNS ?= func:SS func:FF shift:SS shift:FF
GRADE_SLACK_PS ?= 0

.PHONY: grade-timing grade-classes-fault

grade-timing:
	set -u -o pipefail
	mkdir -p $(GRADE_OUT)
	status=0
	for run in $(GRADE_RUNS); do
	  mode=$${run%:*}
	  corner=$${run#*:}
	  label=$${mode}_$$corner
	  CORNER=$$corner MODE=$$mode CORE_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_DIR=$(abspath $(GRADE_FLOW_DIR)) \
	    LIB_DIR=$(abspath $(GRADE_LIB_DIR)) SPEF=$(abspath $(GRADE_SPEF_DIR))/$$corner.spef \
	    GRADE_DIR=$(abspath $(GRADE_OUT)) LIST_SLACK_PS=$(GRADE_SLACK_PS) \
	    $(PNR) scripts/grade_timing.tcl > $(GRADE_OUT)/$$label.log 2>&1 || { tail -5 $(GRADE_OUT)/$$label.log; status=1; continue; }
	  grep -A 1 '^label' $(GRADE_OUT)/$$label.log
	  python3 scripts/path_classes.py $(GRADE_OUT)/endpoints_$$label.txt --paths $(GRADE_OUT)/paths_$$label.rpt \
	    > $(GRADE_OUT)/classes_$$label.txt || status=1
	  sed -n '2,/^$$/p' $(GRADE_OUT)/classes_$$label.txt
	done
	exit $$status

# A line cut short and an endpoint that no class takes must each make the grouping fail.
grade-classes-fault:
	set -u
	list=$(GRADE_OUT)/endpoints_func_SS.txt
	[ -s $$list ] || { echo "grade-classes-fault: run grade-timing first"; exit 1; }
	status=0
	printf 'setup\t-12.5\tg_bank[0].u_bank.u_tile_store.slot_valid[3]$$_SDFF_PP0_/D\n' > $(GRADE_OUT)/fault_cut.txt
	python3 scripts/path_classes.py $(GRADE_OUT)/fault_cut.txt > $(GRADE_OUT)/fault_cut.out; code=$$?
	tail -2 $(GRADE_OUT)/fault_cut.out
	[ $$code -eq 2 ] || { echo "grade-classes-fault: a cut line gave exit $$code"; status=1; }
	printf 'setup\t-12.5\tu_apb.state$$_DFF_P_/D\tu_quad_in.x[3]$$_DFF_P_/QN\tclk\tclk\tsetup\n' > $(GRADE_OUT)/fault_unknown.txt
	python3 scripts/path_classes.py $(GRADE_OUT)/fault_unknown.txt > $(GRADE_OUT)/fault_unknown.out; code=$$?
	tail -3 $(GRADE_OUT)/fault_unknown.out
	[ $$code -eq 1 ] || { echo "grade-classes-fault: an unknown endpoint gave exit $$code"; status=1; }
	[ $$status -eq 0 ] && echo "grade-classes-fault: PASS (both inputs refused)"
	exit $$status

# hold repair trials on a copy of a routed database, in the ECO's session
# stock is the flow's call, confined adds HOLD_REPAIR_CONFINE (tools/tools.mk), and uncertainty
# carries the margin in the hold uncertainty under a repair margin just below zero.
HOLD_TRIAL_FLOW_DIR ?= $(FLOW_OUT)
HOLD_TRIAL_LIB_DIR ?= $(LIB_DIR)
HOLD_TRIAL_SDC ?= constraints/func.sdc
HOLD_TRIAL_OUT := $(BUILD)/hold_trial
HOLD_TRIALS ?= stock confined uncertainty
HOLD_TRIAL_REROUTE ?= 1

.PHONY: hold-repair-trial hold-difference hold-difference-fault

hold-repair-trial:
	set -u
	mkdir -p $(HOLD_TRIAL_OUT)
	status=0
	for trial in $(HOLD_TRIALS); do
	  options=""
	  margin=5
	  added=0
	  case $$trial in
	    stock) ;;
	    confined) options="$(HOLD_REPAIR_CONFINE)" ;;
	    uncertainty) margin=-0.01; added=5 ;;
	    *) echo "hold-repair-trial: no trial $$trial"; exit 1 ;;
	  esac
	  cp $(HOLD_TRIAL_FLOW_DIR)/4_route.odb $(HOLD_TRIAL_OUT)/$$trial.odb || { status=1; continue; }
	  TRIAL_DB=$(abspath $(HOLD_TRIAL_OUT))/$$trial.odb LIB_DIR=$(abspath $(HOLD_TRIAL_LIB_DIR)) \
	    FUNC_SDC=$(abspath $(HOLD_TRIAL_SDC)) SPEF_SS=$(abspath $(HOLD_TRIAL_FLOW_DIR))/4_route_SS.spef \
	    SPEF_FF=$(abspath $(HOLD_TRIAL_FLOW_DIR))/4_route_FF.spef OUT=$(abspath $(HOLD_TRIAL_OUT))/$$trial \
	    REPAIR_OPTIONS="$$options" REPAIR_MARGIN=$$margin HOLD_UNCERTAINTY_ADD=$$added REROUTE=$(HOLD_TRIAL_REROUTE) \
	    $(PNR) scripts/hold_repair_trial.tcl > $(HOLD_TRIAL_OUT)/$$trial.log 2>&1 \
	    || { tail -5 $(HOLD_TRIAL_OUT)/$$trial.log; status=1; }
	  rm -f $(HOLD_TRIAL_OUT)/$$trial.odb
	  echo "$$trial:"
	  grep -E '^(before|added|after)' $(HOLD_TRIAL_OUT)/$$trial.summary.txt || status=1
	done
	exit $$status

# hold at FF of a final database with the flow's parasitics and with sign-off's, by endpoint class
HOLD_FINAL_DIR ?= $(FLOW_OUT)
HOLD_LIB_DIR ?= $(LIB_DIR)
HOLD_SIGNOFF_DIR ?= $(BUILD)/signoff/mangabey_rop_1200
HOLD_OUT := $(BUILD)/hold

define hold_session
WINDOW=150 CORNER=FF FLOW_DIR=$(abspath $(HOLD_FINAL_DIR)) LIB_DIR=$(abspath $(HOLD_LIB_DIR)) DB=5_final.odb \
  SDC=$(abspath constraints/$(1).sdc) SPEF=$(2) OUT=$(abspath $(HOLD_OUT))/$(3) \
  $(PNR) scripts/hold_paths.tcl > $(HOLD_OUT)/$(3).log 2>&1
endef

hold-difference:
	set -u -o pipefail
	mkdir -p $(HOLD_OUT)
	status=0
	for mode in func shift; do
	  $(call hold_session,$$mode,$(abspath $(HOLD_FINAL_DIR))/5_final_FF.spef,$${mode}_flow) \
	    || { tail -3 $(HOLD_OUT)/$${mode}_flow.log; status=1; }
	  $(call hold_session,$$mode,$(abspath $(HOLD_SIGNOFF_DIR))/parasitics/FF.spef,$${mode}_signoff) \
	    || { tail -3 $(HOLD_OUT)/$${mode}_signoff.log; status=1; }
	done
	[ $$status -eq 0 ] || exit 1
	python3 scripts/hold_difference.py --mode func $(HOLD_OUT)/func_flow $(HOLD_OUT)/func_signoff \
	  --mode shift $(HOLD_OUT)/shift_flow $(HOLD_OUT)/shift_signoff \
	  --reference func $(HOLD_SIGNOFF_DIR)/timing/func/FF/sta.tsv \
	  --reference shift $(HOLD_SIGNOFF_DIR)/timing/shift/FF/sta.tsv \
	  --details $(HOLD_OUT)/difference.tsv | tee $(HOLD_OUT)/difference.txt

# a session without its parasitics and a cut session file must both fail
hold-difference-fault:
	set -u
	mkdir -p $(HOLD_OUT)/fault
	status=0
	if $(call hold_session,func,$(abspath $(HOLD_OUT))/fault/none.spef,fault/no_spef); then
	  echo "hold-difference-fault: a session without parasitics passed"; status=1
	else
	  grep -m1 -i 'none.spef' $(HOLD_OUT)/fault/no_spef.log || { echo "hold-difference-fault: failed, but not on the parasitics"; status=1; }
	fi
	printf 'u_apb.addr[3]$$_DFFE_PP_/SI\t7.125\n' > $(HOLD_OUT)/fault/cut.ends.tsv
	: > $(HOLD_OUT)/fault/cut.crossing.tsv
	if python3 scripts/hold_difference.py --mode func $(HOLD_OUT)/fault/cut $(HOLD_OUT)/fault/cut \
	  > $(HOLD_OUT)/fault/cut.log 2>&1; then
	  echo "hold-difference-fault: a cut session file passed"; status=1
	else
	  grep 'cannot parse' $(HOLD_OUT)/fault/cut.log || { echo "hold-difference-fault: failed, but not on the cut line"; status=1; }
	fi
	[ $$status -eq 0 ] && echo "hold-difference-fault: PASS (both inputs refused)"
	exit $$status
