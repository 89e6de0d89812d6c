SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck

TOOLS_DIR := $(CURDIR)/tools

# LIBRARIES FOR SYNTHESIS AND EQUIVALENCE
# RVT first: the first file sets the units and the flops and clock buffers come from it.
# The macros' typical views come last.
LIB_NLDM := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,R L SL,\
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(LIB_NLDM)/fakeregfile_128x64.lib $(LIB_NLDM)/fakeram7_128x64.lib

# SYNTHESIS
# $(call synthesize,level,top,file lists,sdc,black boxes,block report,block copies)
define synthesize
@echo "synthesis: $(1)"
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@env TOP=$(2) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
    LIBERTY="$(SYNTH_LIBS)" FILELISTS="$(3)" SDC=$(4) BLACKBOXES="$(5)" \
    BLOCK_REPORT=$(6) BLOCK_COPIES=$(7) STAGES=$(BUILD)/$(1)/synth_stages \
    $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
@grep -h "FLOW-040\|PROOF-001" $(BUILD)/$(1)/logs/1_synth.log
endef

# LAYOUT STAGES
# $(call layout_stage,level,script,log name)
define layout_stage
@echo "layout: $(1) $(3)"
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
    STAGE_HOOKS=$(TOOLS_DIR)/hooks \
    $(LAYOUT_EXE) -exit $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# A layout script whose status the caller judges, on the level's build folder or on
# a folder of the caller's.
# $(call layout_run,level,script,log)
# $(call layout_run_at,level,folder,script,log)
define layout_run_at
env LEVEL=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
    STAGE_HOOKS=$(TOOLS_DIR)/hooks $(LAYOUT_EXE) -exit $(3) > $(4) 2>&1
endef
layout_run = $(call layout_run_at,$(1),$(BUILD)/$(1),$(2),$(3))

# EQUIVALENCE
# $(call equivalence,level,top,netlist,file lists,black boxes,clocks,outputs left out)
define equivalence
@env TOP=$(2) NETLIST=$(3) FILELISTS="$(4)" BLACKBOXES="$(5)" CLOCKS="$(6)" REMOVED="$(7)" \
    LIBERTY="$(SYNTH_LIBS)" STAGES=$(BUILD)/$(1)/synth_stages THREADS=$(THREADS) \
    WORK=$(realpath $(BUILD))/$(1)/equivalence \
    SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
    sh $(TOOLS_DIR)/equivalence.sh
endef

# VERSIONS
tool-versions:
	@$(SYNTH_EXE) --version
	@$(LAYOUT_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

.PHONY: tool-versions
