# Tool commands of the flow stages

# Synthesis
synth_command = gatesyn tools/synth.tcl $(SETTINGS) $(OUT) $(FLOW_SDC) "$(PARAMETERS)" $(RTL)

# Floorplan, power grid and placement
layout_command = FLOW_OUT=$(OUT) FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(OUT)/synth.v laypnr -exit flow/treehopper_sq/$(1).tcl

# Tool versions, for the run logs
tool_versions = gatesyn --version; laypnr --version
