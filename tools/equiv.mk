# Equivalence check commands

# Netlist of a saved stage, without its physical cells
# $(call stage_netlist_command,STAGE,NETLIST)
stage_netlist_command = FLOW_OUT=$(OUT) FLOW_SDC=$(FLOW_SDC) FLOW_STAGE=$(1) NETLIST_FILE=$(2) \
  laypnr -exit tools/stage_netlist.tcl

# Slow-corner cell and macro views, as synthesis reads them
equiv_libraries = $(shell printf 'source $(SETTINGS)\nputs [concat $$slow_libs $$macro_libs]\n' | tclsh)
equiv_empty :=
equiv_list = $(subst $(equiv_empty) ,$(equiv_comma) ,$(strip $(1)))
equiv_comma := ,

# Give up after this many seconds, and count a run that stops so as failed
EQUIV_SECONDS ?= 2400
EQUIV_THREADS ?= 4

# Prove a netlist equal to the RTL, in a folder of its own, and write the
# outcome (equivalent, different or unfinished) to its file result.
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the folder's real path with the inputs in in/.
# The scan chains are held still by scan_en and test_mode at 0, and scan_out
# is taken off both sides, since the RTL ties it to 0.
# An x of the reference must match the netlist whatever value it takes.
# The inner stages of synthesis guide the search.
# $(call equiv_command,NETLIST,FOLDER)
define equiv_command
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equiv: writing the reference from the RTL"
	gatesyn ref --top treehopper_sq $(addprefix --lib ,$(equiv_libraries)) --remove-port scan_out \
	  --findings $(2)/in/ref.findings --threads $(EQUIV_THREADS) -o $(2)/in/ref.v $(RTL) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@echo "equiv: copying the synthesis stages from $(OUT)/synth_stages"
	@if [ ! -d $(OUT)/synth_stages ]; then echo "equiv: no synthesis stages in $(OUT)/synth_stages"; exit 1; fi
	cp -r $(OUT)/synth_stages $(2)/in/stages
	@echo "equiv: taking scan_out off a copy of $(1)"
	sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output\( *\[[0-9]*:[0-9]*\]\) *scan_out;/\1wire\2 scan_out;/' \
	  $(1) > $(2)/in/netlist.v
	@if grep -qE '^ *output.* scan_out;' $(2)/in/netlist.v; then echo "equiv: scan_out is still a port"; exit 1; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: treehopper_sq"; \
	  echo "verilog_design2_top: treehopper_sq"; \
	  echo "liberty_files: [$(call equiv_list,$(equiv_libraries))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, rp_clk, test_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	@echo "equiv: proving, log in $(2)/eqcheck.out"
	@cd $$(readlink -f $(2)) && start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; code=$$?; \
	  case $$code in 0) result=equivalent ;; 1) result=different ;; *) result="unfinished (exit $$code)" ;; esac; \
	  echo "$$result" > result; \
	  grep -h 'Verdict' eqcheck.out | tail -1; \
	  echo "equiv: $$result after $$(( $$(date +%s) - start )) s"; \
	  [ $$code -eq 0 ]
endef
