.PHONY: pin-plan

# PIN PLAN
# The tables are made from the routed DEF of both levels, checked against their abstracts, and name the last
# commit that changed what the layouts are built from. That commit names the layouts only while those files
# have no changes of their own, so the target stops otherwise.
LAYOUT_SOURCES = rtl designs constraints flow tools/synth.tcl tools/tools.mk
LAYOUT_COMMIT ?= $(shell git log -1 --format=%h -- $(LAYOUT_SOURCES))

# The abstracts are made by the view rules, which redo a layout stage only where its inputs have changed. The
# top's is the views-top rule, which makes this top's abstract only while CHECK_TOP keeps its default.
pin-plan: $(TOP)/final.def $(TOP)/views/pfb_top.lef $(PART)/final.def $(PART)/views/pfb_part.lef
	@git diff --quiet HEAD -- $(LAYOUT_SOURCES) || { echo "uncommitted changes in $(LAYOUT_SOURCES)"; exit 1; }
	python3 scripts/pin_plan.py --commit $(LAYOUT_COMMIT) --output doc/pin_plan.rst \
	  --level $(TOP)/final.def $(TOP)/views/pfb_top.lef --level $(PART)/final.def $(PART)/views/pfb_part.lef
