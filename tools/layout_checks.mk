# $(call layout_check,SCRIPT,LOG,SETTINGS)
# One OpenROAD Tcl session of a project check in the layout tool, bounded in time. An error, a non-zero exit or
# the time limit fails the target with the end of the log.
CHECK_THREADS ?= 4
CHECK_TIME_LIMIT ?= 900
define layout_check
	@mkdir -p $(dir $(2))
	@$(3) timeout $(CHECK_TIME_LIMIT) laypnr -exit -no_splash -threads $(CHECK_THREADS) $(1) > $(2) 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1) ran past $(CHECK_TIME_LIMIT) s, see $(2)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -5 $(2); echo "$(1) failed with status $$status, see $(2)"; exit 1; fi; \
	tail -1 $(2)
endef
