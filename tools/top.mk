# Layout stages of the top through the flow scripts, with the router's own
# binary: $(call layout_top,WORK_DIR,SDC,TARGETS), with the settings in TOP_CONFIG
define layout_top
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  WORK_HOME=$(abspath $1) FLOW_HOME=$(FLOW_HOME) \
	  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_THREADS) \
	  TOP_FLOW=$(CURDIR)/flow/top COMMON_FLOW=$(CURDIR)/flow/common \
	  LEVEL_LEF=$(abspath $(LEVEL_LEF)) LEVEL_LIB=$(abspath $(LEVEL_LIB)) \
	  LEVEL_LIB_FAST=$(abspath $(LEVEL_LIB_FAST)) LEVEL_GDS=$(abspath $(LEVEL_GDS)) \
	  SDC_FILE=$(abspath $2) REPAIR_SDC=$(abspath $2) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  SKIP_REPORT_METRICS=1 \
	  $3
endef

# A script of our own on a saved stage of the top:
# $(call layout_script_top,SCRIPT,LOG,VARIABLES)
define layout_script_top
	$3 PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(TOP_THREADS) -exit $1 > $2 2>&1 \
	  || { tail -20 $2; exit 1; }
endef
