# Top level: floorplan and placement, and the project's own target checks.
# Included by the Makefile, after tools/flow.mk.

-include tools/top.mk

TOP := $(BUILD)/top
TOP_THREADS ?= 4
TOP_FLOW := flow/top
TOP_RESULTS = $(TOP)/orfs/results/asap7/mrl_top/base
TOP_REPORTS = $(TOP)/orfs/reports/asap7/mrl_top/base

# The partition's abstract. Until the partition flow writes its own views,
# the top takes an early one made from the partition's placed database.
LEVEL_LEF ?= $(TOP)/level_abstract/mrl_level.lef
LEVEL_LIB ?= $(TOP)/level_abstract/mrl_level.lib
TOP_NETLIST ?= $(BUILD)/synth_top/mrl_top.v

.PHONY: floorplan-top place-top timing-top level-abstract check-targets check-targets-top test-checks

# Early abstract of the partition, at SS, from its global placement

level-abstract: $(TOP)/level_abstract/mrl_level.lef

$(TOP)/level_abstract/mrl_level.lib: $(TOP)/level_abstract/mrl_level.lef

$(TOP)/level_abstract/mrl_level.lef: $(LEVEL)/place/place.def $(TOP_FLOW)/level_abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout_script_top,$(TOP_FLOW)/level_abstract.tcl,$(dir $@)abstract.log,\
	  ABSTRACT_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb ABSTRACT_LIBS="$(SS_LIBS) $(SRAM_LIBS)" \
	  ABSTRACT_SDC=$(LEVEL_SDC_DIR)/func.sdc ABSTRACT_LEF=$@ ABSTRACT_LIB=$(dir $@)mrl_level.lib)

# Floorplan: partitions, SRAMs, pins, rows, taps, power grid, scan flop swap

floorplan-top: $(TOP)/floorplan/floorplan.def

$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) $(LEVEL_LEF) $(LEVEL_LIB) FORCE
	$(call stamp,$@,$< $(LEVEL_LEF) $(LEVEL_LIB) $(TOP_SDC) \
	  $(wildcard $(TOP_FLOW)/*.tcl $(TOP_FLOW)/*.mk $(TOP_FLOW)/*.py) flow/common/scan_swap.tcl)

$(TOP)/floorplan/floorplan.def: $(TOP)/floorplan/inputs.sha
	rm -rf $(TOP)/orfs && mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout_top,$(TOP)/orfs,$(TOP_SDC),do-1_synth do-floorplan)
	$(call layout_script_top,flow/common/export.tcl,$(dir $@)export.log,EXPORT_ODB=$(TOP_RESULTS)/2_floorplan.odb EXPORT_DEF=$@)

# Placement: global placement, BIST muxes at their pins, chains stitched,
# scan_en tree, repair, detailed placement, timing at SS

place-top: $(TOP)/place/place.def

$(TOP)/place/inputs.sha: $(TOP)/floorplan/floorplan.def FORCE
	$(call stamp,$@,$< $(TOP)/floorplan/inputs.sha flow/common/place_report.tcl flow/common/export.tcl)

$(TOP)/place/place.def: $(TOP)/place/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(TOP)/orfs,$(TOP_SDC),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp)
	$(call layout_script_top,flow/common/export.tcl,$(dir $@)export.log,\
	  EXPORT_ODB=$(TOP_RESULTS)/3_5_place_dp.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(dir $@)mrl_top.v)
	cp $(TOP_REPORTS)/place_*.rpt $(dir $@)
	cat $(dir $@)place_wns.rpt $(dir $@)place_cells.rpt

# Placed timing of each mode at SS, with placement parasitics

timing-top: $(TOP)/place/timing.done

$(TOP)/place/timing.done: $(TOP)/place/place.def
	for mode in func bist shift; do \
	  $(call layout_script_top,flow/common/timing.tcl,$(dir $@)timing_$$mode.log,\
	    TIMING_ODB=$(TOP_RESULTS)/3_5_place_dp.odb TIMING_LIBS="$(SS_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB)" \
	    TIMING_SDC=constraints/mrl_top/$$mode.sdc TIMING_REPORTS=$(abspath $(dir $@))/timing_$$mode); \
	done
	grep -h '^mode' $(dir $@)timing_*.log
	touch $@

# Floorplan and scan targets of the placed levels. CI places the partition
# only, so check-targets holds that one; check-targets-top holds the top.

TARGET_LEFS = $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef))

check-targets: $(LEVEL)/place/place.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --level partition --settings $(LEVEL_FLOW)/config.mk

check-targets-top: $(TOP)/place/place.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --lef $(LEVEL_LEF) --level top --settings $(TOP_FLOW)/config.mk

# Each check must fail on its own bad input.

test-checks:
	bash tests/cases/checks/run.sh
