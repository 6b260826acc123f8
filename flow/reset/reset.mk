# Core reset hold: the core's handshakes stay idle while the core's own
# reset level is high. A metal-only ECO on release 1.3's routed tops (release
# 1.1's top and the 1333 MHz grade's, each with its clock entry buffers).
# Included by the Makefile, after flow/entry/entry.mk.
# Each stage has a target for release 1.1's top and one ending in -1333 for
# the grade's.

RESET := $(BUILD)/reset
RESET_SRC := $(RESET)/src
RESET_PATCH := eco/core_reset_rtl.patch
RESET_TOP_RTL = $(patsubst $(ECO_SRC)/%,$(RESET_SRC)/%,$(ECO_TOP_RTL))

.PHONY: reset-src

# The patched copy: the RTL of release 1.1's ECO with the reset patch on top

reset-src: $(RESET_SRC)/done

$(RESET_SRC)/inputs.sha: $(ECO_SRC)/done FORCE
	$(call stamp,$@,$(ECO_SRC)/inputs.sha $(RESET_PATCH))

$(RESET_SRC)/done: $(RESET_SRC)/inputs.sha
	rm -rf $(RESET_SRC)/rtl
	cp -r $(ECO_SRC)/rtl $(RESET_SRC)/
	patch -d $(RESET_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(RESET_PATCH)
	touch $@

# Stages run on either grade: RESET_WORK is the ECO's folder, RESET_SOURCE the
# routed top with the entry buffers, RESET_FROZEN_SYNTH the synthesis of the
# frozen RTL at the same period

RESET_WORK ?= $(RESET)
RESET_SOURCE ?= $(BUILD)/entry/top
RESET_FROZEN_SYNTH ?= $(ECO)/synth_top/mrl_top.v
RESET_1333_VARS = $(GRADE_VARS) ENTRY_SOURCE=$(GRADE_TOP) ENTRY=$(GRADE)/entry \
  RESET_WORK=$(GRADE)/reset RESET_SOURCE=$(GRADE)/entry/top RESET_FROZEN_SYNTH=$(GRADE)/synth_top/mrl_top.v

# Synthesis of the patched RTL, as the frozen top's at the same period. Its
# netlist is the reference of the ECO's proof, and gives the changed cones.

.PHONY: synth-reset synth-reset-1333

synth-reset: $(RESET_WORK)/synth_top/mrl_top.v

synth-reset-1333: $(RESET_SRC)/done
	$(MAKE) --no-print-directory synth-reset $(RESET_1333_VARS)

$(RESET_WORK)/synth_top/inputs.sha: $(RESET_SRC)/done FORCE
	$(call stamp,$@,$(RESET_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk)

$(RESET_WORK)/synth_top/mrl_top.v: $(RESET_WORK)/synth_top/inputs.sha
	@mkdir -p $(dir $@)
	printf '%s\n' $(RESET_TOP_RTL) > $(dir $@)files.f
	$(call synthesize,mrl_top,$(dir $@),$(TOP_SDC),$(dir $@)files.f,,mrl_level,mrl_sram_256x64)

# The changed cones: synthesis of the patched RTL must add the core's reset
# level to the cones of the core's handshake registers alone, or the ECO's
# one rewired net no longer covers the patch

RESET_LEVEL := register u_control.core_reset_level_q$$_SDFFE_PP1P_
RESET_CONES := $(foreach bit,$(shell seq 0 39),u_control.u_regs.u_reply.data_q[$(bit)]$$_DFFE_PP_) \
  u_control.u_regs.u_reply.req_q$$_SDFFE_PP0P_ u_control.u_regs.u_xfer.ack_q$$_SDFFE_PP0P_ \
  u_control.u_regs.u_xfer.armed_q$$_SDFFE_PP0P_ u_control.u_regs.u_xfer.valid_q$$_SDFF_PP0_ \
  $(foreach bit,$(shell seq 0 87),u_control.u_regs.u_xfer.data_q[$(bit)]$$_SDFFE_PP0P_)

.PHONY: reset-cone reset-cone-1333 test-reset-cone

reset-cone: $(RESET_WORK)/cone.txt

reset-cone-1333: $(RESET_SRC)/done
	$(MAKE) --no-print-directory reset-cone $(RESET_1333_VARS)

$(RESET_WORK)/cone.txt: $(RESET_FROZEN_SYNTH) $(RESET_WORK)/synth_top/mrl_top.v scripts/eco_cone_diff.py
	python3 scripts/eco_cone_diff.py $(RESET_FROZEN_SYNTH) $(RESET_WORK)/synth_top/mrl_top.v \
	  $(foreach register,$(RESET_CONES),--expect '$(register)=$(RESET_LEVEL)') > $@.new
	mv $@.new $@
	tail -1 $@

# The cone check on a bad input: a list without the reply's request register
# leaves a changed cone uncovered
test-reset-cone: $(RESET_FROZEN_SYNTH) $(RESET_WORK)/synth_top/mrl_top.v
	if python3 scripts/eco_cone_diff.py $(RESET_FROZEN_SYNTH) $(RESET_WORK)/synth_top/mrl_top.v \
	    $(foreach register,$(filter-out u_control.u_regs.u_reply.req_q%,$(RESET_CONES)),--expect '$(register)=$(RESET_LEVEL)') \
	    > $(RESET_WORK)/cone_bad.txt; then echo "NOT CAUGHT: a changed cone left out"; exit 1; fi
	grep 'u_reply.req_q.* changed, and the patch does not cover it' $(RESET_WORK)/cone_bad.txt
	@echo "ok: the cone check fails on a list without one changed register"

# The ECO stage on the routed top with the entry buffers

RESET_TOP = $(RESET_WORK)/top
RESET_SOURCE_RESULTS = $(RESET_SOURCE)/orfs/results/asap7/mrl_top/base
RESET_RESULTS = $(RESET_TOP)/orfs/results/asap7/mrl_top/base

.PHONY: eco-reset eco-reset-1333 final-reset final-reset-1333

eco-reset: $(RESET_TOP)/eco/done

eco-reset-1333: $(RESET_SRC)/done
	$(MAKE) --no-print-directory eco-reset $(RESET_1333_VARS)

$(RESET_TOP)/eco/inputs.sha: $(RESET_SOURCE)/final/mrl_top.def $(RESET_WORK)/cone.txt FORCE
	$(call stamp,$@,$(RESET_SOURCE)/final/inputs.sha $(RESET_SOURCE_RESULTS)/5_route.odb $(RESET_WORK)/cone.txt flow/reset/core_reset.tcl)

$(RESET_TOP)/eco/done: $(RESET_TOP)/eco/inputs.sha
	rm -rf $(RESET_TOP)/orfs && mkdir -p $(RESET_RESULTS)
	cp $(RESET_SOURCE_RESULTS)/5_route.sdc $(RESET_RESULTS)/
	$(call layout_script_top,flow/reset/core_reset.tcl,$(dir $@)eco.log,\
	  RESET_IN=$(RESET_SOURCE_RESULTS)/5_route.odb RESET_OUT=$(RESET_RESULTS)/5_route.odb RESET_SDC=$(TOP_FLOW_SDC) \
	  RESET_SLOW_LIBS="$(SS_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB)" \
	  RESET_FAST_LIBS="$(FF_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB_FAST)" RESET_RULES=$(ECO_RULES) \
	  RESET_MIN_LAYER=M2 RESET_MAX_LAYER=M7 RESET_REPORTS=$(abspath $(dir $@)))
	$(call check_logs,$(dir $@)eco.log)
	grep -h 'FLW-097[4-9]' $(dir $@)eco.log
	touch $@

# Final report, extraction and GDS of the new top

final-reset: $(RESET_TOP)/final/mrl_top.def

final-reset-1333: $(RESET_SRC)/done
	$(MAKE) --no-print-directory final-reset $(RESET_1333_VARS)

$(RESET_TOP)/final/inputs.sha: $(RESET_TOP)/eco/done FORCE
	$(call stamp,$@,$(RESET_TOP)/eco/inputs.sha $(RESET_RESULTS)/5_route.odb $(LEVEL_GDS) flow/common/export.tcl $(TOP_FLOW)/final_rc.tcl scripts/gds_no_date.py)

$(RESET_TOP)/final/mrl_top.def: $(RESET_TOP)/final/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(RESET_TOP)/orfs,$(TOP_FLOW_SDC),do-finish do-gds)
	$(call layout_script_top,flow/common/export.tcl,$(dir $@)export.log,\
	  EXPORT_ODB=$(RESET_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(dir $@)mrl_top.v \
	  EXPORT_PROOF_NETLIST=$(dir $@)mrl_top_proof.v)
	python3 scripts/gds_no_date.py $(RESET_RESULTS)/6_final.gds $(dir $@)mrl_top.gds
	cp $(RESET_RESULTS)/6_final.spef $(dir $@)mrl_top.spef
	$(call check_logs,$(RESET_TOP)/orfs/logs/asap7/mrl_top/base/6_*.log)
	cp $(RESET_TOP)/orfs/logs/asap7/mrl_top/base/6_report.log $(dir $@)
	python3 scripts/check_clock_entry.py $@ $(TARGET_LEFS) --lef $(LEVEL_LEF) --pins $(ENTRY_CLOCKS)

# Sign-off of both new tops, each by its whole run, and the project's own
# checks on them: scan shift through all 32 chains, the four-state reset
# check on the patched RTL, flat timing with the partitions in place, scan_en
# in shift on the partition and flat, the IR sum per rail, and the floorplan
# targets with the entry buffers at the pins

RESET_SIGNOFF := $(BUILD)/signoff/mrl_top-reset
RESET_1333_SIGNOFF := $(BUILD)/signoff/mrl_top_1333-reset

.PHONY: signoff-reset signoff-reset-1333 scan-shift-reset scan-shift-reset-1333 reset-x-reset \
        flat-timing-reset flat-timing-reset-1333 scan-enable-reset scan-enable-reset-1333 ir-sum-reset ir-sum-reset-1333 \
        check-targets-reset check-targets-reset-1333

signoff-reset: $(RESET_SRC)/done $(RESET)/synth_top/mrl_top.v
	signoff run signoff/mrl_top_reset.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

signoff-reset-1333: $(RESET_SRC)/done
	$(MAKE) --no-print-directory synth-reset-1333
	signoff run signoff/mrl_top_1333_reset.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

scan-shift-reset:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(RESET)/top/final/mrl_top.v \
	  SCAN_TOP_WORK=$(RESET)/scansim/top

scan-shift-reset-1333:
	$(MAKE) --no-print-directory scan-shift-top SCAN_LEVEL_NETLIST=$(GRADE_LEVEL)/final/mrl_level.v \
	  SCAN_TOP_NETLIST=$(GRADE)/reset/top/final/mrl_top.v SCAN_TOP_WORK=$(GRADE)/reset/scansim/top

reset-x-reset: $(RESET_SRC)/done
	$(MAKE) --no-print-directory reset-x XSIM=$(RESET)/xsim \
	  XSIM_SOURCES="$(RESET_TOP_RTL) $(sort $(wildcard $(ECO_SRC)/tb/models/*.sv)) $(ECO_SRC)/tb/mrl_reset_x_tb.sv"

flat-timing-reset:
	$(MAKE) --no-print-directory flat-timing FLAT=$(RESET)/flat FLAT_TOP=$(RESET_SIGNOFF)

flat-timing-reset-1333:
	$(MAKE) --no-print-directory flat-timing FLAT=$(GRADE)/reset/flat FLAT_TOP=$(RESET_1333_SIGNOFF) \
	  FLAT_LEVEL=$(GRADE_LEVEL_SIGNOFF) FLAT_SDC_DIR=constraints/mrl_top_1333

scan-enable-reset:
	$(MAKE) --no-print-directory scan-enable SCAN_ENABLE=$(RESET)/scan_enable FLAT_TOP=$(RESET_SIGNOFF)

scan-enable-reset-1333:
	$(MAKE) --no-print-directory scan-enable SCAN_ENABLE=$(GRADE)/reset/scan_enable FLAT_TOP=$(RESET_1333_SIGNOFF) \
	  FLAT_LEVEL=$(GRADE_LEVEL_SIGNOFF) FLAT_SDC_DIR=constraints/mrl_top_1333 SCAN_LEVEL_SDC=constraints/mrl_level_1333/shift.sdc

ir-sum-reset:
	python3 scripts/ir_sum.py $(RESET_SIGNOFF)/report.json $(BUILD)/signoff/mrl_level/report.json

ir-sum-reset-1333:
	python3 scripts/ir_sum.py $(RESET_1333_SIGNOFF)/report.json $(GRADE_LEVEL_SIGNOFF)/report.json

check-targets-reset: $(RESET)/top/final/mrl_top.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --lef $(LEVEL_LEF) --level top --settings $(TOP_FLOW)/config.mk \
	  --entry-foot $(ENTRY_FOOT)

check-targets-reset-1333: $(GRADE)/reset/top/final/mrl_top.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --lef $(GRADE_LEVEL)/final/mrl_level.lef \
	  --level top --settings flow/top_1333/config.mk --entry-foot $(ENTRY_FOOT)
	python3 scripts/check_slvt.py $<
	python3 scripts/check_bist_mux.py $< $(TARGET_LEFS) --lef $(GRADE_LEVEL)/final/mrl_level.lef

# Picture of the spare gates and the nets that the ECO routed again, in um
# around the two spares and the handshake logic

RESET_PICTURE_AREA ?= 124 136 148 156

.PHONY: picture-reset picture-reset-1333
picture-reset: $(RESET_TOP)/final/mrl_top_reset.png

picture-reset-1333: $(RESET_SRC)/done
	$(MAKE) --no-print-directory picture-reset $(RESET_1333_VARS)

$(RESET_TOP)/final/mrl_top_reset.png: $(RESET_TOP)/final/mrl_top.def flow/reset/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(LEVEL_LEF)" PICTURE_DEF=$< \
	  PICTURE_NETS=$(RESET_TOP)/eco/nets.txt PICTURE_AREA="$(RESET_PICTURE_AREA)" PICTURE_PNG=$(abspath $@) \
	  openroad -gui -no_splash -exit flow/reset/picture.tcl > $(dir $@)picture_reset.log 2>&1
	convert $@ -resize 800x -colors 64 $@
