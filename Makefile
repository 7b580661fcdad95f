# brownbul_pse build and checks
.DEFAULT_GOAL := all

include tb/tb.mk
include flow/flow.mk

SIGNOFF        := signoff run signoff/brownbul_pse.toml -j 4
SIGNOFF_OUT    := build/signoff

.PHONY: all test signoff-function signoff-mutants signoff-early signoff-early-global

# Both outlines through detailed placement, with their floorplan and scan checks.
all: flow

# TESTS
# The model's unit tests and every testbench run on the RTL.
test: model-test bench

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
