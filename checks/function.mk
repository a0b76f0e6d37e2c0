# -----------------------------------------------------------------------------
# function.mk : scan, four-state, heating loop and throughput checks
# -----------------------------------------------------------------------------

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(CHECKS_DIR)/revision.mk

SCAN_LEVELS ?= pec_lane pec_history pec_top

.PHONY: check-function check-scan check-xprop check-heating-loop check-throughput

# Every check runs, and the target fails if any of them did
check-function:
	$(MAKE) -k -f $(CHECKS_DIR)/function.mk \
	  check-scan check-xprop check-heating-loop check-throughput

# =============================================================================
# Gate level
# =============================================================================

# Each level from the newest of its final and placed databases
check-scan: $(CHECK_TREE_STEP)
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  $(CHECK_HOME)/checks/scan_shift.sh $$level || status=1; \
	done; \
	exit $$status

# =============================================================================
# RTL
# =============================================================================

check-xprop: $(CHECK_TREE_STEP)
	$(CHECK_HOME)/checks/xprop.sh

check-heating-loop: $(CHECK_TREE_STEP)
	$(CHECK_HOME)/checks/heating_loop.sh

check-throughput: $(CHECK_TREE_STEP)
	$(CHECK_HOME)/checks/throughput.sh
