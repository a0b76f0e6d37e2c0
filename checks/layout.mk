# -----------------------------------------------------------------------------
# layout.mk : the project's own layout checks
# -----------------------------------------------------------------------------

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/checks/revision.mk

CHECKS_OUT = $(CHECK_HOME)/build/checks

check_openroad = mkdir -p $(CHECKS_OUT)/$(1) && \
	openroad -no_init -no_splash -exit -threads 1 \
	  -log $(CHECKS_OUT)/$(1)/$(1).log $(CHECK_HOME)/checks/$(1).tcl

.PHONY: check-layout check-utilization check-slvt check-channels check-m6 check-ir-sum check-ir-top-cells \
  check-ir-partition-pins

# Every check runs, and the target fails if any of them did. ir_sum reads
# the drops that ir_partition_pins writes, so that check comes first.
check-layout:
	$(MAKE) -k -f $(CHECKS_ROOT)/checks/layout.mk \
	  check-utilization check-slvt check-channels check-m6 \
	  check-ir-partition-pins check-ir-sum check-ir-top-cells

check-utilization: $(CHECK_TREE_STEP)
	$(call check_openroad,utilization)

check-slvt: $(CHECK_TREE_STEP)
	$(call check_openroad,slvt_share)

check-channels: $(CHECK_TREE_STEP)
	$(call check_openroad,channels)

# Needs the routed partitions (6_final.odb)
check-m6: $(CHECK_TREE_STEP)
	$(call check_openroad,m6_share)

# Needs the partitions' sign-off reports and the drops of check-ir-partition-pins
check-ir-sum: $(CHECK_TREE_STEP)
	mkdir -p $(CHECKS_OUT)/ir_sum
	tclsh $(CHECK_HOME)/checks/ir_sum.tcl > $(CHECKS_OUT)/ir_sum/ir_sum.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/ir_sum/ir_sum.log; exit $$status

# Stands in for sign-off's ir check at the top, which draws each
# partition's current at one node at its centre
check-ir-top-cells: $(CHECK_TREE_STEP)
	mkdir -p $(CHECKS_OUT)/ir_top_cells
	tclsh $(CHECK_HOME)/checks/ir_top_cells.tcl > $(CHECKS_OUT)/ir_top_cells/ir_top_cells.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/ir_top_cells/ir_top_cells.log; exit $$status

# Needs the routed top (6_final.odb, CHECK_TOP_ODB replaces it) and the
# sign-off runs of every level. Takes about seven minutes.
check-ir-partition-pins: $(CHECK_TREE_STEP)
	$(call check_openroad,ir_partition_pins)
