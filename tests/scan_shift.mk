# Scan shift through every chain of the layout netlists. Included by the
# Makefile after tools/flow.mk; the simulator's command is in tools/scan.mk.

include tools/scan.mk

# Routed netlists under test
SCAN_LEVEL_NETLIST ?= $(BUILD)/level/final/mrl_level.v
SCAN_TOP_NETLIST ?= $(BUILD)/top/final/mrl_top.v
SCAN_LEVEL_WORK ?= $(BUILD)/scansim/level
SCAN_TOP_WORK ?= $(BUILD)/scansim/top

# The kit's RVT models, and its empty modules for taps, fillers and decaps
SCAN_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                    $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
SCAN_SRAM_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv tb/models/mrl_model_stuck.sv
SCAN_TRACE := python3 scripts/scan_shift.py trace --bench tb/scan_shift_tb.sv \
              --cell-models $(SCAN_CELL_MODELS) --sram-models $(SCAN_SRAM_MODELS)

.PHONY: scan-shift-level scan-shift-top test-scan-shift

# The partition alone: six chains
scan-shift-level:
	@mkdir -p $(SCAN_LEVEL_WORK)
	rm -f $(SCAN_LEVEL_WORK)/chains.json
	$(SCAN_TRACE) --top mrl_level --netlist $(SCAN_LEVEL_NETLIST) --chains 6 --work $(SCAN_LEVEL_WORK)
	$(call scan_simulate,$(SCAN_LEVEL_WORK),)
	python3 scripts/scan_shift.py report --work $(SCAN_LEVEL_WORK)

# The top with four copies of the partition: its own eight chains, chain 7
# on ring_clk, and the partitions' 24
scan-shift-top:
	@mkdir -p $(SCAN_TOP_WORK)
	rm -f $(SCAN_TOP_WORK)/chains.json
	$(SCAN_TRACE) --top mrl_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LEVEL_NETLIST) \
	  --chains 32 --clock 7=ring_clk --work $(SCAN_TOP_WORK)
	$(call scan_simulate,$(SCAN_TOP_WORK),SCAN_SHIFT_TOP)
	python3 scripts/scan_shift.py report --work $(SCAN_TOP_WORK)

# The check on bad netlists made from the good ones; each run must fail
test-scan-shift:
	LEVEL_NETLIST=$(SCAN_LEVEL_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) WORK=$(BUILD)/scansim/cases \
	  MAKE_COMMAND="$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	  bash tests/cases/checks/scan_cases.sh
