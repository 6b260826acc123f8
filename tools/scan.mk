# Scan shift run in the simulator: $(call scan_simulate,WORK_DIR,DEFINES)
# Runs WORK_DIR/files.f from X in four states with the kit's cell models,
# untimed, and writes simulation.log and simulation.status (exit status and
# seconds) into WORK_DIR. A run past the time limit ends with status 124.
#
# The kit's flops are table primitives, and Verilator evaluates them in an
# order that lets data run through several flops at one edge (a chain of five
# shifted through in one cycle), so this run uses poppy, which shifts them one
# flop per edge.
SCAN_THREADS ?= 2
SCAN_TIME_LIMIT ?= 600

define scan_simulate
	rm -f $1/simulation.log $1/simulation.status
	start=$$(date +%s); \
	timeout $(SCAN_TIME_LIMIT) poppy sim -f $1/files.f --top scan_shift_tb --seed 1 --timescale 1ns/1ps -nospecify \
	  $(foreach define,$2,-D $(define)) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  --cache $1/cache +chain_table=$1/chain_table.txt > $1/simulation.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $1/simulation.status
endef
