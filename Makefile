THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# KIT VIEWS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BANK = RM_IHPSG13_2P_256x16_c2_bm_bist
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map

include tools/tools.mk

.PHONY: all part top signoff synth-part floorplan-part pdn-part place-part cts-part route-part views-part synth-top \
	floorplan-top pdn-top place-top cts-top route-top eco-top images check-floorplan equiv-part clean FORCE
all: part top check-floorplan images

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stage depends on a stamp
# that holds the checksums of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# GDS
# $(call merge_gds,DEF,LEFS,CELL_GDS,OUTPUT): the routed DEF with the layouts of its cells and blocks, by KLayout.
define merge_gds
	klayout -zz -r flow/merge_gds.py -rd def_file=$(1) -rd lef_files="$(2)" -rd cell_files="$(3)" \
	  -rd map_file=$(LAYER_MAP) -rd out_file=$(4) > $(dir $(4))logs/merge_gds.log 2>&1 || { tail -5 $(dir $(4))logs/merge_gds.log; exit 1; }
	@tail -1 $(dir $(4))logs/merge_gds.log
endef

# PARTITION
PART = $(BUILD)/pfb_part
PART_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pfb_part.json"))["files"]))')
PART_SDC = constraints/pfb_part_func.sdc constraints/pfb_part_func_mode.sdc constraints/pfb_part_common.sdc
PART_LIBS = $(SLOW_CELLS) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
PART_LEFS = $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef
FLOW_LIB = $(wildcard flow/lib/*.tcl) flow/pfb_part/setup.tcl

synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
pdn-part: $(PART)/3_pdn.odb
place-part: $(PART)/4_place.odb
cts-part: $(PART)/5_cts.odb
route-part: $(PART)/6_route.odb
part: $(PART)/final.gds views-part

$(PART)/synth.sum: $(PART_RTL) $(PART_SDC) tools/synth.tcl FORCE
	$(stamp)
$(PART)/1_synth.v: $(PART)/synth.sum
	$(call synthesize,pfb_part,constraints/pfb_part_func.sdc,$(PART_RTL),$(PART_LIBS),$(PART_LEFS),$@)

$(PART)/floorplan.sum: $(PART)/1_synth.v $(FLOW_LIB) flow/pfb_part/floorplan.tcl flow/scan_swap.tcl $(PART_SDC) FORCE
	$(stamp)
$(PART)/2_floorplan.odb: $(PART)/floorplan.sum
	$(call layout,flow/pfb_part/floorplan.tcl,$(PART),2_floorplan)

$(PART)/pdn.sum: $(PART)/2_floorplan.odb $(FLOW_LIB) flow/pfb_part/pdn.tcl $(PART_SDC) FORCE
	$(stamp)
$(PART)/3_pdn.odb: $(PART)/pdn.sum
	$(call layout,flow/pfb_part/pdn.tcl,$(PART),3_pdn)

$(PART)/place.sum: $(PART)/3_pdn.odb $(FLOW_LIB) flow/pfb_part/place.tcl flow/scan_stitch.tcl $(PART_SDC) FORCE
	$(stamp)
$(PART)/4_place.odb: $(PART)/place.sum
	$(call layout,flow/pfb_part/place.tcl,$(PART),4_place)
$(PART)/scan_chains.txt: $(PART)/4_place.odb ;

$(PART)/cts.sum: $(PART)/4_place.odb $(FLOW_LIB) flow/pfb_part/cts.tcl $(PART_SDC) FORCE
	$(stamp)
$(PART)/5_cts.odb: $(PART)/cts.sum
	$(call layout,flow/pfb_part/cts.tcl,$(PART),5_cts)

$(PART)/route.sum: $(PART)/5_cts.odb $(FLOW_LIB) flow/pfb_part/route.tcl $(PART_SDC) FORCE
	$(stamp)
$(PART)/6_route.odb: $(PART)/route.sum
	$(call layout,flow/pfb_part/route.tcl,$(PART),6_route)
$(PART)/final.def: $(PART)/6_route.odb ;

$(PART)/final.gds: $(PART)/final.def flow/merge_gds.py
	$(call merge_gds,$<,$(TECH_LEF) $(PART_LEFS),$(CELL_GDS) $(SRAM_DIR)/gds/$(BANK).gds,$@)

# VIEWS
# The top reads the partition by its abstract and one timing view per corner, taken from the routed partition
# with its extracted parasitics.
# Each corner reads the partition's own RC corner, extracted as sign-off extracts it: max RC at slow, nominal at
# typical, min RC at fast. The extraction dates its files, so the stamp takes them without that line.
PART_VIEW_STAGE = 6_route
PART_VIEWS = $(PART)/views/pfb_part.lef $(foreach corner,slow typ fast,$(PART)/views/pfb_part_$(corner).lib)
PART_RC = $(BUILD)/checks/parasitics/pfb_part
PART_VIEW_SPEFS = $(foreach rc,max nominal min,$(PART_RC)_$(rc).spef)
views-part: $(PART_VIEWS)
$(PART_VIEW_SPEFS): $(PART)/final.def
$(PART)/views.sum: $(PART)/$(PART_VIEW_STAGE).odb flow/pfb_part/views.tcl $(FLOW_LIB) $(PART_SDC) $(PART_VIEW_SPEFS) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE $(PART_VIEW_SPEFS),$^); for spef in $(PART_VIEW_SPEFS); do \
	  grep -v '^\*DATE' $$spef | md5sum | sed "s|-\$$|$$spef|"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(PART)/views/pfb_part.lef: $(PART)/views/pfb_part_slow.lib
$(PART)/views/pfb_part_%.lib: $(PART)/views.sum
	$(call layout,flow/pfb_part/views.tcl,$(PART),views_$*,VIEW_CORNER=$* VIEW_STAGE=$(PART_VIEW_STAGE) \
	  VIEW_SPEF=$(PART_RC)_$(call rc_corner,$*).spef)

# TOP
# The top reads the partition by its views alone, so its own netlist leaves out the partition's RTL.
TOP = $(BUILD)/pfb_top
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/pfb_top.json"))["files"] if not (f.startswith("rtl/part_") or f == "rtl/pfb_part.v")))')
TOP_SDC = constraints/pfb_top_func.sdc constraints/pfb_top_func160.sdc constraints/pfb_top_func_mode.sdc constraints/pfb_top_common.sdc
TOP_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_LIBS = $(SLOW_CELLS) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	$(PART)/views/pfb_part_slow.lib
TOP_LEFS = $(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(PART)/views/pfb_part.lef
TOP_FLOW = $(wildcard flow/lib/*.tcl) flow/pfb_top/setup.tcl
TOP_SETTINGS = PART_VIEWS=$(PART)/views

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/5_cts.odb
route-top: $(TOP)/6_route.odb
eco-top: $(TOP)/7_eco.odb
top: $(TOP)/final.gds

$(TOP)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(PART_VIEWS) tools/synth.tcl FORCE
	$(stamp)
$(TOP)/1_synth.v: $(TOP)/synth.sum
	$(call synthesize,pfb_top,constraints/pfb_top_func160.sdc,$(TOP_RTL),$(TOP_LIBS),$(TOP_LEFS),$@)

$(TOP)/floorplan.sum: $(TOP)/1_synth.v $(PART_VIEWS) $(TOP_FLOW) flow/pfb_top/floorplan.tcl flow/scan_swap.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	$(call layout,flow/pfb_top/floorplan.tcl,$(TOP),2_floorplan,$(TOP_SETTINGS))

$(TOP)/pdn.sum: $(TOP)/2_floorplan.odb $(TOP_FLOW) flow/pfb_top/pdn.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/3_pdn.odb: $(TOP)/pdn.sum
	$(call layout,flow/pfb_top/pdn.tcl,$(TOP),3_pdn,$(TOP_SETTINGS))

$(TOP)/place.sum: $(TOP)/3_pdn.odb $(PART_VIEWS) $(TOP_FLOW) flow/pfb_top/place.tcl flow/scan_stitch.tcl flow/boundary_buffers.tcl $(PART)/scan_chains.txt $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/4_place.odb: $(TOP)/place.sum
	$(call layout,flow/pfb_top/place.tcl,$(TOP),4_place,$(TOP_SETTINGS))

$(TOP)/cts.sum: $(TOP)/4_place.odb $(PART_VIEWS) $(TOP_FLOW) flow/pfb_top/cts.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/5_cts.odb: $(TOP)/cts.sum
	$(call layout,flow/pfb_top/cts.tcl,$(TOP),5_cts,$(TOP_SETTINGS))

$(TOP)/route.sum: $(TOP)/5_cts.odb $(PART_VIEWS) $(TOP_FLOW) flow/pfb_top/route.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/6_route.odb: $(TOP)/route.sum
	$(call layout,flow/pfb_top/route.tcl,$(TOP),6_route,$(TOP_SETTINGS))

$(TOP)/eco.sum: $(TOP)/6_route.odb $(PART_VIEWS) $(TOP_FLOW) flow/pfb_top/eco.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/7_eco.odb: $(TOP)/eco.sum
	$(call layout,flow/pfb_top/eco.tcl,$(TOP),7_eco,$(TOP_SETTINGS))

$(TOP)/final.def $(TOP)/final.v: $(TOP)/7_eco.odb ;

$(TOP)/final.gds: $(TOP)/final.def $(PART)/final.gds flow/merge_gds.py
	$(call merge_gds,$<,$(TECH_LEF) $(TOP_LEFS),$(CELL_GDS) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(PART)/final.gds,$@)

# FLOORPLAN RULES
check-floorplan: $(PART)/4_place.odb
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef" DEF_FILE=$(PART)/4_place.def \
	  openroad -exit -no_splash -no_init flow/check_floorplan.tcl

# PICTURES
# One picture of each routed level, small enough for the documents.
images: doc/images/pfb_part.png doc/images/pfb_top.png
doc/images/pfb_part.png: $(PART)/final.def flow/image.tcl
	@mkdir -p $(@D)
	LEF_FILES="$(TECH_LEF) $(PART_LEFS)" DEF_FILE=$< PICTURE=$@ RESOLUTION=3 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/image.tcl > $(PART)/logs/image.log 2>&1
doc/images/pfb_top.png: $(TOP)/final.def $(PART_VIEWS) flow/image.tcl
	@mkdir -p $(@D)
	LEF_FILES="$(TECH_LEF) $(TOP_LEFS)" DEF_FILE=$< PICTURE=$@ RESOLUTION=4 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/image.tcl > $(TOP)/logs/image.log 2>&1

# EQUIVALENCE
# The placed netlist is proved against the RTL with scan_en held low. The scan outputs carry the chains in the
# netlist but are tied low in the RTL, so they are taken off both sides.
PART_EQ = $(PART)/equiv
equiv-part: $(PART)/4_place.odb
	rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/in
	$(call reference,pfb_part,$(PART_RTL),$(PART_LIBS),$(PART_EQ)/in/reference.v,scan_out)
	sed -e '/^module pfb_part/,/);/s/\bscan_out,\?//' -e 's/^\( *\)output \(\[2:0\] scan_out;\)/\1wire \2/' \
	  $(PART)/4_place.v > $(PART_EQ)/in/netlist.v
	cp -r $(PART)/stages $(PART_EQ)/in/stages
	$(call equivalence,$(PART_EQ),pfb_part,$(PART_LIBS),in/stages,clk ring_clk,scan_en: 0)

# SIGN-OFF
# Both levels are built again from nothing and judged whole in both grades, the partition first, since the top's
# checks of its level read the partition's report of the same grade. The project's checks and the hand-off
# follow, because they read the sign-off reports, and every one runs even where another fails.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(PART) $(TOP)
	$(MAKE) part top power-sources-check
	signoff run signoff/pfb_part.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/pfb_part_160.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/pfb_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/pfb_top_160.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k handoff release-checks

# GRADES
# The 160 MHz grade's design files are written from the 140 MHz ones and committed.
.PHONY: grade-designs
grade-designs:
	python3 scripts/grade_designs.py

clean:
	rm -rf $(PART) $(TOP)

FORCE:

include tests/test.mk
include scripts/signoff_checks.mk
include scripts/checks.mk
include scripts/pin_plan.mk
include scripts/power_sources.mk
include scripts/antenna.mk
include scripts/channel_report.mk
include scripts/handoff.mk
include scripts/current_density.mk
include scripts/power_breakdown.mk
include scripts/release_checks.mk
include scripts/fold_proof.mk
include scripts/reset_proof.mk
include scripts/mutant_proof.mk
include scripts/power_views.mk
include scripts/block_energy.mk
