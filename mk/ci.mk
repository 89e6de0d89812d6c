# CONTINUOUS INTEGRATION
# Each sign-off run gets its own folder, since a run empties it first. signoff exits 0
# for PARTIAL and OPEN, and 1 when a check fails that signoff/pending does not list.
SIGNOFF ?= signoff
CI_OUT  := $(BUILD)/ci

.PHONY: ci ci-function ci-flow ci-early ci-equivalence flow-gate flow-gate-fails model

ci: ci-function reset-check reset-check-fails ci-flow flow-gate flow-gate-fails ci-early ci-equivalence ir-map-fails scan-quiet-fails \
  check-floorplan check-floorplan-fails clock-windows-fails ir-fix-fails

ci-function:
	$(SIGNOFF) run signoff/estampie.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(CI_OUT)/estampie_function
	$(SIGNOFF) run signoff/lane.toml --only lock,design --out $(CI_OUT)/lane_function

# Both levels go through detailed routing and the ECO, and the top is timed on its
# extracted layout for the flow gate.
ci-flow: gds-lane abstract-lane timing-estampie

ci-early: ci-flow
	$(SIGNOFF) run signoff/lane.toml --early $(L)/3_place.def --out $(CI_OUT)/lane_early
	$(SIGNOFF) run signoff/estampie.toml --early $(E)/3_place.def --out $(CI_OUT)/estampie_early

ci-equivalence: ci-flow
	$(MAKE) equivalence-lane equivalence-estampie

# MODELS
# The Murphi models run outside CI.
model:
	bash model/run_models.sh

# FLOW GATE
# Router markers and negative slack of the last stage fail unless signoff/pending lists
# them. The broken case is the tile's reports with a setup miss written in, against an
# empty list.
flow-gate: ci-flow
	python3 scripts/flow_gate.py --build $(BUILD) --pending signoff/pending --level lane --level estampie

flow-gate-fails: ci-flow
	@rm -rf $(BUILD)/gate_broken && mkdir -p $(BUILD)/gate_broken/lane
	@cp -r $(L)/reports $(BUILD)/gate_broken/lane/
	@sed -i 's/^wns .*/wns -12.3/' $(BUILD)/gate_broken/lane/reports/eco_func_ss_timing.rpt
	@: > $(BUILD)/gate_broken/pending
	@if python3 scripts/flow_gate.py --build $(BUILD)/gate_broken --pending $(BUILD)/gate_broken/pending \
	    --level lane > $(BUILD)/gate_broken/gate.log; then \
	  echo "the flow gate passed a setup miss"; exit 1; fi
	@grep "FAIL   lane:slack:setup/func/ss: setup -12.3 ps" $(BUILD)/gate_broken/gate.log
	@echo "the flow gate rejected the setup miss"
