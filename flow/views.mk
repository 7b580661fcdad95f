# HAND-OFF VIEWS
# Each outline's views go to build/views/VARIANT, from its final database and
# netlist. The layout is not rebuilt here: run make gds first.
FLOW_BUILD     ?= build/flow
STAGE          ?= python3 scripts/run_stage.py
VIEWS_BUILD    ?= build/views
VIEWS_THREADS  ?= 2
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_PYTHON   := openroad -python -no_init -no_splash -exit
VIEWS_TCL      := flow/views.tcl flow/platform.tcl
VIEWS_SDC      := $(VIEWS_BUILD)/views_func.sdc
MODE_SDCS      := constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc constraints/interfaces.sdc \
                  /opt/signoff/sdc.tcl

# The sign-off run (its --out folder) whose parasitics each outline's views
# take. They are used only if they are newer than the outline's database,
# otherwise the layout is extracted here.
VIEWS_SIGNOFF_base   ?= build/signoff/full
VIEWS_SIGNOFF_narrow ?= build/signoff/narrow

.PHONY: views views-base views-narrow views-sdc views-pins-base views-pins-narrow compare-pins compare-pins-negative \
        views-state-bars-base views-state-bars-narrow

views: views-base views-narrow

views-base: views-sdc views-pins-base views-state-bars-base
	$(call views-rule,base)

views-narrow: views-sdc views-pins-narrow views-state-bars-narrow
	$(call views-rule,narrow)

# The functional constraints without set_driving_cell, for the timing models.
views-sdc:
	@mkdir -p $(VIEWS_BUILD)
	@$(STAGE) $(VIEWS_BUILD)/views_sdc.stamp --log $(VIEWS_BUILD)/views_sdc.log \
	  --inputs flow/views.tcl $(MODE_SDCS) --outputs $(VIEWS_SDC) -- \
	  env VIEW=views_sdc VIEWS_DIR=$(VIEWS_BUILD) VIEWS_SDC=$(VIEWS_SDC) MODE_SDC=constraints/func.sdc \
	    $(VIEWS_OPENROAD) flow/views.tcl

views-pins-base:
	$(call pins-rule,base)

views-pins-narrow:
	$(call pins-rule,narrow)

views-state-bars-base:
	$(call state-bars-rule,base)

views-state-bars-narrow:
	$(call state-bars-rule,narrow)

# The M4 bar of every state memory pin via (deck rule M4.W.5), one row a pin,
# written by the contact check, which must pass.
# state-bars-rule VARIANT
define state-bars-rule
	@mkdir -p $(VIEWS_BUILD)/$(1)
	@$(STAGE) $(VIEWS_BUILD)/$(1)/state_bars.stamp --log $(VIEWS_BUILD)/$(1)/state_bars.log \
	  --inputs scripts/state_pin_contact.py $(FLOW_BUILD)/$(1)/6_final.odb \
	  --outputs $(VIEWS_BUILD)/$(1)/brownbul_pse_state_pin_bars.csv -- \
	  $(VIEWS_PYTHON) scripts/state_pin_contact.py --db $(FLOW_BUILD)/$(1)/6_final.odb \
	    --csv $(VIEWS_BUILD)/$(1)/brownbul_pse_state_pin_bars.csv
endef

# pins-rule VARIANT
define pins-rule
	@mkdir -p $(VIEWS_BUILD)/$(1)
	@$(STAGE) $(VIEWS_BUILD)/$(1)/pins.stamp --log $(VIEWS_BUILD)/$(1)/pins.log \
	  --inputs scripts/pin_table.py $(FLOW_BUILD)/$(1)/6_final.odb --outputs $(VIEWS_BUILD)/$(1)/brownbul_pse_pins.csv -- \
	  $(VIEWS_PYTHON) scripts/pin_table.py --db $(FLOW_BUILD)/$(1)/6_final.odb --csv $(VIEWS_BUILD)/$(1)/brownbul_pse_pins.csv
endef

# views-stage VARIANT NAME INPUTS OUTPUT SETTINGS
define views-stage
	@$(STAGE) $(VIEWS_BUILD)/$(1)/$(2).stamp --log $(VIEWS_BUILD)/$(1)/$(2).log \
	  --inputs $(VIEWS_TCL) $(3) --outputs $(VIEWS_BUILD)/$(1)/$(4) -- \
	  env VARIANT=$(1) VIEWS_DIR=$(VIEWS_BUILD)/$(1) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_SDC=$(VIEWS_SDC) \
	    LAYOUT_DB=$(FLOW_BUILD)/$(1)/6_final.odb NETLIST=$(VIEWS_BUILD)/$(1)/brownbul_pse.v $(5) \
	    $(VIEWS_OPENROAD) flow/views.tcl
endef

layout-input  = $(FLOW_BUILD)/$(1)/6_final.odb
timing-inputs = $(VIEWS_BUILD)/$(1)/brownbul_pse.v $(VIEWS_BUILD)/$(1)/brownbul_pse_$(2).spef

# views-rule VARIANT
# Each timing session loads one corner's Liberty, so that the fast model does
# not take the slow corner's clock to output.
define views-rule
	@mkdir -p $(VIEWS_BUILD)/$(1)
	@cmp -s $(FLOW_BUILD)/$(1)/6_final.gds $(VIEWS_BUILD)/$(1)/brownbul_pse.gds || \
	  cp $(FLOW_BUILD)/$(1)/6_final.gds $(VIEWS_BUILD)/$(1)/brownbul_pse.gds
	@cmp -s $(FLOW_BUILD)/$(1)/6_final.v $(VIEWS_BUILD)/$(1)/brownbul_pse.v || \
	  cp $(FLOW_BUILD)/$(1)/6_final.v $(VIEWS_BUILD)/$(1)/brownbul_pse.v
	@if [ $(VIEWS_SIGNOFF_$(1))/parasitics/SS.spef -nt $(FLOW_BUILD)/$(1)/6_final.odb ] && \
	    [ $(VIEWS_SIGNOFF_$(1))/parasitics/FF.spef -nt $(FLOW_BUILD)/$(1)/6_final.odb ]; then \
	  rm -f $(VIEWS_BUILD)/$(1)/extract.stamp; \
	  for corner in SS FF; do \
	    cmp -s $(VIEWS_SIGNOFF_$(1))/parasitics/$$corner.spef $(VIEWS_BUILD)/$(1)/brownbul_pse_$$corner.spef || \
	      cp $(VIEWS_SIGNOFF_$(1))/parasitics/$$corner.spef $(VIEWS_BUILD)/$(1)/brownbul_pse_$$corner.spef; \
	  done; \
	  echo "parasitics of $(1): $(VIEWS_SIGNOFF_$(1))/parasitics"; \
	else \
	  echo "parasitics of $(1): no sign-off parasitics newer than the layout, so it is extracted"; \
	  $(STAGE) $(VIEWS_BUILD)/$(1)/extract.stamp --log $(VIEWS_BUILD)/$(1)/extract.log \
	    --inputs $(VIEWS_TCL) $(call layout-input,$(1)) \
	    --outputs $(VIEWS_BUILD)/$(1)/brownbul_pse_SS.spef $(VIEWS_BUILD)/$(1)/brownbul_pse_FF.spef -- \
	    env VIEW=extract VARIANT=$(1) VIEWS_DIR=$(VIEWS_BUILD)/$(1) VIEWS_THREADS=$(VIEWS_THREADS) \
	      LAYOUT_DB=$(call layout-input,$(1)) $(VIEWS_OPENROAD) flow/views.tcl || exit 1; \
	fi
	$(call views-stage,$(1),abstract,$(call layout-input,$(1)),brownbul_pse.lef,VIEW=abstract)
	$(call views-stage,$(1),liberty_SS,$(call timing-inputs,$(1),SS) $(VIEWS_SDC),brownbul_pse_$(1)_SS.lib,VIEW=liberty CORNER=SS)
	$(call views-stage,$(1),liberty_FF,$(call timing-inputs,$(1),FF) $(VIEWS_SDC),brownbul_pse_$(1)_FF.lib,VIEW=liberty CORNER=FF)
	$(call views-stage,$(1),sdc_func,$(call timing-inputs,$(1),SS) $(MODE_SDCS),brownbul_pse_func.sdc,VIEW=sdc MODE=func CORNER=SS)
	$(call views-stage,$(1),sdc_shift,$(call timing-inputs,$(1),SS) $(MODE_SDCS),brownbul_pse_shift.sdc,VIEW=sdc MODE=shift CORNER=SS)
	@grep -h "^VIEW .* done in" $(VIEWS_BUILD)/$(1)/*.log
endef

# PIN COMPARISON
# The narrowed outline against the base one, from their databases, so that
# the north shift is also held to the move of the edge. Until the narrowed
# outline is routed, COMPARE_STAGE=5_detail_place compares the placed ones.
COMPARE_STAGE ?= 6_final
COMPARE_PINS  := $(VIEWS_PYTHON) scripts/compare_pins.py

compare-pins:
	@mkdir -p $(VIEWS_BUILD)
	@$(COMPARE_PINS) --base $(FLOW_BUILD)/base/$(COMPARE_STAGE).odb --narrow $(FLOW_BUILD)/narrow/$(COMPARE_STAGE).odb \
	  > $(VIEWS_BUILD)/compare_pins.log 2>&1; \
	  status=$$?; cat $(VIEWS_BUILD)/compare_pins.log; exit $$status

# The comparison must fail on a copy of the base pin table in which scan_in[3]
# has moved east by one M5 track and punt_data[0] and punt_data[2], both on
# M7, have changed places.
BAD_PINS := $$1 == "scan_in[3]" { $$4 = sprintf("%.4f", $$4 + 0.048) } \
            $$1 == "punt_data[0]" { $$1 = "punt_data[2]"; print; next } \
            $$1 == "punt_data[2]" { $$1 = "punt_data[0]" } { print }

compare-pins-negative: views-pins-base
	@mkdir -p $(VIEWS_BUILD)/negative
	awk -F, -v OFS=, '$(BAD_PINS)' $(VIEWS_BUILD)/base/brownbul_pse_pins.csv > $(VIEWS_BUILD)/negative/bad_pins.csv
	@if python3 scripts/compare_pins.py --base $(VIEWS_BUILD)/base/brownbul_pse_pins.csv \
	    --narrow $(VIEWS_BUILD)/negative/bad_pins.csv > $(VIEWS_BUILD)/negative/compare_pins.log 2>&1; then \
	  echo "compare_pins passed a moved south pin and two swapped north pins"; exit 1; fi
	@grep "^FAIL" $(VIEWS_BUILD)/negative/compare_pins.log
	@grep -q "^FAIL south pins keep their coordinates, 22 of 23 (scan_in\[3\] " $(VIEWS_BUILD)/negative/compare_pins.log
	@grep -q "^FAIL north pins keep their order" $(VIEWS_BUILD)/negative/compare_pins.log
	@echo "compare-pins-negative: the comparison failed the bad pin table as it must"
