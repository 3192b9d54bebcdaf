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

include tools/tools.mk

.PHONY: all synth-part floorplan-part pdn-part place-part views-part synth-top floorplan-top pdn-top place-top images check-floorplan equiv-part clean FORCE
all: place-part check-floorplan images

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stage depends on a stamp
# that holds the checksums of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# PARTITION
PART = $(BUILD)/pfb_part
PART_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pfb_part.json"))["files"]))')
PART_SDC = constraints/pfb_part_func.sdc constraints/pfb_part_common.sdc
PART_LIBS = $(SLOW_CELLS) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
PART_LEFS = $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef
FLOW_LIB = $(wildcard flow/lib/*.tcl) flow/pfb_part/setup.tcl

synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
pdn-part: $(PART)/3_pdn.odb
place-part: $(PART)/4_place.odb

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

# VIEWS
# The top reads the partition by its abstract and one timing view per corner, taken from its latest stage.
PART_VIEW_STAGE = 4_place
PART_VIEWS = $(PART)/views/pfb_part.lef $(foreach corner,slow typ fast,$(PART)/views/pfb_part_$(corner).lib)
views-part: $(PART_VIEWS)
$(PART)/views.sum: $(PART)/$(PART_VIEW_STAGE).odb flow/pfb_part/views.tcl $(FLOW_LIB) $(PART_SDC) FORCE
	$(stamp)
$(PART)/views/pfb_part.lef: $(PART)/views/pfb_part_slow.lib
$(PART)/views/pfb_part_%.lib: $(PART)/views.sum
	$(call layout,flow/pfb_part/views.tcl,$(PART),views_$*,VIEW_CORNER=$* VIEW_STAGE=$(PART_VIEW_STAGE))

# TOP
# The top reads the partition by its views alone, so its own netlist leaves out the partition's RTL.
TOP = $(BUILD)/pfb_top
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/pfb_top.json"))["files"] if not (f.startswith("rtl/part_") or f == "rtl/pfb_part.v")))')
TOP_SDC = constraints/pfb_top_func.sdc constraints/pfb_top_common.sdc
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

$(TOP)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(PART_VIEWS) tools/synth.tcl FORCE
	$(stamp)
$(TOP)/1_synth.v: $(TOP)/synth.sum
	$(call synthesize,pfb_top,constraints/pfb_top_func.sdc,$(TOP_RTL),$(TOP_LIBS),$(TOP_LEFS),$@)

$(TOP)/floorplan.sum: $(TOP)/1_synth.v $(PART_VIEWS) $(TOP_FLOW) flow/pfb_top/floorplan.tcl flow/scan_swap.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	$(call layout,flow/pfb_top/floorplan.tcl,$(TOP),2_floorplan,$(TOP_SETTINGS))

$(TOP)/pdn.sum: $(TOP)/2_floorplan.odb $(TOP_FLOW) flow/pfb_top/pdn.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/3_pdn.odb: $(TOP)/pdn.sum
	$(call layout,flow/pfb_top/pdn.tcl,$(TOP),3_pdn,$(TOP_SETTINGS))

$(TOP)/place.sum: $(TOP)/3_pdn.odb $(TOP_FLOW) flow/pfb_top/place.tcl flow/scan_stitch.tcl $(PART)/scan_chains.txt $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/4_place.odb: $(TOP)/place.sum
	$(call layout,flow/pfb_top/place.tcl,$(TOP),4_place,$(TOP_SETTINGS))

# FLOORPLAN RULES
check-floorplan: $(PART)/4_place.odb
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef" DEF_FILE=$(PART)/4_place.def \
	  openroad -exit -no_splash -no_init flow/check_floorplan.tcl

# PICTURES
images: doc/images/pfb_part_placed.png
doc/images/pfb_part_placed.png: $(PART)/4_place.odb flow/image.tcl
	@mkdir -p $(@D)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef" DEF_FILE=$(PART)/4_place.def PICTURE=$@ RESOLUTION=2.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/image.tcl > $(PART)/logs/image.log 2>&1

# EQUIVALENCE
# The placed netlist is proved against the RTL with scan_en held low. The scan outputs are still tied low
# until the chains are stitched, so they are taken off both sides.
PART_EQ = $(PART)/equiv
equiv-part: $(PART)/4_place.odb
	rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/in
	$(call reference,pfb_part,$(PART_RTL),$(PART_LIBS),$(PART_EQ)/in/reference.v,scan_out)
	sed -e '/^module pfb_part/,/);/s/\bscan_out,\?//' -e 's/^\( *\)output \(\[2:0\] scan_out;\)/\1wire \2/' \
	  $(PART)/4_place.v > $(PART_EQ)/in/netlist.v
	cp -r $(PART)/stages $(PART_EQ)/in/stages
	$(call equivalence,$(PART_EQ),pfb_part,$(PART_LIBS),in/stages,clk ring_clk,scan_en: 0)

clean:
	rm -rf $(PART) $(TOP)

FORCE:

include tests/test.mk
