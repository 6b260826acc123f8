# Top level: floorplan and placement, and the project's own target checks.
# Included by the Makefile, after tools/flow.mk.

-include tools/top.mk

TOP ?= $(BUILD)/top
TOP_THREADS ?= 4
TOP_FLOW := flow/top
TOP_CONFIG ?= $(TOP_FLOW)/config.mk
TOP_SDC_DIR ?= constraints/mrl_top
TOP_RESULTS = $(TOP)/orfs/results/asap7/mrl_top/base
TOP_REPORTS = $(TOP)/orfs/reports/asap7/mrl_top/base

# The partition's abstract and GDS, and the timing views at the slow and
# fast corners that the layout is built on
LEVEL_LEF ?= $(LEVEL)/final/mrl_level.lef
LEVEL_LIB ?= $(LEVEL)/final/layout/mrl_level_SS.lib
LEVEL_LIB_FAST ?= $(LEVEL)/final/layout/mrl_level_FF.lib
LEVEL_GDS ?= $(LEVEL)/final/mrl_level.gds
TOP_NETLIST ?= $(BUILD)/synth_top/mrl_top.v
TOP_FLOW_SDC := $(TOP_SDC_DIR)/flow.sdc

.PHONY: floorplan-top place-top timing-top check-targets check-targets-top test-checks \
        cts-top grt-top route-top final-top

# Floorplan: partitions, SRAMs, pins, rows, taps, power grid, scan flop swap

floorplan-top: $(TOP)/floorplan/floorplan.def

$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) $(LEVEL_LEF) $(LEVEL_LIB) $(LEVEL_LIB_FAST) FORCE
	$(call stamp,$@,$< $(LEVEL_LEF) $(LEVEL_LIB) $(LEVEL_LIB_FAST) $(TOP_SDC) $(TOP_FLOW_SDC) \
	  $(sort $(wildcard $(TOP_FLOW)/*.tcl $(TOP_FLOW)/*.py $(dir $(TOP_CONFIG))*.tcl)) $(TOP_FLOW)/top.mk $(TOP_CONFIG) flow/common/scan_swap.tcl)

$(TOP)/floorplan/floorplan.def: $(TOP)/floorplan/inputs.sha
	rm -rf $(TOP)/orfs && mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(TOP_FLOW_SDC))' > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout_top,$(TOP)/orfs,$(TOP_FLOW_SDC),do-1_synth do-floorplan)
	$(call check_logs,$(TOP)/orfs/logs/asap7/mrl_top/base/2_*.log)
	$(call layout_script_top,flow/common/export.tcl,$(dir $@)export.log,EXPORT_ODB=$(TOP_RESULTS)/2_floorplan.odb EXPORT_DEF=$@)

# Placement: global placement, BIST muxes at their pins, chains stitched,
# scan_en tree, repair, detailed placement, timing at SS

place-top: $(TOP)/place/place.def

$(TOP)/place/inputs.sha: $(TOP)/floorplan/floorplan.def FORCE
	$(call stamp,$@,$< $(TOP)/floorplan/inputs.sha flow/common/place_report.tcl flow/common/export.tcl flow/common/spares.tcl)

$(TOP)/place/place.def: $(TOP)/place/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(TOP)/orfs,$(TOP_FLOW_SDC),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp)
	$(call check_logs,$(TOP)/orfs/logs/asap7/mrl_top/base/3_*.log)
	$(call layout_script_top,flow/common/export.tcl,$(dir $@)export.log,\
	  EXPORT_ODB=$(TOP_RESULTS)/3_5_place_dp.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(dir $@)mrl_top.v EXPORT_PROOF_NETLIST=$(dir $@)mrl_top_proof.v)
	cp $(TOP_REPORTS)/place_*.rpt $(dir $@)
	cat $(dir $@)place_wns.rpt $(dir $@)place_cells.rpt

# Placed timing of each mode at SS, with placement parasitics

timing-top: $(TOP)/place/timing.done

$(TOP)/place/timing.done: $(TOP)/place/place.def
	for mode in func bist shift; do \
	  $(call layout_script_top,flow/common/timing.tcl,$(dir $@)timing_$$mode.log,\
	    TIMING_ODB=$(TOP_RESULTS)/3_5_place_dp.odb TIMING_LIBS="$(SS_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB)" \
	    TIMING_SDC=$(TOP_SDC_DIR)/$$mode.sdc TIMING_REPORTS=$(abspath $(dir $@))/timing_$$mode); \
	done
	grep -h '^mode' $(dir $@)timing_*.log
	touch $@

# Clock tree, with timing repair against the constraints with the tree built

cts-top: $(TOP)/cts/done

$(TOP)/cts/inputs.sha: $(TOP)/place/place.def FORCE
	$(call stamp,$@,$< $(TOP)/place/inputs.sha flow/common/cts_before.tcl flow/common/cts_after.tcl)

$(TOP)/cts/done: $(TOP)/cts/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(TOP)/orfs,$(TOP_FLOW_SDC),do-3_place do-3_place.sdc do-cts)
	$(call check_logs,$(TOP)/orfs/logs/asap7/mrl_top/base/4_*.log)
	cp $(TOP)/orfs/logs/asap7/mrl_top/base/4_1_cts.log $(dir $@)
	touch $@

# Global route, with repair on its parasitics

grt-top: $(TOP)/grt/done

$(TOP)/grt/inputs.sha: $(TOP)/cts/done FORCE
	$(call stamp,$@,$(TOP)/cts/inputs.sha $(TOP_RESULTS)/4_cts.odb)

$(TOP)/grt/done: $(TOP)/grt/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(TOP)/orfs,$(TOP_FLOW_SDC),do-5_1_grt)
	$(call check_logs,$(TOP)/orfs/logs/asap7/mrl_top/base/5_1*.log)
	cp $(TOP)/orfs/logs/asap7/mrl_top/base/5_1_grt.log $(dir $@)
	touch $@

# Detailed route with antenna repair, and fill cells

route-top: $(TOP)/route/done

$(TOP)/route/inputs.sha: $(TOP)/grt/done FORCE
	$(call stamp,$@,$(TOP)/grt/inputs.sha $(TOP_RESULTS)/5_1_grt.odb)

$(TOP)/route/done: $(TOP)/route/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(TOP)/orfs,$(TOP_FLOW_SDC),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call check_logs,$(TOP)/orfs/logs/asap7/mrl_top/base/5_*.log)
	cp $(TOP)/orfs/logs/asap7/mrl_top/base/5_2_route.log $(dir $@)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	touch $@

# Timing ECO on the routed top, as on the partition, with each corner's
# partition view. TOP_ECO_FILES names the repair step first, then the files
# it reads, which TOP_ECO_VARIABLES passes to it.

TOP_ECO_FILES ?= tools/eco_repair.tcl
TOP_ECO_VARIABLES ?=

.PHONY: eco-top
eco-top: $(TOP)/eco/done

$(TOP)/eco/inputs.sha: $(TOP)/route/done FORCE
	$(call stamp,$@,$(TOP)/route/inputs.sha $(TOP_RESULTS)/5_route_routed.odb flow/common/eco_hold.tcl $(TOP_ECO_FILES),$(call eco_margins,$(TOP_CONFIG)) $(TOP_ECO_VARIABLES))

$(TOP)/eco/done: $(TOP)/eco/inputs.sha
	$(call layout_script_top,flow/common/eco_hold.tcl,$(dir $@)eco.log,\
	  ECO_IN=$(TOP_RESULTS)/5_route_routed.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb ECO_SDC=$(TOP_FLOW_SDC) \
	  ECO_SLOW_LIBS="$(SS_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB)" \
	  ECO_FAST_LIBS="$(FF_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB_FAST)" ECO_RULES=$(ECO_RULES) \
	  ECO_DONT_USE="$(LAYOUT_DONT_USE)" ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M7 ECO_REPAIR=$(firstword $(TOP_ECO_FILES)) $(TOP_ECO_VARIABLES) \
	  $(call eco_margins,$(TOP_CONFIG)) ECO_REPORTS=$(abspath $(dir $@)))
	$(call check_logs,$(dir $@)eco.log)
	grep -h 'FLW-097' $(dir $@)eco.log
	touch $@

# Final report, extraction and GDS with the partitions merged in, written
# again without dates

final-top: $(TOP)/final/mrl_top.def

$(TOP)/final/inputs.sha: $(TOP)/eco/done FORCE
	$(call stamp,$@,$(TOP)/eco/inputs.sha $(TOP_RESULTS)/5_route.odb $(LEVEL_GDS) flow/common/export.tcl $(TOP_FLOW)/final_rc.tcl scripts/gds_no_date.py)

$(TOP)/final/mrl_top.def: $(TOP)/final/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(TOP)/orfs,$(TOP_FLOW_SDC),do-finish do-gds)
	$(call layout_script_top,flow/common/export.tcl,$(dir $@)export.log,\
	  EXPORT_ODB=$(TOP_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(dir $@)mrl_top.v \
	  EXPORT_PROOF_NETLIST=$(dir $@)mrl_top_proof.v)
	python3 scripts/gds_no_date.py $(TOP_RESULTS)/6_final.gds $(dir $@)mrl_top.gds
	cp $(TOP_RESULTS)/6_final.spef $(dir $@)mrl_top.spef
	$(call check_logs,$(TOP)/orfs/logs/asap7/mrl_top/base/6_*.log)
	cp $(TOP)/orfs/logs/asap7/mrl_top/base/6_report.log $(dir $@)

# Floorplan and scan targets of the placed levels. CI places the partition
# only, so check-targets holds that one; check-targets-top holds the top.

TARGET_LEFS = $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef))

check-targets: $(LEVEL)/place/place.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --level partition --settings $(LEVEL_CONFIG)

check-targets-top: $(TOP)/place/place.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --lef $(LEVEL_LEF) --level top --settings $(TOP_CONFIG)

# Each check must fail on its own bad input.

test-checks:
	bash tests/cases/checks/run.sh
