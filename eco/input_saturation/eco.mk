# RELEASE 1.2: INPUT SATURATION
# The change is kept as patches on the 1.1 sources, so that rtl/, tb/, model/ and constraints/ stay those of
# release 1.1 and `make top` still builds the 1.1 top. Make applies the patches to a copy under the build
# folder, writes the cases again with the patched model, and synthesizes the patched top from there. The ECO
# stage edits the routed 1.1 top into the 1.2 layout.
ECO = input_saturation
ECO_DIR = eco/$(ECO)
ECO_BUILD = $(BUILD)/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_TOP = $(BUILD)/pfb_top_$(ECO)
ECO_PATCHES = $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/constraints.patch)
ECO_BASE = $(wildcard rtl/*.v tb/*.sv tb/*.f tb/models/* model/*.py constraints/*.sdc)

.PHONY: eco-source synth-eco

# PATCHED SOURCES
eco-source: $(ECO_SRC)/ready
$(ECO_BUILD)/source.sum: $(ECO_BASE) $(ECO_PATCHES) FORCE
	$(stamp)
$(ECO_SRC)/ready: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r rtl tb model constraints $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(ECO_SRC).new/model/make_cases.py --out $(ECO_SRC).new/tests/cases > $(ECO_BUILD)/make_cases.log
	touch $(ECO_SRC).new/ready
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

# PATCHED SYNTHESIS
# The patched top is synthesized as the 1.1 top was, from the same script, constraints and partition views.
# Its netlist is the reference of the ECO's equivalence check and the source of the cells that the ECO adds.
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
synth-eco: $(ECO_TOP)/1_synth.v
$(ECO_TOP)/synth.sum: $(ECO_SRC)/ready $(TOP_SDC) $(PART_VIEWS) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_TOP_RTL) $(TOP_SDC) $(PART_VIEWS) tools/synth.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.sum
	$(call synthesize,pfb_top,constraints/pfb_top_func.sdc,$(ECO_TOP_RTL),$(TOP_LIBS),$(TOP_LEFS),$@)

# FUNCTIONAL PATCH
# The cells that the patched synthesis has and the 1.1 routed netlist lacks, joined to 1.1 nets of the same
# function. Scan outputs and the partitions' scan inputs are left out, since the layout stitches them.
ECO_LIBS = $(TOP_LIBS)
$(ECO_TOP)/patch.tcl: $(ECO_TOP)/1_synth.v $(TOP)/7_eco.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --released $(TOP)/7_eco.v --changed $(ECO_TOP)/1_synth.v --top pfb_top \
	  --liberty $(ECO_LIBS) --prefix eco_$(ECO)_ --inserted 'scan_out*' 'u_part*/scan_in*' \
	  --tcl $@ --summary $(ECO_TOP)/patch.txt

# ECO STAGE
# The routed 1.1 top after its strap ECO, edited by the patch. Its database, DEF, netlist, chain file and GDS
# are the 1.2 layout.
.PHONY: eco eco-layout eco-image
eco: $(ECO_TOP)/final.gds
eco-layout: $(ECO_TOP)/8_eco.odb
$(ECO_TOP)/eco.sum: $(TOP)/7_eco.odb $(TOP)/scan_chains.txt $(ECO_TOP)/patch.tcl $(PART_VIEWS) $(TOP_FLOW) \
	  flow/pfb_top/eco_input_saturation.tcl $(TOP_SDC) FORCE
	$(stamp)
$(ECO_TOP)/8_eco.odb: $(ECO_TOP)/eco.sum
	$(call layout,flow/pfb_top/eco_input_saturation.tcl,$(ECO_TOP),8_eco,$(TOP_SETTINGS) START_DB=$(TOP)/7_eco.odb \
	  START_CHAINS=$(TOP)/scan_chains.txt PATCH_TCL=$(ECO_TOP)/patch.tcl ECO_NAME=$(ECO))
$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/scan_chains.txt: $(ECO_TOP)/8_eco.odb ;

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(PART)/final.gds flow/merge_gds.py
	$(call merge_gds,$<,$(TECH_LEF) $(TOP_LEFS),$(CELL_GDS) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(PART)/final.gds,$@)
$(ECO_TOP)/added_cells.txt: $(ECO_TOP)/8_eco.odb ;

# PICTURE
# The west column beside u_part1, where the new registers went, with the added cells highlighted.
ECO_PICTURE_AREA = 0 540 420 860
eco-image: doc/images/pfb_top_$(ECO).png
doc/images/pfb_top_$(ECO).png: $(ECO_TOP)/final.def $(ECO_TOP)/added_cells.txt flow/eco_image.tcl
	@mkdir -p $(@D)
	cut -d' ' -f1 $(ECO_TOP)/added_cells.txt > $(ECO_TOP)/added_names.txt
	LEF_FILES="$(TECH_LEF) $(TOP_LEFS)" DEF_FILE=$< CELL_FILE=$(ECO_TOP)/added_names.txt AREA="$(ECO_PICTURE_AREA)" \
	  RESOLUTION=0.4 PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init flow/eco_image.tcl \
	  > $(ECO_TOP)/logs/image.log 2>&1 || { tail -5 $(ECO_TOP)/logs/image.log; exit 1; }
	@grep "^highlighted" $(ECO_TOP)/logs/image.log
