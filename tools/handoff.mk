# Router sessions of the hand-off and its read-back, with their own thread
# count: $(call handoff_script,SCRIPT,LOG,VARIABLES)
HANDOFF_THREADS ?= 4

define handoff_script
	$3 PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(HANDOFF_THREADS) -exit $1 > $2 2>&1 \
	  || { tail -20 $2; exit 1; }
endef

# The same, giving the tool's exit status, for a run that must fail:
# $(call handoff_script_status,SCRIPT,LOG,VARIABLES)
define handoff_script_status
	$3 PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(HANDOFF_THREADS) -exit $1 > $2 2>&1
endef
