.PHONY: cts-estampie shift-estampie ir-estampie ir-fix-fails route-estampie eco-estampie gds-estampie timing-estampie

TOP_SDC     := constraints/estampie_func.sdc constraints/estampie_shift.sdc
TOP_CLOCKS  := flow/estampie/clock_report.tcl $(L)/reports/eco_clock.rpt

# TOP CLOCK TREE
cts-estampie: $(E)/4_cts.odb

$(E)/stamps/cts.hash: $(E)/3_place.def FORCE
	$(call refresh,$@,$< $(LANE_VIEWS) $(STAGE_COMMON) flow/estampie/cts.tcl flow/estampie/port_hold.tcl $(TOP_CLOCKS) \
	  $(TOP_SDC),$(THREADS))

$(E)/4_cts.odb $(E)/4_cts.def &: $(E)/stamps/cts.hash
	$(call layout_stage,estampie,flow/estampie/cts.tcl,4_cts)
	@cat $(E)/reports/cts_repair.rpt
	@grep -h "corner\|clock\|insertion_mean\|skew\|sram_early_min" $(E)/reports/cts_clock.rpt

# TOP SHIFT MODE REPAIR
# The scan_en tree's slew and the hold between the two domains, which share scan_clk
# in shift.
shift-estampie: $(E)/4_shift.odb

$(E)/stamps/shift.hash: $(E)/4_cts.def FORCE
	$(call refresh,$@,$< $(LANE_VIEWS) $(STAGE_COMMON) flow/estampie/shift_repair.tcl \
	  $(TOP_SDC),$(THREADS))

$(E)/4_shift.odb $(E)/4_shift.def &: $(E)/stamps/shift.hash
	$(call layout_stage,estampie,flow/estampie/shift_repair.tcl,4_shift)
	@cat $(E)/reports/shift_repair.rpt

# TOP IR FIX
# Second M5 and M6 straps over the SRAMs that the grid analysis finds over the top's
# share. The netlist and the placement stay as they are.
ir-estampie: $(E)/4_ir.odb

$(E)/stamps/ir.hash: $(E)/4_shift.def FORCE
	$(call refresh,$@,$< $(LANE_VIEWS) $(STAGE_COMMON) flow/estampie/ir_fix.tcl scripts/ir_map.py \
	  constraints/estampie_func.sdc,$(THREADS))

$(E)/4_ir.odb $(E)/4_ir.def &: $(E)/stamps/ir.hash
	$(call layout_stage,estampie,flow/estampie/ir_fix.tcl,4_ir)
	@grep -h "^VDD\|^VSS\|^strapped" $(E)/reports/ir_fix.rpt

# The stage must refuse landing points without VSS. It runs on the shift layout in a
# folder of its own, with the tile's views beside it.
IR_FIX_BROKEN := $(BUILD)/ir_fix_broken

ir-fix-fails: $(E)/4_shift.odb
	@rm -rf $(IR_FIX_BROKEN) && mkdir -p $(IR_FIX_BROKEN)/estampie/logs $(IR_FIX_BROKEN)/estampie/reports
	@ln -s $(abspath $(L)) $(IR_FIX_BROKEN)/lane
	@ln -s $(abspath $(E))/4_shift.odb $(IR_FIX_BROKEN)/estampie/4_shift.odb
	@sed '/^VSS = \[/,/^\]/d' $(E)/bump_sources.toml > $(IR_FIX_BROKEN)/estampie/bump_sources.toml
	@grep -q '^VDD = \[' $(IR_FIX_BROKEN)/estampie/bump_sources.toml || { echo "FAIL no VDD points left"; exit 1; }
	@if $(call layout_run_at,estampie,$(IR_FIX_BROKEN)/estampie,flow/estampie/ir_fix.tcl,\
	    $(IR_FIX_BROKEN)/estampie/logs/4_ir.log); then \
	  echo "the top IR fix stage ran without VSS landing points"; exit 1; fi
	@grep -m1 "ir fix: no feed point of VSS" $(IR_FIX_BROKEN)/estampie/logs/4_ir.log
	@echo "the top IR fix stage rejected landing points without VSS"

# TOP ROUTING
route-estampie: $(E)/5_route.odb

$(E)/stamps/route.hash: $(E)/4_ir.def FORCE
	$(call refresh,$@,$< $(LANE_VIEWS) $(STAGE_COMMON) flow/estampie/route.tcl $(TOP_SDC),$(THREADS))

$(E)/5_route.odb $(E)/5_route.def &: $(E)/stamps/route.hash
	$(call layout_stage,estampie,flow/estampie/route.tcl,5_route)
	@cat $(E)/reports/route_summary.rpt

# TOP ECO
eco-estampie: $(E)/6_eco.odb

$(E)/stamps/eco.hash: $(E)/5_route.def FORCE
	$(call refresh,$@,$< $(LANE_VIEWS) $(STAGE_COMMON) flow/estampie/eco.tcl flow/estampie/hold_trim.tcl $(TOP_SDC),$(THREADS))

$(E)/6_eco.odb $(E)/6_eco.def $(E)/6_eco.v &: $(E)/stamps/eco.hash
	$(call layout_stage,estampie,flow/estampie/eco.tcl,6_eco)
	@cat $(E)/reports/eco_summary.rpt

# TOP GDS AND HAND-OFF VIEWS
# The tile's GDS is merged as it stands. The SRAMs have no layout in the kit and stay
# empty cells, which sign-off takes as black boxes.
TOP_VIEWS := $(E)/estampie.v $(E)/estampie.lef \
  $(foreach corner,$(CORNERS),$(E)/estampie_$(corner).spef $(E)/estampie_$(corner).lib)

gds-estampie: $(E)/estampie.gds $(TOP_VIEWS)

$(E)/stamps/gds.hash: $(E)/6_eco.def $(L)/lane.gds FORCE
	$(call refresh,$@,$< $(LANE_VIEWS) $(L)/lane.gds $(STAGE_COMMON) flow/estampie/final.tcl \
	  scripts/stream_gds.py constraints/estampie_func.sdc,$(CORNERS))

$(TOP_VIEWS) &: $(E)/stamps/gds.hash
	$(call layout_stage,estampie,flow/estampie/final.tcl,7_final)

$(E)/estampie.gds: $(E)/stamps/gds.hash
	@env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(E)/6_eco.def GDS=$@ TOP=estampie \
	  BLOCK_LEF=$(L)/lane.lef BLOCK_GDS=$(L)/lane.gds \
	  klayout -zz -r scripts/stream_gds.py > $(E)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(E)/logs/7_gds.log; exit 1; }
	@tail -1 $(E)/logs/7_gds.log

# TOP TIMING AFTER ROUTING
# Each mode and corner is timed in a session of its own on the extracted layout.
timing-estampie: $(E)/6_eco.odb
	$(call layout_stage,estampie,flow/estampie/timing.tcl,8_timing)
	@cat $(E)/reports/final_timing.rpt

# CLOCK WINDOWS
# The routed top's clock report: every tile within 30 ps of the register mean with its
# own insertion at SS, TT and FF, and every SRAM clock pin at least 60 ps early at FF
# and at most 140 ps early at every corner.
.PHONY: clock-windows clock-windows-fails

clock-windows: $(E)/6_eco.odb
	@test -s $(E)/reports/final_clock.rpt || $(MAKE) --no-print-directory timing-estampie
	@python3 scripts/clock_windows.py $(E)/reports/final_clock.rpt

# A report with one tile 41 ps late at SS must fail, and so must one with SRAM clock
# pins 150 ps early at SS.
clock-windows-fails:
	@mkdir -p $(BUILD)/clock_windows_broken
	@if python3 scripts/clock_windows.py tests/cases/clock_windows_late_tile.rpt \
	    > $(BUILD)/clock_windows_broken/check.log 2>&1; then \
	  echo "the window check passed a tile 41 ps late"; exit 1; fi
	@grep "miss: ss u_lane_3/clk +41.0 ps" $(BUILD)/clock_windows_broken/check.log
	@echo "the window check rejected the late tile"
	@if python3 scripts/clock_windows.py tests/cases/clock_windows_sram_early_ss.rpt \
	    > $(BUILD)/clock_windows_broken/sram.log 2>&1; then \
	  echo "the window check passed SRAM clock pins 150 ps early at SS"; exit 1; fi
	@grep "miss: ss SRAM clock pins up to 150.0 ps early" $(BUILD)/clock_windows_broken/sram.log
	@echo "the window check rejected the early SRAM clock"
