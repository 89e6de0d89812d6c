H := $(BUILD)/handoff
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_MODES := func shift

.PHONY: handoff handoff-lane handoff-estampie handoff-fails handoff-picture handoff-liberty-estampie

handoff: handoff-lane handoff-estampie handoff-liberty-estampie

handoff-lane: $(H)/lane/manifest.txt
handoff-estampie: $(H)/estampie/manifest.txt

# VIEWS OF THE FINAL STAGES
# The flow's own GDS, abstract, Liberty, SPEF and netlist are taken as they are.
HANDOFF_FLOW_lane     := $(LANE_FINAL) $(LANE_VIEWS)
HANDOFF_FLOW_estampie := $(E)/estampie.gds $(TOP_VIEWS)

$(H)/lane/flow.done: $(HANDOFF_FLOW_lane)
$(H)/estampie/flow.done: $(HANDOFF_FLOW_estampie)

$(H)/lane/flow.done $(H)/estampie/flow.done:
	@mkdir -p $(dir $@)
	cp $^ $(dir $@)
	@touch $@

# VIEWS OF THE ROUTED DATABASE
# The netlist with physical cells, the SDC of each mode and the routed pins for the
# abstract check. The tile's supply pins are its M7 straps, the top's its M9 straps.
HANDOFF_SUPPLY_lane     := M7
HANDOFF_SUPPLY_estampie := M9

# The stamp is kept, or make would take it for an intermediate file and rerun the session.
.PRECIOUS: $(H)/%/stamps/views.hash

$(H)/%/stamps/views.hash: $(BUILD)/%/6_eco.def FORCE
	$(call refresh,$@,$< scripts/handoff_views.tcl $(STAGE_COMMON) constraints/$*_func.sdc \
	  constraints/$*_shift.sdc,$(HANDOFF_SUPPLY_$*))

$(H)/%/views.done: $(H)/%/stamps/views.hash $(BUILD)/%/6_eco.odb
	@mkdir -p $(H)/$*/logs
	@env HANDOFF_DIR=$(H)/$* SUPPLY_LAYER=$(HANDOFF_SUPPLY_$*) \
	  $(call layout_run,$*,scripts/handoff_views.tcl,$(H)/$*/logs/views.log) \
	  || { tail -20 $(H)/$*/logs/views.log; exit 1; }
	@touch $@

# PORT TIMING AT SS
# The routed level's own setup, hold and output delays at each port, for the Liberty
# check.
.PRECIOUS: $(H)/%/stamps/timing.hash

$(H)/%/stamps/timing.hash: $(BUILD)/%/6_eco.def FORCE
	$(call refresh,$@,$< scripts/handoff_timing.tcl $(STAGE_COMMON) constraints/$*_func.sdc,ss)

$(H)/%/check/ss_ports.txt: $(H)/%/stamps/timing.hash $(BUILD)/%/6_eco.odb
	@mkdir -p $(H)/$*/logs $(H)/$*/check
	@env HANDOFF_DIR=$(H)/$* $(call layout_run,$*,scripts/handoff_timing.tcl,$(H)/$*/logs/timing.log) \
	  || { tail -20 $(H)/$*/logs/timing.log; exit 1; }

# CHECKS
# The abstract must match the routed tile in its pins, its M7 supply pins and its
# obstructions on M1 to M6. M7 stays open for the top's wires over the tile. The
# tile's SS Liberty must give the tile's own port timing within 2 ps, which is about
# twice the largest rounding seen between the two.
$(H)/lane/check/abstract.log: $(H)/lane/views.done $(H)/lane/flow.done scripts/check_handoff.py mk/handoff.mk
	python3 scripts/check_handoff.py abstract --level lane --lef $(H)/lane/lane.lef \
	  --routed $(H)/lane/check/lane_routed.txt --supply-layer M7 --gds $(H)/lane/lane.gds \
	  --lyt $(KLAYOUT_TECH) --cover M1 M2 M3 M4 M5 M6 --open M7 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && tail -1 $@

$(H)/lane/check/liberty.log: $(H)/lane/check/ss_ports.txt $(H)/lane/flow.done scripts/check_handoff.py mk/handoff.mk
	python3 scripts/check_handoff.py liberty --level lane --liberty $(H)/lane/lane_ss.lib \
	  --ports $< --sdc constraints/lane_func.sdc --tolerance 2 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && tail -5 $@

# The top's SS Liberty is read in the same way. The target stays out of make handoff,
# because the view misses the routed top's own timing (signoff/pending).
handoff-liberty-estampie: $(H)/estampie/check/ss_ports.txt $(H)/estampie/flow.done
	python3 scripts/check_handoff.py liberty --level estampie --liberty $(H)/estampie/estampie_ss.lib \
	  --ports $< --sdc constraints/estampie_func.sdc --tolerance 2 > $(H)/estampie/check/liberty.log \
	  || { grep -m5 "^FAIL" $(H)/estampie/check/liberty.log; tail -6 $(H)/estampie/check/liberty.log; exit 1; }

# The top's abstract must cover all of its metal, the tiles' included, on M1 to M9.
# Reading the merged GDS flat takes a few minutes and about 5 GB.
$(H)/estampie/check/abstract.log: $(H)/estampie/views.done $(H)/estampie/flow.done scripts/check_handoff.py mk/handoff.mk
	python3 scripts/check_handoff.py abstract --level estampie --lef $(H)/estampie/estampie.lef \
	  --routed $(H)/estampie/check/estampie_routed.txt --supply-layer M9 --gds $(H)/estampie/estampie.gds \
	  --lyt $(KLAYOUT_TECH) --cover M1 M2 M3 M4 M5 M6 M7 M8 M9 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && tail -1 $@

# MANIFEST
# $(call handoff_views,level)
handoff_views = gds=$(1).gds lef=$(1).lef netlist=$(1).v netlist=$(1)_physical.v \
  $(foreach corner,$(CORNERS),liberty=$(1)_$(corner).lib spef=$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),sdc=$(1)_$(mode).sdc)

$(H)/lane/manifest.txt: $(H)/lane/check/abstract.log $(H)/lane/check/liberty.log
$(H)/estampie/manifest.txt: $(H)/estampie/check/abstract.log

$(H)/lane/manifest.txt $(H)/estampie/manifest.txt: $(H)/%/manifest.txt: $(H)/%/flow.done $(H)/%/views.done
	python3 scripts/check_handoff.py manifest --level $* --dir $(H)/$* \
	  $(foreach view,$(call handoff_views,$*),--view $(view))

# PICTURE
# The tile's abstract, for the run records.
handoff-picture: $(H)/lane/flow.done
	python3 scripts/abstract_picture.py --lef $(H)/lane/lane.lef --level lane --png $(H)/lane/lane_abstract.png

# BROKEN INPUTS
# Each check must reject a broken copy of its input, for its own reason:
# - the abstract with the clk pin moved to M4
# - the abstract without its obstructions on M3
# - the abstract without one VSS strap
# - the FF Liberty in place of the SS one
# - a hand-off folder without the shift SDC
HB := $(H)/broken

handoff-fails: $(H)/lane/check/abstract.log $(H)/lane/check/liberty.log $(H)/lane/manifest.txt
	@rm -rf $(HB) && mkdir -p $(HB)
	@awk '/^  PIN clk$$/ {pin = 1} pin && /LAYER M5/ {sub(/M5/, "M4"); pin = 0} {print}' \
	  $(H)/lane/lane.lef > $(HB)/pin_layer.lef
	$(call handoff_broken_abstract,pin_layer,"^FAIL pin clk: layer M4 in the abstract")
	@awk '/^  OBS/ {obs = 1} obs && /LAYER/ {skip = ($$2 == "M3")} !(obs && skip && $$1 == "RECT") {print}' \
	  $(H)/lane/lane.lef > $(HB)/obstruction.lef
	$(call handoff_broken_abstract,obstruction,"^FAIL M3: .* of metal in .* pieces lies outside")
	@awk '/^  PIN VSS$$/ {pin = 1} pin && $$1 == "RECT" && !done {done = 1; next} {print}' \
	  $(H)/lane/lane.lef > $(HB)/supply.lef
	$(call handoff_broken_abstract,supply,"^FAIL supply VSS on M7: routed wires outside the abstract's pins: 1")
	@if python3 scripts/check_handoff.py liberty --level lane --liberty $(H)/lane/lane_ff.lib \
	    --ports $(H)/lane/check/ss_ports.txt --sdc constraints/lane_func.sdc --tolerance 2 \
	    > $(HB)/liberty.log; then echo "the Liberty check passed the FF view"; exit 1; fi
	@grep -m1 "^FAIL setup of .* ps in the view, .* ps in the layout" $(HB)/liberty.log
	@echo "the Liberty check rejected the FF view"
	@mkdir -p $(HB)/views && cp $(H)/lane/lane_func.sdc $(H)/lane/lane.lef $(HB)/views/
	@if python3 scripts/check_handoff.py manifest --level lane --dir $(HB)/views \
	    --view lef=lane.lef --view sdc=lane_func.sdc --view sdc=lane_shift.sdc > $(HB)/manifest.log; then \
	  echo "the manifest passed a folder without the shift SDC"; exit 1; fi
	@grep "^FAIL lane_shift.sdc: missing or empty" $(HB)/manifest.log
	@echo "the manifest rejected the folder without the shift SDC"

# $(call handoff_broken_abstract,case,expected line)
define handoff_broken_abstract
@if python3 scripts/check_handoff.py abstract --level lane --lef $(HB)/$(1).lef \
    --routed $(H)/lane/check/lane_routed.txt --supply-layer M7 --gds $(H)/lane/lane.gds \
    --lyt $(KLAYOUT_TECH) --cover M1 M2 M3 M4 M5 M6 --open M7 > $(HB)/$(1).log; then \
  echo "the abstract check passed $(HB)/$(1).lef"; exit 1; fi
@grep -m1 $(2) $(HB)/$(1).log
@echo "the abstract check rejected $(HB)/$(1).lef"
endef
