# -----------------------------------------------------------------------------
# eco.mk : patched source copy of the ECO revision
# -----------------------------------------------------------------------------

ECO_SOURCES     := $(BUILD)/eco/src
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES  := $(sort $(wildcard eco/tb/*.patch))

.PHONY: eco-sources

# The copy is made afresh every time, because a patch applied twice fails.
# The design files in the copy name the copy's sources, so sign-off of the
# ECO revision reads them from the project's root.
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -R rtl tb design.json designs $(ECO_SOURCES)/
	set -e; for file in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  echo "patch $$file"; \
	  patch -d $(ECO_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$file; \
	done
