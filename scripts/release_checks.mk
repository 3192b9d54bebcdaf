.PHONY: release-checks

# Every project check of the routed layouts, for a release. Each runs even where another fails, and the target
# fails if any did. Flat timing and the partition budgets judge every grade in one target; the IR drop, current
# density and idle power run once for each grade, and the other checks do not depend on the grade.
RELEASE_CHECK_TARGETS = flat-timing partition-budgets clock-insertion floorplan-routed check-reset-x \
	check-reset-x-netlist check-scan antenna-check power-sources-check line-paths \
	$(foreach grade,$(GRADES),ir-drop-$(grade) current-density-$(grade) check-idle-power-$(grade))

release-checks:
	$(MAKE) --no-print-directory -k $(RELEASE_CHECK_TARGETS)
