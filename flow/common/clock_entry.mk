# Clock entry buffers of the top: a buffer at each clock pin, within
# CLOCK_ENTRY_DISTANCE um of it, as the only load of the pin's net.
# Included by the Makefile, after flow/top/top.mk and flow/eco/eco.mk.

CLOCK_ENTRY_PINS ?= clk ring_clk
CLOCK_ENTRY_DISTANCE ?= 10
CLOCK_ENTRY_LEFS = $(TARGET_LEFS) --lef $(LEVEL_LEF)
clock_entry_check = python3 scripts/check_clock_entry.py $1 $2 --pins $(CLOCK_ENTRY_PINS) --distance $(CLOCK_ENTRY_DISTANCE)

.PHONY: check-clock-entry test-clock-entry

check-clock-entry:
	$(if $(CLOCK_ENTRY_DEF),,$(error CLOCK_ENTRY_DEF is not set (the routed DEF of the top)))
	$(call clock_entry_check,$(CLOCK_ENTRY_DEF),$(CLOCK_ENTRY_LEFS))

# Test cases

CLOCK_ENTRY_TESTS := $(BUILD)/tests/clock_entry
CLOCK_ENTRY_GOOD := tests/cases/clock_entry/good.def

# $(call clock_entry_fails,NAME,DEF,LEFS,PHRASE): the check must fail on DEF,
# and for the reason that PHRASE names
define clock_entry_fails
	$(call clock_entry_check,$2,$3) > $(CLOCK_ENTRY_TESTS)/$1.txt; status=$$?; \
	  cat $(CLOCK_ENTRY_TESTS)/$1.txt; \
	  if [ $$status -eq 0 ]; then echo "NOT CAUGHT: $1"; exit 1; fi; \
	  if ! grep -qF -- '$4' $(CLOCK_ENTRY_TESTS)/$1.txt; then echo "$1 failed without '$4'"; exit 1; fi
	@echo "ok: $1"
endef

# The synthetic cases need only the cell LEFs, so they run before any layout
# exists. The bad ones are edits of the good case.
test-clock-entry:
	rm -rf $(CLOCK_ENTRY_TESTS) && mkdir -p $(CLOCK_ENTRY_TESTS)
	$(call clock_entry_check,$(CLOCK_ENTRY_GOOD),$(TARGET_LEFS))
	@echo "ok: good"
	$(call clock_entry_fails,eco_top,$(ECO)/top/final/mrl_top.def,$(CLOCK_ENTRY_LEFS),um from pin clk)
	sed 's/( entry_clk A )/( entry_clk A ) ( flop_ring D )/' $(CLOCK_ENTRY_GOOD) > $(CLOCK_ENTRY_TESTS)/two_loads.def
	$(call clock_entry_fails,two_loads,$(CLOCK_ENTRY_TESTS)/two_loads.def,$(TARGET_LEFS),has 2 loads)
	sed 's/( 19800 1080 )/( 19800 31050 )/' $(CLOCK_ENTRY_GOOD) > $(CLOCK_ENTRY_TESTS)/far.def
	$(call clock_entry_fails,far,$(CLOCK_ENTRY_TESTS)/far.def,$(TARGET_LEFS),um from pin clk)
	sed 's/entry_clk BUFx12f_ASAP7_75t_R/entry_clk INVx2_ASAP7_75t_R/' $(CLOCK_ENTRY_GOOD) > $(CLOCK_ENTRY_TESTS)/inverter.def
	$(call clock_entry_fails,inverter,$(CLOCK_ENTRY_TESTS)/inverter.def,$(TARGET_LEFS),is not a buffer)
	sed 's/( PIN ring_clk )/( PIN ring_clk/' $(CLOCK_ENTRY_GOOD) > $(CLOCK_ENTRY_TESTS)/broken.def
	$(call clock_entry_fails,broken,$(CLOCK_ENTRY_TESTS)/broken.def,$(TARGET_LEFS),is not closed)
	@echo "ok: the clock entry check passes the good case and fails the ECO top and every bad case"
