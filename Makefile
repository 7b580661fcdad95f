# brownbul_pse build and checks
.DEFAULT_GOAL := all

include tb/tb.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk

SIGNOFF        := signoff run signoff/brownbul_pse.toml -j 4
SIGNOFF_OUT    := build/signoff

.PHONY: all test signoff signoff-release signoff-function signoff-mutants signoff-early signoff-early-global

# Both outlines through detailed placement, with their floorplan and scan checks.
all: flow

# TESTS
# The model's unit tests, every testbench run on the RTL, and the parser
# clock gate proof with its fault run.
test: model-test bench issue-open-proof issue-open-proof-fault

# SIGN-OFF CHECKS BEFORE LAYOUT
signoff-function:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/function

signoff-mutants:
	$(SIGNOFF) --only mutants,coverage --out $(SIGNOFF_OUT)/mutants

# Constraints and taps of the placed base outline.
signoff-early: place
	$(SIGNOFF) --early $(FLOW_BUILD)/base/5_detail_place.odb --out $(SIGNOFF_OUT)/early

signoff-early-global: global-place
	$(SIGNOFF) --early $(FLOW_BUILD)/base/4_global_place.odb --out $(SIGNOFF_OUT)/early

# FULL SIGN-OFF
# Both outlines from synthesis to GDS, the sign-off command on each with the
# figures of both outlines written to runs/signoff.csv, and the project's own
# checks on both with their negative runs. The two sign-off runs go side by
# side (8 and 7 threads), each with its output in a log beside its folder.
# Every part runs, and the target fails if any part failed.
signoff: gds gds-narrow
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run signoff/brownbul_pse.toml -j 8 --record --out $(SIGNOFF_OUT)/full \
	  > $(SIGNOFF_OUT)/full.log 2>&1 & base=$$!; \
	signoff run signoff/brownbul_pse_narrow.toml -j 7 --record --out $(SIGNOFF_OUT)/narrow \
	  > $(SIGNOFF_OUT)/narrow.log 2>&1 & narrow=$$!; \
	wait $$base || status=1; wait $$narrow || status=1; \
	cat $(SIGNOFF_OUT)/full.log $(SIGNOFF_OUT)/narrow.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-negative || status=1; \
	$(MAKE) --no-print-directory compare-pins || status=1; \
	$(MAKE) --no-print-directory compare-pins-negative || status=1; \
	exit $$status

# RELEASE BARS
# The sign-off command's release verdict on both outlines' current layouts,
# side by side, each in its own folder: nothing may be open.
signoff-release:
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run signoff/brownbul_pse.toml -j 8 --release --out $(SIGNOFF_OUT)/release_full \
	  > $(SIGNOFF_OUT)/release_full.log 2>&1 & base=$$!; \
	signoff run signoff/brownbul_pse_narrow.toml -j 7 --release --out $(SIGNOFF_OUT)/release_narrow \
	  > $(SIGNOFF_OUT)/release_narrow.log 2>&1 & narrow=$$!; \
	wait $$base || status=1; wait $$narrow || status=1; \
	cat $(SIGNOFF_OUT)/release_full.log $(SIGNOFF_OUT)/release_narrow.log; \
	exit $$status
