# Term-by-term trace of the engine views against flat timing in the reference parent

# Each case is POINT:MODE:CORNER:GROUP:CHECK, a point of the reference
# parent (DATA_CLOCK_LOAD), a port group of flow/handoff/port_groups.tcl and
# setup or hold. Every case is also timed at the fitting point, through the
# path that flat timing finds worst at the case's point:
#   make view-terms HANDOFF=build/g1333/handoff HANDOFF_WORK=build/g1333/h_handoff \
#     VIEW_TERMS_SDC=flow/handoff/reference_func_1333.sdc VIEW_TERMS_CASES=BUFx2_BUFx2_30:func:SS:ring_in:hold
VIEW_TERMS_HANDOFF ?= $(HANDOFF)
VIEW_TERMS_REFERENCE ?= $(REFERENCE)
VIEW_TERMS_SDC ?= flow/handoff/reference_func.sdc
VIEW_TERMS_OUT ?= $(HANDOFF_WORK)/terms_point
VIEW_TERMS_CASES ?= BUFx12_BUFx12_2:func:SS:east_out:setup BUFx12_BUFx12_2:func:SS:west_in:hold
VIEW_TERMS_FITTING := BUFx4_BUFx4_10

view_terms_words = $(subst :, ,$1)
view_terms_dir = $(VIEW_TERMS_OUT)/$(subst :,_,$1)
view_terms_points = $(if $(filter $(VIEW_TERMS_FITTING),$1),$1,$1 $(VIEW_TERMS_FITTING))

# $(call view_terms_session,FLAT,CASE_WORDS,CASE_DIR,SESSION)
view_terms_session = $(call handoff_script,flow/handoff/reference_timing.tcl,$3/$4.log,\
  READBACK_HANDOFF=$(VIEW_TERMS_HANDOFF) READBACK_FLAT=$1 READBACK_MODE=$(word 2,$2) READBACK_CORNER=$(word 3,$2) \
  READBACK_LIBS="$($(word 3,$2)_LIBS) $(if $(filter 1,$1),$(SRAM_LIBS))" READBACK_PARENT=$(VIEW_TERMS_REFERENCE)/parent.v \
  READBACK_SDC=$(if $(filter shift,$(word 2,$2)),flow/handoff/reference_shift.sdc,$(VIEW_TERMS_SDC)) \
  $(if $(filter 1,$1),READBACK_FITTING=$(VIEW_TERMS_FITTING) \
    READBACK_BOUNDARY_SPEF=$(VIEW_TERMS_REFERENCE)/boundary.$(if $(filter FF,$(word 3,$2)),min,max).spef) \
  READBACK_POINTS="$(call view_terms_points,$(word 1,$2))" READBACK_OUT=$3/$4 \
  READBACK_EXTRA=flow/handoff/view_terms_point.tcl TERMS_POINT=$(word 1,$2) TERMS_FITTING=$(VIEW_TERMS_FITTING) \
  TERMS_GROUP=$(word 4,$2) TERMS_CHECK=$(word 5,$2) TERMS_SELECTION=$3/selection.tcl)

.PHONY: view-terms
view-terms:
	@for file in $(VIEW_TERMS_REFERENCE)/parent.v $(VIEW_TERMS_REFERENCE)/boundary.max.spef \
	    $(VIEW_TERMS_REFERENCE)/boundary.min.spef $(VIEW_TERMS_HANDOFF)/mrl_top/mrl_top_clock_arrival.txt; do \
	  test -f $$file || { echo "missing $$file: run the read-back of this hand-off first"; exit 1; }; done
	$(foreach case,$(VIEW_TERMS_CASES),\
	  rm -rf $(call view_terms_dir,$(case)) && mkdir -p $(call view_terms_dir,$(case)) || exit 1; \
	  $(call view_terms_session,1,$(call view_terms_words,$(case)),$(call view_terms_dir,$(case)),flat); \
	  $(call view_terms_session,0,$(call view_terms_words,$(case)),$(call view_terms_dir,$(case)),views); \
	  python3 scripts/point_terms.py --dir $(call view_terms_dir,$(case)) --case $(case) --fitting $(VIEW_TERMS_FITTING) \
	    --lib $(VIEW_TERMS_HANDOFF)/mrl_top/mrl_top_$(word 3,$(call view_terms_words,$(case))).lib \
	    > $(call view_terms_dir,$(case)).txt || { rm -f $(call view_terms_dir,$(case)).txt; exit 1; };)
	@for case in $(subst :,_,$(VIEW_TERMS_CASES)); do echo; cat $(VIEW_TERMS_OUT)/$$case.txt; done
