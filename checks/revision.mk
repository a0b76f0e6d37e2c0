# -----------------------------------------------------------------------------
# revision.mk : revision that the own checks judge
# -----------------------------------------------------------------------------

ifndef REVISION_TREE

REVISION      ?= base
REVISION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REVISION_TREE := $(REVISION_ROOT)/build/checks/eco

# The check scripts find the base revision by fixed paths below the root
# that they take from their own location. The ECO revision is checked by
# the same scripts, run from a tree of links in which those paths lead to
# the patched sources, the eco flow variants and the _eco sign-off reports.
# Their work folders then lie below the tree, apart from the base's.
CHECK_HOME       = $(if $(filter eco,$(REVISION)),$(REVISION_TREE),$(REVISION_ROOT))
CHECK_TREE_STEP  = $(if $(filter base,$(REVISION)),,check-tree)
REVISION_LEVELS := pec_lane pec_history pec_top

.PHONY: check-tree

check-tree:
	@case "$(REVISION)" in base|eco) ;; \
	  *) echo "checks: REVISION must be base or eco, not $(REVISION)"; exit 1 ;; esac
	@test -f $(REVISION_ROOT)/build/eco/src/design.json || \
	  { echo "checks: no ECO sources in build/eco/src (make eco-sources)"; exit 1; }
	rm -rf $(REVISION_TREE)/checks $(REVISION_TREE)/build/flow $(REVISION_TREE)/build/signoff
	mkdir -p $(REVISION_TREE)/checks $(REVISION_TREE)/build/checks $(REVISION_TREE)/build/eco
	ln -s $(REVISION_ROOT)/checks/* $(REVISION_TREE)/checks/

# Sources of the revision
	ln -sfn $(REVISION_ROOT)/build/eco/src $(REVISION_TREE)/build/eco/src
	for name in rtl tb designs design.json; do \
	  ln -sfn $(REVISION_ROOT)/build/eco/src/$$name $(REVISION_TREE)/$$name; \
	done
	for name in constraints eco flow model scripts signoff tests; do \
	  ln -sfn $(REVISION_ROOT)/$$name $(REVISION_TREE)/$$name; \
	done

# Databases and sign-off reports
	for level in $(REVISION_LEVELS); do \
	  mkdir -p $(REVISION_TREE)/build/flow/$$level/results/asap7/$$level $(REVISION_TREE)/build/signoff; \
	  ln -s $(REVISION_ROOT)/build/flow/$$level/results/asap7/$$level/eco \
	    $(REVISION_TREE)/build/flow/$$level/results/asap7/$$level/base; \
	  ln -s $(REVISION_ROOT)/build/signoff/$${level}_eco $(REVISION_TREE)/build/signoff/$$level; \
	done

endif
