# Release 1.2: the 1333 MHz speed grade of both levels. Included by the
# Makefile, after flow/eco/eco.mk.
#
# The grade implements release 1.1's function (the patched copy under
# build/eco/src) at a core period of 0.75 ns, with its own constraints
# (constraints/mrl_level_1333, constraints/mrl_top_1333), flow settings
# (flow/level_1333, flow/top_1333) and build folder, through the same stages
# and scripts as release 1.1. 'make grade-TARGET' runs any stage of the
# Makefile on the grade, for example grade-place-level or grade-final-top.

GRADE := $(BUILD)/g1333
GRADE_LEVEL := $(GRADE)/level
GRADE_TOP := $(GRADE)/top
GRADE_LEVEL_SIGNOFF := $(BUILD)/signoff/mrl_level_1333
GRADE_TOP_SIGNOFF := $(BUILD)/signoff/mrl_top_1333

GRADE_LEVEL_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(LEVEL_RTL))
GRADE_VARS = LEVEL=$(GRADE_LEVEL) LEVEL_SDC_DIR=constraints/mrl_level_1333 LEVEL_CONFIG=flow/level_1333/config.mk \
  LEVEL_RTL="$(GRADE_LEVEL_RTL)" LEVEL_SIGNOFF=$(GRADE_LEVEL_SIGNOFF) \
  TOP=$(GRADE_TOP) TOP_CONFIG=flow/top_1333/config.mk TOP_SDC_DIR=constraints/mrl_top_1333 \
  TOP_SDC=constraints/mrl_top_1333/func.sdc TOP_NETLIST=$(GRADE)/synth_top/mrl_top.v \
  TOP_ECO_FILES="tools/eco_repair_1333.tcl flow/top_1333/west_inputs.tcl" TOP_ECO_VARIABLES=ECO_WEST=flow/top_1333/west_inputs.tcl

grade-%: $(ECO_SRC)/done FORCE
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Synthesis of the grade's top from the patched RTL, with the partition as a
# black box, at the grade's period

$(GRADE)/synth_top/inputs.sha: $(ECO_SRC)/done FORCE
	$(call stamp,$@,$(ECO_TOP_RTL) constraints/mrl_top_1333/func.sdc tools/synth.tcl tools/flow.mk)

$(GRADE)/synth_top/mrl_top.v: $(GRADE)/synth_top/inputs.sha
	@mkdir -p $(dir $@)
	printf '%s\n' $(ECO_TOP_RTL) > $(dir $@)files.f
	$(call synthesize,mrl_top,$(dir $@),constraints/mrl_top_1333/func.sdc,$(dir $@)files.f,,mrl_level,mrl_sram_256x64)

# Sign-off of both grade levels, each by its whole run

.PHONY: signoff-level-1333 signoff-top-1333

signoff-level-1333: $(ECO_SRC)/done
	signoff run signoff/mrl_level_1333.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

signoff-top-1333: $(ECO_SRC)/done $(GRADE)/synth_top/mrl_top.v
	signoff run signoff/mrl_top_1333.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN)

# The project's own checks on the routed grade layouts: scan shift through
# the partition's six chains and all 32 of the top, flat timing with the
# partitions in place, the IR sum per rail, and the floorplan targets with
# the SLVT share and the BIST muxes' distance at both levels

.PHONY: scan-shift-level-1333 scan-shift-top-1333 flat-timing-1333 ir-sum-1333 check-targets-1333

scan-shift-level-1333:
	$(MAKE) --no-print-directory scan-shift-level SCAN_LEVEL_NETLIST=$(GRADE_LEVEL)/final/mrl_level.v \
	  SCAN_LEVEL_WORK=$(GRADE)/scansim/level

scan-shift-top-1333:
	$(MAKE) --no-print-directory scan-shift-top SCAN_LEVEL_NETLIST=$(GRADE_LEVEL)/final/mrl_level.v \
	  SCAN_TOP_NETLIST=$(GRADE_TOP)/final/mrl_top.v SCAN_TOP_WORK=$(GRADE)/scansim/top

flat-timing-1333:
	$(MAKE) --no-print-directory flat-timing FLAT=$(GRADE)/flat FLAT_TOP=$(GRADE_TOP_SIGNOFF) \
	  FLAT_LEVEL=$(GRADE_LEVEL_SIGNOFF) FLAT_SDC_DIR=constraints/mrl_top_1333

ir-sum-1333:
	python3 scripts/ir_sum.py $(GRADE_TOP_SIGNOFF)/report.json $(GRADE_LEVEL_SIGNOFF)/report.json

check-targets-1333: $(GRADE_LEVEL)/final/mrl_level.def $(GRADE_TOP)/final/mrl_top.def
	python3 scripts/check_targets.py $(GRADE_LEVEL)/final/mrl_level.def $(TARGET_LEFS) --level partition \
	  --settings flow/level_1333/config.mk
	python3 scripts/check_targets.py $(GRADE_TOP)/final/mrl_top.def $(TARGET_LEFS) --lef $(GRADE_LEVEL)/final/mrl_level.lef \
	  --level top --settings flow/top_1333/config.mk
	$(foreach level,$(GRADE_LEVEL)/final/mrl_level $(GRADE_TOP)/final/mrl_top,\
	  python3 scripts/check_slvt.py $(level).def && \
	  python3 scripts/check_bist_mux.py $(level).def $(TARGET_LEFS) $(if $(findstring top,$(level)),--lef $(GRADE_LEVEL)/final/mrl_level.lef);)

# Worst setup path of each path class at SS in func, on the routed layouts
# with the sign-off runs' parasitics (the partition alone, and the top with
# the partition's sign-off views)

.PHONY: path-classes-1333
path-classes-1333:
	@mkdir -p $(GRADE)/classes
	$(call layout_script,flow/common/path_classes.tcl,$(GRADE)/classes/level.log,\
	  CLASS_ODB=$(GRADE_LEVEL)/orfs/results/asap7/mrl_level/base/6_final.odb CLASS_LIBS="$(SS_LIBS) $(SRAM_LIBS)" \
	  CLASS_SDC=constraints/mrl_level_1333/func.sdc CLASS_SPEF=$(GRADE_LEVEL_SIGNOFF)/parasitics/SS.spef \
	  CLASS_RULES=flow/grade/classes_level.txt CLASS_REPORT=$(GRADE)/classes/level.txt)
	$(call layout_script,flow/common/path_classes.tcl,$(GRADE)/classes/top.log,\
	  CLASS_ODB=$(GRADE_TOP)/orfs/results/asap7/mrl_top/base/6_final.odb \
	  CLASS_LIBS="$(SS_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(GRADE_LEVEL)/final/mrl_level_SS.lib" \
	  CLASS_SDC=constraints/mrl_top_1333/func.sdc CLASS_SPEF=$(GRADE_TOP_SIGNOFF)/parasitics/SS.spef \
	  CLASS_RULES=flow/grade/classes_top.txt CLASS_REPORT=$(GRADE)/classes/top.txt)
	cat $(GRADE)/classes/level.txt $(GRADE)/classes/top.txt

# Hand-off of the grade, built as release 1.1's is into a folder of its own,
# its read-back in the reference parent at 0.75 ns, and the engine's pins
# against those of release 1.1's hand-off

GRADE_HANDOFF := $(GRADE)/handoff
GRADE_HANDOFF_VARS = $(GRADE_VARS) HANDOFF=$(GRADE_HANDOFF) HANDOFF_WORK=$(GRADE)/h_handoff \
  HANDOFF_TOP_DIR=$(GRADE)/reset/top HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/mrl_top_1333-reset \
  HANDOFF_LEVEL_SIGNOFF=$(GRADE_LEVEL_SIGNOFF) HANDOFF_SUFFIX=_1333 HANDOFF_FLAT_SUMMARY=$(GRADE)/reset/flat

.PHONY: handoff-1333 readback-1333 lef-pins-1333 test-lef-pins

handoff-1333:
	$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF_VARS)

readback-1333:
	$(MAKE) --no-print-directory readback $(GRADE_HANDOFF_VARS)

lef-pins-1333: $(HANDOFF)/mrl_top/mrl_top.lef $(GRADE_HANDOFF)/mrl_top/mrl_top.lef scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(HANDOFF)/mrl_top/mrl_top.lef $(GRADE_HANDOFF)/mrl_top/mrl_top.lef --macro mrl_top

# The pin comparison on bad copies of release 1.1's abstract: a moved, a
# removed and a renamed pin, and a cut file, must each fail it
test-lef-pins: $(HANDOFF)/mrl_top/mrl_top.lef
	bash tests/cases/handoff/compare_lef_pins.sh $(HANDOFF)/mrl_top/mrl_top.lef $(HANDOFF_WORK)/tests/compare_lef_pins

# The grade's part of 'make signoff'

SIGNOFF_STEPS_1333 := grade-views-level signoff-level-1333 grade-views-level-signoff grade-final-top signoff-top-1333 \
                      entry-1333-final-entry signoff-entry-1333 final-reset-1333 signoff-reset-1333 \
                      scan-shift-level-1333 scan-shift-top-1333 scan-shift-entry-1333 scan-shift-reset-1333 \
                      flat-timing-1333 flat-timing-entry-1333 flat-timing-reset-1333 scan-enable-reset-1333 ir-sum-1333 \
                      ir-sum-entry-1333 ir-sum-reset-1333 check-targets-1333 check-targets-entry-1333 \
                      check-targets-reset-1333 path-classes-1333

# Continuous integration of the grade: both configurations' lock and design
# checks, the grade partition through global placement with its proof, and
# the early check of both grade levels

.PHONY: ci-grade
ci-grade: $(ECO_SRC)/done $(GRADE)/synth_top/mrl_top.v
	$(MAKE) --no-print-directory grade-ci-flow
	@mkdir -p $(BUILD)/ci
	signoff run signoff/mrl_level_1333.toml --only lock,design --out $(BUILD)/ci/level_1333 -j $(CI_CORES) \
	    > $(BUILD)/ci/level_1333.log 2>&1 & level=$$!; \
	  signoff run signoff/mrl_top_1333.toml --only lock,design --out $(BUILD)/ci/top_1333 -j $(CI_CORES) \
	    > $(BUILD)/ci/top_1333.log 2>&1 & top=$$!; \
	  signoff run signoff/mrl_level_1333.toml --early $(GRADE_LEVEL)/place/place.def --out $(BUILD)/ci/level_1333_early \
	    -j $(CI_CORES) > $(BUILD)/ci/level_1333_early.log 2>&1 & level_early=$$!; \
	  signoff run signoff/mrl_top_1333.toml --early $(GRADE)/synth_top/mrl_top.v --out $(BUILD)/ci/top_1333_early \
	    -j $(CI_CORES) > $(BUILD)/ci/top_1333_early.log 2>&1 & top_early=$$!; \
	  status=0; for run in $$level $$top $$level_early $$top_early; do wait $$run || status=1; done; \
	  cat $(foreach run,level_1333 top_1333 level_1333_early top_1333_early,$(BUILD)/ci/$(run).log); \
	  exit $$status

# The grade top's pin positions, written from release 1.1's abstract into
# flow/top_1333/pins_release_1_1.tcl, which is committed
.PHONY: pins-1333
pins-1333: $(HANDOFF)/mrl_top/mrl_top.lef scripts/pin_placement.py
	python3 scripts/pin_placement.py $< flow/top_1333/pins_release_1_1.tcl --macro mrl_top \
	  --source-name "release 1.1's abstract, build/handoff/mrl_top/mrl_top.lef (make pins-1333)"
