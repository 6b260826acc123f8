# Core reset sweep: mrl_core_reset_tb on the RTL with the reset patch, which
# must pass, and on release 1.1's ECO RTL, which must fail with the core
# unreachable. Included by the Makefile after flow/reset/reset.mk.

CORE_RESET := $(BUILD)/core_reset
CORE_RESET_BENCH := $(sort $(wildcard tb/models/*.sv)) tb/mrl_core_reset_tb.sv
CORE_RESET_HANG := core unreachable after the reset

.PHONY: bench-core-reset test-core-reset

bench-core-reset: $(RESET_SRC)/done
	@mkdir -p $(CORE_RESET)/mended
	@printf '%s\n' $(RESET_TOP_RTL) $(CORE_RESET_BENCH) > $(CORE_RESET)/mended/files.f
	@log=$(CORE_RESET)/mended/sweep.log; \
	$(call simulate_bench,$(CORE_RESET)/mended/files.f,mrl_core_reset_tb,$(CORE_RESET)/mended,,$$log); status=$$?; \
	grep -e '^core period' -e ' at 0\.[0-9]* ns: ' -e '^longest reply' $$log; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "CORE-RESET PASS" ] && ! grep -q -e 'CORE-RESET FAIL' -e '^ERROR' -e '^FATAL' $$log; then \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "failed: core reset sweep (exit $$status), see $$log"; tail -25 $$log; echo "0 passed, 1 failed"; exit 1; \
	fi

test-core-reset: $(ECO_SRC)/done
	@mkdir -p $(CORE_RESET)/eco
	@printf '%s\n' $(ECO_TOP_RTL) $(CORE_RESET_BENCH) > $(CORE_RESET)/eco/files.f
	@log=$(CORE_RESET)/eco/sweep.log; \
	$(call simulate_bench,$(CORE_RESET)/eco/files.f,mrl_core_reset_tb,$(CORE_RESET)/eco,,$$log); status=$$?; \
	grep -e ' at 0\.[0-9]* ns: ' -e ': [0-9]* points$$' $$log; \
	if [ $$status -ne 0 ] && [ "$$(tail -1 $$log)" = "CORE-RESET FAIL" ] && grep -qF -- "$(CORE_RESET_HANG)" $$log; then \
	  echo "ok: the ECO RTL fails the sweep with the $(CORE_RESET_HANG)"; echo "1 passed, 0 failed"; \
	else \
	  echo "NOT CAUGHT: the ECO RTL (exit $$status), see $$log"; tail -25 $$log; echo "0 passed, 1 failed"; exit 1; \
	fi
