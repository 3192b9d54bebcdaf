.PHONY: eco-checks views-eco

# RELEASE 1.2
# The project's checks of the top run again on the ECO layout in a make of their own, with the patched sources
# wherever they simulate, and keep their results apart from those of release 1.1. The ECO's files are only
# required to exist, so a missing one fails the check that reads it and no layout stage is started from here.
ECO_CHECKS = $(BUILD)/checks/$(ECO)
ECO_SIGNOFF_NAME ?= pfb_top_$(ECO)
ECO_CHECK_SETTINGS = CHECK_TOP=$(ECO_TOP) CHECK_TOP_STAGE=8_eco CHECK_TOP_NAME=$(ECO_SIGNOFF_NAME) \
	CHECK_TOP_SPEF=$(ECO_TOP)/8_eco.spef CHECK_SRC=$(ECO_SRC) LAYOUT_CHECKS_DIR=$(ECO_CHECKS) CHECKS=$(ECO_CHECKS)
ECO_CHECK_TARGETS = flat-timing partition-budgets clock-insertion ir-drop floorplan-routed check-reset-x \
	check-reset-x-netlist check-scan check-idle-power antenna-check current-density power-sources-check line-paths

# Every check runs even where another fails, and the target fails if any did.
eco-checks: $(ECO_SRC)/ready
	$(MAKE) --no-print-directory -k $(ECO_CHECK_SETTINGS) $(ECO_CHECK_TARGETS)

# One target of the checks on the ECO layout, such as eco-check-ir-drop
eco-check-%: $(ECO_SRC)/ready
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $*

# VIEWS
views-eco:
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) views-top

# HAND-OFF
HANDOFF_SETTINGS_1.2 = $(ECO_CHECK_SETTINGS)
# Release 2.0 lays out the partition again and builds the same top and ECO around it.
HANDOFF_SETTINGS_2.0 = $(ECO_CHECK_SETTINGS)
