.PHONY: release-checks

# Every project check of the routed layouts, for a release. Each runs even where another fails, and the target
# fails if any did. Flat timing and the partition budgets judge every grade in one target; the IR drop, current
# density, idle power and the four-state reset runs run once for each grade, and the other checks do not depend
# on the grade. The block's idle and scan shift energy come last, since they read the idle power windows and
# the hand-off's power figures.
RELEASE_CHECK_TARGETS = flat-timing partition-budgets clock-insertion floorplan-routed check-scan antenna-check \
	power-sources-check line-paths \
	$(foreach grade,$(GRADES),ir-drop-$(grade) current-density-$(grade) check-idle-power-$(grade) \
	  check-reset-x-$(grade) check-reset-x-netlist-$(grade)) \
	block-energy block-energy-faults

release-checks:
	$(MAKE) --no-print-directory -k $(RELEASE_CHECK_TARGETS)
