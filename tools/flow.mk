# Tool commands of the flow stages

# Synthesis
synth_command = gatesyn tools/synth.tcl $(SETTINGS) $(OUT) $(FLOW_SDC) "$(PARAMETERS)" $(RTL)

# Floorplan, power grid and placement
layout_command = FLOW_OUT=$(OUT) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=tools/layout_hooks.tcl FLOW_NETLIST=$(OUT)/synth.v laypnr -exit flow/treehopper_sq/$(1).tcl

# Tool versions, for the run logs
tool_versions = gatesyn --version; laypnr --version

# Timing of a saved stage in one mode, with the mode's constraints
mode_report_command = FLOW_OUT=$(OUT) FLOW_SDC=$(FLOW_SDC) FLOW_STAGE=$(1) FLOW_MODE=$(2) laypnr -exit flow/treehopper_sq/report.tcl

# Hand-off views: the SDC and LEF abstract, then one timing model a corner
view_command = FLOW_OUT=$(OUT) FLOW_SDC=$(FLOW_SDC) FLOW_VIEW=$(1) laypnr -exit flow/treehopper_sq/views.tcl

# Any other script of the layout tool, such as a check of the views
layout_script = laypnr -exit $(1)
