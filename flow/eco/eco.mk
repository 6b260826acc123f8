# ECO of release 1.1 on the routed top: any-port RPF routes.
# Included by the Makefile, after flow/top/top.mk.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rpf_any_rtl.patch eco/rpf_any_bench.patch

.PHONY: eco-src

# The patched copy: the frozen RTL, bench, models, reference model and case
# generator with the patches applied, and the cases written again by the
# patched generator

eco-src: $(ECO_SRC)/done

# The core reset bench runs from the checkout, so it is left out of the copy's inputs
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(sort $(filter-out tb/mrl_core_reset_tb.sv,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))))

$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

# The patched bench's runs in four states

.PHONY: bench-4state-eco
bench-4state-eco: $(ECO_SRC)/done
	$(MAKE) --no-print-directory bench-4state BENCH4=$(ECO)/bench4 BENCH4_DESIGN=designs/mrl_top_eco.json \
	  BENCH4_SOURCES="$(ECO_TOP_RTL) $(sort $(wildcard $(ECO_SRC)/tb/models/*.sv)) $(ECO_SRC)/tb/mrl_tb.sv"

# Synthesis of the patched RTL, as the frozen top's. Its netlist is the
# reference of the ECO's proof, and gives the changed cone.

ECO_TOP_RTL = $(ECO_SRC)/rtl/mrl_pkg.sv $(filter-out $(ECO_SRC)/rtl/mrl_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: synth-eco
synth-eco: $(ECO)/synth_top/mrl_top.v

$(ECO)/synth_top/inputs.sha: $(ECO_SRC)/done FORCE
	$(call stamp,$@,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk)

$(ECO)/synth_top/mrl_top.v: $(ECO)/synth_top/inputs.sha
	@mkdir -p $(dir $@)
	printf '%s\n' $(ECO_TOP_RTL) > $(dir $@)files.f
	$(call synthesize,mrl_top,$(dir $@),$(TOP_SDC),$(dir $@)files.f,,mrl_level,mrl_sram_256x64)

# The changed cone: synthesis of the patched RTL must change the cone of
# result_11_q[0] alone, adding the eight SRAM bits that the ECO stage wires
# in, or the patch no longer covers the RTL

ECO_REGISTER := u_result.result_11_q[0]$$_SDFF_PP0_
ECO_NEW_SOURCES := $(subst $(space),$(comma),$(foreach sram,0 1 2 3,$(foreach bit,24 56,u_route$(sram).u_macro/rd_out[$(bit)])))

.PHONY: eco-cone test-eco-cone

eco-cone: $(ECO)/cone.txt

$(ECO)/cone.txt: $(BUILD)/synth_top/mrl_top.v $(ECO)/synth_top/mrl_top.v scripts/eco_cone_diff.py
	python3 scripts/eco_cone_diff.py $(BUILD)/synth_top/mrl_top.v $(ECO)/synth_top/mrl_top.v \
	  --expect '$(ECO_REGISTER)=$(ECO_NEW_SOURCES)' > $@.new
	mv $@.new $@
	tail -1 $@

# The cone check on bad inputs: the frozen netlist against itself changes
# nothing, and a patch that leaves out one SRAM bit covers too little
test-eco-cone: $(BUILD)/synth_top/mrl_top.v $(ECO)/synth_top/mrl_top.v
	if python3 scripts/eco_cone_diff.py $(BUILD)/synth_top/mrl_top.v $(BUILD)/synth_top/mrl_top.v \
	    --expect '$(ECO_REGISTER)=$(ECO_NEW_SOURCES)'; then echo "NOT CAUGHT: no change"; exit 1; fi
	if python3 scripts/eco_cone_diff.py $(BUILD)/synth_top/mrl_top.v $(ECO)/synth_top/mrl_top.v \
	    --expect '$(ECO_REGISTER)=$(subst $(comma)u_route3.u_macro/rd_out[56],,$(ECO_NEW_SOURCES))'; then \
	  echo "NOT CAUGHT: a missing SRAM bit"; exit 1; fi
	@echo "ok: the cone check fails on both bad inputs"

# The ECO stage on the routed top of the frozen design, after its hold ECO,
# and the final stage of the ECO's own work folder

ECO_TOP := $(ECO)/top
ECO_TOP_RESULTS = $(ECO_TOP)/orfs/results/asap7/mrl_top/base

.PHONY: eco-rpf-any final-eco

eco-rpf-any: $(ECO_TOP)/eco/done

$(ECO_TOP)/eco/inputs.sha: $(TOP)/eco/done $(ECO)/cone.txt FORCE
	$(call stamp,$@,$(TOP)/eco/inputs.sha $(TOP_RESULTS)/5_route.odb $(ECO)/cone.txt flow/eco/rpf_any.tcl)

$(ECO_TOP)/eco/done: $(ECO_TOP)/eco/inputs.sha
	rm -rf $(ECO_TOP)/orfs && mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/
	$(call layout_script_top,flow/eco/rpf_any.tcl,$(dir $@)eco.log,\
	  ECO_IN=$(TOP_RESULTS)/5_route.odb ECO_OUT=$(ECO_TOP_RESULTS)/5_route.odb ECO_SDC=$(TOP_FLOW_SDC) \
	  ECO_SLOW_LIBS="$(SS_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB)" \
	  ECO_FAST_LIBS="$(FF_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB_FAST)" ECO_RULES=$(ECO_RULES) \
	  ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M7 ECO_REPORTS=$(abspath $(dir $@)))
	$(call check_logs,$(dir $@)eco.log)
	grep -h 'FLW-096[4-8]' $(dir $@)eco.log
	touch $@

final-eco: $(ECO_TOP)/final/mrl_top.def

$(ECO_TOP)/final/inputs.sha: $(ECO_TOP)/eco/done FORCE
	$(call stamp,$@,$(ECO_TOP)/eco/inputs.sha $(ECO_TOP_RESULTS)/5_route.odb $(LEVEL_GDS) flow/common/export.tcl $(TOP_FLOW)/final_rc.tcl scripts/gds_no_date.py)

$(ECO_TOP)/final/mrl_top.def: $(ECO_TOP)/final/inputs.sha
	@mkdir -p $(dir $@)
	$(call layout_top,$(ECO_TOP)/orfs,$(TOP_FLOW_SDC),do-finish do-gds)
	$(call layout_script_top,flow/common/export.tcl,$(dir $@)export.log,\
	  EXPORT_ODB=$(ECO_TOP_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(dir $@)mrl_top.v \
	  EXPORT_PROOF_NETLIST=$(dir $@)mrl_top_proof.v)
	python3 scripts/gds_no_date.py $(ECO_TOP_RESULTS)/6_final.gds $(dir $@)mrl_top.gds
	cp $(ECO_TOP_RESULTS)/6_final.spef $(dir $@)mrl_top.spef
	$(call check_logs,$(ECO_TOP)/orfs/logs/asap7/mrl_top/base/6_*.log)
	cp $(ECO_TOP)/orfs/logs/asap7/mrl_top/base/6_report.log $(dir $@)

# Sign-off of the ECO top, and the project's own checks on its layout: scan
# shift through all 32 chains of its netlist, the four-state reset check on
# the patched RTL, flat timing with the partitions in place, the IR sum and
# the floorplan targets

ECO_SIGNOFF := $(BUILD)/signoff/mrl_top-eco

.PHONY: signoff-eco scan-shift-eco reset-x-eco flat-timing-eco ir-sum-eco check-targets-eco

signoff-eco: $(ECO_SRC)/done $(ECO)/synth_top/mrl_top.v
	signoff run signoff/mrl_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO_TOP)/final/mrl_top.v SCAN_TOP_WORK=$(ECO)/scansim/top

reset-x-eco: $(ECO_SRC)/done
	$(MAKE) --no-print-directory reset-x XSIM=$(ECO)/xsim \
	  XSIM_SOURCES="$(ECO_TOP_RTL) $(sort $(wildcard $(ECO_SRC)/tb/models/*.sv)) $(ECO_SRC)/tb/mrl_reset_x_tb.sv"

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO)/flat FLAT_TOP=$(ECO_SIGNOFF)

ir-sum-eco:
	python3 scripts/ir_sum.py $(ECO_SIGNOFF)/report.json $(BUILD)/signoff/mrl_level/report.json

check-targets-eco: $(ECO_TOP)/final/mrl_top.def
	python3 scripts/check_targets.py $< $(TARGET_LEFS) --lef $(LEVEL_LEF) --level top --settings $(TOP_FLOW)/config.mk

# Picture of the spine's result corner with the rerouted nets selected

.PHONY: picture-eco
picture-eco: $(ECO_TOP)/final/mrl_top_eco.png

$(ECO_TOP)/final/mrl_top_eco.png: $(ECO_TOP)/final/mrl_top.def flow/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(LEVEL_LEF)" PICTURE_DEF=$< \
	  PICTURE_NETS=$(ECO_TOP)/eco/nets.txt PICTURE_AREA="200 125 305 172" PICTURE_PNG=$(abspath $@) \
	  openroad -gui -no_splash -exit flow/eco/picture.tcl > $(dir $@)picture_eco.log 2>&1
