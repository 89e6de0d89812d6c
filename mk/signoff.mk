# SIGN-OFF
# A failure does not stop the rest, and each script runs all of its parts (make -k), so
# that one miss does not hide the others.
SIGNOFF_OUT     := $(BUILD)/signoff
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv. SIGNOFF_JOBS sets
# the sign-off runs' parallel jobs apart from the layout's pinned thread count.
SIGNOFF_ARGS    ?=
SIGNOFF_JOBS    ?= $(THREADS)
SIGNOFF_SCRIPTS := reset-check scan-shift-lane scan-shift-estampie vt-share check-floorplan \
  flat-timing ir-maps ir-layers clock-windows flow-gate

.PHONY: signoff

signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds-lane abstract-lane || status=1; \
	$(MAKE) --no-print-directory gds-estampie timing-estampie || status=1; \
	$(SIGNOFF) run signoff/lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/lane || status=1; \
	$(SIGNOFF) run signoff/estampie.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/estampie || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) -k --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status
