include tools/simulate.mk

# RESET CHECK
# The top from unknown state with both resets applied: no control output may stay
# unknown and the ring registers must read their reset values.
RESET_OUT  := $(BUILD)/reset_check
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design_files = python3 -c "import json; print('\n'.join(json.load(open('designs/estampie.json'))['files']))"

.PHONY: reset-check reset-check-fails

reset-check:
	@mkdir -p $(RESET_OUT)
	@{ echo models/sram_activity_pkg.sv; ls models/fake*.sv; $(design_files); \
	   echo $(KIT_MODELS); echo tests/reset/reset_check_tb.sv; } > $(RESET_OUT)/files.f
	@$(call simulate,$(RESET_OUT)/files.f,reset_check_tb,$(RESET_OUT)/check.log) \
	  || { grep "UNKNOWN\|REGISTER\|FAIL\|rror" $(RESET_OUT)/check.log; exit 1; }
	@grep "RESET CHECK PASS" $(RESET_OUT)/check.log

# A copy of the RTL in which the output slots of resolve lost their valid reset must fail.
reset-check-fails:
	@rm -rf $(RESET_OUT)/broken && mkdir -p $(RESET_OUT)/broken
	@cp -r rtl $(RESET_OUT)/broken/
	@patch -s -d $(RESET_OUT)/broken -p1 < tests/cases/reset_check_lost_reset.patch
	@{ echo models/sram_activity_pkg.sv; ls models/fake*.sv; \
	   $(design_files) | sed 's|^rtl/|$(RESET_OUT)/broken/rtl/|'; \
	   echo $(KIT_MODELS); echo tests/reset/reset_check_tb.sv; } > $(RESET_OUT)/broken/files.f
	@if $(call simulate,$(RESET_OUT)/broken/files.f,reset_check_tb,$(RESET_OUT)/broken/check.log); then \
	  echo "the reset check passed a broken design"; exit 1; fi
	@grep "RESET CHECK FAIL" $(RESET_OUT)/broken/check.log
	@echo "the reset check rejected the broken design"

# SCAN PINS IN FUNCTION
# The two-cycle paths from the tile chains' scan inputs rest on the bench's check that
# scan_en stays low while scan_in toggles. A copy of the bench that raises scan_en in a
# functional run must fail it. The bench reports its verdict in its log, which is read
# here, since it ends with $finish either way.
SCAN_QUIET_OUT := $(BUILD)/scan_quiet

.PHONY: scan-quiet-fails

scan-quiet-fails:
	@rm -rf $(SCAN_QUIET_OUT) && mkdir -p $(SCAN_QUIET_OUT)/tb
	@cp tb/estampie_tb.sv tb/estampie_ref_pkg.sv $(SCAN_QUIET_OUT)/tb/
	@patch -s -d $(SCAN_QUIET_OUT) -p1 < tests/cases/bench_scan_en_raised.patch
	@{ echo models/sram_activity_pkg.sv; ls models/fake*.sv; $(design_files); \
	   echo $(SCAN_QUIET_OUT)/tb/estampie_ref_pkg.sv; echo $(SCAN_QUIET_OUT)/tb/estampie_tb.sv; \
	   echo $(KIT_MODELS); } > $(SCAN_QUIET_OUT)/files.f
	@$(call simulate_bench,$(SCAN_QUIET_OUT)/files.f,estampie_tb,$(SCAN_QUIET_OUT)/bench.log,+test=random) || true
	@if grep -q "BENCH PASS" $(SCAN_QUIET_OUT)/bench.log; then \
	  echo "the bench passed a functional run with scan_en high"; exit 1; fi
	@grep "BENCH FAIL scan_en not low in a functional run" $(SCAN_QUIET_OUT)/bench.log
	@echo "the bench rejected scan_en high in a functional run"

# FLAT TIMING
# The routed top with the eight tiles' netlists and parasitics, in both modes at SS and
# FF, each in a session of its own. OpenSTA times it, as sign-off does: the router's own
# timer read full adders inside the tiles 12 ps slower each in the flat netlist than in
# the tile alone, and a tile path 50 ps worse than OpenSTA on the same files.
FLAT_RUNS := func-ss func-ff shift-ss shift-ff
FLAT_TIMER ?= sta
# $(call flat_run,log)
define flat_run
env BUILD_DIR=$(E) PLATFORM_DIR=$(PLATFORM_DIR) $(FLAT_TIMER) -no_splash -exit scripts/flat_timing.tcl > $(1) 2>&1
endef

.PHONY: flat-timing flat-timing-fails $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(E)/logs $(E)/reports
	@echo "flat timing: $*"
	@export MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    SDC=constraints/estampie_$(word 1,$(subst -, ,$*)).sdc; \
	  $(call flat_run,$(E)/logs/flat_$*.log) \
	  || { tail -20 $(E)/logs/flat_$*.log; exit 1; }
	@head -5 $(E)/reports/flat_$(subst -,_,$*).rpt

# The same top with the clock period cut to 400 ps must fail setup at SS.
flat-timing-fails:
	@mkdir -p $(BUILD)/flat_broken
	@sed 's/-period 666 /-period 400 /' constraints/estampie_func.sdc > $(BUILD)/flat_broken/estampie_func.sdc
	@grep -q -- "-period 400 " $(BUILD)/flat_broken/estampie_func.sdc
	@if export MODE=func CORNER=ss SDC=$(BUILD)/flat_broken/estampie_func.sdc \
	      REPORT=$(BUILD)/flat_broken/flat.rpt; \
	    $(call flat_run,$(BUILD)/flat_broken/check.log); then \
	  echo "flat timing passed a 400 ps clock"; exit 1; fi
	@grep "flat timing fails in func at ss" $(BUILD)/flat_broken/check.log
	@echo "flat timing rejected the cut period"
