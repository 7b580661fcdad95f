# Testbench targets; include from the top Makefile or run with make -f tb/tb.mk.
PYTHON ?= python3

.PHONY: cases bench bench-wrap model-test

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
