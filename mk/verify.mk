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

# A copy of the RTL in which the output register of resolve lost its reset must fail.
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
