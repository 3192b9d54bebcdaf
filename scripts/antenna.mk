.PHONY: antenna-check

# BOUNDARY ANTENNAS
# The kit's antenna deck credits a gate with every diffusion on its net, even one that only a higher metal
# joins, so a gate behind a partition pin passes however much wire the top hangs on it below that metal. The
# copy made here counts a layer against the gate unless a diode or driver is joined on that layer or below,
# and holds every gate to the limit without a diode. Sign-off's own antenna check reads the partition's
# abstract and cannot see these nets.
ANTENNA_DIR = $(LAYOUT_CHECKS_DIR)/antenna
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_TIME_LIMIT ?= 2700

# Sign-off's notes on closing for ihp-sg13g2 let a cumulative metal ratio up to 220 stand against the limit
# of 200 in this copy of the deck. Via, contact and poly markers always fail.
ANTENNA_ALLOWANCE = 220
ANTENNA_LEFS = $(sort $(TOP_LEFS) $(PART_LEFS))

# The deck finds its rule values beside itself, so the copy is pointed back at the kit's folder. A relative
# report path is taken from the layout's folder, hence the absolute paths.
antenna-check:
	@for file in $(CHECK_TOP)/final.gds $(CHECK_TOP)/final.def $(PART)/final.def $(ANTENNA_LEFS); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	  "script_dir = '$(ANTENNA_DECKS)'"; do \
	  test "$$(grep -cF "$$edit" $(ANTENNA_DIR)/strict.drc)" = 1 \
	    || { echo "the kit's antenna deck did not take the edit: $$edit"; exit 1; }; done
	@timeout $(ANTENNA_TIME_LIMIT) klayout -b -r $(abspath $(ANTENNA_DIR))/strict.drc \
	  -rd input=$(abspath $(CHECK_TOP)/final.gds) -rd topcell=pfb_top \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "the antenna deck ran past $(ANTENNA_TIME_LIMIT) s, see $(ANTENNA_DIR)/run.log"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -5 $(ANTENNA_DIR)/run.log; echo "the antenna deck failed with status $$status"; exit 1; fi
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb --log $(ANTENNA_DIR)/run.log \
	  --list $(ANTENNA_DIR)/markers.txt --top-cell pfb_top --allowance $(ANTENNA_ALLOWANCE) \
	  --def $(CHECK_TOP)/final.def --part pfb_part=$(PART)/final.def $(foreach lef,$(ANTENNA_LEFS),--lef $(lef))
