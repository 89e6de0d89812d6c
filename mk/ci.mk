# CONTINUOUS INTEGRATION
# Each sign-off run gets its own folder, since a run empties it first. signoff exits 0
# for PARTIAL and OPEN, and 1 when a check fails that signoff/pending does not list.
SIGNOFF ?= signoff
CI_OUT  := $(BUILD)/ci

.PHONY: ci ci-function ci-flow ci-early ci-equivalence model

ci: ci-function reset-check reset-check-fails ci-flow ci-early ci-equivalence check-floorplan check-floorplan-fails

ci-function:
	$(SIGNOFF) run signoff/estampie.toml --only lock,design,bench,mutants -j $(THREADS) \
	  --out $(CI_OUT)/estampie_function
	$(SIGNOFF) run signoff/lane.toml --only lock,design --out $(CI_OUT)/lane_function

ci-flow: gds-lane abstract-lane place-estampie

ci-early: ci-flow
	$(SIGNOFF) run signoff/lane.toml --early $(L)/3_place.def --out $(CI_OUT)/lane_early
	$(SIGNOFF) run signoff/estampie.toml --early $(E)/3_place.def --out $(CI_OUT)/estampie_early

ci-equivalence: ci-flow
	$(MAKE) equivalence-lane equivalence-estampie

# MODELS
# The Murphi models run outside CI.
model:
	bash model/run_models.sh
