# Testbench builds and runs with Verilator and Poppy

BENCH_MK := $(lastword $(MAKEFILE_LIST))
BENCH_DIR ?= build/tb
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 10
BENCH_RUNS := workload coherence retry writes config lockstep ecc reset_bus reset_mem reset_both random errors
BENCH_EXTRA_RUNS := snoop_order pair_stale stray_cr read_room write_fair write_rate room_m2 pair_window held_read deep_snoop
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell cat tb/bench.f)
BENCH_BINARY := $(BENCH_DIR)/verilator/tb_autoharp
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_LIBS := -DFUNCTIONAL -DUNIT_DELAY= -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v

bench_args = +test=$(1) $(if $(filter random,$(1)),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD_NS)

# Build the bench once, with the kit's cell models for the clock gates
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_autoharp \
	  -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator -o tb_autoharp $(BENCH_LIBS) $(BENCH_RTL) -f tb/bench.f \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

# Run one test, for example make bench-run-coherence; the simulator's own summary lines start with a dash
bench-run-%: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@echo "bench: $*"
	@./$(BENCH_BINARY) $(call bench_args,$*) > $(BENCH_DIR)/logs/$*.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/logs/$*.log | tail -1 | grep -q '^BENCH PASS$$' && echo "  pass" || (grep -m 5 ERROR $(BENCH_DIR)/logs/$*.log; echo "  FAIL"; exit 1)

# Runs in turn, timed
define run_each
	@fails=0; for run in $(1); do \
	  start=$$(date +%s.%N); \
	  $(MAKE) --no-print-directory -f $(BENCH_MK) bench-run-$$run || fails=$$((fails + 1)); \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "  %.1f s\n", end - start }'; \
	done; test $$fails -eq 0
endef

bench: $(BENCH_BINARY)
	$(call run_each,$(BENCH_RUNS))

# The directed runs beyond the twelve of design.json, which the sign-off runs as an extra bench
bench-extra: $(BENCH_BINARY)
	$(call run_each,$(BENCH_EXTRA_RUNS))

# The same test in the four-state simulator, for example make bench-sim-ecc
bench-sim-%:
	@mkdir -p $(BENCH_DIR)/logs
	poppy sim $(BENCH_LIBS) $(BENCH_RTL) -f tb/bench.f --top tb_autoharp --seed $(BENCH_SEED) $(call bench_args,$*) > $(BENCH_DIR)/logs/$*.sim.log 2>&1; \
	  tail -1 $(BENCH_DIR)/logs/$*.sim.log

.PHONY: bench bench-build bench-extra
