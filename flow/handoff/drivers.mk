# Clock arrival from the engine's clock pins to its reference registers, by clock driver

DRIVERS = $(HANDOFF_WORK)/drivers
DRIVER_POINTS := BUFx4_BUFx2_10 $(FITTING_POINT) BUFx4_BUFx12_10 BUFx4_BUFx24_10
# Widest spread (ps) that the table passes, if set
DRIVER_MAX_SPREAD ?=
DRIVER_INPUTS = $(FIT)/parent.v $(FIT)/boundary.max.spef $(FIT)/boundary.min.spef \
  $(HANDOFF)/mrl_top/mrl_top_clock_arrival.txt $(call handoff_parent_sdc,reference,func) \
  flow/handoff/reference_timing.tcl flow/handoff/port_groups.tcl flow/handoff/driver_arrival.tcl scripts/driver_arrival.py \
  $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.v .max.spef .min.spef))

# $(call driver_table,OUT_DIR,OPTIONS)
driver_table = python3 scripts/driver_arrival.py --engine mrl_top$(HANDOFF_SUFFIX)=$1 --points $(DRIVER_POINTS) \
  --corners $(HANDOFF_CORNERS) --mode func $2

.PHONY: clock-drivers clock-drivers-1333 test-driver-arrival

# The reference parent flat in func mode, the three corners side by side.
# The fitting point is among the points, so each session also checks that
# the parent repeats the clock arrival table.
clock-drivers: $(DRIVER_INPUTS)
	rm -rf $(DRIVERS) && mkdir -p $(DRIVERS)
	sessions=""; \
	$(foreach corner,$(HANDOFF_CORNERS),\
	  ( $(call reference_session,1,$(HANDOFF),$(DRIVERS),func,$(corner),$(DRIVER_POINTS),$(FIT),\
	    READBACK_EXTRA=flow/handoff/driver_arrival.tcl) ) & sessions="$$sessions $$!";) \
	status=0; for session in $$sessions; do wait $$session || status=1; done; exit $$status
	$(call driver_table,$(DRIVERS),--out $(DRIVERS)/arrival.txt $(if $(DRIVER_MAX_SPREAD),--max-spread $(DRIVER_MAX_SPREAD)))

clock-drivers-1333:
	$(MAKE) --no-print-directory clock-drivers $(GRADE_HANDOFF_VARS)

# The table on a copy without the TT corner, on a garbled line, and on real
# figures against a spread of 0.1 ps. Needs make clock-drivers first.
DRIVER_TESTS = $(DRIVERS)/tests

test-driver-arrival:
	@test -f $(DRIVERS)/arrival.txt || { echo "no $(DRIVERS)/arrival.txt: run make clock-drivers first"; exit 1; }
	$(call driver_table,$(DRIVERS)) > /dev/null
	rm -rf $(DRIVER_TESTS) && mkdir -p $(DRIVER_TESTS)/no_TT
	cp -r $(addprefix $(DRIVERS)/,$(DRIVER_POINTS)) $(DRIVER_TESTS)/no_TT/
	rm $(DRIVER_TESTS)/no_TT/*/func_TT.drivers
	! $(call driver_table,$(DRIVER_TESTS)/no_TT) > $(DRIVER_TESTS)/no_TT.txt 2>&1
	grep -q 'func_TT.drivers: missing' $(DRIVER_TESTS)/no_TT.txt
	@echo "ok: the driver table fails without the TT corner"
	mkdir -p $(DRIVER_TESTS)/garbled
	cp -r $(addprefix $(DRIVERS)/,$(DRIVER_POINTS)) $(DRIVER_TESTS)/garbled/
	sed -i '1s/ [-0-9.]*$$/ -/' $(DRIVER_TESTS)/garbled/$(FITTING_POINT)/func_TT.drivers
	! $(call driver_table,$(DRIVER_TESTS)/garbled) > $(DRIVER_TESTS)/garbled.txt 2>&1
	grep -q 'func_TT.drivers:1: line not read' $(DRIVER_TESTS)/garbled.txt
	@echo "ok: the driver table fails on a line it cannot read"
	! $(call driver_table,$(DRIVERS),--max-spread 0.1) > $(DRIVER_TESTS)/spread.txt
	grep -q '^SPREAD .* above 0.1 ps' $(DRIVER_TESTS)/spread.txt
	@echo "ok: the driver table fails on a spread above 0.1 ps"
