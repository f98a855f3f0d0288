# Testbench runs in Verilator and Poppy

BENCH_DIR ?= build/bench
BENCH_TOP := tb_treehopper_sq
BENCH_FILES := tb/sq_ref_pkg.sv tb/sq_core_pkg.sv tb/tb_treehopper_sq.sv
BENCH_RTL := rtl/sq_pkg.sv $(filter-out rtl/sq_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv))
BENCH_THREADS ?= 4
SEEDS ?= 20
DEPTHS ?= 32 64 72
DEPTH_RUNS ?= test=full test=workload test=random,seed=1 test=random,seed=2

# Kit cells that the RTL instantiates, read where the flow scripts install them
CELL_DIR ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
BENCH_CELLS := $(CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The bench takes its queue depth from the default in the RTL top
BENCH_DEPTH := $(shell sed -n 's/^ *parameter *int *QUEUE_DEPTH *= *\([0-9]*\).*/\1/p' rtl/treehopper_sq.sv)

# The twelve runs of the sign-off bench, with spaces in a run written as commas
BENCH_RUNS := test=workload test=workload_forward test=random,seed=1 test=forward test=violation test=flush \
  test=full test=ssit test=regport test=reset test=drain test=shift

, := ,

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module $(BENCH_TOP)

# $(call bench_build,DIR,DEPTH,RTL FILES)
define bench_build
	@mkdir -p $(1)
	@echo "bench: building $(1) at depth $(2)"
	verilator $(VERILATOR_FLAGS) -Mdir $(1)/obj +define+SQ_TB_QUEUE_DEPTH=$(2) -o tb \
	  $(BENCH_CELLS) $(3) $(BENCH_FILES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(call bench_run,BINARY,LOG DIR,RUNS); a run passes when its last line of its own is BENCH PASS
define bench_run
	@mkdir -p $(2)
	@failed=0; for run in $(3); do \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/[^ ]*/+&/g'); \
	  start=$$(date +%s.%N); \
	  timeout 300 $(1) $$args +period_ns=0.952 > $(2)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/$$run.log; then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  printf "bench: %-24s %s %5.1f s\n" $$run $$result $$seconds; \
	done; exit $$failed
endef

.PHONY: sim-verilator sim-build sim-four-state sim-depths sim-seeds

sim-build:
	$(call bench_build,$(BENCH_DIR)/verilator,$(BENCH_DEPTH),$(BENCH_RTL))

sim-verilator:
	$(call bench_build,$(BENCH_DIR)/verilator,$(BENCH_DEPTH),$(BENCH_RTL))
	$(call bench_run,$(BENCH_DIR)/verilator/obj/tb,$(BENCH_DIR)/verilator/logs,$(BENCH_RUNS))

sim-seeds:
	$(call bench_build,$(BENCH_DIR)/verilator,$(BENCH_DEPTH),$(BENCH_RTL))
	$(call bench_run,$(BENCH_DIR)/verilator/obj/tb,$(BENCH_DIR)/verilator/seeds,$(addprefix test=random$(,)seed=,$(shell seq 1 $(SEEDS))))


# Poppy runs in four states, so outputs that stay unknown after reset fail.
# The reset run then starts once from each random two-state start of the
# block, so that its power-up resets at their minimum lengths clear any state.
RANDOM_STARTS ?= 1 2 3

sim-four-state:
	@mkdir -p $(BENCH_DIR)/poppy/logs
	@printf "%s\n" $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/[^ ]*/+&/g'); \
	  poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed 1 --threads $(BENCH_THREADS) \
	    --cache $(BENCH_DIR)/poppy/cache +define+SQ_TB_QUEUE_DEPTH=$(BENCH_DEPTH) $$args +period_ns=0.952 \
	    > $(BENCH_DIR)/poppy/logs/$$run.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_DIR)/poppy/logs/$$run.log \
	    && ! grep -q "BENCH FAIL" $(BENCH_DIR)/poppy/logs/$$run.log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf "bench: poppy %-24s %s\n" $$run $$result; \
	done; \
	for start in $(RANDOM_STARTS); do \
	  log=$(BENCH_DIR)/poppy/logs/test=reset,random_start=$$start.log; \
	  poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed 1 --threads $(BENCH_THREADS) \
	    --cache $(BENCH_DIR)/poppy/cache +define+SQ_TB_QUEUE_DEPTH=$(BENCH_DEPTH) \
	    --two-state=random:$$start --two-state-module treehopper_sq +test=reset +seed=$$start +period_ns=0.952 \
	    > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  printf "bench: poppy %-24s %s\n" test=reset,random_start=$$start $$result; \
	done; exit $$failed

# Copies of the top with another default depth, since the bench may not override the parameter
sim-depths:
	@for depth in $(DEPTHS); do \
	  mkdir -p $(BENCH_DIR)/depth$$depth; \
	  sed 's/^\( *parameter *int *QUEUE_DEPTH *= *\)[0-9]*/\1'$$depth'/' rtl/treehopper_sq.sv \
	    > $(BENCH_DIR)/depth$$depth/treehopper_sq.sv; \
	  grep -q "QUEUE_DEPTH *= *$$depth" $(BENCH_DIR)/depth$$depth/treehopper_sq.sv \
	    || { echo "bench: no QUEUE_DEPTH default to change in rtl/treehopper_sq.sv"; exit 1; }; \
	done
	@failed=0; for depth in $(DEPTHS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-depth-one DEPTH=$$depth || failed=1; \
	done; exit $$failed

.PHONY: sim-depth-one
sim-depth-one:
	$(call bench_build,$(BENCH_DIR)/depth$(DEPTH),$(DEPTH),$(filter-out rtl/treehopper_sq.sv,$(BENCH_RTL)) $(BENCH_DIR)/depth$(DEPTH)/treehopper_sq.sv)
	$(call bench_run,$(BENCH_DIR)/depth$(DEPTH)/obj/tb,$(BENCH_DIR)/depth$(DEPTH)/logs,$(DEPTH_RUNS))
