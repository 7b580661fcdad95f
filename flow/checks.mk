# OWN SIGN-OFF CHECKS
# Each runs on the final results of both outlines.
FLOW_BUILD   ?= build/flow
CHECKS_BUILD ?= build/checks
CHECK_BASE   ?= $(FLOW_BUILD)/base
NEGATIVE     := $(CHECKS_BUILD)/negative
CHECK_PYTHON := openroad -python -no_init -no_splash -exit
STATE_LEF    := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
OUTLINES     := base narrow
TARGET_base   := 42
TARGET_narrow := 48
# The narrowed outline starts from a netlist with placement buffers, so both
# figures count the base outline's scan-stage cells.
CELLS_base    := $(FLOW_BUILD)/base/3_scan.odb
CELLS_narrow  := $(FLOW_BUILD)/base/3_scan.odb

.PHONY: own-checks own-checks-negative check-scan-shift-negative check-vt-share-negative \
        check-utilization-negative check-xprop-negative check-state-pins-negative \
        $(foreach outline,$(OUTLINES),check-scan-shift-$(outline) check-vt-share-$(outline) \
          check-utilization-$(outline) check-xprop-$(outline) check-state-pins-$(outline))

own-checks: $(foreach outline,$(OUTLINES),check-scan-shift-$(outline) check-vt-share-$(outline) \
              check-utilization-$(outline) check-xprop-$(outline) check-state-pins-$(outline))

# own-check-rules OUTLINE
define own-check-rules
check-scan-shift-$(1):
	@mkdir -p $$(CHECKS_BUILD)
	@python3 scripts/scan_shift.py --netlist $$(FLOW_BUILD)/$(1)/6_final.v --chains $$(FLOW_BUILD)/$(1)/scan_chains.txt \
	  --build $$(CHECKS_BUILD)/scan_shift_$(1) > $$(CHECKS_BUILD)/scan_shift_$(1).log 2>&1; \
	  status=$$$$?; cat $$(CHECKS_BUILD)/scan_shift_$(1).log; exit $$$$status

check-vt-share-$(1):
	@mkdir -p $$(CHECKS_BUILD)
	@python3 scripts/vt_share.py --netlist $$(FLOW_BUILD)/$(1)/6_final.v > $$(CHECKS_BUILD)/vt_share_$(1).log 2>&1; \
	  status=$$$$?; cat $$(CHECKS_BUILD)/vt_share_$(1).log; exit $$$$status

check-utilization-$(1):
	@mkdir -p $$(CHECKS_BUILD)
	@python3 scripts/utilization.py --db $$(FLOW_BUILD)/$(1)/3_scan.odb --final $$(FLOW_BUILD)/$(1)/6_final.odb \
	  --cells-from $$(CELLS_$(1)) --target $$(TARGET_$(1)) --pending signoff/pending --key utilization_$(1) \
	  > $$(CHECKS_BUILD)/utilization_$(1).log 2>&1; \
	  status=$$$$?; cat $$(CHECKS_BUILD)/utilization_$(1).log; exit $$$$status

check-xprop-$(1):
	@mkdir -p $$(CHECKS_BUILD)
	@scripts/xprop_check.sh --netlist $$(FLOW_BUILD)/$(1)/6_final.v --build $$(CHECKS_BUILD)/xprop_$(1) \
	  > $$(CHECKS_BUILD)/xprop_$(1).log 2>&1; \
	  status=$$$$?; cat $$(CHECKS_BUILD)/xprop_$(1).log; exit $$$$status

# Sign-off takes the state memories as black boxes with the database's pins,
# so this check holds each one's wiring to the kit's own pin squares.
check-state-pins-$(1):
	@mkdir -p $$(CHECKS_BUILD)
	@$$(CHECK_PYTHON) scripts/state_pin_contact.py --db $$(FLOW_BUILD)/$(1)/6_final.odb \
	  > $$(CHECKS_BUILD)/state_pins_$(1).log 2>&1; \
	  status=$$$$?; cat $$(CHECKS_BUILD)/state_pins_$(1).log; exit $$$$status
endef

$(foreach outline,$(OUTLINES),$(eval $(call own-check-rules,$(outline))))

# NEGATIVE CHECKS
# Each check must fail on its bad input, and for the expected reason.
own-checks-negative: check-scan-shift-negative check-vt-share-negative check-utilization-negative check-xprop-negative \
                     check-state-pins-negative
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
	@if python3 scripts/scan_shift.py --netlist $(CHECK_BASE)/6_final.v --chains $(CHECK_BASE)/scan_chains.txt \
	    --quiet 3 --build $(NEGATIVE)/scan_quiet > $(NEGATIVE)/scan_quiet.log 2>&1; then \
	  echo "scan_shift passed a bench that shifts three cycles after scan_en rises"; exit 1; fi
	@tail -1 $(NEGATIVE)/scan_quiet.log
	@grep -q "^FAIL the scan_en protocol was broken" $(NEGATIVE)/scan_quiet.log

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
	@if python3 scripts/utilization.py --db $(CHECK_BASE)/3_scan.odb --target 48 --pending signoff/pending \
	  --key utilization_base > $(NEGATIVE)/utilization_listed.log 2>&1; then \
	  echo "utilization took the base outline's listed miss for a miss against 48%"; exit 1; fi
	@tail -1 $(NEGATIVE)/utilization_listed.log

check-xprop-negative:
	@mkdir -p $(NEGATIVE)
	@if scripts/xprop_check.sh --fault --build $(NEGATIVE)/xprop > $(NEGATIVE)/xprop.log 2>&1; then \
	  echo "xprop_check passed the RTL with its reset fault"; exit 1; fi
	@tail -1 $(NEGATIVE)/xprop.log
	@grep -q "^XPROP FAIL" $(NEGATIVE)/xprop.log

# One state memory net's wire destroyed, and the kit's pins moved 48 nm along
# the pin edge in a copy of its LEF, so that every access lies beside its pin.
check-state-pins-negative:
	@mkdir -p $(NEGATIVE)
	$(CHECK_PYTHON) tests/faults/state_pin_cut.py $(CHECK_BASE)/6_final.odb $(NEGATIVE)/state_pin_cut.odb
	@if $(CHECK_PYTHON) scripts/state_pin_contact.py --db $(NEGATIVE)/state_pin_cut.odb \
	    > $(NEGATIVE)/state_pin_cut.log 2>&1; then \
	  echo "state_pin_contact passed a layout with a state memory net's wire destroyed"; exit 1; fi
	@tail -1 $(NEGATIVE)/state_pin_cut.log
	@grep -q "^FAIL state pin contact: 1 of 368 pins missed, 0 with M4 inside" $(NEGATIVE)/state_pin_cut.log
	python3 tests/faults/state_pin_shift.py $(STATE_LEF) $(NEGATIVE)/state_pin_shift.lef
	@if $(CHECK_PYTHON) scripts/state_pin_contact.py --db $(CHECK_BASE)/6_final.odb --lef $(NEGATIVE)/state_pin_shift.lef \
	    > $(NEGATIVE)/state_pin_shift.log 2>&1; then \
	  echo "state_pin_contact passed a layout against pins moved 48 nm"; exit 1; fi
	@tail -1 $(NEGATIVE)/state_pin_shift.log
	@grep -q "^FAIL state pin contact: 368 of 368 pins missed" $(NEGATIVE)/state_pin_shift.log

# STATE MEMORY PATHS (a report, not a check)
# Worst write and read slack of each state memory in func mode, setup at SS
# and hold at FF, from each outline's sign-off run.
SIGNOFF_RUN_base   ?= build/signoff/full
SIGNOFF_RUN_narrow ?= build/signoff/narrow
.PHONY: state-ram-paths
state-ram-paths:
	@mkdir -p $(CHECKS_BUILD)
	@for outline in $(OUTLINES); do for corner in SS FF; do \
	  case $$outline in base) run=$(SIGNOFF_RUN_base);; narrow) run=$(SIGNOFF_RUN_narrow);; esac; \
	  env SIGNOFF_STA=$$run/timing/func/$$corner/sta.tcl \
	    REPORT=$(CURDIR)/$(CHECKS_BUILD)/state_ram_paths_$${outline}_$$corner.rpt \
	    openroad -no_splash -no_init -threads 1 -exit scripts/state_ram_paths.tcl \
	    > $(CHECKS_BUILD)/state_ram_paths_$${outline}_$$corner.log 2>&1 || exit 1; \
	  sed -n '1,9p' $(CHECKS_BUILD)/state_ram_paths_$${outline}_$$corner.rpt; done; done

# Hold cells by class, clock network cells by kind, clock arrivals per clock
# gate subtree, and the power of each group at TT, from each outline's final
# layout and its sign-off run. A report, not a pass or fail.
CENSUS_BUILD ?= build/census
.PHONY: clock-census
clock-census:
	@for outline in $(OUTLINES); do \
	  case $$outline in base) run=$(SIGNOFF_RUN_base);; narrow) run=$(SIGNOFF_RUN_narrow);; esac; \
	  mkdir -p $(CENSUS_BUILD)/$$outline; \
	  for view in SS:func FF:func FF:shift; do corner=$${view%%:*}; mode=$${view#*:}; \
	    env DB=$(FLOW_BUILD)/$$outline/6_final.odb SPEF=$$run/parasitics/$$corner.spef CORNER=$$corner MODE=$$mode \
	      OUT=$(CENSUS_BUILD)/$$outline/clock_census_$${corner}_$$mode.rpt \
	      openroad -no_init -no_splash -threads 8 -exit scripts/clock_census.tcl \
	      > $(CENSUS_BUILD)/$$outline/clock_census_$${corner}_$$mode.log 2>&1 || exit 1; \
	  done; \
	  env POWER=$$run/power DB=$(FLOW_BUILD)/$$outline/6_final.odb \
	    CELLS=$(CENSUS_BUILD)/$$outline/clock_census_FF_func.rpt.cells.tsv OUT=$(CENSUS_BUILD)/$$outline/power_census_TT.rpt \
	    openroad -no_init -no_splash -threads 8 -exit scripts/power_census.tcl \
	    > $(CENSUS_BUILD)/$$outline/power_census_TT.log 2>&1 || exit 1; \
	done
