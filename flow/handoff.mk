# Hand-off of the engine and its partition, built from the routed levels into
# one folder, and its read-back in a parent design. Included by the Makefile,
# after tools/flow.mk; the router's sessions are in tools/handoff.mk.

include tools/handoff.mk

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/h_handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The engine is release 1.1's ECO top with the clock entry buffers and the
# core reset hold; HANDOFF_TOP_DIR=$(BUILD)/entry/top,
# HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/mrl_top-entry and
# HANDOFF_FLAT_SUMMARY=$(BUILD)/entry/flat give release 1.3's layout.
HANDOFF_TOP_DIR ?= $(BUILD)/reset/top
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/mrl_top-reset
HANDOFF_LEVEL_SIGNOFF ?= $(BUILD)/signoff/mrl_level
# A speed grade's constraints stand in folders and files with its suffix
# (constraints/mrl_top_1333, flow/handoff/parent_func_1333.sdc)
HANDOFF_SUFFIX ?=
HANDOFF_LEVELS := mrl_top mrl_level
HANDOFF_MODES := func bist shift
HANDOFF_CORNERS := SS TT FF
READBACK_CORNERS := SS FF
READBACK_MODES := func shift
REFERENCE_CORNERS := SS TT FF
REFERENCE_MODES := func bist shift

# Each level's routed results: final/ of its flow, and the flow's database
handoff_final = $(if $(filter mrl_top,$1),$(HANDOFF_TOP_DIR),$(LEVEL))/final
handoff_odb = $(if $(filter mrl_top,$1),$(HANDOFF_TOP_DIR),$(LEVEL))/orfs/results/asap7/$1/base/6_final.odb
# and the sign-off run of that layout, whose extraction the hand-off takes
handoff_signoff = $(if $(filter mrl_top,$1),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_LEVEL_SIGNOFF))
# and the constraints of a level, and of a parent in one mode
handoff_sdc_dir = constraints/$1$(HANDOFF_SUFFIX)
# (bist mode has func's clocks and budgets)
handoff_parent_sdc = flow/handoff/$1_$(if $(filter shift,$2),shift,func$(HANDOFF_SUFFIX)).sdc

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
# netlist that sign-off exported from the layout and flat timing reads, and
# one with every instance's supply pins joined.
# The parasitics are those that each level's sign-off run extracted from this
# layout, which flat timing reads too, written without their date line. The
# platform has one extraction model,
# so sign-off writes the same extraction for every corner; the maximum
# (slow) and the minimum (fast) files are therefore equal, and the corners'
# spread is the constraints' net derate.

define handoff_layout
$(HANDOFF)/$1/$1.gds: $(call handoff_final,$1)/$1.def scripts/gds_no_date.py
	@mkdir -p $(HANDOFF)/$1
	$(HANDOFF_PYTHON) scripts/gds_no_date.py $(call handoff_final,$1)/$1.gds $$@
	python3 scripts/gds_no_date.py --check $$@

$(HANDOFF)/$1/$1.v: $(call handoff_final,$1)/$1.def $(call handoff_signoff,$1)/layout/final.v
	@mkdir -p $(HANDOFF)/$1
	python3 scripts/check_signoff_layout.py $(call handoff_signoff,$1)/report.json $(call handoff_final,$1)/$1.def
	cp $(call handoff_signoff,$1)/layout/final.v $$@

$(HANDOFF)/$1/$1.pg.v: $(call handoff_final,$1)/$1.def flow/handoff/supply_netlist.tcl scripts/check_supply_netlist.py
	@mkdir -p $(HANDOFF)/$1 $(HANDOFF_WORK)/$1
	$(call handoff_script,flow/handoff/supply_netlist.tcl,$(HANDOFF_WORK)/$1/supply_netlist.log,\
	  NETLIST_ODB=$(call handoff_odb,$1) NETLIST_OUT=$$@)
	python3 scripts/check_supply_netlist.py $$@

$(HANDOFF)/$1/$1.max.spef $(HANDOFF)/$1/$1.min.spef &: $(call handoff_final,$1)/$1.def \
    $(call handoff_signoff,$1)/parasitics/SS.spef $(call handoff_signoff,$1)/parasitics/FF.spef
	@mkdir -p $(HANDOFF)/$1
	python3 scripts/check_signoff_layout.py $(call handoff_signoff,$1)/report.json $(call handoff_final,$1)/$1.def
	sed '1,10s/^\*DATE .*/*DATE ""/' $(call handoff_signoff,$1)/parasitics/SS.spef > $(HANDOFF)/$1/$1.max.spef
	sed '1,10s/^\*DATE .*/*DATE ""/' $(call handoff_signoff,$1)/parasitics/FF.spef > $(HANDOFF)/$1/$1.min.spef
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_layout,$(level))))

# Timing views, each corner in a session of its own as the flow writes them,
# from the sign-off parasitics, with the derate of the constraints. The model
# writer folds the derate into the setup and hold arcs only.
#
# The partition's views are those of its sign-off (the same session as the
# Makefile's views-level-signoff): a parent, the top, derates their
# clock-to-output arcs with its own constraints.
#
# The engine's views start the same way (the base views) and then take their
# port arcs from flat timing of the engine with its partitions in place: each
# setup, hold and clock-to-output arc is moved by the difference between the
# port's slack in flat timing and in the fitting parent on the base view
# (scripts/view_shifts.py). The arcs then carry the derate of every path and
# the delay of the clock pins' own wire as a driver sees it, which the parent
# cannot see through the pins' lumped capacitance. Flat timing gives the
# ports' slacks for the arcs without the common clock path credit, since a
# parent's flops share the engine's clock path only above its clock pins. A
# parent must time the engine's arcs without a derate of its own (integration
# notes). Every port must then read in the fitting parent what flat timing
# reads.
#
# The abstract comes with the SS view. Its obstructions take the outline of
# all shapes, so they are clipped to the block's outline: a shape past the
# edge, such as the M9 straps that once ended 9 nm past the south and north
# edges before the power grid was cut at the die edge, puts an obstruction on
# M3 to M5 in front of the south pins, and detailed routing to them in a
# parent shorts against it. Then the pins are checked against the
# integration notes.

handoff_view_sdc = $(call handoff_sdc_dir,$1)/views.sdc $(call handoff_sdc_dir,$1)/derate.sdc
handoff_view_lib = $(if $(filter mrl_top,$1),$(HANDOFF_WORK)/mrl_top/base/mrl_top_$2.lib,$(HANDOFF)/$1/$1_$2.lib)
HANDOFF_BASE := $(HANDOFF_WORK)/mrl_top/base

define handoff_views
$(HANDOFF)/$1/$1.lef $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view_lib,$1,$(corner))) &: \
    $(call handoff_final,$1)/$1.def $(call handoff_view_sdc,$1) flow/common/views.tcl scripts/clip_lef_obs.py \
    scripts/check_lef_pins.py scripts/lef_pins_$1.txt scripts/check_signoff_layout.py \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff,$1)/parasitics/$(corner).spef) \
    $(if $(filter mrl_top,$1),$(HANDOFF_WORK)/mrl_top/block_arrival.txt \
      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mrl_level/mrl_level_$(corner).lib))
	@mkdir -p $(HANDOFF)/$1 $(HANDOFF_WORK)/$1 $(HANDOFF_BASE)
	python3 scripts/check_signoff_layout.py $(call handoff_signoff,$1)/report.json $(call handoff_final,$1)/$1.def
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_script,flow/common/views.tcl,$(HANDOFF_WORK)/$1/views_$(corner).log,\
	  VIEW_ODB=$(call handoff_odb,$1) VIEW_LIBS="$(call handoff_libs,$1,$(corner))" VIEW_SDC="$(call handoff_view_sdc,$1)" \
	  VIEW_SPEF=$(call handoff_signoff,$1)/parasitics/$(corner).spef VIEW_CORNER=$(corner) VIEW_CELL=$1 \
	  VIEW_LIB=$(call handoff_view_lib,$1,$(corner)) \
	  $(if $(filter mrl_top,$1),VIEW_ARRIVAL=$(HANDOFF_BASE)/arrival_$(corner).txt \
	    VIEW_ARRIVAL_PINS="$$$$(awk '$$$$2 == "$(corner)" { print $$$$1, $$$$6 }' $(HANDOFF_WORK)/mrl_top/block_arrival.txt)") \
	  $(if $(filter SS,$(corner)),VIEW_LEF=$(HANDOFF_WORK)/$1/$1.lef));)
	python3 scripts/clip_lef_obs.py $(HANDOFF_WORK)/$1/$1.lef $(HANDOFF)/$1/$1.lef
	python3 scripts/check_lef_pins.py $(HANDOFF)/$1/$1.lef scripts/lef_pins_$1.txt
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(level))))

# The engine's port arcs, as tables over the drivers and loads of a router.
# The reference parent (section Read-back below) is timed flat and on the
# base views at every point of VIEW_POINTS, in func and shift mode. A point
# DATA_CLOCK_LOAD puts one ASAP7 RVT buffer on every data input, one on both
# clock pins, and a load (fF) on every output. Each setup and hold arc then
# becomes a table over the clock pin's and the data pin's transition, and
# each clock-to-output arc one over the clock pin's transition and the load,
# whose entries are the base view's moved by the port's error at that point
# (scripts/range_views.py). The clock tree arcs take the parent's pin
# arrival to flat timing's at the reference register. Data drivers act on
# the inputs' arcs alone and loads on the outputs' alone, so twenty points
# give every pair. The views must then read every port at every point as
# flat timing does, and the fitting parent must read each port at the
# fitting point as flat timing of the engine alone does.
FITTING_POINT := BUFx4_BUFx4_10
VIEW_POINTS := BUFx2_BUFx2_20 BUFx2_BUFx4_40 BUFx2_BUFx6f_10 BUFx2_BUFx10_2 BUFx2_BUFx24_20 \
  BUFx4_BUFx2_40 BUFx4_BUFx4_10 BUFx4_BUFx6f_2 BUFx4_BUFx10_20 BUFx4_BUFx24_40 \
  BUFx6f_BUFx2_10 BUFx6f_BUFx4_2 BUFx6f_BUFx6f_20 BUFx6f_BUFx10_40 BUFx6f_BUFx24_10 \
  BUFx12f_BUFx2_2 BUFx12f_BUFx4_20 BUFx12f_BUFx6f_40 BUFx12f_BUFx10_10 BUFx12f_BUFx24_2
FIT := $(HANDOFF_WORK)/mrl_top/fit
FIT_MODES := func shift

# The reference parent at a list of points:
# $(call reference_session,FLAT,HANDOFF_DIR,OUT_DIR,MODE,CORNER,POINTS,PARENT_DIR[,VARIABLES])
reference_session = $(call handoff_script,flow/handoff/reference_timing.tcl,$3/$4_$5.log,\
  READBACK_HANDOFF=$2 READBACK_FLAT=$1 READBACK_CORNER=$5 READBACK_MODE=$4 \
  READBACK_LIBS="$($5_LIBS) $(if $(filter 1,$1),$(SRAM_LIBS))" READBACK_PARENT=$7/parent.v \
  READBACK_SDC=$(call handoff_parent_sdc,reference,$4) READBACK_BOUNDARY_SPEF=$7/boundary.$(if $(filter FF,$5),min,max).spef \
  READBACK_POINTS="$6" READBACK_FITTING=$(FITTING_POINT) READBACK_OUT=$3 $8)
session_words = $(subst _, ,$1)

# The engine's port nets are nets of the parent, which takes their networks
# from the engine's SPEF, renamed.
$(FIT)/parent.v: $(HANDOFF)/mrl_top/mrl_top.lef scripts/reference_parent.py scripts/wrap_macro.py
	@mkdir -p $(dir $@)
	python3 scripts/reference_parent.py $< $@

$(FIT)/boundary.%.spef: $(HANDOFF)/mrl_top/mrl_top.%.spef scripts/boundary_spef.py
	@mkdir -p $(dir $@)
	python3 scripts/boundary_spef.py $< $@ --instance u_engine --design mrl_reference

FIT_INPUTS := $(FIT)/parent.v $(FIT)/boundary.max.spef $(FIT)/boundary.min.spef \
  $(HANDOFF)/mrl_top/mrl_top_clock_arrival.txt flow/handoff/reference_timing.tcl flow/handoff/port_groups.tcl \
  $(foreach mode,$(FIT_MODES),$(call handoff_parent_sdc,reference,$(mode)))

$(FIT)/flat/%.done: $(FIT_INPUTS) $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.v .max.spef .min.spef))
	@mkdir -p $(dir $@)
	$(call reference_session,1,$(HANDOFF),$(FIT)/flat,$(word 1,$(call session_words,$*)),$(word 2,$(call session_words,$*)),\
	  $(VIEW_POINTS),$(FIT),READBACK_PINS=1)
	touch $@

# The base views stand in a hand-off folder of their own.
$(HANDOFF_BASE)/mrl_top/linked: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)/mrl_top_$(corner).lib) \
    $(HANDOFF)/mrl_top/mrl_top.lef $(HANDOFF)/mrl_top/mrl_top_clock_arrival.txt
	@mkdir -p $(dir $@)
	ln -sfn $(abspath $(HANDOFF))/mrl_top/mrl_top.lef $(abspath $(HANDOFF))/mrl_top/mrl_top_clock_arrival.txt $(dir $@)
	$(foreach corner,$(HANDOFF_CORNERS),ln -sfn ../mrl_top_$(corner).lib $(dir $@)mrl_top_$(corner).lib;)
	touch $@

$(FIT)/base/%.done: $(FIT_INPUTS) $(HANDOFF_BASE)/mrl_top/linked
	@mkdir -p $(dir $@)
	$(call reference_session,0,$(HANDOFF_BASE),$(FIT)/base,$(word 1,$(call session_words,$*)),$(word 2,$(call session_words,$*)),\
	  $(VIEW_POINTS),$(FIT),READBACK_PINS=1)
	touch $@

# The fitting parent, whose outside flops are virtual and clocked at the
# reference register's arrival: $(call engine_parent,VIEW_DIR,CORNER,MODE,OUT)
engine_parent = $(call handoff_script,flow/handoff/readback_timing.tcl,$4.log,\
  READBACK_HANDOFF=$1 READBACK_CORNER=$2 READBACK_MODE=$3 READBACK_LIBS="$($2_LIBS)" \
  READBACK_PARENT=$(HANDOFF_BASE)/parent.v READBACK_SDC=$(call handoff_parent_sdc,parent,$3) \
  READBACK_REPORT=$4.ports READBACK_PINS=$4.pins)
ENGINE_FLAT = $(foreach mode,$(READBACK_MODES),$(HANDOFF_WORK)/flat/$(mode)_$1.pins)

# Kept for the tests and the read-back
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(FIT_MODES),\
  $(FIT)/flat/$(mode)_$(corner).done $(FIT)/base/$(mode)_$(corner).done \
  $(HANDOFF_WORK)/flat/$(mode)_$(corner).pins $(HANDOFF_WORK)/flat/$(mode)_$(corner).ports))

$(HANDOFF_BASE)/parent.v: $(HANDOFF)/mrl_top/mrl_top.lef scripts/wrap_macro.py
	@mkdir -p $(dir $@)
	python3 scripts/wrap_macro.py $< $@ --parent mrl_parent

$(HANDOFF)/mrl_top/mrl_top_%.lib: $(foreach side,flat base,$(foreach mode,$(FIT_MODES),$(FIT)/$(side)/$(mode)_%.done)) \
    $(HANDOFF_WORK)/flat/func_%.pins $(HANDOFF_WORK)/flat/shift_%.pins $(HANDOFF_BASE)/parent.v \
    flow/handoff/readback_timing.tcl $(foreach mode,$(READBACK_MODES),$(call handoff_parent_sdc,parent,$(mode))) \
    scripts/range_views.py scripts/liberty_views.py scripts/view_shifts.py
	@mkdir -p $(FIT)/views
	python3 scripts/range_views.py --lib $(HANDOFF_BASE)/mrl_top_$*.lib --corner $* --flat $(FIT)/flat --view $(FIT)/base \
	  --points $(VIEW_POINTS) --out $@ --report $(FIT)/arcs_$*.txt
	$(foreach mode,$(FIT_MODES),$(call reference_session,0,$(HANDOFF),$(FIT)/views,$(mode),$*,$(VIEW_POINTS),$(FIT),READBACK_PINS=1);) \
	python3 scripts/range_views.py --check --lib $@ --corner $* --flat $(FIT)/flat --view $(FIT)/views --points $(VIEW_POINTS) \
	  || { rm -f $@; exit 1; }
	$(foreach mode,$(READBACK_MODES),$(call engine_parent,$(HANDOFF),$*,$(mode),$(HANDOFF_BASE)/final_$(mode)_$*);) \
	python3 scripts/view_shifts.py --corner $* --target $(call ENGINE_FLAT,$*) --check \
	  --lib $@ --table $(HANDOFF)/mrl_top/mrl_top_clock_arrival.txt \
	  --view $(foreach mode,$(READBACK_MODES),$(HANDOFF_BASE)/final_$(mode)_$*.pins) \
	  || { rm -f $@; exit 1; }

# The engine's clock arrival table, from flat timing
$(HANDOFF)/mrl_top/mrl_top_clock_arrival.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat/func_$(corner).ports) \
    scripts/flat_arrival_table.py
	@mkdir -p $(dir $@)
	python3 scripts/flat_arrival_table.py --out $@ $(filter %.ports,$^)

# Constraints of every mode, read on the routed layout with the tree built
# and the sign-off parasitics at all three corners, and written with every
# budget as a number. The port budgets count from a register's clock pin,
# which stays in the written file; the clock arrival table gives that
# register's arrival, and the mean over all registers, at every corner. Each
# file must read back with the same slack and no new warning. The engine's
# hand-off table is flat timing's (above), and this one, over the top's own
# registers, serves its views' clock tree arcs.

handoff_block_arrival = $(if $(filter mrl_top,$1),$(HANDOFF_WORK)/mrl_top/block_arrival.txt,$(HANDOFF)/$1/$1_clock_arrival.txt)
handoff_sdc_run = $(call handoff_script,flow/handoff/mode_sdc.tcl,$(HANDOFF_WORK)/$1/$2,\
  SDC_ODB=$(call handoff_odb,$1) SDC_SPEF=$(call handoff_signoff,$1)/parasitics/SS.spef SDC_CORNERS="$3" \
  $(foreach corner,$3,SDC_LIBS_$(corner)="$(call handoff_libs,$1,$(corner))") SDC_IN=$4 $5)

define handoff_constraints
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$1/$1_$(mode).sdc) $(call handoff_block_arrival,$1) &: \
    $(call handoff_final,$1)/$1.def $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_dir,$1)/$(mode).sdc) \
    flow/handoff/mode_sdc.tcl scripts/check_standalone_sdc.py $(call handoff_signoff,$1)/parasitics/SS.spef \
    $(if $(filter mrl_top,$1),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mrl_level/mrl_level_$(corner).lib))
	@mkdir -p $(HANDOFF)/$1 $(HANDOFF_WORK)/$1
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc_run,$1,$(mode).log,$(HANDOFF_CORNERS),$(call handoff_sdc_dir,$1)/$(mode).sdc,SDC_OUT=$(HANDOFF)/$1/$1_$(mode).sdc \
	    $(if $(filter func,$(mode)),SDC_ARRIVAL=$(call handoff_block_arrival,$1))); \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_sdc_run,$1,$(mode)_$(corner)_back.log,$(corner),$(HANDOFF)/$1/$1_$(mode).sdc);) \
	  python3 scripts/check_standalone_sdc.py $(HANDOFF)/$1/$1_$(mode).sdc --source-log $(HANDOFF_WORK)/$1/$(mode).log \
	    $(foreach corner,$(HANDOFF_CORNERS),--back-log $(HANDOFF_WORK)/$1/$(mode)_$(corner)_back.log) \
	    || { rm -f $(HANDOFF)/$1/$1_$(mode).sdc; exit 1; };)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints,$(level))))

# Read-back of the engine's hand-off as a parent reads it: the abstract
# placed in every orientation that the notes allow, routed to and joined to
# the parent's supply grid, and its ports timed in a reference parent at SS
# and FF against the budgets of the notes, on the Liberty views and flat.
# R0 and MX keep the west inputs and the east outputs on their sides; MX
# turns the south pins north, so that two engines can share one channel.
# Flat timing of the engine from the hand-off's netlists and parasitics,
# with the block's constraints, must repeat the flat timing step's figures.
# The partition's views are read the same way: the engine's netlist,
# parasitics and stand-alone constraints from the hand-off, timed on the
# partition's views and flat with the partition's netlist and parasitics,
# over the paths through the four copies' port groups.

READBACK_HANDOFF ?= $(HANDOFF)
READBACK := $(HANDOFF_WORK)/readback
READBACK_ORIENTATIONS := R0 MX
READBACK_MARGIN := 40

# The reference parent has flops of its own, from whose clock pins the port
# budgets count, on branches of the parent's clocks that split from the
# engine's above its clock pins and reach the flops at the engine's mean
# arrival. It is timed flat, with the hand-off's netlists and SPEF files in
# place, and on the views, in every mode at SS, TT and FF, at each point
# below: the fitting point, the eight corners of the range that the views
# hold over, the points where release 1.2's views erred (the weak point of
# its read-back and BUFx12 on every pin), and points between the tables'
# index points.
READBACK_POINTS := $(FITTING_POINT) \
  BUFx2_BUFx2_2 BUFx2_BUFx2_40 BUFx2_BUFx24_2 BUFx2_BUFx24_40 \
  BUFx12f_BUFx2_2 BUFx12f_BUFx2_40 BUFx12f_BUFx24_2 BUFx12f_BUFx24_40 \
  BUFx2_BUFx2_30 BUFx6f_BUFx6f_2 BUFx12_BUFx12_2 \
  BUFx3_BUFx8_30 BUFx5_BUFx12_5 BUFx8_BUFx16f_15 BUFx12f_BUFx5_5
READBACK_JOBS := 3
REFERENCE = $(READBACK)/reference
REFERENCE_SESSIONS = $(foreach side,flat views,$(foreach mode,$(REFERENCE_MODES),\
  $(foreach corner,$(REFERENCE_CORNERS),$(REFERENCE)/$(side)/$(mode)_$(corner).done)))
REFERENCE_INPUTS = $(HANDOFF)/MANIFEST $(REFERENCE)/parent.v $(REFERENCE)/boundary.max.spef $(REFERENCE)/boundary.min.spef \
  flow/handoff/reference_timing.tcl flow/handoff/port_groups.tcl \
  $(foreach mode,$(REFERENCE_MODES),$(call handoff_parent_sdc,reference,$(mode)))

$(REFERENCE)/parent.v: $(HANDOFF)/MANIFEST scripts/reference_parent.py scripts/wrap_macro.py
	@mkdir -p $(dir $@)
	python3 scripts/reference_parent.py $(READBACK_HANDOFF)/mrl_top/mrl_top.lef $@

# At the fitting point the flat run must give the engine's reference
# registers the arrival of the clock arrival table.
$(REFERENCE)/boundary.%.spef: $(HANDOFF)/MANIFEST scripts/boundary_spef.py
	@mkdir -p $(dir $@)
	python3 scripts/boundary_spef.py $(READBACK_HANDOFF)/mrl_top/mrl_top.$*.spef $@ --instance u_engine --design mrl_reference

$(REFERENCE)/flat/%.done: $(REFERENCE_INPUTS)
	@mkdir -p $(dir $@)
	$(call reference_session,1,$(READBACK_HANDOFF),$(REFERENCE)/flat,$(word 1,$(call session_words,$*)),$(word 2,$(call session_words,$*)),\
	  $(READBACK_POINTS),$(REFERENCE),READBACK_PINS=1)
	touch $@

$(REFERENCE)/views/%.done: $(REFERENCE_INPUTS)
	@mkdir -p $(dir $@)
	$(call reference_session,0,$(READBACK_HANDOFF),$(REFERENCE)/views,$(word 1,$(call session_words,$*)),$(word 2,$(call session_words,$*)),\
	  $(READBACK_POINTS),$(REFERENCE),READBACK_PINS=1)
	touch $@

.PHONY: reference-sessions
reference-sessions: $(REFERENCE_SESSIONS)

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

readback: $(HANDOFF)/MANIFEST
	$(MAKE) --no-print-directory -j$(READBACK_JOBS) reference-sessions
	$(call readback_parent,$(READBACK_HANDOFF),$(READBACK))
	$(foreach orientation,$(READBACK_ORIENTATIONS),$(call readback_physical,$(READBACK_HANDOFF),$(READBACK),$(orientation));)
	@mkdir -p $(READBACK)/levels $(READBACK)/levels_flat
	$(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),\
	  $(call handoff_script,flow/handoff/level_ports.tcl,$(READBACK)/levels/$(mode)_$(corner).log,\
	    LEVEL_FLAT=0 LEVEL_LIBS="$($(corner)_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(READBACK_HANDOFF)/mrl_level/mrl_level_$(corner).lib" \
	    LEVEL_TOP_NETLIST=$(READBACK_HANDOFF)/mrl_top/mrl_top.v LEVEL_TOP_SPEF=$(READBACK_HANDOFF)/mrl_top/mrl_top.$(if $(filter FF,$(corner)),min,max).spef \
	    LEVEL_SDC=$(READBACK_HANDOFF)/mrl_top/mrl_top_$(mode).sdc LEVEL_MODE=$(mode) LEVEL_CORNER=$(corner) \
	    LEVEL_REPORT=$(READBACK)/levels/$(mode)_$(corner).ports); \
	  $(call handoff_script,flow/handoff/level_ports.tcl,$(READBACK)/levels_flat/$(mode)_$(corner).log,\
	    LEVEL_FLAT=1 FLAT_LIBS="$($(corner)_LIBS) $(SRAM_LIBS)" \
	    FLAT_TOP_NETLIST=$(READBACK_HANDOFF)/mrl_top/mrl_top.v FLAT_LEVEL_NETLIST=$(READBACK_HANDOFF)/mrl_level/mrl_level.v \
	    FLAT_TOP_SPEF=$(READBACK_HANDOFF)/mrl_top/mrl_top.$(if $(filter FF,$(corner)),min,max).spef \
	    FLAT_LEVEL_SPEF=$(READBACK_HANDOFF)/mrl_level/mrl_level.$(if $(filter FF,$(corner)),min,max).spef \
	    FLAT_SDC=$(READBACK_HANDOFF)/mrl_top/mrl_top_$(mode).sdc FLAT_MODE=$(mode) FLAT_CORNER=$(corner) \
	    FLAT_REPORT=$(abspath $(READBACK))/levels_flat/$(mode)_$(corner) \
	    LEVEL_MODE=$(mode) LEVEL_CORNER=$(corner) LEVEL_REPORT=$(READBACK)/levels_flat/$(mode)_$(corner).ports);))
	@mkdir -p $(READBACK)/flat
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READBACK_CORNERS),\
	  $(call handoff_script,flow/common/flat_timing.tcl,$(READBACK)/flat/$(mode)_$(corner).log,\
	    FLAT_LIBS="$($(corner)_LIBS) $(SRAM_LIBS)" \
	    FLAT_TOP_NETLIST=$(READBACK_HANDOFF)/mrl_top/mrl_top.v FLAT_LEVEL_NETLIST=$(READBACK_HANDOFF)/mrl_level/mrl_level.v \
	    FLAT_TOP_SPEF=$(READBACK_HANDOFF)/mrl_top/mrl_top.$(if $(filter FF,$(corner)),min,max).spef \
	    FLAT_LEVEL_SPEF=$(READBACK_HANDOFF)/mrl_level/mrl_level.$(if $(filter FF,$(corner)),min,max).spef \
	    FLAT_SDC=$(call handoff_sdc_dir,mrl_top)/$(mode).sdc FLAT_MODE=$(mode) FLAT_CORNER=$(corner) \
	    FLAT_REPORT=$(abspath $(READBACK))/flat/$(mode)_$(corner)); \
	  cmp $(READBACK)/flat/$(mode)_$(corner).txt $(HANDOFF_FLAT_SUMMARY)/$(mode)_$(corner).txt \
	    || { echo "flat timing from the hand-off differs from the flat timing step"; exit 1; };))
	cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READBACK_CORNERS),$(READBACK)/flat/$(mode)_$(corner).txt))
	cat $(foreach orientation,$(READBACK_ORIENTATIONS),$(READBACK)/$(orientation).txt)
	python3 flow/handoff/compare_ports.py --view $(READBACK)/levels --flat $(READBACK)/levels_flat --out $(READBACK)/levels.txt \
	  --title "Port slack (ps) of the partition's Liberty views in the top, four copies, against flat timing"
	status=0; for point in $(READBACK_POINTS); do \
	  python3 flow/handoff/compare_ports.py --view $(REFERENCE)/views/$$point --flat $(REFERENCE)/flat/$$point \
	    --out $(REFERENCE)/$$point.txt --title "Port slack (ps) of the engine's Liberty views in the reference parent, $$point" \
	    $$([ $$point = $(FITTING_POINT) ] || echo --off-budget) > /dev/null || { status=1; grep FAULT $(REFERENCE)/$$point.txt; }; \
	done; \
	python3 flow/handoff/range_summary.py --expect "$(REFERENCE_MODES)" "$(REFERENCE_CORNERS)" \
	  $(foreach point,$(READBACK_POINTS),$(REFERENCE)/$(point).txt) > $(REFERENCE)/summary.txt || status=1; \
	cat $(REFERENCE)/summary.txt; exit $$status

# Port slacks of flat timing, from the same netlists, parasitics and script
# as the flat timing step, whose own reports give the worst paths of each
# clock only. The step's summaries must be there, and the comparison fails
# unless these runs give the same.

HANDOFF_FLAT_TOP ?= $(HANDOFF_TOP_SIGNOFF)
HANDOFF_FLAT_LEVEL ?= $(HANDOFF_LEVEL_SIGNOFF)
HANDOFF_FLAT_SUMMARY ?= $(BUILD)/reset/flat

flat-ports: $(foreach mode,$(READBACK_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat/$(mode)_$(corner).ports))

define flat_ports
	@mkdir -p $(dir $@)
	$(call handoff_script,flow/handoff/flat_ports.tcl,$(HANDOFF_WORK)/flat/$1.log,\
	  FLAT_LIBS="$($2_LIBS) $(SRAM_LIBS)" \
	  FLAT_TOP_NETLIST=$(HANDOFF_FLAT_TOP)/layout/final.v FLAT_LEVEL_NETLIST=$(HANDOFF_FLAT_LEVEL)/layout/final.v \
	  FLAT_TOP_SPEF=$(HANDOFF_FLAT_TOP)/parasitics/$2.spef FLAT_LEVEL_SPEF=$(HANDOFF_FLAT_LEVEL)/parasitics/$2.spef \
	  FLAT_SDC=$(call handoff_sdc_dir,mrl_top)/$3.sdc FLAT_MODE=$3 FLAT_CORNER=$2 FLAT_REPORT=$(abspath $(HANDOFF_WORK)/flat)/$1)
endef
FLAT_PORTS_INPUTS := $(HANDOFF_FLAT_TOP)/layout/final.v $(HANDOFF_FLAT_LEVEL)/layout/final.v \
  flow/common/flat_timing.tcl flow/handoff/flat_ports.tcl flow/handoff/port_groups.tcl

$(HANDOFF_WORK)/flat/%.ports $(HANDOFF_WORK)/flat/%.pins &: $(HANDOFF_FLAT_SUMMARY)/%.txt $(FLAT_PORTS_INPUTS)
	$(call flat_ports,$*,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*)))

# At TT, which the flat timing step does not run, the ports serve the
# engine's TT view alone.
$(HANDOFF_WORK)/flat/%_TT.ports $(HANDOFF_WORK)/flat/%_TT.pins &: $(FLAT_PORTS_INPUTS)
	$(call flat_ports,$*_TT,TT,$*)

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
	! python3 scripts/check_signoff_layout.py $(call handoff_signoff,mrl_top)/report.json \
	  $(call handoff_final,mrl_level)/mrl_level.def > $(HANDOFF_TESTS)/foreign.txt
	grep -q 'mrl_level.def is not among the run.s inputs' $(HANDOFF_TESTS)/foreign.txt
	! python3 scripts/range_views.py --check --lib $(HANDOFF_BASE)/mrl_top_SS.lib --corner SS --flat $(FIT)/flat \
	  --view $(FIT)/base --points $(VIEW_POINTS) > $(HANDOFF_TESTS)/base_view.txt
	grep -q '^FAULT SS $(FITTING_POINT) func w_req_data.* setup: view' $(HANDOFF_TESTS)/base_view.txt
	rm -rf $(HANDOFF_TESTS)/steep && cp -r $(FIT)/flat $(HANDOFF_TESTS)/steep
	for pins in $(HANDOFF_TESTS)/steep/*_BUFx10_*/*_SS.pins; do \
	  awk '$$1 == "arrival" && $$3 == "clk" { $$6 += 5 } { print }' $$pins > $$pins.new && mv $$pins.new $$pins; done
	! python3 scripts/range_views.py --lib $(HANDOFF_BASE)/mrl_top_SS.lib --corner SS --flat $(HANDOFF_TESTS)/steep \
	  --view $(FIT)/base --points $(VIEW_POINTS) --out $(HANDOFF_TESTS)/steep.lib > $(HANDOFF_TESTS)/steep.txt 2>&1
	grep -q 'clk max_clock_tree_path cell_rise: .* steeper than' $(HANDOFF_TESTS)/steep.txt
	@echo "ok: the hand-off checks fail on a dated GDS, a netlist without supplies, a moved pin, a sourced SDC, a new warning,"
	@echo "ok: parasitics of another layout, an engine view whose port arcs are not taken from flat timing,"
	@echo "ok: and a clock tree arc 5 ps later at one clock driver than at its neighbours"

# The read-back on bad abstracts, each in a folder of its own with the SS
# view beside it: a pin moved to the north edge, the VDD straps taken off M9,
# and obstructions 9 nm past the south and north edges. And the port
# comparison on a view that misses a budget, and on release 1.0's views,
# which read inputs above and outputs below flat timing; the reference
# parent's comparison at every point on release 1.0.1's views, whose outputs
# carry the common clock path credit, and its flat run without the clk pin's
# net; and the partition's comparison on its layout views, release
# 1.0's, after make readback.

READBACK_BAD_CASES := moved:move:w_req_data[5]:FLW-0992 unfed:drop:VDD,M9:FLW-0994 grown:grow:0.009:FLW-0993

test-readback: $(HANDOFF)/MANIFEST $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),\
                 $(HANDOFF_WORK)/flat/$(mode)_$(corner).ports)) $(READBACK)/levels_flat/func_SS.ports \
                 $(LEVEL)/final/layout/mrl_level_SS.lib $(filter $(REFERENCE)/flat/%,$(REFERENCE_SESSIONS))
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
	! python3 flow/handoff/compare_ports.py --view tests/cases/handoff/views_1_0 --flat $(HANDOFF_WORK)/flat \
	  --flat-summary $(HANDOFF_FLAT_SUMMARY) --out $(HANDOFF_TESTS)/views_1_0.txt > /dev/null
	grep -Eq 'func SS west_in setup: the view reads [0-9.]+ ps above flat timing' $(HANDOFF_TESTS)/views_1_0.txt
	grep -Eq 'func SS credit_out setup: the view reads [0-9.]+ ps below flat timing' $(HANDOFF_TESTS)/views_1_0.txt
	@echo "ok: the port comparison fails on release 1.0's views, above and below flat timing"
	for pair in BUFx4_10:BUFx4_BUFx4_10 BUFx2_30:BUFx2_BUFx2_30 BUFx6f_2:BUFx6f_BUFx6f_2; do \
	  point=$${pair%%:*}; \
	  if python3 flow/handoff/compare_ports.py --view tests/cases/handoff/views_1_0_1/$$point --flat $(REFERENCE)/flat/$${pair#*:} \
	      --out $(HANDOFF_TESTS)/views_1_0_1_$$point.txt --off-budget > /dev/null; then \
	    echo "NOT CAUGHT: the reference parent's comparison passed release 1.0.1's views at $$point"; exit 1; fi; \
	done
	grep -Eq 'func SS east_out setup: the view reads [0-9.]+ ps above flat timing' $(HANDOFF_TESTS)/views_1_0_1_BUFx4_10.txt
	grep -Eq 'func SS credit_out hold: the view reads [0-9.]+ ps above flat timing' $(HANDOFF_TESTS)/views_1_0_1_BUFx4_10.txt
	@echo "ok: the reference parent's comparison fails on release 1.0.1's views at every point, outputs above flat timing"
	rm -rf $(HANDOFF_TESTS)/unrenamed && mkdir -p $(HANDOFF_TESTS)/unrenamed
	sed '/^\*D_NET clk /,/^\*END/d' $(REFERENCE)/boundary.max.spef > $(HANDOFF_TESTS)/unrenamed/boundary.max.spef
	cp $(REFERENCE)/parent.v $(HANDOFF_TESTS)/unrenamed/
	if $(call handoff_script_status,flow/handoff/reference_timing.tcl,$(HANDOFF_TESTS)/unrenamed/func_SS.log,\
	    READBACK_HANDOFF=$(HANDOFF) READBACK_FLAT=1 READBACK_CORNER=SS READBACK_MODE=func \
	    READBACK_LIBS="$(SS_LIBS) $(SRAM_LIBS)" READBACK_PARENT=$(HANDOFF_TESTS)/unrenamed/parent.v \
	    READBACK_SDC=$(call handoff_parent_sdc,reference,func) READBACK_BOUNDARY_SPEF=$(HANDOFF_TESTS)/unrenamed/boundary.max.spef \
	    READBACK_POINTS=$(FITTING_POINT) READBACK_FITTING=$(FITTING_POINT) READBACK_OUT=$(HANDOFF_TESTS)/unrenamed); then \
	  echo "NOT CAUGHT: the reference parent timed flat without the clk pin's net"; exit 1; fi
	grep -q "port nets of the engine without their network: clk" $(HANDOFF_TESTS)/unrenamed/func_SS.log
	@echo "ok: the reference parent's flat run fails without the clk pin's net renamed for it"
	rm -rf $(HANDOFF_TESTS)/flattened && mkdir -p $(HANDOFF_TESTS)/flattened/handoff/mrl_top
	python3 tests/cases/handoff/flatten_view.py $(READBACK_HANDOFF)/mrl_top/mrl_top_SS.lib \
	  $(HANDOFF_TESTS)/flattened/handoff/mrl_top/mrl_top_SS.lib --transitions $(REFERENCE)/views/$(FITTING_POINT)/func_SS.pins \
	  --along data --load $(lastword $(subst _, ,$(FITTING_POINT)))
	ln -s $(abspath $(READBACK_HANDOFF))/mrl_top/mrl_top_clock_arrival.txt $(HANDOFF_TESTS)/flattened/handoff/mrl_top/
	$(call reference_session,0,$(HANDOFF_TESTS)/flattened/handoff,$(HANDOFF_TESTS)/flattened,func,SS,$(READBACK_POINTS),$(REFERENCE))
	python3 flow/handoff/compare_ports.py --view $(HANDOFF_TESTS)/flattened/$(FITTING_POINT) --flat $(REFERENCE)/flat/$(FITTING_POINT) \
	  --out $(HANDOFF_TESTS)/flattened/$(FITTING_POINT).txt > /dev/null
	status=0; for point in $(filter-out $(FITTING_POINT),$(READBACK_POINTS)); do \
	  python3 flow/handoff/compare_ports.py --view $(HANDOFF_TESTS)/flattened/$$point --flat $(REFERENCE)/flat/$$point \
	    --out $(HANDOFF_TESTS)/flattened/$$point.txt --off-budget > /dev/null || status=1; \
	done; [ $$status = 1 ] || { echo "NOT CAUGHT: the read-back passed a view that ignores the data drivers and loads"; exit 1; }
	@# the first three faults, read without a pipe that head could close under pipefail
	awk '/^FAULT/ && shown++ < 3' $(HANDOFF_TESTS)/flattened/*.txt
	@echo "ok: the read-back fails on a view that is exact at the fitting point and ignores the data pins' transition and the load"
	rm -rf $(HANDOFF_TESTS)/levels_1_0 && mkdir -p $(HANDOFF_TESTS)/levels_1_0
	$(call handoff_script,flow/handoff/level_ports.tcl,$(HANDOFF_TESTS)/levels_1_0/func_SS.log,\
	  LEVEL_FLAT=0 LEVEL_LIBS="$(SS_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL)/final/layout/mrl_level_SS.lib" \
	  LEVEL_TOP_NETLIST=$(HANDOFF)/mrl_top/mrl_top.v LEVEL_TOP_SPEF=$(HANDOFF)/mrl_top/mrl_top.max.spef \
	  LEVEL_SDC=$(HANDOFF)/mrl_top/mrl_top_func.sdc LEVEL_MODE=func LEVEL_CORNER=SS \
	  LEVEL_REPORT=$(HANDOFF_TESTS)/levels_1_0/func_SS.ports)
	! python3 flow/handoff/compare_ports.py --view $(HANDOFF_TESTS)/levels_1_0 --flat $(READBACK)/levels_flat \
	  --out $(HANDOFF_TESTS)/levels_1_0.txt > /dev/null
	grep -Eq 'func SS level_bist_in hold: the view reads [0-9.]+ ps above flat timing' $(HANDOFF_TESTS)/levels_1_0.txt
	@echo "ok: the partition's comparison fails on its layout views, release 1.0's"

# Account, term by term, for a hand-off's view error against flat timing at
# the worst west input and east output of flat timing at each corner, in
# setup and hold: make view-terms-fitting VIEW_TERMS_HANDOFF=FOLDER. The top alone is
# timed as the views' writer times it, with the flow's and with sign-off's
# parasitics, and with the derate, on the hand-off's partition views. For
# release 1.0's views, give the parent's constraints of that release and
# VIEW_TERMS_OPTIONS=--parent-derates, since its parent derated the views.

VIEW_TERMS_HANDOFF ?= $(HANDOFF)
VIEW_TERMS_PARENT_SDC ?= flow/handoff/parent_func.sdc
VIEW_TERMS_OPTIONS ?=
VIEW_TERMS := $(HANDOFF_WORK)/terms
VIEW_TERMS_PORTS_SS := TERMS_WEST_SETUP='w_req_data[30]' TERMS_WEST_HOLD='w_req_data[15]' \
  TERMS_EAST_SETUP=e_res_valid TERMS_EAST_HOLD='e_res_data[19]'
VIEW_TERMS_PORTS_FF := TERMS_WEST_SETUP=w_req_valid TERMS_WEST_HOLD='w_req_data[15]' \
  TERMS_EAST_SETUP=e_res_valid TERMS_EAST_HOLD='e_res_data[19]'

# $(call view_terms_alone,CORNER,NAME,SPEF,SDC)
view_terms_alone = $(call handoff_script,flow/handoff/view_terms.tcl,$(VIEW_TERMS)/alone_$2_$1.log,\
  TERMS_KIND=alone $(VIEW_TERMS_PORTS_$1) TERMS_OUT=$(VIEW_TERMS)/alone_$2_$1 VIEW_ODB=$(call handoff_odb,mrl_top) \
  VIEW_LIBS="$($1_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(VIEW_TERMS_HANDOFF)/mrl_level/mrl_level_$1.lib" \
  VIEW_SDC="$4" VIEW_SPEF=$3)

.PHONY: view-terms-fitting
view-terms-fitting: $(foreach corner,$(READBACK_CORNERS),$(HANDOFF_FLAT_SUMMARY)/func_$(corner).txt)
	@mkdir -p $(VIEW_TERMS)
	python3 scripts/wrap_macro.py $(VIEW_TERMS_HANDOFF)/mrl_top/mrl_top.lef $(VIEW_TERMS)/parent.v --parent mrl_parent
	$(foreach corner,$(READBACK_CORNERS),\
	  $(call handoff_script,flow/handoff/view_terms.tcl,$(VIEW_TERMS)/flat_$(corner).log,\
	    TERMS_KIND=flat $(VIEW_TERMS_PORTS_$(corner)) TERMS_OUT=$(VIEW_TERMS)/flat_$(corner) \
	    FLAT_LIBS="$($(corner)_LIBS) $(SRAM_LIBS)" \
	    FLAT_TOP_NETLIST=$(HANDOFF_FLAT_TOP)/layout/final.v FLAT_LEVEL_NETLIST=$(HANDOFF_FLAT_LEVEL)/layout/final.v \
	    FLAT_TOP_SPEF=$(HANDOFF_FLAT_TOP)/parasitics/$(corner).spef FLAT_LEVEL_SPEF=$(HANDOFF_FLAT_LEVEL)/parasitics/$(corner).spef \
	    FLAT_SDC=constraints/mrl_top/func.sdc FLAT_MODE=func FLAT_CORNER=$(corner) FLAT_REPORT=$(abspath $(VIEW_TERMS))/flat_$(corner)); \
	  cmp $(VIEW_TERMS)/flat_$(corner).txt $(HANDOFF_FLAT_SUMMARY)/func_$(corner).txt; \
	  $(call handoff_script,flow/handoff/view_terms.tcl,$(VIEW_TERMS)/parent_$(corner).log,\
	    TERMS_KIND=parent $(VIEW_TERMS_PORTS_$(corner)) TERMS_OUT=$(VIEW_TERMS)/parent_$(corner) \
	    READBACK_HANDOFF=$(VIEW_TERMS_HANDOFF) READBACK_CORNER=$(corner) READBACK_MODE=func READBACK_LIBS="$($(corner)_LIBS)" \
	    READBACK_PARENT=$(VIEW_TERMS)/parent.v READBACK_SDC=$(VIEW_TERMS_PARENT_SDC) \
	    READBACK_REPORT=$(VIEW_TERMS)/parent_$(corner).ports); \
	  $(call view_terms_alone,$(corner),flow,$(call handoff_final,mrl_top)/mrl_top.spef,constraints/mrl_top/views.sdc); \
	  $(call view_terms_alone,$(corner),signoff,$(call handoff_signoff,mrl_top)/parasitics/$(corner).spef,constraints/mrl_top/views.sdc); \
	  $(call view_terms_alone,$(corner),derated,$(call handoff_signoff,mrl_top)/parasitics/$(corner).spef,\
	    constraints/mrl_top/views.sdc constraints/mrl_top/derate.sdc); \
	  python3 scripts/view_terms.py --dir $(VIEW_TERMS) --corner $(corner) $(VIEW_TERMS_OPTIONS) > $(VIEW_TERMS)/terms_$(corner).txt;)
	cat $(foreach corner,$(READBACK_CORNERS),$(VIEW_TERMS)/terms_$(corner).txt)

include flow/handoff/terms.mk
include flow/handoff/drivers.mk
