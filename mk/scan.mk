include tools/simulate.mk

SCAN_OUT    := $(BUILD)/scan
VT_OUT      := $(BUILD)/vt
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v
SCAN_RULES  := --models '$(CELL_MODELS)' --exempt '*reset_sync*' --no-end '*_sync.first_q*'
SLVT_LIMIT  := 35

.PHONY: scan-shift-lane scan-shift-estampie scan-shift-fails vt-share vt-share-fails

# NETLIST CHOICE
# The chains are stitched during placement, so the scan check takes the newest netlist
# from placement on. The threshold count takes the newest of any stage.
stitched_netlists = $(wildcard $(BUILD)/$(1)/$(1).v $(BUILD)/$(1)/[3-9]_*.v)
newest = $(if $(1),$(firstword $(shell ls -t $(1))))

# SCAN SHIFT
# $(call scan_shift,level,netlist,output folder,options)
define scan_shift
@test -n "$(2)" || { echo "FAIL no netlist of $(1) from placement on"; exit 1; }
@echo "scan shift: $(2)"
@mkdir -p $(3)
@python3 scripts/scan_shift.py --netlist $(2) --top $(1) --out $(3) $(SCAN_RULES) $(4) > $(3)/trace.log \
  || { cat $(3)/trace.log; exit 1; }
@cat $(3)/trace.log
@$(call simulate_netlist,$(3)/files.f,scan_shift_tb,$(3)/shift.log) \
  || { grep "MISMATCH\|FAIL\|rror" $(3)/shift.log; exit 1; }
@grep "^chain scan_in\|SCAN SHIFT" $(3)/shift.log
endef

scan-shift-lane:
	$(call scan_shift,lane,$(call newest,$(call stitched_netlists,lane)),$(SCAN_OUT)/lane,\
	  --clock clk --hold scan_en=1)

# The tile chains are checked here only as pass-throughs, and the tiles are stubs.
scan-shift-estampie:
	$(call scan_shift,estampie,$(call newest,$(call stitched_netlists,estampie)),$(SCAN_OUT)/estampie,\
	  --clock scan_clk --hold scan_en=1 --hold test_mode=1 --limit 1600)

# BROKEN CHAINS
# In one copy of the tile a flop's SI is tied low, which the trace must reject. In
# another a flop's SE is tied low: the trace passes and the shift must fail.
BROKEN := $(SCAN_OUT)/broken

scan-shift-fails:
	@netlist=$(call newest,$(call stitched_netlists,lane)); \
	  test -n "$$netlist" || { echo "FAIL no netlist of lane from placement on"; exit 1; }; \
	  rm -rf $(BROKEN) && mkdir -p $(BROKEN); \
	  for pin in SI SE; do \
	    awk -v pin=$$pin '/^ [A-Za-z]/ {master = $$1} \
	      master ~ /^SDF/ && index($$0, "." pin "(") && ++count == 1000 {sub("\\." pin "\\([^)]*\\)", "." pin "(1\047b0)")} 1' \
	      $$netlist > $(BROKEN)/tied_$$pin.v; \
	    grep -q "\.$$pin(1'b0)" $(BROKEN)/tied_$$pin.v || { echo "FAIL no $$pin pin was tied"; exit 1; }; \
	  done
	@if python3 scripts/scan_shift.py --netlist $(BROKEN)/tied_SI.v --top lane --out $(BROKEN)/tied_SI \
	    $(SCAN_RULES) --clock clk --hold scan_en=1 > $(BROKEN)/tied_SI.log; then \
	  echo "the trace passed a tile with a tied SI pin"; exit 1; fi
	@grep "^FAIL" $(BROKEN)/tied_SI.log
	@python3 scripts/scan_shift.py --netlist $(BROKEN)/tied_SE.v --top lane --out $(BROKEN)/tied_SE \
	    $(SCAN_RULES) --clock clk --hold scan_en=1 > $(BROKEN)/tied_SE.log \
	  || { cat $(BROKEN)/tied_SE.log; echo "the trace should pass a tile with a tied SE pin"; exit 1; }
	@if $(call simulate_netlist,$(BROKEN)/tied_SE/files.f,scan_shift_tb,$(BROKEN)/tied_SE/shift.log); then \
	  echo "the shift passed a tile with a tied SE pin"; exit 1; fi
	@grep "FAIL$$\|SCAN SHIFT FAIL" $(BROKEN)/tied_SE/shift.log
	@echo "the scan check rejected both broken tiles"

# SLVT SHARE
# Standard cells alone are counted, tie cells included. Taps, fill, decap, SRAMs and
# the tile instances at the top are left out.
vt-share:
	@mkdir -p $(VT_OUT)
	@status=0; for level in lane estampie; do \
	  netlist=$$(ls -t $(BUILD)/$$level/*.v 2>/dev/null | head -1); \
	  if [ -z "$$netlist" ]; then echo "FAIL $$level: no netlist"; status=1; continue; fi; \
	  python3 scripts/vt_share.py --level $$level --limit $(SLVT_LIMIT) $$netlist \
	    > $(VT_OUT)/$$level.rpt || status=1; \
	  cat $(VT_OUT)/$$level.rpt; \
	done; exit $$status

# A small netlist made mostly of SLVT cells must fail.
vt-share-fails:
	@mkdir -p $(VT_OUT)
	@{ echo "module small (a, y);"; echo " input a;"; echo " output y;"; \
	   echo " TAPCELL_ASAP7_75t_R tap ();"; \
	   for stage in 1 2 3 4 5 6; do \
	     echo " INVx1_ASAP7_75t_SL u$$stage (.A(n$$((stage - 1))), .Y(n$$stage));"; done; \
	   echo " BUFx2_ASAP7_75t_R u7 (.A(n6), .Y(n7));"; \
	   echo " BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(y));"; \
	   echo " assign n0 = a;"; echo "endmodule"; } > $(VT_OUT)/small.v
	@if python3 scripts/vt_share.py --level small --limit $(SLVT_LIMIT) $(VT_OUT)/small.v \
	    > $(VT_OUT)/small.rpt; then echo "the count passed a netlist of SLVT cells"; exit 1; fi
	@grep "^FAIL small: SLVT share" $(VT_OUT)/small.rpt
	@echo "the count rejected the SLVT netlist"
