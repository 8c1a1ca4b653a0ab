# Tool commands of the project's own checks

CHECK_THREADS := 4
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_TYPICAL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# Place and route sessions of the checks, which read the settings from the environment
CHECK_SESSION = env CHECK_THREADS=$(CHECK_THREADS) laypnr -exit

# Netlist of a layout: layout, netlist
layout_netlist = CHECK_LAYOUT=$(1) CHECK_NETLIST=$(2) $(CHECK_SESSION) scripts/write_netlist.tcl

# Cell models from Liberty: output file
# The kit's Verilog models build registers from primitives, which race behind clock gates in a zero-delay shift and
# shortened every chain by 20 to 90 flops; the models from Liberty update registers as nonblocking assignments.
cell_models = yosys -q -p "read_liberty -ignore_miss_func $(KIT_TYPICAL); write_verilog -noattr $(1)"

# Shift bench on a gate netlist with those models: bench folder, netlist
scan_build = verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module scan_bench --Mdir $(1)/build -o scan_bench \
  $(1)/cells.v $(1)/extra_cells.v $(CHECK_SRAM_MODELS) $(1)/scan_bench.sv $(2)
scan_run = $(1)/build/scan_bench +verilator+rand+reset+2 +verilator+seed+1

# Port list of the RTL top: output file
port_list = yosys -q -p "read_verilog -lib $(KIT_VERILOG)/sky130_fd_sc_hd__blackbox.v $(CHECK_SRAM_MODELS); \
  read_slang --top $(CHECK_TOP) $(RTL_FILES); tee -q -o $(1) portlist $(CHECK_TOP)"

# Four-state run of the RTL top under a bench: bench file
four_state_run = poppy sim --threads $(CHECK_THREADS) --top x_bench --seed 1 \
  -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
  $(RTL_FILES) $(CHECK_SRAM_MODELS) $(1)

# Clock-tree sessions, one for each mode and corner: layout, output folder, constraints folder
define clock_sessions
	@mkdir -p $(2)
	@fails=0; for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do for mode in func shift; do \
	  echo "check_clock: $$mode at $$corner"; \
	  CHECK_LAYOUT=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(2) CHECK_CONSTRAINTS=$(3) $(CHECK_SESSION) scripts/check_clock.tcl \
	    > $(2)/$${mode}_$${corner}.log 2>&1 || fails=$$((fails + 1)); \
	  grep -E "^(check_clock|PASS|FAIL)" $(2)/$${mode}_$${corner}.log || tail -5 $(2)/$${mode}_$${corner}.log; \
	done; done; test $$fails -eq 0
endef

# Extraction of a routed layout with the flow's wire values beside it: layout, rules, output folder
rc_extraction = CHECK_LAYOUT=$(1) CHECK_RULES=$(2) CHECK_OUT=$(3) $(CHECK_SESSION) scripts/extract_rc.tcl

# Endpoint slack of each stage's layout: stages, output folder
define slack_sessions
	@mkdir -p $(2)
	@for stage in $(1); do \
	  echo "stage_slack: $$stage"; \
	  CHECK_STAGE=$$stage CHECK_LAYOUT=$(FLOW_DIR)/$$stage.def CHECK_OUT=$(2) $(CHECK_SESSION) scripts/stage_slack.tcl \
	    > $(2)/$$stage.log 2>&1 || { tail -20 $(2)/$$stage.log; exit 1; }; \
	  grep "^endpoint_slack:" $(2)/$$stage.log; \
	done
endef
