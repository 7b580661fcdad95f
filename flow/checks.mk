# OWN SIGN-OFF CHECKS
# These run on the final results of the base outline. The narrowed outline has
# no routed result yet, so only its scan stage is checked.
FLOW_BUILD   ?= build/flow
CHECKS_BUILD ?= build/checks
CHECK_BASE   ?= $(FLOW_BUILD)/base
CHECK_NARROW ?= $(FLOW_BUILD)/narrow
NEGATIVE     := $(CHECKS_BUILD)/negative

.PHONY: own-checks own-checks-negative check-scan-shift check-vt-share check-utilization check-utilization-base \
        check-utilization-narrow check-xprop-final \
        check-scan-shift-negative check-vt-share-negative check-utilization-negative check-xprop-negative

own-checks: check-scan-shift check-vt-share check-utilization check-xprop-final

check-scan-shift:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/scan_shift.py --netlist $(CHECK_BASE)/6_final.v --chains $(CHECK_BASE)/scan_chains.txt \
	  --build $(CHECKS_BUILD)/scan_shift > $(CHECKS_BUILD)/scan_shift.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/scan_shift.log; exit $$status

check-vt-share:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/vt_share.py --netlist $(CHECK_BASE)/6_final.v > $(CHECKS_BUILD)/vt_share.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/vt_share.log; exit $$status

check-utilization: check-utilization-base check-utilization-narrow

check-utilization-base:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/utilization.py --db $(CHECK_BASE)/3_scan.odb --final $(CHECK_BASE)/6_final.odb --target 42 \
	  > $(CHECKS_BUILD)/utilization_base.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/utilization_base.log; exit $$status

check-utilization-narrow:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/utilization.py --db $(CHECK_NARROW)/3_scan.odb --target 48 \
	  > $(CHECKS_BUILD)/utilization_narrow.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/utilization_narrow.log; exit $$status

check-xprop-final:
	@mkdir -p $(CHECKS_BUILD)
	@scripts/xprop_check.sh --netlist $(CHECK_BASE)/6_final.v --build $(CHECKS_BUILD)/xprop_final \
	  > $(CHECKS_BUILD)/xprop_final.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/xprop_final.log; exit $$status

# NEGATIVE CHECKS
# Each check must fail on its bad input, and for the expected reason.
own-checks-negative: check-scan-shift-negative check-vt-share-negative check-utilization-negative check-xprop-negative
	@echo "own-checks-negative: every check failed its bad input as it must"

# Two SI connections of chain 0 are swapped, so the chain is 800 flops short.
# A chain file with a flop left out must fail before the simulation.
check-scan-shift-negative:
	@mkdir -p $(NEGATIVE)
	python3 tests/faults/scan_swap_si.py --netlist $(CHECK_BASE)/6_final.v --chains $(CHECK_BASE)/scan_chains.txt \
	  --output $(NEGATIVE)/scan_swap_si.v
	@if python3 scripts/scan_shift.py --netlist $(NEGATIVE)/scan_swap_si.v --chains $(CHECK_BASE)/scan_chains.txt \
	    --build $(NEGATIVE)/scan_shift > $(NEGATIVE)/scan_swap_si.log 2>&1; then \
	  echo "scan_shift passed a netlist with two SI connections swapped"; exit 1; fi
	@tail -1 $(NEGATIVE)/scan_swap_si.log
	@grep -q "^FAIL scan shift: chain 0 " $(NEGATIVE)/scan_swap_si.log
	awk 'NR == 1 { $$5 = "" } { print }' $(CHECK_BASE)/scan_chains.txt > $(NEGATIVE)/scan_chains_short.txt
	@if python3 scripts/scan_shift.py --netlist $(CHECK_BASE)/6_final.v --chains $(NEGATIVE)/scan_chains_short.txt \
	    --build $(NEGATIVE)/scan_short > $(NEGATIVE)/scan_short.log 2>&1; then \
	  echo "scan_shift passed a chain file with a flop left out"; exit 1; fi
	@tail -1 $(NEGATIVE)/scan_short.log
	@grep -q "^FAIL the chains hold " $(NEGATIVE)/scan_short.log

check-vt-share-negative:
	@mkdir -p $(NEGATIVE)
	python3 tests/faults/vt_share_slvt.py $(NEGATIVE)/vt_share_slvt.v
	@if python3 scripts/vt_share.py --netlist $(NEGATIVE)/vt_share_slvt.v > $(NEGATIVE)/vt_share.log 2>&1; then \
	  echo "vt_share passed a netlist with half of its cells in SLVT"; exit 1; fi
	@tail -1 $(NEGATIVE)/vt_share.log
	@grep -q "^FAIL SLVT share 50.00%" $(NEGATIVE)/vt_share.log

# The base outline against the narrowed target, and a truncated copy of its database.
check-utilization-negative:
	@mkdir -p $(NEGATIVE)
	@if python3 scripts/utilization.py --db $(CHECK_BASE)/3_scan.odb --target 48 > $(NEGATIVE)/utilization_target.log 2>&1; then \
	  echo "utilization passed the base outline against 48%"; exit 1; fi
	@tail -1 $(NEGATIVE)/utilization_target.log
	@grep -q "^FAIL utilization " $(NEGATIVE)/utilization_target.log
	head -c 5000000 $(CHECK_BASE)/3_scan.odb > $(NEGATIVE)/truncated.odb
	@if python3 scripts/utilization.py --db $(NEGATIVE)/truncated.odb --target 42 > $(NEGATIVE)/utilization_odb.log 2>&1; then \
	  echo "utilization passed a truncated database"; exit 1; fi
	@tail -1 $(NEGATIVE)/utilization_odb.log
	@grep -q "^FAIL openroad could not read " $(NEGATIVE)/utilization_odb.log

check-xprop-negative:
	@mkdir -p $(NEGATIVE)
	@if scripts/xprop_check.sh --fault --build $(NEGATIVE)/xprop > $(NEGATIVE)/xprop.log 2>&1; then \
	  echo "xprop_check passed the RTL with its reset fault"; exit 1; fi
	@tail -1 $(NEGATIVE)/xprop.log
	@grep -q "^XPROP FAIL" $(NEGATIVE)/xprop.log
