# Hand-off of the engine and its partition, built from the routed levels into
# one folder, and its read-back in a parent design. Included by the Makefile,
# after tools/flow.mk; the router's sessions are in tools/handoff.mk.

include tools/handoff.mk

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/h_handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TOP_DIR ?= $(BUILD)/top
HANDOFF_LEVELS := mrl_top mrl_level
HANDOFF_MODES := func bist shift
HANDOFF_CORNERS := SS TT FF

# Each level's routed results: final/ of its flow, and the flow's database
handoff_final = $(if $(filter mrl_top,$1),$(HANDOFF_TOP_DIR),$(LEVEL))/final
handoff_odb = $(if $(filter mrl_top,$1),$(HANDOFF_TOP_DIR),$(LEVEL))/orfs/results/asap7/$1/base/6_final.odb

# Liberty of one level at one corner: the kit's cells with the SRAMs' typical
# view, and at the top the partition's own view from the hand-off
handoff_libs = $($2_LIBS) $(if $(filter mrl_top,$1),\
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(HANDOFF)/mrl_level/mrl_level_$2.lib,$(SRAM_LIBS))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF)/$(level)/$(level),.gds .v .pg.v .lef .max.spef .min.spef _clock_arrival.txt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff readback test-handoff test-readback flat-ports

handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' -printf '%P\n' | LC_ALL=C sort | \
	  while read -r file; do printf '%s  %s  %s\n' "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -c1-64)" "$$file"; done > MANIFEST.new
	mv $@.new $@
	@echo "$$(wc -l < $@) files in $(HANDOFF)"

# GDS without write dates, so that the same layout gives the same bytes; the
# netlist as exported, and one with every instance's supply pins joined.
# The platform has one extraction model (one DensityModel in its rules, one
# layer RC set in setRC.tcl), so the maximum and the minimum RC parasitics
# are the same extraction, and the corners' spread is the constraints' net
# derate.

define handoff_layout
$(HANDOFF)/$1/$1.gds: $(call handoff_final,$1)/$1.def scripts/gds_no_date.py
	@mkdir -p $(HANDOFF)/$1
	$(HANDOFF_PYTHON) scripts/gds_no_date.py $(call handoff_final,$1)/$1.gds $$@
	python3 scripts/gds_no_date.py --check $$@

$(HANDOFF)/$1/$1.v: $(call handoff_final,$1)/$1.def
	@mkdir -p $(HANDOFF)/$1
	cp $(call handoff_final,$1)/$1.v $$@

$(HANDOFF)/$1/$1.pg.v: $(call handoff_final,$1)/$1.def flow/handoff/supply_netlist.tcl scripts/check_supply_netlist.py
	@mkdir -p $(HANDOFF)/$1 $(HANDOFF_WORK)/$1
	$(call handoff_script,flow/handoff/supply_netlist.tcl,$(HANDOFF_WORK)/$1/supply_netlist.log,\
	  NETLIST_ODB=$(call handoff_odb,$1) NETLIST_OUT=$$@)
	python3 scripts/check_supply_netlist.py $$@

$(HANDOFF)/$1/$1.max.spef $(HANDOFF)/$1/$1.min.spef &: $(call handoff_final,$1)/$1.def
	@mkdir -p $(HANDOFF)/$1
	cp $(call handoff_final,$1)/$1.spef $(HANDOFF)/$1/$1.max.spef
	cp $(call handoff_final,$1)/$1.spef $(HANDOFF)/$1/$1.min.spef
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_layout,$(level))))

# Timing views, each corner in a session of its own as the flow writes them,
# and the abstract with the SS one. The abstract's obstructions take the
# outline of all shapes, so they are clipped to the block's outline: a shape
# past the edge, such as the M9 straps that once ended 9 nm past the south
# and north edges before the power grid was cut at the die edge, puts an
# obstruction on M3 to M5 in front of the south pins, and detailed routing
# to them in a parent shorts against it. Then the pins are checked against
# the integration notes.

define handoff_views
$(HANDOFF)/$1/$1.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$1/$1_$(corner).lib) &: \
    $(call handoff_final,$1)/$1.def constraints/$1/views.sdc flow/common/views.tcl scripts/clip_lef_obs.py \
    scripts/check_lef_pins.py scripts/lef_pins_$1.txt \
    $(if $(filter mrl_top,$1),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mrl_level/mrl_level_$(corner).lib))
	@mkdir -p $(HANDOFF)/$1 $(HANDOFF_WORK)/$1
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_script,flow/common/views.tcl,$(HANDOFF_WORK)/$1/views_$(corner).log,\
	  VIEW_ODB=$(call handoff_odb,$1) VIEW_LIBS="$(call handoff_libs,$1,$(corner))" VIEW_SDC=constraints/$1/views.sdc \
	  VIEW_SPEF=$(call handoff_final,$1)/$1.spef VIEW_CORNER=$(corner) VIEW_CELL=$1 VIEW_LIB=$(HANDOFF)/$1/$1_$(corner).lib \
	  $(if $(filter SS,$(corner)),VIEW_LEF=$(HANDOFF_WORK)/$1/$1.lef));)
	python3 scripts/clip_lef_obs.py $(HANDOFF_WORK)/$1/$1.lef $(HANDOFF)/$1/$1.lef
	python3 scripts/check_lef_pins.py $(HANDOFF)/$1/$1.lef scripts/lef_pins_$1.txt
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(level))))

# Constraints of every mode, read on the routed layout with the tree built
# at all three corners and written with every budget as a number. The port
# budgets count from a register's clock pin, which stays in the written file;
# the clock arrival table gives that register's arrival, and the mean over all
# registers, at every corner. Each file must read back with the same slack and
# no new warning.

handoff_sdc_run = $(call handoff_script,flow/handoff/mode_sdc.tcl,$(HANDOFF_WORK)/$1/$2,\
  SDC_ODB=$(call handoff_odb,$1) SDC_SPEF=$(call handoff_final,$1)/$1.spef SDC_CORNERS="$3" \
  $(foreach corner,$3,SDC_LIBS_$(corner)="$(call handoff_libs,$1,$(corner))") SDC_IN=$4 $5)

define handoff_constraints
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$1/$1_$(mode).sdc) $(HANDOFF)/$1/$1_clock_arrival.txt &: \
    $(call handoff_final,$1)/$1.def $(foreach mode,$(HANDOFF_MODES),constraints/$1/$(mode).sdc) \
    flow/handoff/mode_sdc.tcl scripts/check_standalone_sdc.py \
    $(if $(filter mrl_top,$1),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mrl_level/mrl_level_$(corner).lib))
	@mkdir -p $(HANDOFF)/$1 $(HANDOFF_WORK)/$1
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc_run,$1,$(mode).log,$(HANDOFF_CORNERS),constraints/$1/$(mode).sdc,SDC_OUT=$(HANDOFF)/$1/$1_$(mode).sdc \
	    $(if $(filter func,$(mode)),SDC_ARRIVAL=$(HANDOFF)/$1/$1_clock_arrival.txt)); \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_sdc_run,$1,$(mode)_$(corner)_back.log,$(corner),$(HANDOFF)/$1/$1_$(mode).sdc);) \
	  python3 scripts/check_standalone_sdc.py $(HANDOFF)/$1/$1_$(mode).sdc --source-log $(HANDOFF_WORK)/$1/$(mode).log \
	    $(foreach corner,$(HANDOFF_CORNERS),--back-log $(HANDOFF_WORK)/$1/$(mode)_$(corner)_back.log) \
	    || { rm -f $(HANDOFF)/$1/$1_$(mode).sdc; exit 1; };)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints,$(level))))

# Read-back of the engine's hand-off as a parent reads it: the abstract
# placed in every orientation that the notes allow, routed to and joined to
# the parent's supply grid, and its ports timed from the Liberty views at SS
# and FF against the budgets of the notes, beside flat timing of the same
# paths. R0 and MX keep the west inputs and the east outputs on their sides;
# MX turns the south pins north, so that two engines can share one channel.

READBACK_HANDOFF ?= $(HANDOFF)
READBACK := $(HANDOFF_WORK)/readback
READBACK_ORIENTATIONS := R0 MX
READBACK_MARGIN := 40
READBACK_CORNERS := SS FF
READBACK_MODES := func shift

# Parent netlist from the abstract, after the hand-off's files are checked
# against its list: $(call readback_parent,HANDOFF_DIR,WORK_DIR)
define readback_parent
	@mkdir -p $2
	cd $1 && awk '{ print $$2 "  " $$3 }' MANIFEST | sha256sum --check --quiet
	python3 scripts/wrap_macro.py $1/mrl_top/mrl_top.lef $2/parent.v --parent mrl_parent
endef

# Placement, routing and supply of one orientation, and the same giving the
# exit status: $(call readback_physical,HANDOFF_DIR,WORK_DIR,ORIENTATION)
readback_variables = READBACK_HANDOFF=$1 READBACK_ORIENTATION=$3 READBACK_MARGIN=$(READBACK_MARGIN) \
  READBACK_PARENT=$2/parent.v READBACK_TABLE=scripts/lef_pins_mrl_top.txt READBACK_REPORT=$2/$3
readback_physical = $(call handoff_script,flow/handoff/readback.tcl,$2/$3.log,$(readback_variables))
readback_physical_status = $(call handoff_script_status,flow/handoff/readback.tcl,$2/$3.log,$(readback_variables))

readback: $(HANDOFF)/MANIFEST $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),\
            $(HANDOFF_WORK)/flat/$(mode)_$(corner).ports))
	$(call readback_parent,$(READBACK_HANDOFF),$(READBACK))
	$(foreach orientation,$(READBACK_ORIENTATIONS),$(call readback_physical,$(READBACK_HANDOFF),$(READBACK),$(orientation));)
	@mkdir -p $(READBACK)/ports
	$(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),\
	  $(call handoff_script,flow/handoff/readback_timing.tcl,$(READBACK)/ports/$(mode)_$(corner).log,\
	    READBACK_HANDOFF=$(READBACK_HANDOFF) READBACK_CORNER=$(corner) READBACK_MODE=$(mode) \
	    READBACK_LIBS="$($(corner)_LIBS)" READBACK_PARENT=$(READBACK)/parent.v READBACK_SDC=flow/handoff/parent_$(mode).sdc \
	    READBACK_REPORT=$(READBACK)/ports/$(mode)_$(corner).ports);))
	cat $(foreach orientation,$(READBACK_ORIENTATIONS),$(READBACK)/$(orientation).txt)
	python3 flow/handoff/compare_ports.py --view $(READBACK)/ports --flat $(HANDOFF_WORK)/flat \
	  --flat-summary $(HANDOFF_FLAT_SUMMARY) --out $(READBACK)/ports.txt

# Port slacks of flat timing, from the same netlists, parasitics and script
# as the flat timing step, whose own reports give the worst paths of each
# clock only. The step's summaries must be there, and the comparison fails
# unless these runs give the same.

HANDOFF_FLAT_TOP ?= $(BUILD)/signoff/mrl_top
HANDOFF_FLAT_LEVEL ?= $(BUILD)/signoff/mrl_level
HANDOFF_FLAT_SUMMARY ?= $(BUILD)/flat

flat-ports: $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(HANDOFF_WORK)/flat/$(mode)_$(corner).ports))

$(HANDOFF_WORK)/flat/%.ports: $(HANDOFF_FLAT_SUMMARY)/%.txt $(HANDOFF_FLAT_TOP)/layout/final.v \
                              $(HANDOFF_FLAT_LEVEL)/layout/final.v flow/common/flat_timing.tcl \
                              flow/handoff/flat_ports.tcl flow/handoff/port_groups.tcl
	@mkdir -p $(dir $@)
	$(call handoff_script,flow/handoff/flat_ports.tcl,$(HANDOFF_WORK)/flat/$*.log,\
	  FLAT_LIBS="$($(lastword $(subst _, ,$*))_LIBS) $(SRAM_LIBS)" \
	  FLAT_TOP_NETLIST=$(HANDOFF_FLAT_TOP)/layout/final.v FLAT_LEVEL_NETLIST=$(HANDOFF_FLAT_LEVEL)/layout/final.v \
	  FLAT_TOP_SPEF=$(HANDOFF_FLAT_TOP)/parasitics/$(lastword $(subst _, ,$*)).spef \
	  FLAT_LEVEL_SPEF=$(HANDOFF_FLAT_LEVEL)/parasitics/$(lastword $(subst _, ,$*)).spef \
	  FLAT_SDC=constraints/mrl_top/$(firstword $(subst _, ,$*)).sdc FLAT_MODE=$(firstword $(subst _, ,$*)) \
	  FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_REPORT=$(abspath $(HANDOFF_WORK)/flat)/$*)

# Each check of the hand-off on a bad input. The dated GDS is drawn here, not
# taken from the flow, whose final stage may come to write GDS without dates.

HANDOFF_TESTS := $(HANDOFF_WORK)/tests

test-handoff: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_TESTS)
	$(HANDOFF_PYTHON) -c 'import klayout.db as db; layout = db.Layout(); cell = layout.create_cell("dated"); \
	  cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, 100)); layout.write("$(HANDOFF_TESTS)/dated.gds")'
	! python3 scripts/gds_no_date.py --check $(HANDOFF_TESTS)/dated.gds
	$(HANDOFF_PYTHON) scripts/gds_no_date.py $(HANDOFF_TESTS)/dated.gds $(HANDOFF_TESTS)/undated.gds
	! python3 scripts/check_supply_netlist.py $(HANDOFF)/mrl_top/mrl_top.v > $(HANDOFF_TESTS)/supply.txt
	grep -q 'VDD has no connection' $(HANDOFF_TESTS)/supply.txt
	python3 tests/cases/handoff/bad_lef.py $(HANDOFF)/mrl_top/mrl_top.lef $(HANDOFF_TESTS)/moved.lef move 'w_req_data[5]'
	! python3 scripts/check_lef_pins.py $(HANDOFF_TESTS)/moved.lef scripts/lef_pins_mrl_top.txt > $(HANDOFF_TESTS)/moved.txt
	grep -q 'on the north edge, expected west' $(HANDOFF_TESTS)/moved.txt
	! python3 scripts/check_standalone_sdc.py constraints/mrl_top/func.sdc --source-log $(HANDOFF_WORK)/mrl_top/func.log \
	  --back-log $(HANDOFF_WORK)/mrl_top/func_SS_back.log > $(HANDOFF_TESTS)/sourced.txt
	grep -q 'reaches outside the file: source' $(HANDOFF_TESTS)/sourced.txt
	{ cat $(HANDOFF_WORK)/mrl_top/func_SS_back.log; echo '[WARNING STA-0366] port w_req_data[60] not found.'; } \
	  > $(HANDOFF_TESTS)/func_SS_warned.log
	! python3 scripts/check_standalone_sdc.py $(HANDOFF)/mrl_top/mrl_top_func.sdc --source-log $(HANDOFF_WORK)/mrl_top/func.log \
	  --back-log $(HANDOFF_TESTS)/func_SS_warned.log > $(HANDOFF_TESTS)/warned.txt
	grep -q 'STA-0366, which the original constraints did not give' $(HANDOFF_TESTS)/warned.txt
	@echo "ok: the hand-off checks fail on a dated GDS, a netlist without supplies, a moved pin, a sourced SDC and a new warning"

# The read-back on bad abstracts, each in a folder of its own with the SS
# view beside it: a pin moved to the north edge, the VDD straps taken off M9,
# and obstructions 9 nm past the south and north edges. And the port
# comparison on a view that misses a budget.

READBACK_BAD_CASES := moved:move:w_req_data[5]:FLW-0992 unfed:drop:VDD,M9:FLW-0994 grown:grow:0.009:FLW-0993

test-readback: $(HANDOFF)/MANIFEST $(HANDOFF_WORK)/flat/func_SS.ports
	@mkdir -p $(HANDOFF_TESTS)
	@for case in $(READBACK_BAD_CASES); do \
	  IFS=: read -r name action detail message <<< "$$case"; \
	  folder=$(HANDOFF_TESTS)/$$name; rm -rf $$folder && mkdir -p $$folder/handoff/mrl_top; \
	  ln -s $(abspath $(HANDOFF))/mrl_top/mrl_top_SS.lib $$folder/handoff/mrl_top/; \
	  python3 tests/cases/handoff/bad_lef.py $(HANDOFF)/mrl_top/mrl_top.lef $$folder/handoff/mrl_top/mrl_top.lef \
	    $$action $${detail/,/ } || exit 1; \
	  python3 scripts/wrap_macro.py $$folder/handoff/mrl_top/mrl_top.lef $$folder/parent.v --parent mrl_parent > /dev/null \
	    || exit 1; \
	  if $(call readback_physical_status,$$folder/handoff,$$folder,R0); then \
	    echo "NOT CAUGHT: the read-back passed with $$name"; exit 1; fi; \
	  grep -q "$$message" $$folder/R0.log || { echo "$$name: the read-back failed without $$message"; tail -5 $$folder/R0.log; exit 1; }; \
	  echo "ok: $$name fails the read-back with $$message"; \
	done
	rm -rf $(HANDOFF_TESTS)/missed && mkdir -p $(HANDOFF_TESTS)/missed
	grep '^ports' $(HANDOFF_WORK)/flat/func_SS.ports > $(HANDOFF_TESTS)/missed/func_SS.ports
	sed -i 's/^\(ports func SS west_in\) [-0-9.]*/\1 -3.0/' $(HANDOFF_TESTS)/missed/func_SS.ports
	! python3 flow/handoff/compare_ports.py --view $(HANDOFF_TESTS)/missed --flat $(HANDOFF_WORK)/flat \
	  --flat-summary $(HANDOFF_FLAT_SUMMARY) --out $(HANDOFF_TESTS)/missed.txt > /dev/null
	grep -q 'func SS west_in: the view misses the budget by 3.0 ps' $(HANDOFF_TESTS)/missed.txt
	@echo "ok: the port comparison fails on a view that misses a budget"
