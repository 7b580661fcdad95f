# Testbench targets; include from the top Makefile or run with make -f tb/tb.mk.
PYTHON ?= python3

.PHONY: cases bench bench-wrap model-test xprop xprop-fault

cases:
	$(PYTHON) model/pse_cases.py
	$(PYTHON) model/pse_cases.py wrap

bench:
	tb/run.sh

# The idle session crosses a wrap of the refill time, about 15 million cycles,
# so this run stays out of the sign-off list.
bench-wrap:
	tb/run.sh +test=wrap

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

xprop:
	scripts/xprop_check.sh

# The check must fail on the RTL with the deliberate fault of tests/faults/.
xprop-fault:
	! scripts/xprop_check.sh --fault --build build/xprop-fault
