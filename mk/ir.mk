include tools/simulate.mk

IR_OUT      ?= $(BUILD)/ir
IR_SRAM_POWER ?= liberty
IR_MODELS   := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v
IR_SUPPLY   := 0.7
IR_SEED     ?= 1
IR_LANE_DB  := $(L)/6_eco.odb
IR_TOP_DB   ?= $(E)/6_eco.odb
IR_TOP_CONFIG ?= signoff/estampie.toml
IR_TILES    := $(foreach index,0 1 2 3 4 5 6 7,u_lane_$(index))
IR_SCOPE    := estampie_tb.dut
# The OPAQUE and RESOLVE window leaves out the shadow phase between them, where the tag
# macros are idle.
IR_WINDOWS  := shadow=shadow_from_ns:shadow_to_ns \
  opaque_resolve=opaque_from_ns:shadow_from_ns,shadow_to_ns:resolve_to_ns
IR_WINDOW_NAMES := $(foreach window,$(IR_WINDOWS),$(firstword $(subst =, ,$(window))))

# A feed point is a square of the M9 wire's 2 um width. A square the size of the 16 um
# bump pad gave the clock-tree top about a third less drop (20.5 against 29.6 mV).
IR_FEED_UM  := 2.0

# The virus runs on the top netlist of the routed layout. Until that exists it runs on
# the newest top layout, which gives the tiles their activity, and the top's own map is
# missing.
IR_SIM_TOP_DB = $(firstword $(wildcard $(IR_TOP_DB) $(E)/5_route.odb $(E)/4_cts.odb))

.PHONY: ir-maps ir-maps-fails ir-layers

# NETLISTS AND SIMULATION
# The netlists are written from the layouts that are mapped, so that every net of the
# dump has a net of the same name in the database. The kit's models are RVT only.
# $(call ir_netlist,level,database,netlist)
define ir_netlist
env IR_DB=$(2) IR_NETLIST=$(3).raw $(call layout_run,$(1),scripts/ir_netlist.tcl,$(IR_OUT)/logs/$(1)_netlist.log) \
  || { tail -20 $(IR_OUT)/logs/$(1)_netlist.log; exit 1; }
sed -E 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' $(3).raw > $(3) && rm $(3).raw
endef

IR_BENCH := models/sram_activity_pkg.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv \
  tb/estampie_ref_pkg.sv tb/estampie_tb.sv scripts/ir_dump.sv

$(IR_OUT)/stamps/simulation.hash: FORCE
	@test -f $(IR_LANE_DB) || { echo "FAIL no routed tile: $(IR_LANE_DB)"; exit 1; }
	@test -n "$(IR_SIM_TOP_DB)" || { echo "FAIL no top layout to run the virus on in $(E)"; exit 1; }
	$(call refresh,$@,$(IR_LANE_DB) $(IR_SIM_TOP_DB) $(IR_BENCH) scripts/ir_netlist.tcl,$(IR_SEED) $(IR_SIM_TOP_DB))

$(IR_OUT)/simulation/virus.log: $(IR_OUT)/stamps/simulation.hash
	@mkdir -p $(IR_OUT)/logs $(IR_OUT)/simulation
	@echo "ir maps: netlists of $(IR_LANE_DB) and $(IR_SIM_TOP_DB)"
	@$(call ir_netlist,lane,$(IR_LANE_DB),$(IR_OUT)/simulation/lane.v)
	@$(call ir_netlist,estampie,$(IR_SIM_TOP_DB),$(IR_OUT)/simulation/estampie.v)
	@{ echo models/sram_activity_pkg.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv; \
	   ls $(IR_MODELS); echo $(IR_OUT)/simulation/lane.v $(IR_OUT)/simulation/estampie.v; \
	   echo tb/estampie_ref_pkg.sv tb/estampie_tb.sv scripts/ir_dump.sv; } | tr ' ' '\n' \
	  > $(IR_OUT)/simulation/files.f
	@echo "ir maps: virus on the gate-level top, random start $(IR_SEED)"
	@$(call simulate_random_start,$(IR_OUT)/simulation/files.f,estampie_tb,$@.new,estampie,$(IR_SEED),\
	  +test=virus +vcd=$(IR_OUT)/simulation/virus.vcd) || { tail -20 $@.new; exit 1; }
	@grep "^FIGURE\|^BENCH" $@.new
	@grep -q "^BENCH PASS" $@.new || { echo "FAIL the virus did not pass on the netlist"; exit 1; }
	@mv $@.new $@

# WINDOWS
$(IR_OUT)/stamps/windows.hash: $(IR_OUT)/simulation/virus.log FORCE
	$(call refresh,$@,$< scripts/vcd_window.py,$(IR_WINDOWS))

$(IR_OUT)/windows/windows.tsv: $(IR_OUT)/stamps/windows.hash
	@rm -rf $(IR_OUT)/windows
	@python3 scripts/vcd_window.py --vcd $(IR_OUT)/simulation/virus.vcd --log $(IR_OUT)/simulation/virus.log \
	  $(foreach window,$(IR_WINDOWS),--window $(window)) \
	  --scope $(IR_SCOPE) $(foreach tile,$(IR_TILES),--scope $(IR_SCOPE).$(tile)) --out $(IR_OUT)/windows

# MAPS
# Each window maps the eight tiles in one session of the tile's layout, then the top with
# each tile drawing the power of its own map.
# $(call ir_analysis,level,database,window,log)
define ir_analysis
env IR_DB=$(2) IR_WINDOW=$(3) IR_OUT=$(IR_OUT)/$(3) IR_VCD_DIR=$(IR_OUT)/windows/$(3) \
  IR_SCOPE=$(subst .,/,$(IR_SCOPE)) IR_INSTANCES="$(IR_TILES)" IR_SUPPLY=$(IR_SUPPLY) \
  IR_FEEDS=$(IR_OUT)/feeds IR_SRAM_POWER=$(IR_SRAM_POWER) $(call layout_run,$(1),scripts/ir_drop.tcl,$(4))
endef

ir-maps: $(IR_OUT)/windows/windows.tsv
	@mkdir -p $(IR_OUT)/logs
	@status=0; reason=; \
	for window in $(IR_WINDOW_NAMES); do \
	  rm -rf $(IR_OUT)/$$window; \
	  echo "ir maps: tiles, $$window"; \
	  $(call ir_analysis,lane,$(IR_LANE_DB),$$window,$(IR_OUT)/logs/lane_$$window.log) \
	    || { tail -20 $(IR_OUT)/logs/lane_$$window.log; status=1; continue; }; \
	  grep "^IR power\|^IR u_lane" $(IR_OUT)/logs/lane_$$window.log; \
	done; \
	if [ ! -f $(IR_TOP_DB) ]; then \
	  reason="no routed top ($(IR_TOP_DB))"; \
	  echo "FAIL estampie: $$reason, so the top map cannot be made"; status=1; \
	elif [ $$status = 0 ]; then \
	  python3 scripts/ir_maps.py feeds --config $(IR_TOP_CONFIG) --supply $(IR_SUPPLY) \
	    --size $(IR_FEED_UM) --out $(IR_OUT)/feeds || status=1; \
	  for window in $(IR_WINDOW_NAMES); do \
	    test $$status = 0 || break; \
	    echo "ir maps: top, $$window"; \
	    $(call ir_analysis,estampie,$(IR_TOP_DB),$$window,$(IR_OUT)/logs/estampie_$$window.log) \
	      || { tail -20 $(IR_OUT)/logs/estampie_$$window.log; status=1; continue; }; \
	    grep "^IR note\|^IR power\|^IR estampie" $(IR_OUT)/logs/estampie_$$window.log; \
	  done; \
	fi; \
	python3 scripts/ir_maps.py report --dir $(IR_OUT) --lane-config signoff/lane.toml \
	  --top-config $(IR_TOP_CONFIG) --supply $(IR_SUPPLY) \
	  $(foreach window,$(IR_WINDOW_NAMES),--window $(window)) \
	  $(foreach instance,$(IR_TILES) estampie,--instance $(instance)) \
	  $${reason:+--reason "estampie=$$reason"} || status=1; \
	exit $$status

# LAYER SHARES
# The top's shadow map is solved again at its worst cell of each net, with M9 to M5 made
# ideal one at a time from the top down. The tiles draw the power of their shadow maps.
IR_LAYER_STEPS := M9 M8 M7 M6 M5

ir-layers: $(IR_OUT)/windows/windows.tsv
	@test -f $(IR_OUT)/shadow/estampie_results.tsv || { echo "FAIL no top shadow map; run make ir-maps first"; exit 1; }
	@rm -rf $(IR_OUT)/layers && mkdir -p $(IR_OUT)/layers $(IR_OUT)/logs
	@cp $(foreach tile,$(IR_TILES),$(IR_OUT)/shadow/$(tile).power) $(IR_OUT)/layers/
	@echo "ir layers: top, shadow, $(IR_LAYER_STEPS) made ideal in turn"
	@env IR_DB=$(IR_TOP_DB) IR_WINDOW=shadow IR_OUT=$(IR_OUT)/layers IR_VCD_DIR=$(IR_OUT)/windows/shadow \
	  IR_SCOPE=$(subst .,/,$(IR_SCOPE)) IR_SUPPLY=$(IR_SUPPLY) IR_FEEDS=$(IR_OUT)/feeds \
	  IR_SRAM_POWER=$(IR_SRAM_POWER) IR_LAYERS="$(IR_LAYER_STEPS)" \
	  $(call layout_run,estampie,scripts/ir_drop.tcl,$(IR_OUT)/logs/estampie_layers.log) \
	  || { tail -20 $(IR_OUT)/logs/estampie_layers.log; exit 1; }
	@grep "^IR estampie\|^IR layers" $(IR_OUT)/logs/estampie_layers.log
	@cat $(IR_OUT)/layers/estampie_layers.tsv

# BROKEN INPUTS
# Each case must fail for its own reason:
# - a tile whose nets hold still through a window, cut from the real shadow window
# - the top's dump put under a tile's scope, where only the net names that the two
#   netlists happen to share are found
# - the top's sign-off configuration without its VSS feed points
# - a VDD feed point moved off its strap
# - a tile's rows taken out of the results
# - a cut layer named among the layers that the layer shares make ideal
IR_BROKEN := $(IR_OUT)/broken

ir-maps-fails: $(IR_OUT)/windows/windows.tsv
	@rm -rf $(IR_BROKEN) && mkdir -p $(IR_BROKEN)/frozen
	@shadow=$(IR_OUT)/windows/$(firstword $(IR_WINDOW_NAMES)); \
	  test -f $$shadow/u_lane_0.vcd || { echo "FAIL no cut window in $$shadow"; exit 1; }; \
	  awk '/^\$$enddefinitions/ {print; body = 1; next} \
	    !body {print; next} /^\$$dumpvars/ {dump = 1} dump || /^#/ {print} /^\$$end/ {dump = 0}' \
	    $$shadow/u_lane_0.vcd > $(IR_BROKEN)/frozen/frozen.vcd
	@printf 'FIGURE held_from_ns 0\nFIGURE held_to_ns 100\nBENCH PASS\n' > $(IR_BROKEN)/frozen/bench.log
	@if python3 scripts/vcd_window.py --vcd $(IR_BROKEN)/frozen/frozen.vcd --log $(IR_BROKEN)/frozen/bench.log \
	    --window held=held_from_ns:held_to_ns --scope $(IR_SCOPE).u_lane_0 --out $(IR_BROKEN)/frozen/windows \
	    > $(IR_BROKEN)/frozen.log; then echo "the window cut passed a tile that never switches"; exit 1; fi
	@grep "^FAIL no value change: $(IR_SCOPE).u_lane_0 in held" $(IR_BROKEN)/frozen.log
	@echo "the window cut rejected the tile that never switches"
	@mkdir -p $(IR_BROKEN)/scope/shadow
	@awk '{print} /^\$$scope module dut \$$end/ && !done {print "$$scope module u_lane_0 $$end"; done = 1}' \
	  $(IR_OUT)/windows/$(firstword $(IR_WINDOW_NAMES))/dut.vcd \
	  | awk '/^\$$enddefinitions/ {print "$$upscope $$end"} {print}' > $(IR_BROKEN)/scope/shadow/u_lane_0.vcd
	@if env IR_DB=$(IR_LANE_DB) IR_WINDOW=shadow IR_OUT=$(IR_BROKEN)/scope/out IR_VCD_DIR=$(IR_BROKEN)/scope/shadow \
	    IR_SCOPE=$(subst .,/,$(IR_SCOPE)) IR_INSTANCES=u_lane_0 IR_SUPPLY=$(IR_SUPPLY) \
	    $(call layout_run,lane,scripts/ir_drop.tcl,$(IR_BROKEN)/scope.log); then \
	  echo "the tile map passed the top's dump"; exit 1; fi
	@grep -m1 "only .*% of the pins have activity" $(IR_BROKEN)/scope.log
	@echo "the tile map rejected the top's dump"
	@sed '/^VSS = \[/,/^\]/d' $(IR_TOP_CONFIG) > $(IR_BROKEN)/estampie.toml
	@if python3 scripts/ir_maps.py feeds --config $(IR_BROKEN)/estampie.toml --supply $(IR_SUPPLY) \
	    --size $(IR_FEED_UM) --out $(IR_BROKEN)/feeds_vss > $(IR_BROKEN)/feeds_vss.log; then \
	  echo "the feed points passed a configuration without VSS"; exit 1; fi
	@grep "^FAIL no feed point for VSS" $(IR_BROKEN)/feeds_vss.log
	@echo "the feed points rejected the configuration without VSS"
	@test -n "$(IR_SIM_TOP_DB)" || { echo "FAIL no top layout in $(E)"; exit 1; }
	@sed '0,/\["M9", [0-9.]*, /s//["M9", 60.000, /' $(IR_TOP_CONFIG) > $(IR_BROKEN)/estampie_moved.toml
	@python3 scripts/ir_maps.py feeds --config $(IR_BROKEN)/estampie_moved.toml --supply $(IR_SUPPLY) \
	  --size $(IR_FEED_UM) --out $(IR_BROKEN)/feeds_moved > $(IR_BROKEN)/feeds_moved.log
	@if env IR_DB=$(IR_SIM_TOP_DB) IR_WINDOW=shadow IR_OUT=$(IR_BROKEN)/moved IR_VCD_DIR=$(IR_BROKEN)/none \
	    IR_SCOPE=$(subst .,/,$(IR_SCOPE)) IR_SUPPLY=$(IR_SUPPLY) IR_FEEDS=$(IR_BROKEN)/feeds_moved \
	    $(call layout_run,estampie,scripts/ir_drop.tcl,$(IR_BROKEN)/moved.log); then \
	  echo "the top map passed a feed point off its strap"; exit 1; fi
	@grep -m1 "feed point 60.000 .* of VDD lands on no M9 wire of VDD" $(IR_BROKEN)/moved.log
	@echo "the top map rejected the feed point off its strap"
	@test -f $(IR_OUT)/shadow/lane_results.tsv || { echo "FAIL no tile results; run make ir-maps first"; exit 1; }
	@mkdir -p $(IR_BROKEN)/results/shadow
	@grep -v "^u_lane_5	" $(IR_OUT)/shadow/lane_results.tsv > $(IR_BROKEN)/results/shadow/lane_results.tsv
	@if python3 scripts/ir_maps.py report --dir $(IR_BROKEN)/results --lane-config signoff/lane.toml \
	    --top-config $(IR_TOP_CONFIG) --supply $(IR_SUPPLY) --window shadow \
	    $(foreach tile,$(IR_TILES),--instance $(tile)) --no-maps > $(IR_BROKEN)/results.log; then \
	  echo "the summary passed results without u_lane_5"; exit 1; fi
	@grep "^FAIL u_lane_5 shadow: no result" $(IR_BROKEN)/results.log
	@echo "the summary rejected the results without u_lane_5"
	@if env IR_DB=$(IR_SIM_TOP_DB) IR_WINDOW=shadow IR_OUT=$(IR_BROKEN)/layers IR_VCD_DIR=$(IR_BROKEN)/none \
	    IR_SCOPE=$(subst .,/,$(IR_SCOPE)) IR_SUPPLY=$(IR_SUPPLY) IR_FEEDS=$(IR_OUT)/feeds IR_LAYERS="M9 V8" \
	    $(call layout_run,estampie,scripts/ir_drop.tcl,$(IR_BROKEN)/layers.log); then \
	  echo "the layer shares passed a cut layer among the routing layers"; exit 1; fi
	@grep -m1 "IR_LAYERS: V8 is no routing layer" $(IR_BROKEN)/layers.log
	@echo "the layer shares rejected a cut layer among the routing layers"
