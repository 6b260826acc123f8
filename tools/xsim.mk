# Four-state reset check in poppy: mrl_reset_x_tb on the top and on one
# partition, and the same bench with a reset pin left high, which must fail

BUILD ?= build
XSIM := $(BUILD)/xsim
XSIM_SOURCES = rtl/mrl_pkg.sv $(filter-out rtl/mrl_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               $(sort $(wildcard tb/models/*.sv)) tb/mrl_reset_x_tb.sv
XSIM_CASES := tests/cases/checks/xsim_skipped_reset.txt

# Registers and SRAMs start unknown only while -initreg, --x-initial and
# --two-state stay off this command line.
# $(call reset_x_sim,PARTITION,PLUSARGS,LOG)
define reset_x_sim
	poppy sim -f $(XSIM)/files.f --top mrl_reset_x_tb -G PARTITION=$1 --seed 1 --timescale 1ns/1ps \
	  --threads 1 --build-threads 2 --cache $(XSIM)/cache $2 > $3 2>&1
endef

.PHONY: reset-x test-reset-x

# Both benches; each must exit 0 and end on RESET-X PASS
reset-x:
	@mkdir -p $(XSIM)
	@printf '%s\n' $(XSIM_SOURCES) > $(XSIM)/files.f
	@passed=0; failed=0; \
	for bench in top level; do \
	  partition=0; \
	  if [ $$bench = level ]; then partition=1; fi; \
	  log=$(XSIM)/$$bench.log; \
	  $(call reset_x_sim,$$partition,,$$log); status=$$?; \
	  echo "$$bench:"; \
	  sed -n '/^control output/,$$p' $$log; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "RESET-X PASS" ] && ! grep -q -e 'RESET-X FAIL' -e '^ERROR' -e '^FATAL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "failed: $$bench (exit $$status), see $$log"; tail -5 $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each case leaves a reset pin high and must fail with its message
test-reset-x:
	@mkdir -p $(XSIM)
	@printf '%s\n' $(XSIM_SOURCES) > $(XSIM)/files.f
	@test -s $(XSIM_CASES) || { echo "missing case list $(XSIM_CASES)"; exit 1; }
	@passed=0; failed=0; \
	while read -r bench plusargs message; do \
	  case "$$bench" in ''|'#'*) continue;; esac; \
	  partition=0; \
	  if [ $$bench = level ]; then partition=1; fi; \
	  log=$(XSIM)/bad_$$bench$$(echo "$$plusargs" | tr -c 'a-z0-9\n' '_').log; \
	  $(call reset_x_sim,$$partition,$$plusargs,$$log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'RESET-X FAIL' $$log && grep -qF -- "$$message" $$log; then \
	    echo "ok: $$bench $$plusargs ($$message)"; passed=$$((passed + 1)); \
	  else \
	    echo "NOT CAUGHT: $$bench $$plusargs (exit $$status), see $$log"; tail -5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(XSIM_CASES); \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0
