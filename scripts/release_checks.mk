.PHONY: release-checks

# Every project check of the routed layouts, for a release. Each runs even where another fails, and the target
# fails if any did.
RELEASE_CHECK_TARGETS = flat-timing partition-budgets clock-insertion ir-drop floorplan-routed check-reset-x \
	check-reset-x-netlist check-scan check-idle-power antenna-check current-density power-sources-check line-paths

release-checks:
	$(MAKE) --no-print-directory -k $(RELEASE_CHECK_TARGETS)
