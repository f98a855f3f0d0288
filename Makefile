# Treehopper-SQ

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OUT ?= build/treehopper_sq
RTL ?= $(sort $(wildcard rtl/*.sv))
PARAMETERS ?=
SETTINGS := flow/treehopper_sq/settings.tcl
FLOW_SDC := constraints/flow.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_LIBRARY := flow/lib.tcl flow/treehopper_sq/setup.tcl $(SETTINGS)

include tools/flow.mk
include model/model.mk
include tools/scan.mk
include tools/sim.mk
include tools/equiv.mk

# Draw a stage's DEF
picture = PICTURE_DEF=$(OUT)/$(1).def PICTURE_PNG=$(OUT)/$(1).png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit flow/picture.tcl

# Run a stage only when the content of its inputs or its command has changed.
# Every stage recipe runs on each call, and its checksum list decides
# whether the tool runs.
# $(call stage,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(OUT)
	@{ sha256sum $(2); printf '%s\n' '$(4)'; } > $(OUT)/$(1).sum.new
	@if [ -f $(3) ] && cmp -s $(OUT)/$(1).sum.new $(OUT)/$(1).sum; then \
	  echo "$(1): inputs unchanged"; rm $(OUT)/$(1).sum.new; \
	else \
	  echo "$(1): running, log in $(OUT)/$(1).log"; \
	  ( $(tool_versions) ) > $(OUT)/$(1).log 2>&1; \
	  { $(4); } 2>&1 | tee -a $(OUT)/$(1).log | awk '/^(synth|flow|floorplan|pdn|place|gds):|ERROR|Error/ { print; fflush() }' && \
	  mv $(OUT)/$(1).sum.new $(OUT)/$(1).sum; \
	fi
	@touch $@
endef

.PHONY: synth floorplan pdn place cts route eco final views floorplan-check checksum

synth: $(OUT)/synth.stamp
floorplan: $(OUT)/pdn.stamp
pdn: $(OUT)/pdn.stamp
place: $(OUT)/place.stamp

SYNTH_INPUTS := $(RTL) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl
$(OUT)/synth.stamp: $(SYNTH_INPUTS) checksum
	$(call stage,synth,$(SYNTH_INPUTS),$(OUT)/synth.v,$(synth_command))

$(OUT)/synth.v: $(OUT)/synth.stamp ;

FLOORPLAN_INPUTS := $(OUT)/synth.v $(CONSTRAINTS) $(FLOW_LIBRARY) flow/treehopper_sq/floorplan.tcl
$(OUT)/floorplan.stamp: $(FLOORPLAN_INPUTS) checksum
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(OUT)/floorplan.odb,$(call layout_command,floorplan))

$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp ;

PDN_INPUTS := $(OUT)/floorplan.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/treehopper_sq/pdn.tcl
$(OUT)/pdn.stamp: $(PDN_INPUTS) checksum
	$(call stage,pdn,$(PDN_INPUTS),$(OUT)/pdn.odb,$(call layout_command,pdn))

$(OUT)/pdn.odb: $(OUT)/pdn.stamp ;

PLACE_INPUTS := $(OUT)/pdn.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/treehopper_sq/place.tcl flow/treehopper_sq/scan.tcl flow/picture.tcl
$(OUT)/place.stamp: $(PLACE_INPUTS) checksum
	$(call stage,place,$(PLACE_INPUTS),$(OUT)/place.odb,$(call layout_command,place) && $(call picture,place))

$(OUT)/place.odb: $(OUT)/place.stamp ;

cts: $(OUT)/cts.stamp
route: $(OUT)/route.stamp
eco: $(OUT)/eco.stamp
final: $(OUT)/final.stamp
views: $(OUT)/views.stamp $(OUT)/views/treehopper_sq_scan.txt views-ir

# Time a saved stage in every mode with the mode constraints
MODES := func capture shift
mode_reports = $(foreach mode,$(MODES),$(call mode_report_command,$(1),$(mode)) && ) true
LAYOUT_LIBRARY := $(FLOW_LIBRARY) flow/corners.tcl flow/treehopper_sq/report.tcl tools/layout_hooks.tcl

CTS_INPUTS := $(OUT)/place.odb $(CONSTRAINTS) $(LAYOUT_LIBRARY) flow/treehopper_sq/clock.tcl
$(OUT)/cts.stamp: $(CTS_INPUTS) checksum
	$(call stage,cts,$(CTS_INPUTS),$(OUT)/cts.odb,$(call layout_command,clock) && $(call mode_reports,cts))

$(OUT)/cts.odb: $(OUT)/cts.stamp ;

ROUTE_INPUTS := $(OUT)/cts.odb $(CONSTRAINTS) $(LAYOUT_LIBRARY) flow/treehopper_sq/route.tcl flow/picture.tcl
$(OUT)/route.stamp: $(ROUTE_INPUTS) checksum
	$(call stage,route,$(ROUTE_INPUTS),$(OUT)/route.odb,$(call layout_command,route) && $(call mode_reports,route) && $(call picture,route))

$(OUT)/route.odb $(OUT)/route.spef: $(OUT)/route.stamp ;

ECO_INPUTS := $(OUT)/route.odb $(OUT)/route.spef $(CONSTRAINTS) $(LAYOUT_LIBRARY) flow/treehopper_sq/eco.tcl
$(OUT)/eco.stamp: $(ECO_INPUTS) checksum
	$(call stage,eco,$(ECO_INPUTS),$(OUT)/eco.odb,$(call layout_command,eco) && $(call mode_reports,eco))

$(OUT)/eco.odb: $(OUT)/eco.stamp ;

# Final database, netlist and SPEF, and the GDS merged by KLayout from the
# kit's cell layouts
KLAYOUT_TECH = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/KLayout/asap7.lyt
gds_merge = klayout -zz -r flow/gds_merge.py -rd def=$(OUT)/final.def -rd inputs=$(OUT)/final.merge.txt \
  -rd lyt=$(KLAYOUT_TECH) -rd out=$(OUT)/final.gds
FINAL_INPUTS := $(OUT)/eco.odb $(CONSTRAINTS) $(LAYOUT_LIBRARY) flow/treehopper_sq/final.tcl flow/gds_merge.py flow/picture.tcl
$(OUT)/final.stamp: $(FINAL_INPUTS) checksum
	$(call stage,final,$(FINAL_INPUTS),$(OUT)/final.gds,$(call layout_command,final) && $(call mode_reports,final) && $(gds_merge) && $(call picture,final))

$(OUT)/final.odb $(OUT)/final.gds $(OUT)/final.spef $(OUT)/final.v: $(OUT)/final.stamp ;

# Hand-off views: GDS, LEF abstract, a timing model for each corner,
# netlist, SPEF and SDC. The kit has one set of extraction rules, so the
# SPEF of both corners is the final extraction.
VIEWS := $(OUT)/views
VIEWS_INPUTS := $(OUT)/final.odb $(OUT)/final.gds $(OUT)/final.spef $(OUT)/final.v $(CONSTRAINTS) \
  $(LAYOUT_LIBRARY) flow/treehopper_sq/views.tcl flow/treehopper_sq/abstract.tcl
$(OUT)/views.stamp: $(VIEWS_INPUTS) checksum
	$(call stage,views,$(VIEWS_INPUTS),$(VIEWS)/treehopper_sq.lef,$(foreach mode,$(MODES),$(call view_command,sdc_$(mode)) && ) \
	  $(call view_command,slow) && $(call view_command,fast) && \
	  cp $(OUT)/final.gds $(VIEWS)/treehopper_sq.gds && cp $(OUT)/final.v $(VIEWS)/treehopper_sq.v && \
	  cp $(OUT)/final.spef $(VIEWS)/treehopper_sq_slow.spef && cp $(OUT)/final.spef $(VIEWS)/treehopper_sq_fast.spef)

# IR drop reports of both workloads, with a voltage map of each rail, from
# sign-off's power and IR runs on the final layout. IR_RUNS can name the
# folders of whole sign-off runs instead, which then need no new run.
IR_RUN_DIR := build/signoff/views-ir
IR_RUNS ?= workload=$(IR_RUN_DIR)/workload shift=$(IR_RUN_DIR)/shift
IR_REPORT = python3 scripts/ir_report.py $(foreach run,$(IR_RUNS),--run $(run)) --def $(OUT)/final.def \
  --bumps $(OUT)/bumps.toml --out $(VIEWS)/ir

.PHONY: views-ir ir-runs ir-report-cases
views-ir: $(OUT)/final.stamp $(if $(findstring $(IR_RUN_DIR),$(IR_RUNS)),ir-runs)
	rm -rf $(VIEWS)/ir
	$(IR_REPORT)

# A miss of the IR limit still gives its reports, so the runs' verdicts are
# left to the reports' own lines.
ir-runs: $(OUT)/final.stamp
	signoff run signoff/treehopper_sq.toml --only power,ir --out $(IR_RUN_DIR)/workload || true
	signoff run $(SHIFT_CONFIG) --only power,ir --out $(IR_RUN_DIR)/shift || true

# The reports' own failing cases, on copies of one run's folder
IR_CASE_RUN ?= $(IR_RUN_DIR)/workload
ir-report-cases:
	tests/ir_report_cases.sh $(IR_CASE_RUN) $(OUT) build/ir_report_cases

# Scan-chain description view, traced in the final netlist and compared
# with the chains that the place stage stitched, and the comparison's own
# failing cases
SCAN_DESCRIPTION := $(VIEWS)/treehopper_sq_scan.txt

.PHONY: scan-description scan-description-cases
scan-description: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): $(OUT)/final.stamp scripts/scan_description.py scripts/verilog_netlist.py
	rm -f $@
	python3 scripts/scan_description.py --netlist $(OUT)/final.v --chains $(OUT)/scan_chains.json --output $@

scan-description-cases: $(SCAN_DESCRIPTION)
	tests/scan_description_cases.sh $(OUT)/final.v $(OUT)/scan_chains.json build/scan/description_cases

# Shift phase decode of the group clock gates, traced in the final netlist
# and compared with the scan-chain description, and the check's own failing
# cases
.PHONY: scan-decode scan-decode-cases
scan-decode: $(SCAN_DESCRIPTION)
	python3 scripts/scan_decode.py --netlist $(OUT)/final.v --description $(SCAN_DESCRIPTION)

scan-decode-cases: $(SCAN_DESCRIPTION)
	tests/scan_decode_cases.sh $(OUT)/final.v $(SCAN_DESCRIPTION) build/scan/decode_cases

# Timing models against flat timing of the final design, one session a
# corner and a view, and the check on faulty models. The inputs are driven
# ideally, which tests the model's tables alone, and by the budgets' driver
# cell, which adds the model's pin capacitance against the port wires.
# The output arcs are timed at each of TIMING_LOADS (fF) on every output,
# the range that an integrator puts on them, since the model's output tables
# are looked up by load and a fault between their indices shows at one load
# alone. The tolerance is in ps. The tables are looked up at the wrapper's
# slews and these loads and rounded to 0.01 ps, which left at most 1.1 ps
# between the two sides, and 3 ps is a tenth of the setup uncertainty.
TIMING_MODEL_DIR ?= build/timing_model
TIMING_MODEL_TOLERANCE ?= 3
TIMING_CORNERS := slow fast
TIMING_DRIVES := ideal driven
TIMING_LOADS := 2 4 8 20
TIMING_CASES := $(foreach corner,$(TIMING_CORNERS),$(addprefix $(corner)-,$(TIMING_DRIVES)))

# $(call timing_session,VIEW,CORNER,MODEL,FOLDER)
timing_session = FLOW_OUT=$(OUT) FLOW_SDC=$(FLOW_SDC) TIMING_VIEW=$(1) TIMING_CORNER=$(2) TIMING_MODEL=$(3) \
  TIMING_WORK=$(4) TIMING_LOADS="$(TIMING_LOADS)" $(call layout_script,scripts/check_timing_model.tcl) 2>&1 | \
  tee $(4)/$(1).$(2).log | grep -E '^check_timing_model:|ERROR|Error'

.PHONY: check-timing-model check-timing-model-broken timing-model-prepare timing-model-session \
  $(addprefix timing-model-,$(TIMING_CASES))
check-timing-model: $(OUT)/views.stamp
	$(MAKE) --no-print-directory timing-model-prepare
	$(MAKE) --no-print-directory -k -j2 $(addprefix timing-model-,$(TIMING_CASES))

timing-model-prepare:
	python3 scripts/timing_model.py prepare --sdc $(OUT)/views_model.sdc --netlist $(OUT)/final.v \
	  --work $(TIMING_MODEL_DIR)/ideal
	python3 scripts/timing_model.py prepare --sdc $(OUT)/views_model.sdc --netlist $(OUT)/final.v \
	  --work $(TIMING_MODEL_DIR)/driven --driver constraints/common.sdc

# Corner and drive of a case such as slow-ideal
case_corner = $(word 1,$(subst -, ,$(1)))
case_folder = $(TIMING_MODEL_DIR)/$(word 2,$(subst -, ,$(1)))

$(addprefix timing-model-,$(TIMING_CASES)): timing-model-%:
	$(call timing_session,flat,$(call case_corner,$*),,$(call case_folder,$*))
	$(call timing_session,model,$(call case_corner,$*),$(VIEWS)/treehopper_sq_$(call case_corner,$*).lib,$(call case_folder,$*))
	python3 scripts/timing_model.py compare --corner $(call case_corner,$*) --drive $(word 2,$(subst -, ,$*)) \
	  --ports $(call case_folder,$*)/ports.txt --model $(VIEWS)/treehopper_sq_$(call case_corner,$*).lib \
	  --flat $(call case_folder,$*)/flat.$(call case_corner,$*).arcs \
	  --abstract $(call case_folder,$*)/model.$(call case_corner,$*).arcs \
	  --tolerance $(TIMING_MODEL_TOLERANCE) --loads "$(TIMING_LOADS)" --report $(call case_folder,$*)/$(call case_corner,$*).txt

# One session of the check, for its failing cases
timing-model-session:
	$(call timing_session,$(VIEW),$(CORNER),$(MODEL),$(FOLDER))

check-timing-model-broken: $(OUT)/views.stamp
	tests/check_timing_model.sh $(TIMING_MODEL_TOLERANCE) "$(TIMING_LOADS)"

# Hand-off views against the final design: the LEF abstract as an
# integrator reads it, and the GDS. Each check also runs on broken copies
# of its view, which it must fail.
VIEW_CASES := build/view_cases
LEF_CHECK := LEF_VIEW=$(VIEWS)/treehopper_sq.lef FINAL_ODB=$(OUT)/final.odb BUMPS=signoff/bumps.toml
GDS_CHECK_INPUTS := $(OUT)/final.def $(OUT)/final.merge.txt $(KLAYOUT_TECH)

.PHONY: check-lef check-lef-cases check-gds check-gds-cases
check-lef: $(OUT)/views.stamp
	$(LEF_CHECK) $(call layout_script,scripts/check_lef.tcl)

check-lef-cases: $(OUT)/views.stamp
	tests/check_lef_cases.sh $(VIEWS)/treehopper_sq.lef $(OUT)/final.odb $(VIEW_CASES)/lef \
	  "$(call layout_script,scripts/check_lef.tcl)"

check-gds: $(OUT)/views.stamp
	klayout -zz -r scripts/check_gds.py -rd gds=$(VIEWS)/treehopper_sq.gds -rd def=$(OUT)/final.def \
	  -rd inputs=$(OUT)/final.merge.txt -rd lyt=$(KLAYOUT_TECH)

check-gds-cases: $(OUT)/views.stamp
	tests/check_gds_cases.sh $(VIEWS)/treehopper_sq.gds $(GDS_CHECK_INPUTS) $(VIEW_CASES)/gds

# Capture and shift SDC views read on the final design, one session a mode
# and a corner, against the flow's own mode reports of the final stage, and
# the check on faulty copies of the views. The flow reports round to 0.1 ps,
# and the tolerance is that step.
MODE_SDC_DIR ?= build/mode_sdc
MODE_SDC_TOLERANCE ?= 0.1
MODE_SDC_MODES ?= capture shift
MODE_SDC_SESSIONS := $(foreach mode,$(MODE_SDC_MODES),$(addprefix $(mode)-,$(TIMING_CORNERS)))
session_mode = $(word 1,$(subst -, ,$(1)))
session_corner = $(word 2,$(subst -, ,$(1)))

# $(call mode_sdc_session,SDC,MODE,CORNER,FOLDER)
mode_sdc_session = mkdir -p $(4) && FLOW_OUT=$(OUT) FLOW_SDC=$(FLOW_SDC) MODE_SDC=$(1) MODE_NAME=$(2) MODE_CORNER=$(3) \
  MODE_TIMING=$(4)/$(2).$(3).txt $(call layout_script,scripts/check_mode_sdc.tcl) 2>&1 | \
  tee $(4)/$(2).$(3).log | grep -E '^check_mode_sdc:|ERROR|Error'

# $(call mode_sdc_compare,MODES,CORNERS,FOLDER)
mode_sdc_compare = python3 scripts/check_mode_sdc.py --reports $(OUT)/reports --timing $(3) --modes $(1) \
  --corners $(2) --tolerance $(MODE_SDC_TOLERANCE) --report $(3)/report.txt

.PHONY: check-mode-sdc check-mode-sdc-cases mode-sdc-session $(addprefix mode-sdc-,$(MODE_SDC_SESSIONS))
check-mode-sdc: $(OUT)/views.stamp
	@sessions=0; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix mode-sdc-,$(MODE_SDC_SESSIONS)) || sessions=1; \
	$(call mode_sdc_compare,$(MODE_SDC_MODES),$(TIMING_CORNERS),$(MODE_SDC_DIR)) || exit 1; \
	if [ $$sessions -ne 0 ]; then echo "check_mode_sdc: FAIL, a session failed"; exit 1; fi

$(addprefix mode-sdc-,$(MODE_SDC_SESSIONS)): mode-sdc-%:
	$(call mode_sdc_session,$(VIEWS)/treehopper_sq_$(call session_mode,$*).sdc,$(call session_mode,$*),$(call session_corner,$*),$(MODE_SDC_DIR))

# One session and one comparison of the check, for its failing cases
mode-sdc-session:
	$(call mode_sdc_session,$(SDC),$(MODE),$(CORNER),$(FOLDER))
	$(call mode_sdc_compare,$(MODE),$(CORNER),$(FOLDER))

check-mode-sdc-cases: $(OUT)/views.stamp
	tests/check_mode_sdc_cases.sh $(VIEWS) $(OUT)/reports $(VIEW_CASES)/mode_sdc $(MODE_SDC_TOLERANCE)

# Floorplan targets on the floorplan and the placed design, and the check's
# own test on a layout that breaks them
floorplan-check: $(OUT)/place.stamp
	FLOORPLAN_DEF=$(OUT)/floorplan.def PLACED_DEF=$(OUT)/place.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	tests/check_floorplan.sh

# Small picture of the routed design for the readme, drawn by
# flow/picture.tcl and scaled down
.PHONY: doc-picture
doc-picture: $(OUT)/final.stamp
	mkdir -p doc/images
	PICTURE_DEF=$(OUT)/final.def PICTURE_PNG=$(OUT)/doc_picture.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(OUT)/doc_picture.png -resize 640x -colors 64 PNG8:doc/images/routed.png

# The IR maps of the documents, from the hand-off views
.PHONY: doc-ir-maps
doc-ir-maps: $(OUT)/views.stamp
	mkdir -p doc/images
	for map in workload_VDD workload_VSS shift_VDD shift_VSS; do \
	  convert $(OUT)/views/ir/$$map.png -colors 64 PNG8:doc/images/ir_$$map.png; \
	done

# Scan chains against the placed design, and the report's own failing cases
.PHONY: scan-report
scan-report: $(OUT)/place.stamp
	python3 scripts/scan_report.py --chains $(OUT)/scan_chains.json --def $(OUT)/place.def
	scripts/scan_report_cases.sh

# Sign-off checks run by CI: the function group, and the early constraint
# and tap checks on the placed design
SIGNOFF := signoff run signoff/treehopper_sq.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function early ci
function:
	$(SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/function

early: $(OUT)/place.stamp
	$(SIGNOFF) --early $(OUT)/place.def --out build/signoff/early

ci:
	$(MAKE) -j2 function layout-ci
	$(MAKE) bench-cases

# The bench's own checks on a core model that breaks the retirement rule
.PHONY: bench-cases
bench-cases:
	tests/retire_early.sh BENCH_DIR=build/bench_cases

# The rn_ready check on copies whose threshold is one entry early and one
# late. It builds two benches, so it runs in make signoff and not in ci.
.PHONY: ready-threshold-cases
ready-threshold-cases:
	tests/ready_threshold.sh BENCH_DIR=build/bench_cases

# Drain rate and mean free SQ count of every window of both workloads at
# depths 32, 36, 44, 64 and 72. It builds five benches, so it stays out of ci.
.PHONY: depth-capacity
depth-capacity:
	tests/depth_capacity.sh

# The reset phase check on cases aimed off their phases, and the bench's
# random idle fields on a block that counts the rn_store of invalid slots
.PHONY: reset-phase-cases idle-field-case
reset-phase-cases:
	tests/reset_phase_cases.sh BENCH_DIR=build/bench_cases

idle-field-case:
	tests/idle_field_case.sh

# The slack and the equivalence with the RTL are judged on the ECO's
# database, the last netlist that this run builds. The ECO's hold margin is
# the one set for sign-off, and the routed stage may still lie under it.
.PHONY: layout-ci
layout-ci:
	$(MAKE) eco
	$(MAKE) check-slack SLACK_STAGE=eco
	$(MAKE) equiv EQUIV_STAGE=eco
	$(MAKE) equiv-broken EQUIV_STAGE=eco
	$(MAKE) floorplan-check
	$(MAKE) scan-report
	$(MAKE) early

# Shift simulation through every chain of the final netlist with the
# staggered test-clock edges, in the order and parities of the scan-chain
# description, and the same on a copy with two chains broken
.PHONY: scan-sim scan-sim-bad-description
scan-sim: $(SCAN_DESCRIPTION)
	python3 scripts/scan_sim.py --netlist $(OUT)/final.v --description $(SCAN_DESCRIPTION) \
	  --work build/scan/final --command "$(scan_sim_command)"
	python3 scripts/scan_sim.py --netlist $(OUT)/final.v --description $(SCAN_DESCRIPTION) \
	  --work build/scan/final_broken --command "$(scan_sim_command)" --swap-si

# The shift simulation on copies of the description with one bad entry each
scan-sim-bad-description: $(SCAN_DESCRIPTION)
	SCAN_SIM_COMMAND="$(scan_sim_command)" tests/scan_sim_bad_description.sh $(SCAN_DESCRIPTION) \
	  $(OUT)/final.v build/scan/bad_description

# Slack of a routed stage in every mode at both corners, against the
# pending list, and the check's own failing cases
SLACK_STAGE ?= route

.PHONY: check-slack
check-slack:
	python3 scripts/check_slack.py --reports $(foreach mode,$(MODES),$(OUT)/reports/$(SLACK_STAGE).$(mode).txt) \
	  --modes $(MODES) --pending signoff/pending
	tests/check_slack.sh

# Equivalence of a stage's netlist with the RTL, the routed one by default,
# and the same check on a copy with one gate changed, which must find it
EQUIV_STAGE ?= route
EQUIV_DIR ?= build/equiv

.PHONY: equiv equiv-netlist equiv-broken equiv-broken-gate
equiv: $(OUT)/$(EQUIV_STAGE).stamp
	$(call stage_netlist_command,$(EQUIV_STAGE),$(EQUIV_DIR)/$(EQUIV_STAGE).v)
	$(MAKE) --no-print-directory equiv-netlist NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE).v CHECK_DIR=$(EQUIV_DIR)/$(EQUIV_STAGE)

equiv-netlist:
	$(call equiv_command,$(NETLIST),$(CHECK_DIR))

equiv-broken:
	tests/equiv_broken.sh $(EQUIV_DIR)/$(EQUIV_STAGE).v build/equiv_broken port

# The first AND gate changed to an OR. The check ends undecided on it (no
# relation between the registers found), which fails this case.
equiv-broken-gate:
	tests/equiv_broken.sh $(EQUIV_DIR)/$(EQUIV_STAGE).v build/equiv_broken_gate gate

# Sign-off from a clean checkout: check the work tree, rebuild every stage
# to GDS, run the sign-off command on both configurations and then the
# project's own checks. Every step runs, whatever failed before it, and a
# summary line per step ends the run. The steps after the rebuild take the
# layout as it stands, so that a failed stage is not run again. The
# worst-offset run needs only the layout and about 4 GB, so it runs beside
# the shift run and its step waits for it.
SIGNOFF_STEPS := checkout rebuild signoff signoff-shift signoff-offset views check-lef check-lef-cases check-gds \
  check-gds-cases check-timing-model check-timing-model-broken check-mode-sdc check-mode-sdc-cases ir-report-cases check-slack scan-description-cases \
  scan-decode scan-decode-cases scan-sim scan-sim-bad-description scan-report floorplan-check cell-classes cell-classes-cases hold-cells \
  hold-cells-cases sim-four-state sim-depths ready-threshold-cases reset-phase-cases idle-field-case depth-capacity equiv
SIGNOFF_LOGS := build/signoff/steps
SHIFT_CONFIG := signoff/treehopper_sq_shift.toml
OFFSET_CONFIG := signoff/treehopper_sq_offset.toml
STAGES := synth floorplan pdn place cts route eco final
KEEP_LAYOUT := $(foreach stage,$(STAGES),-o $(OUT)/$(stage).stamp)
KEEP_VIEWS := $(KEEP_LAYOUT) -o $(OUT)/views.stamp
SIGNOFF_IR_RUNS := workload=build/signoff/treehopper_sq shift=build/signoff/treehopper_sq-shift

.PHONY: signoff signoff-checkout signoff-rebuild signoff-signoff signoff-signoff-shift signoff-signoff-offset signoff-views
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; summary=""; \
	for step in $(SIGNOFF_STEPS); do \
	  case $$step in \
	    checkout|rebuild|signoff|signoff-shift|signoff-offset|views) target=signoff-$$step; options= ;; \
	    check-slack) target=check-slack; options="SLACK_STAGE=final" ;; \
	    check-*|ir-report-cases) target=$$step; options="$(KEEP_VIEWS) IR_CASE_RUN=build/signoff/treehopper_sq" ;; \
	    equiv) target=equiv; options="$(KEEP_LAYOUT) EQUIV_STAGE=final" ;; \
	    *) target=$$step; options="$(KEEP_LAYOUT)" ;; \
	  esac; \
	  echo "signoff: step $$step, log in $(SIGNOFF_LOGS)/$$step.log"; \
	  start=$$(date +%s); \
	  if [ $$step = signoff-shift ]; then \
	    { $(MAKE) --no-print-directory signoff-signoff-offset; status=$$?; \
	      date +%s > $(SIGNOFF_LOGS)/signoff-offset.end; exit $$status; } > $(SIGNOFF_LOGS)/signoff-offset.log 2>&1 & \
	    offset_pid=$$!; offset_start=$$start; \
	  fi; \
	  if [ $$step = signoff-offset ]; then \
	    if wait $$offset_pid; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    start=$$(( offset_start + $$(date +%s) - $$(cat $(SIGNOFF_LOGS)/signoff-offset.end) )); \
	  elif $(MAKE) --no-print-directory $$options $$target > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  line=$$(printf "signoff: %-16s %-4s %6d s  %s" $$step $$result $$(( $$(date +%s) - start )) \
	    "$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log | tail -1)"); \
	  echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	echo "signoff: summary"; printf "%b" "$$summary" | tee $(SIGNOFF_LOGS)/summary.txt; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	[ $$failed -eq 0 ]

# The hand-off views, with the IR reports of the whole sign-off runs
signoff-views:
	$(MAKE) --no-print-directory $(KEEP_LAYOUT) views IR_RUNS="$(SIGNOFF_IR_RUNS)"

# The release bars on the build as it stands: nothing may be open
.PHONY: release
release:
	@mkdir -p build/signoff
	$(SIGNOFF) --release --out build/signoff/release 2>&1 | tee build/signoff/release.log
	tail -1 build/signoff/release.log | grep -q '^SIGNOFF PASS '

# The build must come from committed files alone
signoff-checkout:
	@changes=$$(git status --porcelain); \
	if [ -n "$$changes" ]; then echo "$$changes"; echo "signoff: the work tree differs from the last commit"; exit 1; fi

signoff-rebuild:
	rm -rf $(OUT)
	$(MAKE) final

# The sign-off command passes a design only on SIGNOFF PASS
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-signoff:
	$(SIGNOFF) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/main.log
	tail -1 build/signoff/main.log | grep -q '^SIGNOFF PASS '

# The shift workload's configuration is signed off whole as well
signoff-signoff-shift:
	@if [ ! -f $(SHIFT_CONFIG) ]; then echo "signoff: $(SHIFT_CONFIG) does not exist"; exit 1; fi
	signoff run $(SHIFT_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/shift.log
	tail -1 build/signoff/shift.log | grep -q '^SIGNOFF PASS '

# IR drop of the workload with the block placed at the worst offset to the
# chip's bump grid. The figure shows what breaking the placement rule costs
# and is not held to the limit, but a run that gives no IR item fails.
signoff-signoff-offset:
	@if [ ! -f $(OFFSET_CONFIG) ]; then echo "signoff: $(OFFSET_CONFIG) does not exist"; exit 1; fi
	signoff run $(OFFSET_CONFIG) --only power,ir --out build/signoff/treehopper_sq-offset > build/signoff/offset.log 2>&1 || true
	cat build/signoff/offset.log
	grep -E '^(PASS|FAIL|OPEN) +ir ' build/signoff/offset.log
	grep -E '^ +(pass|fail) drop/' build/signoff/offset.log

# Hold cells of a built layout, by chain, class, inserting stage and the
# check that needs them. One timing session runs for each constraint set and
# corner, three at a time, on the final database and SPEF of HOLD_BUILD.
HOLD_BUILD ?= $(OUT)
HOLD_DIR ?= build/hold_cells
HOLD_SETS := func capture shift flow flow_twice
HOLD_CHECKS := $(foreach set,$(HOLD_SETS),$(set).slow $(set).fast)
HOLD_STAGES := cts route_global route eco
KIT_LEF = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
HOLD_LEFS = $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef
HOLD_SUMMARY = python3 scripts/hold_cells.py --final-def $(HOLD_BUILD)/final.def \
  $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(HOLD_BUILD)/$(stage).def) \
  $(foreach lef,$(HOLD_LEFS),--lef $(lef))

# The routed stage with the flow SDC gives the slack that the ECO's repair
# found at the ends of its chains.
HOLD_BEFORE_ECO := before_eco.slow before_eco.fast
HOLD_SESSIONS := $(addprefix hold-timing-,$(HOLD_CHECKS) $(HOLD_BEFORE_ECO))

.PHONY: hold-cells hold-cells-cases $(HOLD_SESSIONS)
hold-cells:
	@mkdir -p $(HOLD_DIR)
	$(MAKE) --no-print-directory -k -j3 $(HOLD_SESSIONS)
	$(HOLD_SUMMARY) $(foreach check,$(HOLD_CHECKS),--timing $(check)=$(HOLD_DIR)/$(check).csv) \
	  $(foreach check,$(HOLD_BEFORE_ECO),--before-eco $(check)=$(HOLD_DIR)/$(check).ends.csv) \
	  --chains $(HOLD_DIR)/chains.csv --summary $(HOLD_DIR)/summary.rst

# $(call hold_session,STAGE,CONSTRAINTS,CORNER,TABLE)
hold_session = FLOW_OUT=$(HOLD_BUILD) FLOW_SDC=$(FLOW_SDC) HOLD_STAGE=$(1) HOLD_CONSTRAINTS=$(2) HOLD_CORNER=$(3) \
  HOLD_TABLE=$(HOLD_DIR)/$(4).csv $(call layout_script,scripts/hold_cells.tcl) > $(HOLD_DIR)/$(4).log 2>&1; \
  status=$$?; grep -E '^hold_cells:|ERROR|Error' $(HOLD_DIR)/$(4).log; exit $$status

$(addprefix hold-timing-,$(HOLD_CHECKS)): hold-timing-%:
	$(call hold_session,final,$(basename $*),$(subst .,,$(suffix $*)),$*)

$(addprefix hold-timing-,$(HOLD_BEFORE_ECO)): hold-timing-%:
	$(call hold_session,route,flow,$(subst .,,$(suffix $*)),$*)

# The summary on broken copies of one run's timing tables, which it must fail
hold-cells-cases:
	tests/hold_cells_cases.sh "$(HOLD_SUMMARY)" $(HOLD_DIR) build/hold_cells_cases

# Placed cells of a final DEF by class, and the count's own failing cases
CELL_LEFS = $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef

.PHONY: cell-classes cell-classes-cases
cell-classes:
	python3 scripts/cell_classes.py --def $(OUT)/final.def $(foreach lef,$(CELL_LEFS),--lef $(lef))

cell-classes-cases:
	tests/cell_classes_cases.sh $(CELL_LEFS)
