THREADS       ?= 4
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
BUILD         ?= build
LANE_FILELIST ?= rtl/lane/lane_files.f
TOP_FILELIST  ?= rtl/top/top_files.f
CORNERS       := ss tt ff

include tools/tools.mk

export PLATFORM_DIR

L := $(BUILD)/lane
E := $(BUILD)/estampie

all: place-lane place-estampie

.DELETE_ON_ERROR:
.PHONY: all FORCE clean pictures check-floorplan check-floorplan-lane check-floorplan-estampie check-bumps \
        check-floorplan-fails synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane \
        gds-lane abstract-lane ir-lane ir-map-fails \
        synth-estampie floorplan-estampie place-estampie equivalence-lane equivalence-estampie

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes. The stamp is rewritten only then,
# so a rebuilt input with the same content leaves the later stages alone.
# $(call refresh,stamp,files,words)
define refresh
@mkdir -p $(dir $(1))
@{ echo '$(3)'; for file in $(2); do echo "$$file"; cat "$$file" || exit 1; done; } \
  | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Files named by a file list, relative to the checkout or to the list.
list_files = $(foreach file,$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^[[:space:]]*$$/d' \
  -e '/^[+-]/d' $(1) 2>/dev/null),$(if $(wildcard $(file)),$(file),$(dir $(1))$(file)))

LANE_RTL := $(LANE_FILELIST) $(call list_files,$(LANE_FILELIST))
TOP_RTL  := $(TOP_FILELIST) $(call list_files,$(TOP_FILELIST))
TOP_FILES := $(TOP_FILELIST) $(LANE_FILELIST)
STAGE_COMMON := $(wildcard flow/common/*.tcl tools/hooks/*.tcl)
LANE_VIEWS := $(L)/lane.lef $(foreach corner,$(CORNERS),$(L)/lane_$(corner).lib)

# LANE SYNTHESIS
synth-lane: $(L)/1_synth.v

$(L)/stamps/synth.hash: FORCE
	$(call refresh,$@,$(LANE_RTL) constraints/lane_func.sdc tools/synth.tcl,$(SYNTH_LIBS))

$(L)/1_synth.v: $(L)/stamps/synth.hash
	$(call synthesize,lane,lane,$(LANE_FILELIST),constraints/lane_func.sdc,,,)

# LANE FLOORPLAN
floorplan-lane: $(L)/2_floorplan.odb

$(L)/stamps/floorplan.hash: $(L)/1_synth.v FORCE
	$(call refresh,$@,$< $(STAGE_COMMON) flow/lane/floorplan.tcl \
	  constraints/lane_func.sdc,$(THREADS))

$(L)/2_floorplan.odb $(L)/2_floorplan.def &: $(L)/stamps/floorplan.hash
	$(call layout_stage,lane,flow/lane/floorplan.tcl,2_floorplan)

# LANE PLACEMENT
place-lane: $(L)/3_place.odb

$(L)/stamps/place.hash: $(L)/2_floorplan.def FORCE
	$(call refresh,$@,$< $(STAGE_COMMON) flow/lane/place.tcl constraints/lane_func.sdc \
	  constraints/lane_shift.sdc,$(THREADS))

$(L)/3_place.odb $(L)/3_place.def $(L)/3_place.v &: $(L)/stamps/place.hash
	$(call layout_stage,lane,flow/lane/place.tcl,3_place)
	@grep -h "^wns\|^tns" $(L)/reports/place_timing.rpt

# LANE CLOCK TREE
cts-lane: $(L)/4_cts.odb

$(L)/stamps/cts.hash: $(L)/3_place.def FORCE
	$(call refresh,$@,$< $(STAGE_COMMON) flow/lane/cts.tcl constraints/lane_func.sdc \
	  constraints/lane_shift.sdc,$(THREADS))

$(L)/4_cts.odb $(L)/4_cts.def &: $(L)/stamps/cts.hash
	$(call layout_stage,lane,flow/lane/cts.tcl,4_cts)
	@grep -h "^corner\|insertion_mean" $(L)/reports/cts_insertion.rpt

# LANE IR FIX
# The largest clock buffers move onto the strap columns of their supply, as the grid
# analysis of the placed tree calls for. The maps before and after stay in reports/.
ir-lane: $(L)/4_ir.odb

$(L)/stamps/ir.hash: $(L)/4_cts.def FORCE
	$(call refresh,$@,$< $(STAGE_COMMON) flow/lane/ir_fix.tcl scripts/ir_map.py \
	  constraints/lane_func.sdc,$(THREADS))

$(L)/4_ir.odb $(L)/4_ir.def &: $(L)/stamps/ir.hash
	$(call layout_stage,lane,flow/lane/ir_fix.tcl,4_ir)
	@grep -h "^VDD\|^VSS\|^moved" $(L)/reports/ir_fix.rpt

# The map script must refuse a file that it cannot read.
ir-map-fails:
	@mkdir -p $(L)/broken
	@if python3 scripts/ir_map.py tests/cases/ir_map_truncated.csv $(L)/broken/ir_map.png \
	    > $(L)/broken/ir_map.log 2>&1; then echo "the map was drawn from a truncated file"; exit 1; fi
	@grep "line 5: not a number" $(L)/broken/ir_map.log
	@echo "the map script rejected the truncated file"

# LANE ROUTING
route-lane: $(L)/5_route.odb

$(L)/stamps/route.hash: $(L)/4_ir.def FORCE
	$(call refresh,$@,$< $(STAGE_COMMON) flow/lane/route.tcl constraints/lane_func.sdc \
	  constraints/lane_shift.sdc,$(THREADS))

$(L)/5_route.odb $(L)/5_route.def &: $(L)/stamps/route.hash
	$(call layout_stage,lane,flow/lane/route.tcl,5_route)
	@cat $(L)/reports/route_summary.rpt

# LANE ECO
eco-lane: $(L)/6_eco.odb

$(L)/stamps/eco.hash: $(L)/5_route.def FORCE
	$(call refresh,$@,$< $(STAGE_COMMON) flow/lane/eco.tcl constraints/lane_func.sdc \
	  constraints/lane_shift.sdc,$(THREADS))

$(L)/6_eco.odb $(L)/6_eco.def &: $(L)/stamps/eco.hash
	$(call layout_stage,lane,flow/lane/eco.tcl,6_eco)
	@cat $(L)/reports/eco_summary.rpt

# LANE GDS AND HAND-OFF VIEWS
LANE_FINAL := $(L)/lane.gds $(L)/lane.v $(foreach corner,$(CORNERS),$(L)/lane_$(corner).spef)

gds-lane: $(LANE_FINAL)

$(L)/stamps/gds.hash: $(L)/6_eco.def FORCE
	$(call refresh,$@,$< $(STAGE_COMMON) flow/lane/final.tcl scripts/stream_gds.py,$(CORNERS))

$(LANE_FINAL) &: $(L)/stamps/gds.hash
	$(call layout_stage,lane,flow/lane/final.tcl,7_final)
	@env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(L)/6_eco.def GDS=$(L)/lane.gds TOP=lane \
	  klayout -zz -r scripts/stream_gds.py > $(L)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(L)/logs/7_gds.log; exit 1; }
	@tail -1 $(L)/logs/7_gds.log

# LANE ABSTRACT
# The abstract comes from the routed tile, so the top's placement waits for its route.
abstract-lane: $(LANE_VIEWS)

$(L)/stamps/abstract.hash: $(L)/6_eco.def FORCE
	$(call refresh,$@,$< $(STAGE_COMMON) flow/lane/abstract.tcl constraints/lane_func.sdc,$(CORNERS))

$(LANE_VIEWS) &: $(L)/stamps/abstract.hash
	$(call layout_stage,lane,flow/lane/abstract.tcl,8_abstract)

# TOP SYNTHESIS
# The lane sources are read only to declare the black box.
synth-estampie: $(E)/1_synth.v

$(E)/stamps/synth.hash: FORCE
	$(call refresh,$@,$(TOP_RTL) $(LANE_RTL) constraints/estampie_func.sdc tools/synth.tcl,$(SYNTH_LIBS))

$(E)/1_synth.v: $(E)/stamps/synth.hash
	$(call synthesize,estampie,estampie,$(TOP_FILES),constraints/estampie_func.sdc,lane,$(L)/reports/synth_cells.rpt,8)

# TOP FLOORPLAN AND PLACEMENT
floorplan-estampie: $(E)/2_floorplan.odb

$(E)/stamps/floorplan.hash: $(E)/1_synth.v $(LANE_VIEWS) FORCE
	$(call refresh,$@,$(E)/1_synth.v $(LANE_VIEWS) $(STAGE_COMMON) flow/estampie/floorplan.tcl \
	  constraints/estampie_func.sdc,$(THREADS))

$(E)/2_floorplan.odb $(E)/2_floorplan.def &: $(E)/stamps/floorplan.hash
	$(call layout_stage,estampie,flow/estampie/floorplan.tcl,2_floorplan)

place-estampie: $(E)/3_place.odb

$(E)/stamps/place.hash: $(E)/2_floorplan.def FORCE
	$(call refresh,$@,$< $(LANE_VIEWS) $(STAGE_COMMON) flow/estampie/place.tcl \
	  constraints/estampie_func.sdc constraints/estampie_shift.sdc,$(THREADS))

$(E)/3_place.odb $(E)/3_place.def &: $(E)/stamps/place.hash
	$(call layout_stage,estampie,flow/estampie/place.tcl,3_place)

# EQUIVALENCE
# The last netlist of each level's flow is proved against the RTL: the tile's final
# netlist and the netlist of the top's ECO stage.
# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so
# they are left out of the comparison, which holds scan_en at 0.
equivalence-lane: $(L)/lane.v
	$(call equivalence,lane,lane,$(L)/lane.v,$(LANE_FILELIST),,clk,scan_out)

equivalence-estampie: $(E)/6_eco.v
	$(call equivalence,estampie,estampie,$(E)/6_eco.v,$(TOP_FILES),lane,clk ring_clk scan_clk,scan_out)

# FLOORPLAN AND SCAN CHECK
check-floorplan: check-floorplan-lane check-floorplan-estampie

# The tile's 72% utilization is that of its routed cells, so its check reads the routed
# layout; the top's band is that of its placement.
check_def_lane     = $(L)/6_eco.def
check_def_estampie = $(E)/3_place.def

check-floorplan-lane: $(L)/6_eco.def
check-floorplan-estampie: $(E)/3_place.def

check-floorplan-lane check-floorplan-estampie: check-floorplan-%:
	@env LEVEL=$* DEF=$(check_def_$*) openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$*/reports/check_floorplan.log 2>&1 \
	  || { grep "^FAIL\|rror" $(BUILD)/$*/reports/check_floorplan.log; exit 1; }
	@tail -2 $(BUILD)/$*/reports/check_floorplan.log

# The feed points in the top's sign-off configuration must be those of the floorplan.
check-floorplan-estampie: check-bumps

check-bumps: $(E)/2_floorplan.odb
	python3 scripts/check_bumps.py signoff/estampie.toml $(E)/bump_sources.toml

# The tile with its clk pin moved to the north edge must fail the check, for that reason.
check-floorplan-fails: $(L)/3_place.def $(L)/6_eco.def $(E)/2_floorplan.odb
	@mkdir -p $(L)/broken
	@top=$$(awk '/^DIEAREA/ {print $$8}' $<); \
	  sed "/^ *- clk + NET clk /,/;/ s/\(FIXED ( [0-9]*\) [0-9]* ) N/\1 $$((top - 42)) ) S/" $< \
	  > $(L)/broken/3_place.def
	@if env LEVEL=lane DEF=$(L)/broken/3_place.def openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(L)/broken/check.log 2>&1; then echo "the check passed a broken layout"; exit 1; fi
	@grep "^FAIL pin clk " $(L)/broken/check.log
	@echo "the check rejected the broken layout"
	@sed 's/( \* VDD )//' $< > $(L)/broken/3_place_supply.def
	@if env LEVEL=lane DEF=$(L)/broken/3_place_supply.def openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(L)/broken/check_supply.log 2>&1; then echo "the check passed an unconnected supply"; exit 1; fi
	@grep -m1 "^FAIL supply pin " $(L)/broken/check_supply.log
	@echo "the check rejected the unconnected supply"
	@awk '/^NETS / {nets = 1} nets && !done && /NEW M5 / {sub(/NEW M5 /, "NEW M7 "); done = 1} {print}' \
	  $(L)/6_eco.def > $(L)/broken/6_eco_layer.def
	@if env LEVEL=lane DEF=$(L)/broken/6_eco_layer.def openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(L)/broken/check_layer.log 2>&1; then echo "the check passed a wire above M6"; exit 1; fi
	@grep -m1 "^FAIL net .* routed on M7" $(L)/broken/check_layer.log
	@echo "the check rejected the wire above M6"
	@sed '0,/\["M9", [0-9.]*, /s//["M9", 1.000, /' signoff/estampie.toml > $(L)/broken/estampie.toml
	@if python3 scripts/check_bumps.py $(L)/broken/estampie.toml $(E)/bump_sources.toml \
	    > $(L)/broken/check_bumps.log; then echo "the check passed a moved feed point"; exit 1; fi
	@grep "^FAIL VDD" $(L)/broken/check_bumps.log
	@echo "the check rejected the moved feed point"

# PICTURES
# The placed and the routed layout of each level, as far as the build has reached.
PICTURE_STAGES ?= 3_place 6_eco

pictures:
	for level in lane estampie; do \
	  for stage in $(PICTURE_STAGES); do \
	    [ -f $(BUILD)/$$level/$$stage.def ] || continue; \
	    env LEVEL=$$level DEF=$(BUILD)/$$level/$$stage.def QT_QPA_PLATFORM=offscreen \
	      openroad -no_init -exit scripts/pictures.tcl || exit 1; \
	  done; \
	done

clean:
	rm -rf $(L) $(E)

FORCE:

include mk/ci.mk
include mk/verify.mk
include mk/scan.mk
include mk/estampie.mk
include mk/ir.mk
include mk/signoff.mk
include mk/handoff.mk
