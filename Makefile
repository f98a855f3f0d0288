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
	  { $(4); } 2>&1 | tee -a $(OUT)/$(1).log | awk '/^(synth|flow|floorplan|pdn|place):|ERROR|Error/ { print; fflush() }' && \
	  mv $(OUT)/$(1).sum.new $(OUT)/$(1).sum; \
	fi
	@touch $@
endef

.PHONY: synth floorplan pdn place cts route final floorplan-check checksum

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

cts route final:
	@echo "$@: not written yet"
	@exit 1

# Floorplan targets on the floorplan and the placed design, and the check's
# own test on a layout that breaks them
floorplan-check: $(OUT)/place.stamp
	FLOORPLAN_DEF=$(OUT)/floorplan.def PLACED_DEF=$(OUT)/place.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	tests/check_floorplan.sh

# Scan chains against the placed design, and the report's own failing cases
# Small picture of the placed design for the readme, drawn by
# flow/picture.tcl and scaled down
.PHONY: doc-picture
doc-picture: $(OUT)/place.stamp
	mkdir -p doc/images
	PICTURE_DEF=$(OUT)/place.def PICTURE_PNG=$(OUT)/doc_picture.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(OUT)/doc_picture.png -resize 640x -colors 64 PNG8:doc/images/placed.png

.PHONY: scan-report
scan-report: $(OUT)/place.stamp
	python3 scripts/scan_report.py --chains $(OUT)/scan_chains.json --def $(OUT)/place.def
	scripts/scan_report_cases.sh

# Sign-off checks run by CI: the function group, and the early constraint
# and tap checks on the placed design
SIGNOFF := signoff run signoff/treehopper_sq.toml
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: function early ci
function:
	$(SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/function

early: $(OUT)/place.stamp
	$(SIGNOFF) --early $(OUT)/place.def --out build/signoff/early

ci:
	$(MAKE) -j2 function layout-ci

.PHONY: layout-ci
layout-ci:
	$(MAKE) place
	$(MAKE) floorplan-check
	$(MAKE) scan-report
	$(MAKE) early
