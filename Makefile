# Rhyolite-MRL build entry points; tool commands are in tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
LEVEL ?= $(BUILD)/level

include tools/flow.mk
include tools/xsim.mk
include tests/scan_shift.mk

# Partition sources and flow files; each can point at a copy
LEVEL_RTL := rtl/mrl_pkg.sv rtl/mrl_clock_gate.sv rtl/mrl_sram_64x256.sv rtl/mrl_sram_256x64.sv \
             rtl/mrl_bist_engine.sv $(sort $(wildcard rtl/mrl_level_*.sv)) rtl/mrl_level.sv
LEVEL_SDC_DIR ?= constraints/mrl_level
LEVEL_FLOW_SDC = $(LEVEL_SDC_DIR)/flow.sdc
LEVEL_FLOW ?= flow/level
LEVEL_CONFIG ?= $(LEVEL_FLOW)/config.mk
LEVEL_PARAMETERS ?=

# Each SRAM wrapper is kept whole in synthesis, so that every SRAM has its own
# BIST muxes, which the floorplan then holds next to its pins.
SRAM_WRAPPERS := mrl_sram_64x256 mrl_sram_256x64

ORFS_RESULTS = $(LEVEL)/orfs/results/asap7/mrl_level/base
ORFS_REPORTS = $(LEVEL)/orfs/reports/asap7/mrl_level/base

# An error in a stage's log stops the build, since some steps report an
# error and go on: $(call check_logs,LOG_FILES)
define check_logs
	@if grep -H -m 3 -E '^\[ERROR|^Error: ' $1; then echo "errors in the logs above"; exit 1; fi
endef

# Content stamps: $(call stamp,FILE,INPUT_FILES,SETTINGS) rewrites FILE only
# when the hash of the inputs' content and the settings changes. A stage
# depends on its stamp alone, so it runs again when what it reads changes,
# not when a date does. The new hash goes to a file of the shell's own, since
# the release's and the grade's sign-off steps run side by side.
define stamp
	@mkdir -p $(dir $1)
	@new=$1.new.$$$$; { sha256sum $2 | cut -c1-64; echo '$3'; } | sha256sum > $$new; \
	  if cmp -s $$new $1; then rm $$new; else mv $$new $1; echo "$(notdir $1): inputs changed"; fi
endef

.PHONY: FORCE synth-level floorplan-level place-level synth-top equivalence-level ci-flow \
        stash-sweep picture-level check-level
FORCE:

.PRECIOUS: $(LEVEL)/stash/%/inputs.sha

# Synthesis of the partition

synth-level: $(LEVEL)/synth/mrl_level.v

$(LEVEL)/synth/inputs.sha: FORCE
	$(call stamp,$@,$(LEVEL_RTL) $(LEVEL_SDC_DIR)/func.sdc tools/synth.tcl tools/flow.mk,$(LEVEL_PARAMETERS) $(SRAM_WRAPPERS))

$(LEVEL)/synth/mrl_level.v: $(LEVEL)/synth/inputs.sha
	@mkdir -p $(dir $@)
	printf '%s\n' $(LEVEL_RTL) > $(dir $@)files.f
	$(call synthesize,mrl_level,$(dir $@),$(LEVEL_SDC_DIR)/func.sdc,$(dir $@)files.f,$(LEVEL_PARAMETERS),,$(SRAM_WRAPPERS))

# Stash depth study: scratch syntheses, one per depth

STASH_DEPTHS := 4 8 12 16

stash-sweep: $(foreach depth,$(STASH_DEPTHS),$(LEVEL)/stash/$(depth)/mrl_level.v)
	@for depth in $(STASH_DEPTHS); do \
	  printf 'STASH_DEPTH %2s: ' $$depth; grep -o '[0-9]* cells, [0-9]* of them registers' $(LEVEL)/stash/$$depth/synth.log; \
	done

$(LEVEL)/stash/%/inputs.sha: FORCE
	$(call stamp,$@,$(LEVEL_RTL) $(LEVEL_SDC_DIR)/func.sdc tools/synth.tcl tools/flow.mk,STASH_DEPTH=$* $(SRAM_WRAPPERS))

$(LEVEL)/stash/%/mrl_level.v: $(LEVEL)/stash/%/inputs.sha
	printf '%s\n' $(LEVEL_RTL) > $(dir $@)files.f
	$(call synthesize,mrl_level,$(dir $@),$(LEVEL_SDC_DIR)/func.sdc,$(dir $@)files.f,STASH_DEPTH=$*,,$(SRAM_WRAPPERS))

# Floorplan: macros, pins, taps, power grid, scan flop swap

floorplan-level: $(LEVEL)/floorplan/floorplan.def

$(LEVEL)/floorplan/inputs.sha: $(LEVEL)/synth/mrl_level.v FORCE
	$(call stamp,$@,$< $(LEVEL_SDC_DIR)/func.sdc $(LEVEL_FLOW_SDC) tools/flow.mk \
	  $(sort $(wildcard $(LEVEL_FLOW)/*.tcl $(dir $(LEVEL_CONFIG))*.tcl)) $(LEVEL_CONFIG) flow/common/scan_swap.tcl)

$(LEVEL)/floorplan/floorplan.def: $(LEVEL)/floorplan/inputs.sha
	rm -rf $(LEVEL)/orfs && mkdir -p $(ORFS_RESULTS)
	cp $(LEVEL)/synth/mrl_level.v $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(LEVEL_FLOW_SDC))' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call layout,$(LEVEL_FLOW),$(LEVEL)/orfs,$(LEVEL_FLOW_SDC),do-1_synth do-floorplan,$(LEVEL_CONFIG))
	$(call check_logs,$(LEVEL)/orfs/logs/asap7/mrl_level/base/2_*.log)
	$(call layout_script,flow/common/export.tcl,$(dir $@)export.log,EXPORT_ODB=$(ORFS_RESULTS)/2_floorplan.odb EXPORT_DEF=$@)

# Placement: global placement, chains stitched, timing at SS

place-level: $(LEVEL)/place/place.def

$(LEVEL)/place/inputs.sha: $(LEVEL)/floorplan/floorplan.def FORCE
	$(call stamp,$@,$< $(LEVEL)/floorplan/inputs.sha flow/common/scan_stitch.tcl flow/common/place_report.tcl flow/common/export.tcl flow/common/spares.tcl)

$(LEVEL)/place/place.def: $(LEVEL)/place/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout,$(LEVEL_FLOW),$(LEVEL)/orfs,$(LEVEL_FLOW_SDC),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(LEVEL_CONFIG))
	$(call check_logs,$(LEVEL)/orfs/logs/asap7/mrl_level/base/3_*.log)
	$(call layout_script,flow/common/export.tcl,$(dir $@)export.log,\
	  EXPORT_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(dir $@)mrl_level.v EXPORT_PROOF_NETLIST=$(dir $@)mrl_level_proof.v)
	cp $(ORFS_REPORTS)/place_*.rpt $(dir $@)
	cat $(dir $@)place_wns.rpt $(dir $@)place_cells.rpt

picture-level: $(LEVEL)/place/place.png

$(LEVEL)/place/picture.sha: $(LEVEL)/place/place.def FORCE
	$(call stamp,$@,$< flow/common/picture.tcl)

$(LEVEL)/place/place.png: $(LEVEL)/place/picture.sha
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" PICTURE_DEF=$(LEVEL)/place/place.def PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -exit flow/common/picture.tcl > $(dir $@)picture.log 2>&1

# Checks of the placed partition: macros, supply pins, and the constraints of
# every mode

check-level: $(LEVEL)/place/checks.done

$(LEVEL)/place/checks.sha: $(LEVEL)/place/place.def FORCE
	$(call stamp,$@,$< flow/common/check_layout.tcl flow/common/check_constraints.tcl \
	  $(LEVEL_SDC_DIR)/func.sdc $(LEVEL_SDC_DIR)/bist.sdc $(LEVEL_SDC_DIR)/shift.sdc)

$(LEVEL)/place/checks.done: $(LEVEL)/place/checks.sha
	$(call layout_script,flow/common/check_layout.tcl,$(dir $@)check_layout.log,\
	  CHECK_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(SS_LIBS) $(SRAM_LIBS)")
	tail -3 $(dir $@)check_layout.log
	for mode in func bist shift; do \
	  $(call layout_script,flow/common/check_constraints.tcl,$(dir $@)check_$$mode.log,\
	    CHECK_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(SS_LIBS) $(SRAM_LIBS)" CHECK_SDC=$(LEVEL_SDC_DIR)/$$mode.sdc); \
	  $(call check_constraint_log,$(dir $@)check_$$mode.log); \
	done
	touch $@

# Placed timing of each mode at SS, with placement parasitics

.PHONY: timing-level
timing-level: $(LEVEL)/place/timing.done

$(LEVEL)/place/timing.done: $(LEVEL)/place/place.def
	for mode in func bist shift; do \
	  $(call layout_script,flow/common/timing.tcl,$(dir $@)timing_$$mode.log,\
	    TIMING_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb TIMING_LIBS="$(SS_LIBS) $(SRAM_LIBS)" \
	    TIMING_SDC=$(LEVEL_SDC_DIR)/$$mode.sdc TIMING_REPORTS=$(abspath $(dir $@))/timing_$$mode); \
	done
	grep -h '^mode' $(dir $@)timing_*.log
	touch $@

# Equivalence of the placed netlist with the RTL

equivalence-level: $(LEVEL)/equivalence/proved

$(LEVEL)/equivalence/inputs.sha: $(LEVEL)/place/place.def FORCE
	$(call stamp,$@,$(LEVEL)/place/mrl_level_proof.v $(LEVEL_RTL) tools/flow.mk)

$(LEVEL)/equivalence/proved: $(LEVEL)/equivalence/inputs.sha
	printf '%s\n' $(LEVEL_RTL) > $(dir $@)files.f
	$(call prove,$(dir $@),$(LEVEL)/place/mrl_level_proof.v,$(dir $@)files.f,$(LEVEL)/synth/stages)
	touch $@

# Clock tree: repair and detailed placement after global placement, the
# tree, and timing repair against the constraints with the tree built

LEVEL_SDC_VIEWS := $(LEVEL_SDC_DIR)/views.sdc

.PHONY: cts-level grt-level route-level final-level views-level views-level-signoff

cts-level: $(LEVEL)/cts/done

$(LEVEL)/cts/inputs.sha: $(LEVEL)/place/place.def FORCE
	$(call stamp,$@,$< $(LEVEL)/place/inputs.sha flow/common/cts_before.tcl flow/common/cts_after.tcl)

$(LEVEL)/cts/done: $(LEVEL)/cts/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout,$(LEVEL_FLOW),$(LEVEL)/orfs,$(LEVEL_FLOW_SDC),\
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts,$(LEVEL_CONFIG))
	$(call check_logs,$(LEVEL)/orfs/logs/asap7/mrl_level/base/4_*.log)
	cp $(LEVEL)/orfs/logs/asap7/mrl_level/base/4_1_cts.log $(dir $@)
	touch $@

# Global route, with repair on its parasitics

grt-level: $(LEVEL)/grt/done

$(LEVEL)/grt/inputs.sha: $(LEVEL)/cts/done FORCE
	$(call stamp,$@,$(LEVEL)/cts/inputs.sha $(ORFS_RESULTS)/4_cts.odb)

$(LEVEL)/grt/done: $(LEVEL)/grt/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout,$(LEVEL_FLOW),$(LEVEL)/orfs,$(LEVEL_FLOW_SDC),do-5_1_grt,$(LEVEL_CONFIG))
	cp $(LEVEL)/orfs/logs/asap7/mrl_level/base/5_1_grt.log $(ORFS_REPORTS)/congestion.rpt $(dir $@) 2>/dev/null || \
	  cp $(LEVEL)/orfs/logs/asap7/mrl_level/base/5_1_grt.log $(dir $@)
	touch $@

# Detailed route with antenna repair, and fill cells

route-level: $(LEVEL)/route/done

$(LEVEL)/route/inputs.sha: $(LEVEL)/grt/done FORCE
	$(call stamp,$@,$(LEVEL)/grt/inputs.sha $(ORFS_RESULTS)/5_1_grt.odb)

$(LEVEL)/route/done: $(LEVEL)/route/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout,$(LEVEL_FLOW),$(LEVEL)/orfs,$(LEVEL_FLOW_SDC),\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(LEVEL_CONFIG))
	$(call check_logs,$(LEVEL)/orfs/logs/asap7/mrl_level/base/5_*.log)
	cp $(LEVEL)/orfs/logs/asap7/mrl_level/base/5_2_route.log $(dir $@)
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route_routed.odb
	touch $@

# Timing ECO on the routed partition: hold repair on extracted parasitics,
# with the flow's margins, and routing of the nets it changed. It writes the
# routed database that the final stage reads.

ECO_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
eco_margins = SETUP_SLACK_MARGIN=$(shell sed -n 's/^export SETUP_SLACK_MARGIN *= *//p' $1) \
  HOLD_SLACK_MARGIN=$(shell sed -n 's/^export ECO_HOLD_SLACK_MARGIN *= *//p' $1)

.PHONY: eco-level
eco-level: $(LEVEL)/eco/done

$(LEVEL)/eco/inputs.sha: $(LEVEL)/route/done FORCE
	$(call stamp,$@,$(LEVEL)/route/inputs.sha $(ORFS_RESULTS)/5_route_routed.odb flow/common/eco_hold.tcl tools/eco_repair.tcl,$(call eco_margins,$(LEVEL_CONFIG)))

$(LEVEL)/eco/done: $(LEVEL)/eco/inputs.sha
	$(call layout_script,flow/common/eco_hold.tcl,$(dir $@)eco.log,\
	  ECO_IN=$(ORFS_RESULTS)/5_route_routed.odb ECO_OUT=$(ORFS_RESULTS)/5_route.odb ECO_SDC=$(LEVEL_FLOW_SDC) \
	  ECO_SLOW_LIBS="$(SS_LIBS) $(SRAM_LIBS)" ECO_FAST_LIBS="$(FF_LIBS) $(SRAM_LIBS)" ECO_RULES=$(ECO_RULES) \
	  ECO_DONT_USE="$(LAYOUT_DONT_USE)" ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M6 ECO_REPAIR=tools/eco_repair.tcl \
	  $(call eco_margins,$(LEVEL_CONFIG)) ECO_REPORTS=$(abspath $(dir $@)))
	$(call check_logs,$(dir $@)eco.log)
	grep -h 'FLW-097' $(dir $@)eco.log
	touch $@

# Final report, extraction and GDS; the hand-off files go to final/, the GDS
# written again without dates so that the same layout gives the same bytes

final-level: $(LEVEL)/final/mrl_level.def

$(LEVEL)/final/inputs.sha: $(LEVEL)/eco/done FORCE
	$(call stamp,$@,$(LEVEL)/eco/inputs.sha $(ORFS_RESULTS)/5_route.odb flow/common/export.tcl scripts/gds_no_date.py)

$(LEVEL)/final/mrl_level.def: $(LEVEL)/final/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout,$(LEVEL_FLOW),$(LEVEL)/orfs,$(LEVEL_FLOW_SDC),do-finish do-gds,$(LEVEL_CONFIG))
	$(call layout_script,flow/common/export.tcl,$(dir $@)export.log,\
	  EXPORT_ODB=$(ORFS_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(dir $@)mrl_level.v \
	  EXPORT_PROOF_NETLIST=$(dir $@)mrl_level_proof.v)
	python3 scripts/gds_no_date.py $(ORFS_RESULTS)/6_final.gds $(dir $@)mrl_level.gds
	cp $(ORFS_RESULTS)/6_final.spef $(dir $@)mrl_level.spef
	$(call check_logs,$(LEVEL)/orfs/logs/asap7/mrl_level/base/6_*.log)
	cp $(LEVEL)/orfs/logs/asap7/mrl_level/base/6_report.log $(dir $@)

# Timing views and abstract for the top. Each corner is written in a session
# of its own, since with several corners loaded the fast view takes the slow
# clock-to-output. The views' SDC has no port drive, which the model would
# count into every arc.
#
# The layout views, from the flow's extraction and without derate, are the
# ones the top's layout was built on, and stay so that it rebuilds the same.
# The sign-off views, on which the top's sign-off times the four copies,
# come from the parasitics of the partition's sign-off run on this layout,
# and carry the derate in their setup and hold arcs. The model writer leaves
# the clock-to-output arcs without derate, and the top's constraints derate
# those themselves.

views-level: $(foreach corner,SS TT FF,$(LEVEL)/final/layout/mrl_level_$(corner).lib)

$(LEVEL)/final/layout/mrl_level_%.lib: $(LEVEL)/final/mrl_level.def $(LEVEL_SDC_VIEWS) flow/common/views.tcl
	@mkdir -p $(dir $@)
	$(call layout_script,flow/common/views.tcl,$(dir $@)views_$*.log,\
	  VIEW_ODB=$(ORFS_RESULTS)/6_final.odb VIEW_LIBS="$($*_LIBS) $(SRAM_LIBS)" VIEW_SDC=$(LEVEL_SDC_VIEWS) \
	  VIEW_SPEF=$(LEVEL)/final/mrl_level.spef VIEW_CORNER=$* VIEW_CELL=mrl_level VIEW_LIB=$@ \
	  $(if $(filter SS,$*),VIEW_LEF=$(LEVEL)/final/mrl_level.lef))

$(LEVEL)/final/mrl_level.lef: $(LEVEL)/final/layout/mrl_level_SS.lib

LEVEL_SIGNOFF ?= $(BUILD)/signoff/mrl_level

views-level-signoff: $(foreach corner,SS TT FF,$(LEVEL)/final/mrl_level_$(corner).lib)

$(LEVEL)/final/mrl_level_%.lib: $(LEVEL)/final/mrl_level.def $(LEVEL_SDC_VIEWS) $(LEVEL_SDC_DIR)/derate.sdc \
                                flow/common/views.tcl $(LEVEL_SIGNOFF)/parasitics/%.spef scripts/check_signoff_layout.py
	python3 scripts/check_signoff_layout.py $(LEVEL_SIGNOFF)/report.json $(LEVEL)/final/mrl_level.def
	$(call layout_script,flow/common/views.tcl,$(dir $@)views_$*.log,\
	  VIEW_ODB=$(ORFS_RESULTS)/6_final.odb VIEW_LIBS="$($*_LIBS) $(SRAM_LIBS)" \
	  VIEW_SDC="$(LEVEL_SDC_VIEWS) $(LEVEL_SDC_DIR)/derate.sdc" VIEW_SPEF=$(LEVEL_SIGNOFF)/parasitics/$*.spef \
	  VIEW_CORNER=$* VIEW_CELL=mrl_level VIEW_LIB=$@)

# Continuous integration: the partition through global placement, its
# checks, and the proof of that netlist

ci-flow: check-level equivalence-level
	@echo "ci-flow passed"

# Synthesis of the top, with the partition as a black box and the spine's
# SRAM wrappers kept whole

TOP_RTL := rtl/mrl_pkg.sv $(filter-out rtl/mrl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/mrl_top/func.sdc

synth-top: $(BUILD)/synth_top/mrl_top.v

$(BUILD)/synth_top/inputs.sha: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk)

$(BUILD)/synth_top/mrl_top.v: $(BUILD)/synth_top/inputs.sha
	@mkdir -p $(dir $@)
	printf '%s\n' $(TOP_RTL) > $(dir $@)files.f
	$(call synthesize,mrl_top,$(dir $@),$(TOP_SDC),$(dir $@)files.f,,mrl_level,mrl_sram_256x64)

-include flow/top/top.mk
include flow/handoff.mk
include flow/eco/eco.mk
include flow/grade/grade.mk
include flow/entry/entry.mk
include flow/reset/reset.mk
include tests/core_reset.mk
include flow/common/clock_entry.mk

# Pictures of the routed levels

.PHONY: pictures-routed
pictures-routed: $(LEVEL)/final/mrl_level.png $(TOP)/final/mrl_top.png

$(LEVEL)/final/mrl_level.png: $(LEVEL)/final/mrl_level.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -exit flow/common/picture.tcl > $(dir $@)picture.log 2>&1

$(TOP)/final/mrl_top.png: $(TOP)/final/mrl_top.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(LEVEL_LEF)" PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -exit flow/common/picture.tcl > $(dir $@)picture.log 2>&1

# Flat timing of the top with the four partition copies in place, from the
# netlists and parasitics that the sign-off runs of both levels extracted,
# in every mode at SS and FF

FLAT := $(BUILD)/flat
FLAT_TOP ?= $(BUILD)/signoff/mrl_top
FLAT_LEVEL ?= $(BUILD)/signoff/mrl_level
FLAT_SDC_DIR ?= constraints/mrl_top

FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= SS FF

.PHONY: flat-timing

# Each mode and corner must meet setup and hold
flat-timing:
	@mkdir -p $(FLAT)
	rm -f $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt))
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    $(call layout_script,flow/common/flat_timing.tcl,$(FLAT)/$${mode}_$$corner.log,\
	      FLAT_LIBS="$$(if [ $$corner = SS ]; then echo $(SS_LIBS); else echo $(FF_LIBS); fi) $(SRAM_LIBS)" \
	      FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_LEVEL_NETLIST=$(FLAT_LEVEL)/layout/final.v \
	      FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$$corner.spef FLAT_LEVEL_SPEF=$(FLAT_LEVEL)/parasitics/$$corner.spef \
	      FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_REPORT=$(abspath $(FLAT))/$${mode}_$$corner); \
	  done; \
	done
	python3 scripts/check_flat_slack.py $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt))

# The flat timing check on a bad input: a partition SPEF cut down to its
# first net must fail the check of annotated nets.

.PHONY: test-flat-timing
test-flat-timing:
	@mkdir -p $(FLAT)/bad
	awk 'BEGIN { nets = 0 } /^\*D_NET/ { nets++ } nets <= 1 { print } /^\*END/ && nets == 1 { exit }' \
	  $(FLAT_LEVEL)/parasitics/SS.spef > $(FLAT)/bad/level_one_net.spef
	if $(call layout_script_status,flow/common/flat_timing.tcl,$(FLAT)/bad/func_SS.log,\
	    FLAT_LIBS="$(SS_LIBS) $(SRAM_LIBS)" \
	    FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_LEVEL_NETLIST=$(FLAT_LEVEL)/layout/final.v \
	    FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/SS.spef FLAT_LEVEL_SPEF=$(FLAT)/bad/level_one_net.spef \
	    FLAT_SDC=constraints/mrl_top/func.sdc FLAT_MODE=func FLAT_CORNER=SS \
	    FLAT_REPORT=$(abspath $(FLAT))/bad/func_SS); then \
	  echo "NOT CAUGHT: flat timing passed with one partition net annotated"; exit 1; fi
	grep -q 'loaded nets without parasitics' $(FLAT)/bad/func_SS.log
	@echo "ok: flat timing fails on a partition SPEF without its nets"
	mkdir -p $(FLAT)/bad/sdc
	sed 's/^create_clock -name clk -period [0-9]*/create_clock -name clk -period 400/' $(FLAT_SDC_DIR)/func.sdc > $(FLAT)/bad/sdc/func.sdc
	sed 's/^set_clock_uncertainty -hold [0-9]*/set_clock_uncertainty -hold 400/' $(FLAT_SDC_DIR)/bist.sdc > $(FLAT)/bad/sdc/bist.sdc
	! cmp -s $(FLAT_SDC_DIR)/func.sdc $(FLAT)/bad/sdc/func.sdc && ! cmp -s $(FLAT_SDC_DIR)/bist.sdc $(FLAT)/bad/sdc/bist.sdc
	if $(MAKE) --no-print-directory flat-timing FLAT=$(FLAT)/bad/setup FLAT_SDC_DIR=$(FLAT)/bad/sdc \
	    FLAT_MODES=func FLAT_CORNERS=SS > $(FLAT)/bad/setup.log 2>&1; then \
	  echo "NOT CAUGHT: flat timing passed with the core clock at 400 ps"; exit 1; fi
	grep 'FAIL flat func SS: negative setup slack' $(FLAT)/bad/setup.log
	if $(MAKE) --no-print-directory flat-timing FLAT=$(FLAT)/bad/hold FLAT_SDC_DIR=$(FLAT)/bad/sdc \
	    FLAT_MODES=bist FLAT_CORNERS=FF > $(FLAT)/bad/hold.log 2>&1; then \
	  echo "NOT CAUGHT: flat timing passed with 400 ps of hold uncertainty"; exit 1; fi
	grep 'FAIL flat bist FF: negative hold slack' $(FLAT)/bad/hold.log
	@echo "ok: flat timing fails on a negative setup slack and on a negative hold slack"

# scan_en in shift mode at SS and FF: on the partition alone and flat with
# the partitions in place, every SE pin timed from the port and met

SCAN_ENABLE = $(BUILD)/scan_enable
SCAN_ENABLE_CORNERS := SS FF

.PHONY: scan-enable test-scan-enable

# $(call scan_enable,NAME,CORNER,NETLISTS,TOP,SPEF,SDC[,PARTITION_SPEF])
define scan_enable
	$(call layout_script,flow/common/scan_enable.tcl,$(SCAN_ENABLE)/$(strip $1)_$(strip $2).log,\
	  SCAN_LIBS="$($(strip $2)_LIBS) $(SRAM_LIBS)" SCAN_NETLISTS="$(strip $3)" SCAN_TOP=$(strip $4) \
	  SCAN_SPEF=$(strip $5) SCAN_SDC=$(strip $6) $(if $(strip $7),SCAN_LEVEL_SPEF=$(strip $7)) SCAN_CORNER=$(strip $2) \
	  SCAN_REPORT=$(abspath $(SCAN_ENABLE))/$(strip $1)_$(strip $2))
endef

scan-enable:
	@mkdir -p $(SCAN_ENABLE)
	$(foreach corner,$(SCAN_ENABLE_CORNERS),\
	  $(call scan_enable,level,$(corner),$(FLAT_LEVEL)/layout/final.v,mrl_level,$(FLAT_LEVEL)/parasitics/$(corner).spef,\
	    $(SCAN_LEVEL_SDC)) && \
	  $(call scan_enable,flat,$(corner),$(FLAT_LEVEL)/layout/final.v $(FLAT_TOP)/layout/final.v,mrl_top,\
	    $(FLAT_TOP)/parasitics/$(corner).spef,$(FLAT_SDC_DIR)/shift.sdc,$(FLAT_LEVEL)/parasitics/$(corner).spef) && ) true
	cat $(foreach corner,$(SCAN_ENABLE_CORNERS),$(SCAN_ENABLE)/level_$(corner).txt $(SCAN_ENABLE)/flat_$(corner).txt)

SCAN_LEVEL_SDC ?= constraints/mrl_level/shift.sdc

# The check on a bad input: shift constraints that hold scan_en at 1 leave
# every SE pin untimed
test-scan-enable:
	@mkdir -p $(SCAN_ENABLE)/bad
	sed 's/^set_driving_cell /set_case_analysis 1 [get_ports scan_en]\nset_driving_cell /' $(SCAN_LEVEL_SDC) > $(SCAN_ENABLE)/bad/shift.sdc
	grep -q 'set_case_analysis 1 \[get_ports scan_en\]' $(SCAN_ENABLE)/bad/shift.sdc
	if $(call layout_script_status,flow/common/scan_enable.tcl,$(SCAN_ENABLE)/bad/level_SS.log,\
	    SCAN_LIBS="$(SS_LIBS) $(SRAM_LIBS)" SCAN_NETLISTS=$(FLAT_LEVEL)/layout/final.v SCAN_TOP=mrl_level \
	    SCAN_SPEF=$(FLAT_LEVEL)/parasitics/SS.spef SCAN_SDC=$(SCAN_ENABLE)/bad/shift.sdc SCAN_CORNER=SS \
	    SCAN_REPORT=$(abspath $(SCAN_ENABLE))/bad/level_SS); then \
	  echo "NOT CAUGHT: scan_en held at 1 passed"; exit 1; fi
	grep 'scan_en shift SS: setup no path' $(SCAN_ENABLE)/bad/level_SS.log
	@echo "ok: the scan_en check fails when scan_en is held at 1"

# Static IR drop per rail, the top's and a partition's added

.PHONY: ir-sum
ir-sum:
	python3 scripts/ir_sum.py $(BUILD)/signoff/mrl_top/report.json $(BUILD)/signoff/mrl_level/report.json

# Sign-off from a clean checkout: each level to GDS with its whole run of the
# sign-off command, partition first, then the top of release 1.0.1, its ECO
# of release 1.1, release 1.3's top with the clock entry buffers (the last
# two judged side by side) and the top with the core reset hold, then the
# project's own checks of the routed designs. The speed grade of release 1.2 (flow/grade/grade.mk) and its top
# with the entry buffers run the same way beside it, each with its own log.
# Every step runs; the target fails if any of them failed.

SIGNOFF_STEPS := views-level signoff-level views-level-signoff final-top signoff-top final-eco entry-final-entry \
                 final-reset signoff-eco-entry signoff-reset scan-shift-level scan-shift-top scan-shift-eco \
                 scan-shift-entry scan-shift-reset reset-x reset-x-eco reset-x-reset flat-timing flat-timing-eco \
                 flat-timing-entry flat-timing-reset scan-enable-reset test-flat-timing test-scan-enable test-reset-cone \
                 ir-sum ir-sum-eco ir-sum-entry ir-sum-reset check-targets-eco check-targets-entry check-targets-reset

.PHONY: signoff signoff-steps signoff-level signoff-top
# Each whole run records its figures in runs/signoff.csv; a release run is
# 'make signoff SIGNOFF_RUN=--release', which compares them with the file.
SIGNOFF_RUN ?= --record

signoff-level:
	signoff run signoff/mrl_level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

signoff-top:
	signoff run signoff/mrl_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

# $(MAKE) signoff-steps STEPS="..." runs each step in turn
signoff-steps:
	@failed=""; \
	for step in $(STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi; \
	echo "sign-off steps passed"

signoff: $(ECO_SRC)/done
	@mkdir -p $(BUILD)/logs
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS)" > $(BUILD)/logs/signoff_1_1.log 2>&1 & release=$$!; \
	  $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS_1333)" > $(BUILD)/logs/signoff_1333.log 2>&1 & grade=$$!; \
	  wait $$release; release_status=$$?; wait $$grade; grade_status=$$?; \
	  for log in signoff_1_1 signoff_1333; do \
	    echo "== $$log"; grep -E '^SIGNOFF |^flat |steps (passed|failed)|^(PASS|FAIL|MISS|OPEN)|per rail|passed, [0-9]+ failed' $(BUILD)/logs/$$log.log; \
	  done; \
	  echo "release 1.1: exit $$release_status, grade 1333: exit $$grade_status (logs in $(BUILD)/logs)"; \
	  [ $$release_status -eq 0 ] && [ $$grade_status -eq 0 ]

# Continuous integration, as .ci/run calls it: the specification's checks of
# the RTL and bench at both levels with coverage, the reference model's
# self-tests, the project's own checks on bad inputs, the four-state reset
# check, the partition's flow through global placement with its proof, the
# floorplan and scan targets, and the early constraint check of every level.

SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-mutants ci-model ci-early bench

bench:
	sh tests/run_bench.sh

ci-model:
	python3 -m unittest model.test_mrl_model

# Sign-off runs of the same checks side by side, one per configuration
# (partition, top, and the ECO top where ECO ARGUMENTS are given), each with
# its own folder and log; the step fails if any run fails.
# $(call signoff_pair,NAME,LEVEL ARGUMENTS,TOP ARGUMENTS,ECO ARGUMENTS)
CI_CORES ?= 5
define signoff_pair
	@mkdir -p $(BUILD)/ci
	signoff run signoff/mrl_level.toml $2 --out $(BUILD)/ci/level_$1 -j $(CI_CORES) > $(BUILD)/ci/level_$1.log 2>&1 & level=$$!; \
	  signoff run signoff/mrl_top.toml $3 --out $(BUILD)/ci/top_$1 -j $(CI_CORES) > $(BUILD)/ci/top_$1.log 2>&1 & top=$$!; \
	  eco_status=0; \
	  $(if $4,signoff run signoff/mrl_top_eco.toml $4 --out $(BUILD)/ci/eco_$1 -j $(CI_CORES) > $(BUILD)/ci/eco_$1.log 2>&1 & eco=$$!;) \
	  wait $$level; level_status=$$?; wait $$top; top_status=$$?; \
	  $(if $4,wait $$eco; eco_status=$$?;) \
	  cat $(BUILD)/ci/level_$1.log $(BUILD)/ci/top_$1.log $(if $4,$(BUILD)/ci/eco_$1.log); \
	  echo "level_$1: exit $$level_status, top_$1: exit $$top_status$(if $4,$(comma) eco_$1: exit $$eco_status)"; \
	  [ $$level_status -eq 0 ] && [ $$top_status -eq 0 ] && [ $$eco_status -eq 0 ]
endef

ci-function: eco-src synth-eco
	signoff lock
	$(call signoff_pair,function,--only lock$(comma)design$(comma)bench$(comma)coverage,--only lock$(comma)design$(comma)bench$(comma)coverage,--only lock$(comma)design$(comma)bench$(comma)coverage)

ci-mutants: eco-src synth-eco
	$(call signoff_pair,mutants,--only mutants,--only mutants,--only mutants)

ci-early: $(LEVEL)/place/place.def $(BUILD)/synth_top/mrl_top.v
	$(call signoff_pair,early,--early $(LEVEL)/place/place.def,--early $(BUILD)/synth_top/mrl_top.v)

ci: tools-present ci-model test-checks test-eco-cone bench-core-reset test-core-reset ci-function bench-4state bench-4state-eco reset-x test-reset-x ci-mutants ci-flow check-targets ci-early ci-grade ci-entry
	@echo "ci passed"

# The configurations of the tops of releases 1.3 and 1.4, read without a run
.PHONY: ci-entry
ci-entry:
	signoff validate signoff/mrl_top_entry.toml
	signoff validate signoff/mrl_top_1333_entry.toml
	signoff validate signoff/mrl_top_reset.toml
	signoff validate signoff/mrl_top_1333_reset.toml

# The bench's runs in four states (unknown values kept, where the bench of
# the sign-off command runs in two); each must end on BENCH PASS.

BENCH4 := $(BUILD)/bench4
BENCH4_SOURCES = rtl/mrl_pkg.sv $(filter-out rtl/mrl_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 $(sort $(wildcard tb/models/*.sv)) tb/mrl_tb.sv
BENCH4_DESIGN := designs/mrl_top.json

.PHONY: bench-4state

bench-4state:
	@mkdir -p $(BENCH4)
	printf '%s\n' $(BENCH4_SOURCES) > $(BENCH4)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH4_DESIGN)"))["bench"]["plusargs"]))' > $(BENCH4)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  log=$(BENCH4)/$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/[=,/]/_/g').log; \
	  $(call simulate,$(BENCH4)/files.f,$(BENCH4),$$plusargs +period_ns=0.8,$$log); \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$plusargs"; fi; \
	done < $(BENCH4)/runs.txt; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
