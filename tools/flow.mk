# Tool commands of the Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,RVT LVT SLVT,\
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and SDF and ICG cells come only from the
# scan swap and the RTL.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,FILE_LIST,PARAMETERS,BLACK_BOXES,KEPT_MODULES)
define synthesize
	mkdir -p $2
	NUM_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(SRAM_LIBS)" SYNTH_BLACKBOX="$6" SYNTH_KEEP="$7" \
	  gatesyn --run-record $2/run.json tools/synth.tcl $1 $2 $3 $4 $5 > $2/synth.log 2>&1 \
	  || { tail -20 $2/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|SDC-002|OUT-012' $2/synth.log > $2/summary.txt || true
	cat $2/summary.txt
endef

# Layout stages of the flow scripts, with the configuration in FLOW_DIR:
# $(call layout,FLOW_DIR,WORK_DIR,SDC,TARGETS[,CONFIG]), where CONFIG defaults to
# FLOW_DIR/config.mk
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(or $5,$1/config.mk)) DESIGN_FLOW=$(abspath $1) \
	  COMMON_FLOW=$(CURDIR)/flow/common \
	  WORK_HOME=$(abspath $2) FLOW_HOME=$(FLOW_HOME) \
	  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
	  SDC_FILE=$(abspath $3) REPAIR_SDC=$(abspath $3) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  SKIP_REPORT_METRICS=1 \
	  $4
endef

# A script of our own on a saved stage: $(call layout_script,SCRIPT,LOG,VARIABLES)
define layout_script
	$3 PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(THREADS) -exit $1 > $2 2>&1 \
	  || { tail -20 $2; exit 1; }
endef

# The same, giving the tool's exit status, for a run that must fail:
# $(call layout_script_status,SCRIPT,LOG,VARIABLES)
define layout_script_status
	$3 PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(THREADS) -exit $1 > $2 2>&1
endef

# Constraint faults in a check log: a name that matches nothing, or an
# unconstrained endpoint
define check_constraint_log
	if grep -E 'not found|names nothing|keeps nothing|matches nothing|unconstrained endpoints' $1; then \
	  echo "constraint check failed: see $1"; exit 1; fi
endef

# Equivalence of a layout netlist with the RTL:
# $(call prove,WORK_DIR,NETLIST,FILE_LIST,STAGES)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one level below.
define prove
	rm -rf $1/in && mkdir -p $1/in
	cp $2 $1/in/netlist.v
	cp -r $4 $1/in/stages
	gatesyn ref --top mrl_level $(foreach lib,$(SS_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $1/in/reference.found -o $1/in/reference.v \
	  $$(cat $3) > $1/reference.log 2>&1 || { tail -20 $1/reference.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: mrl_level" \
	  "verilog_design2_top: mrl_level" \
	  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SS_LIBS) $(SRAM_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $1/job.yaml
	cd $$(realpath $1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0 || { echo "equivalence not proved (exit $$status)"; exit 1; }
endef

empty :=
space := $(empty) $(empty)
comma := ,

# Every tool that the Makefile calls through this file
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# One run of the testbench in the simulator, in four states:
# $(call simulate,FILE_LIST,WORK_DIR,PLUSARGS,LOG)
define simulate
	poppy sim -f $1 --top mrl_tb --seed 1 --timescale 1ns/1ps --build-threads $(THREADS) \
	  --cache $2/cache $3 > $4 2>&1
endef

# A bench of its own: $(call simulate_bench,FILE_LIST,TOP,WORK_DIR,PLUSARGS,LOG)
define simulate_bench
	poppy sim -f $1 --top $2 --seed 1 --timescale 1ns/1ps --build-threads $(THREADS) \
	  --cache $3/cache $4 > $5 2>&1
endef
