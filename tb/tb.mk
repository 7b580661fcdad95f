# Testbench targets; include from the top Makefile or run with make -f tb/tb.mk.
PYTHON ?= python3

.PHONY: cases bench bench-wrap pace-fault model-test xprop xprop-fault ready-cone ready-cone-fault \
        issue-open-proof issue-open-proof-fault

cases:
	$(PYTHON) model/pse_cases.py
	$(PYTHON) model/pse_cases.py wrap

bench:
	tb/run.sh

# The idle session crosses a wrap of the refill time, about 15 million cycles,
# so this run stays out of the sign-off list.
bench-wrap:
	tb/run.sh +test=wrap

# The punts run must fail its pace check on a copy of the RTL with the slow read
# side of tests/faults/. The copy holds rtl/ and tb/, so tb/run.sh builds it in place.
PACE_FAULT_BUILD ?= build/pace-fault

pace-fault:
	@rm -rf $(PACE_FAULT_BUILD); mkdir -p $(PACE_FAULT_BUILD)
	@cp -r rtl tb $(PACE_FAULT_BUILD)/
	@ln -s $(CURDIR)/tests $(PACE_FAULT_BUILD)/tests
	@patch -s -p1 -d $(PACE_FAULT_BUILD) < tests/faults/punt_pace_idle.patch
	@log=$(PACE_FAULT_BUILD)/build/tb/logs/test=punts.log; \
	TB_BUILD=build/tb $(PACE_FAULT_BUILD)/tb/run.sh +test=punts; status=$$?; \
	grep -e "^ERROR.*punt pace" -e "^BENCH" $$log; \
	if [ $$status -eq 0 ] || ! grep -q "^ERROR.*punt pace" $$log; then \
	  echo "the punts run did not fail its pace check with the slow read side"; exit 1; fi

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

xprop:
	scripts/xprop_check.sh

# The check must fail on the RTL with the deliberate fault of tests/faults/.
xprop-fault:
	! scripts/xprop_check.sh --fault --build build/xprop-fault

# punt_ready may reach flops only, never a macro pin, a clock gate pin or an output port.
ready-cone:
	scripts/ready_cone.sh

# The check must fail on each fault of tests/faults/ready_cone_*.patch, and on the pin named here.
ready-cone-fault:
	@for fault in macro:ce_in gate:ENA; do \
	  name=$${fault%%:*}; pin=$${fault#*:}; log=build/ready_cone-$$name.log; \
	  scripts/ready_cone.sh --fault tests/faults/ready_cone_$$name.patch --build build/ready_cone-$$name > $$log 2>&1; \
	  status=$$?; cat $$log; \
	  if [ $$status -eq 0 ] || ! grep -q "^reached .* pin $$pin$$" $$log; then \
	    echo "ready_cone did not fail on pin $$pin with the $$name fault"; exit 1; fi; \
	done

# The parser's clock gate window register equals its equation in every
# cycle, is open in every issue cycle, and is shut in the cycle after an issue
# and through a configuration operation (abc pdr, unbounded).
ISSUE_OPEN_BUILD ?= build/formal

issue-open-proof:
	@mkdir -p $(ISSUE_OPEN_BUILD)
	cd tests/formal && sby -f -d $(abspath $(ISSUE_OPEN_BUILD))/issue_open issue_open.sby \
	  > $(abspath $(ISSUE_OPEN_BUILD))/issue_open.log 2>&1 || \
	  { tail -20 $(abspath $(ISSUE_OPEN_BUILD))/issue_open.log; exit 1; }
	@grep "DONE (PASS" $(ISSUE_OPEN_BUILD)/issue_open.log

# The proof must fail on the ingress with the gate left open after an issue.
issue-open-proof-fault:
	@rm -rf $(ISSUE_OPEN_BUILD)/fault; mkdir -p $(ISSUE_OPEN_BUILD)/fault
	@cp -r rtl $(ISSUE_OPEN_BUILD)/fault/ && mkdir -p $(ISSUE_OPEN_BUILD)/fault/tb $(ISSUE_OPEN_BUILD)/fault/tests
	@cp -r tb/cells $(ISSUE_OPEN_BUILD)/fault/tb/ && cp -r tests/formal $(ISSUE_OPEN_BUILD)/fault/tests/
	@patch -s -p1 -d $(ISSUE_OPEN_BUILD)/fault < tests/faults/issue_open_after_issue.patch
	@cd $(ISSUE_OPEN_BUILD)/fault/tests/formal && sby -f -d ../../run issue_open.sby \
	  > ../../issue_open.log 2>&1; status=$$?; cd $(CURDIR); \
	grep -e "failed assertion" -e "DONE" $(ISSUE_OPEN_BUILD)/fault/issue_open.log; \
	if [ $$status -eq 0 ] || ! grep -q "DONE (FAIL" $(ISSUE_OPEN_BUILD)/fault/issue_open.log; then \
	  echo "the proof did not fail with the gate left open after an issue"; exit 1; fi
