# Release 1.3: a clock entry buffer at each clock pin, as an ECO on the
# routed tops of release 1.1 (the ECO top) and of the 1333 MHz grade.
# Included by the Makefile, after flow/grade/grade.mk. 'make entry-TARGET'
# runs a stage on release 1.1's top, 'make entry-1333-TARGET' on the grade's.

ENTRY_CELL := BUFx8_ASAP7_75t_R
ENTRY_CLOCKS := clk ring_clk
# The plain channels hold no cells but the entry row, which stands within
# the entry buffers' 10 um of the pins on the south edge
ENTRY_FOOT := 10
# The routed top that the buffers go into, and the folder of the result
ENTRY_SOURCE ?= $(ECO_TOP)
ENTRY ?= $(BUILD)/entry
ENTRY_TOP = $(ENTRY)/top
ENTRY_SOURCE_RESULTS = $(ENTRY_SOURCE)/orfs/results/asap7/mrl_top/base
ENTRY_RESULTS = $(ENTRY_TOP)/orfs/results/asap7/mrl_top/base

ENTRY_VARS = ENTRY_SOURCE=$(ECO_TOP) ENTRY=$(BUILD)/entry
ENTRY_1333_VARS = $(GRADE_VARS) ENTRY_SOURCE=$(GRADE_TOP) ENTRY=$(GRADE)/entry

entry-%: $(ECO_SRC)/done FORCE
	$(MAKE) --no-print-directory $* $(ENTRY_VARS)

entry-1333-%: $(ECO_SRC)/done FORCE
	$(MAKE) --no-print-directory $* $(ENTRY_1333_VARS)

.PHONY: eco-entry final-entry

# The buffers, their row and the routing of the pin nets and trunks, on the
# source top's routed database after its ECO stages

eco-entry: $(ENTRY_TOP)/eco/done

$(ENTRY_TOP)/eco/inputs.sha: $(ENTRY_SOURCE)/final/mrl_top.def FORCE
	$(call stamp,$@,$(ENTRY_SOURCE)/final/inputs.sha $(ENTRY_SOURCE_RESULTS)/5_route.odb flow/entry/entry.tcl,$(ENTRY_CELL) $(ENTRY_CLOCKS))

$(ENTRY_TOP)/eco/done: $(ENTRY_TOP)/eco/inputs.sha
	rm -rf $(ENTRY_TOP)/orfs && mkdir -p $(ENTRY_RESULTS)
	cp $(ENTRY_SOURCE_RESULTS)/5_route.sdc $(ENTRY_RESULTS)/
	$(call layout_script_top,flow/entry/entry.tcl,$(dir $@)entry.log,\
	  ENTRY_IN=$(ENTRY_SOURCE_RESULTS)/5_route.odb ENTRY_OUT=$(ENTRY_RESULTS)/5_route.odb ENTRY_SDC=$(TOP_FLOW_SDC) \
	  ENTRY_SLOW_LIBS="$(SS_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB)" \
	  ENTRY_FAST_LIBS="$(FF_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB_FAST)" ENTRY_RULES=$(ECO_RULES) \
	  ENTRY_CELL=$(ENTRY_CELL) ENTRY_CLOCKS="$(ENTRY_CLOCKS)" ENTRY_MIN_LAYER=M2 ENTRY_MAX_LAYER=M7 \
	  ENTRY_REPORTS=$(abspath $(dir $@)))
	$(call check_logs,$(dir $@)entry.log)
	grep -h 'FLW-09[89]' $(dir $@)entry.log
	touch $@

# Final report, extraction and GDS of the new top

final-entry: $(ENTRY_TOP)/final/mrl_top.def

$(ENTRY_TOP)/final/inputs.sha: $(ENTRY_TOP)/eco/done FORCE
	$(call stamp,$@,$(ENTRY_TOP)/eco/inputs.sha $(ENTRY_RESULTS)/5_route.odb $(LEVEL_GDS) flow/common/export.tcl $(TOP_FLOW)/final_rc.tcl scripts/gds_no_date.py)

$(ENTRY_TOP)/final/mrl_top.def: $(ENTRY_TOP)/final/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(ENTRY_TOP)/orfs,$(TOP_FLOW_SDC),do-finish do-gds)
	$(call layout_script_top,flow/common/export.tcl,$(dir $@)export.log,\
	  EXPORT_ODB=$(ENTRY_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(dir $@)mrl_top.v \
	  EXPORT_PROOF_NETLIST=$(dir $@)mrl_top_proof.v)
	python3 scripts/gds_no_date.py $(ENTRY_RESULTS)/6_final.gds $(dir $@)mrl_top.gds
	cp $(ENTRY_RESULTS)/6_final.spef $(dir $@)mrl_top.spef
	$(call check_logs,$(ENTRY_TOP)/orfs/logs/asap7/mrl_top/base/6_*.log)
	cp $(ENTRY_TOP)/orfs/logs/asap7/mrl_top/base/6_report.log $(dir $@)
	python3 scripts/check_clock_entry.py $@ $(TARGET_LEFS) --lef $(LEVEL_LEF) --pins $(ENTRY_CLOCKS)

# Sign-off of both new tops, each by its whole run. In 'make signoff' the
# ECO top and release 1.1's new top are judged side by side.

ENTRY_SIGNOFF := $(BUILD)/signoff/mrl_top-entry
ENTRY_1333_SIGNOFF := $(BUILD)/signoff/mrl_top_1333-entry

.PHONY: signoff-entry signoff-entry-1333 signoff-eco-entry

signoff-entry: $(ECO_SRC)/done $(ECO)/synth_top/mrl_top.v
	signoff run signoff/mrl_top_entry.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

signoff-entry-1333: $(ECO_SRC)/done $(GRADE)/synth_top/mrl_top.v
	signoff run signoff/mrl_top_1333_entry.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

signoff-eco-entry: $(ECO_SRC)/done $(ECO)/synth_top/mrl_top.v
	@mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory signoff-eco > $(BUILD)/logs/signoff_eco.log 2>&1 & eco=$$!; \
	  $(MAKE) --no-print-directory signoff-entry > $(BUILD)/logs/signoff_entry.log 2>&1 & entry=$$!; \
	  wait $$eco; eco_status=$$?; wait $$entry; entry_status=$$?; \
	  cat $(BUILD)/logs/signoff_eco.log $(BUILD)/logs/signoff_entry.log; \
	  echo "signoff-eco: exit $$eco_status, signoff-entry: exit $$entry_status"; \
	  [ $$eco_status -eq 0 ] && [ $$entry_status -eq 0 ]

# The project's own checks on both new tops: scan shift through all 32
# chains, flat timing with the partitions in place, the IR sum per rail, the
# floorplan targets and the entry buffers at the pins

.PHONY: scan-shift-entry scan-shift-entry-1333 flat-timing-entry flat-timing-entry-1333 \
        ir-sum-entry ir-sum-entry-1333 check-targets-entry check-targets-entry-1333

scan-shift-entry:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(BUILD)/entry/top/final/mrl_top.v \
	  SCAN_TOP_WORK=$(BUILD)/entry/scansim/top

scan-shift-entry-1333:
	$(MAKE) --no-print-directory scan-shift-top SCAN_LEVEL_NETLIST=$(GRADE_LEVEL)/final/mrl_level.v \
	  SCAN_TOP_NETLIST=$(GRADE)/entry/top/final/mrl_top.v SCAN_TOP_WORK=$(GRADE)/entry/scansim/top

flat-timing-entry:
	$(MAKE) --no-print-directory flat-timing FLAT=$(BUILD)/entry/flat FLAT_TOP=$(ENTRY_SIGNOFF)

flat-timing-entry-1333:
	$(MAKE) --no-print-directory flat-timing FLAT=$(GRADE)/entry/flat FLAT_TOP=$(ENTRY_1333_SIGNOFF) \
	  FLAT_LEVEL=$(GRADE_LEVEL_SIGNOFF) FLAT_SDC_DIR=constraints/mrl_top_1333

ir-sum-entry:
	python3 scripts/ir_sum.py $(ENTRY_SIGNOFF)/report.json $(BUILD)/signoff/mrl_level/report.json

ir-sum-entry-1333:
	python3 scripts/ir_sum.py $(ENTRY_1333_SIGNOFF)/report.json $(GRADE_LEVEL_SIGNOFF)/report.json

check-targets-entry: $(BUILD)/entry/top/final/mrl_top.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --lef $(LEVEL_LEF) --level top --settings $(TOP_FLOW)/config.mk \
	  --entry-foot $(ENTRY_FOOT)
	$(MAKE) --no-print-directory check-clock-entry CLOCK_ENTRY_DEF=$<

check-targets-entry-1333: $(GRADE)/entry/top/final/mrl_top.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --lef $(GRADE_LEVEL)/final/mrl_level.lef \
	  --level top --settings flow/top_1333/config.mk --entry-foot $(ENTRY_FOOT)
	python3 scripts/check_slvt.py $<
	python3 scripts/check_bist_mux.py $< $(TARGET_LEFS) --lef $(GRADE_LEVEL)/final/mrl_level.lef
	$(MAKE) --no-print-directory check-clock-entry CLOCK_ENTRY_DEF=$< LEVEL_LEF=$(GRADE_LEVEL)/final/mrl_level.lef

# The choice of ENTRY_CELL (plan, section Clock entry buffers), on release
# 1.1's signed-off ECO top at SS, TT and FF, side by side
ENTRY_CANDIDATES := BUFx6f BUFx8 BUFx10 BUFx12f BUFx24

.PHONY: entry-choice
entry-choice:
	@mkdir -p $(BUILD)/entry/choice
	$(foreach corner,SS TT FF,\
	  ( $(call layout_script,flow/entry/choose_cell.tcl,$(BUILD)/entry/choice/choose_$(corner).log,\
	    CHOOSE_LIBS="$($(corner)_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL)/final/mrl_level_$(corner).lib" \
	    CHOOSE_NETLIST=$(ECO_SIGNOFF)/layout/final.v CHOOSE_SPEF=$(ECO_SIGNOFF)/parasitics/$(corner).spef \
	    CHOOSE_SDC=constraints/mrl_top/func.sdc CHOOSE_CORNER=$(corner) CHOOSE_CELLS="$(ENTRY_CANDIDATES)" \
	    CHOOSE_CLOCKS="$(ENTRY_CLOCKS)" CHOOSE_OUT=$(abspath $(BUILD))/entry/choice) ) & ) \
	  wait
	cat $(foreach corner,SS TT FF,$(BUILD)/entry/choice/choice_$(corner).txt)

# The channel check on the new top with a foot of 2 um, below the entry row
# at 2.16 um: the row's cells must then count as cells in a plain channel
.PHONY: test-entry-foot
test-entry-foot: $(BUILD)/entry/top/final/mrl_top.def
	@mkdir -p $(BUILD)/entry/tests
	if python3 scripts/check_channels.py $< $(TARGET_LEFS) --lef $(LEVEL_LEF) --entry-foot 2 \
	    > $(BUILD)/entry/tests/foot_2um.txt; then echo "NOT CAUGHT: the entry row passed a 2 um foot"; exit 1; fi
	grep 'clkbuf_entry_clk .* stands in channel' $(BUILD)/entry/tests/foot_2um.txt
	python3 scripts/check_channels.py $< $(TARGET_LEFS) --lef $(LEVEL_LEF) --entry-foot $(ENTRY_FOOT)
	@echo "ok: the channel check fails on the entry row with a 2 um foot and passes it with $(ENTRY_FOOT) um"

# Picture of the foot of the south channel, with the pin nets and trunks
# selected
.PHONY: picture-entry
picture-entry: $(ENTRY_TOP)/final/mrl_top_entry.png

$(ENTRY_TOP)/final/mrl_top_entry.png: $(ENTRY_TOP)/final/mrl_top.def flow/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(LEVEL_LEF)" PICTURE_DEF=$< \
	  PICTURE_NETS=$(ENTRY_TOP)/eco/nets.txt PICTURE_AREA="144 0 162 14" PICTURE_PNG=$(abspath $@) \
	  openroad -gui -no_splash -exit flow/eco/picture.tcl > $(dir $@)picture_entry.log 2>&1
