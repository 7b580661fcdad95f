# FLOW SETTINGS
FLOW_BUILD  ?= build/flow
FLOW_SDC    ?= constraints/flow.sdc
OPENROAD    ?= openroad -no_init -no_splash -threads 8 -exit
STAGE       := python3 scripts/run_stage.py
ORFS_WORK   := $(FLOW_BUILD)/orfs
SYNTH_DIR   := $(ORFS_WORK)/results/asap7/brownbul_pse/base
SYNTH_V     := $(SYNTH_DIR)/1_2_yosys.v
RTL_FILES   := $(sort $(wildcard rtl/*.sv))

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SDC_FILES   := $(FLOW_SDC) constraints/clocks.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl
STAGE_TCL   := flow/platform.tcl

.PHONY: flow synth floorplan pdn scan place floorplan-narrow pdn-narrow scan-narrow place-narrow \
        global-place global-place-narrow check-floorplan check-floorplan-negative ci-flow flow-images

# Both outlines through detailed placement, with their checks.
flow: check-floorplan check-floorplan-negative

# SYNTHESIS
# ORFS judges by dates, so its results go whenever the content changes.
synth:
	@$(STAGE) $(FLOW_BUILD)/synth.stamp --log $(FLOW_BUILD)/synth.log \
	  --inputs $(RTL_FILES) flow/config.mk --outputs $(SYNTH_V) -- \
	  sh -c 'rm -rf $(ORFS_WORK) && $(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) FLOW_VARIANT=base \
	    "DONT_USE_CELLS=$(SYNTH_DONT_USE)" $(abspath $(SYNTH_V))'

# BASE AND NARROWED OUTLINES
# The base outline starts from the synthesized netlist. The narrowed outline
# starts from the base outline's scan-inserted netlist, chains and all, which
# global placement writes once the chains are stitched.
SCAN_V         := $(FLOW_BUILD)/base/4_scan.v
NETLIST_base   := $(SYNTH_V)
NETLIST_narrow := $(SCAN_V)

# stage-rule VARIANT STAGE SCRIPT INPUTS OUTPUT
define stage-rule
	@mkdir -p $(FLOW_BUILD)/$(1)
	@$(STAGE) $(FLOW_BUILD)/$(1)/$(2).stamp --log $(FLOW_BUILD)/$(1)/$(2).log \
	  --inputs flow/$(3) $(STAGE_TCL) $(4) --outputs $(FLOW_BUILD)/$(1)/$(5) -- \
	  env FLOW_VARIANT=$(1) OUTPUT_DIR=$(FLOW_BUILD)/$(1) NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(FLOW_SDC) \
	    CHAIN_FILE=$(FLOW_BUILD)/base/scan_chains.txt ECO_PARASITICS=$(FLOW_BUILD)/$(1)/eco_parasitics/parasitics \
	    $(OPENROAD) flow/$(3)
endef

# Sign-off reads the synthesized netlist from the base outline's folder.
floorplan: synth
	$(call stage-rule,base,floorplan,floorplan.tcl,$(SYNTH_V),1_floorplan.odb)
	@cmp -s $(SYNTH_V) $(FLOW_BUILD)/base/1_synth.v || cp $(SYNTH_V) $(FLOW_BUILD)/base/1_synth.v
floorplan-narrow: global-place
	$(call stage-rule,narrow,floorplan,floorplan.tcl,$(SCAN_V),1_floorplan.odb)

pdn: floorplan
	$(call stage-rule,base,pdn,pdn.tcl,$(FLOW_BUILD)/base/1_floorplan.odb,2_pdn.odb)
pdn-narrow: floorplan-narrow
	$(call stage-rule,narrow,pdn,pdn.tcl,$(FLOW_BUILD)/narrow/1_floorplan.odb,2_pdn.odb)

scan: pdn
	$(call stage-rule,base,scan,scan.tcl,$(FLOW_BUILD)/base/2_pdn.odb,3_scan.odb)
scan-narrow: pdn-narrow
	$(call stage-rule,narrow,scan,scan.tcl,$(FLOW_BUILD)/narrow/2_pdn.odb,3_scan.odb)

# The narrowed outline is stitched with the base outline's chains.
global-place: scan
	$(call stage-rule,base,global_place,global_place.tcl,$(FLOW_BUILD)/base/3_scan.odb flow/routing.tcl $(SDC_FILES),4_global_place.odb)
global-place-narrow: scan-narrow
	$(call stage-rule,narrow,global_place,global_place.tcl,$(FLOW_BUILD)/narrow/3_scan.odb $(FLOW_BUILD)/base/scan_chains.txt flow/routing.tcl $(SDC_FILES),4_global_place.odb)

place: global-place
	$(call stage-rule,base,detail_place,detail_place.tcl,$(FLOW_BUILD)/base/4_global_place.odb flow/routing.tcl $(SDC_FILES),5_detail_place.odb)
	$(call report-rule,base,func)
	$(call report-rule,base,shift)
place-narrow: global-place-narrow
	$(call stage-rule,narrow,detail_place,detail_place.tcl,$(FLOW_BUILD)/narrow/4_global_place.odb flow/routing.tcl $(SDC_FILES),5_detail_place.odb)
	$(call report-rule,narrow,func)
	$(call report-rule,narrow,shift)

# Placed timing in each sign-off mode at the slow corner.
# report-rule VARIANT MODE
define report-rule
	@$(STAGE) $(FLOW_BUILD)/$(1)/$(2)_timing.stamp --log $(FLOW_BUILD)/$(1)/$(2)_timing.log \
	  --inputs flow/timing_report.tcl $(STAGE_TCL) flow/routing.tcl $(FLOW_BUILD)/$(1)/5_detail_place.odb \
	    constraints/$(2).sdc constraints/clocks.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl \
	  --outputs $(FLOW_BUILD)/$(1)/$(2)_timing.rpt -- \
	  env OUTPUT_DIR=$(FLOW_BUILD)/$(1) TIMING_MODE=$(2) MODE_SDC=constraints/$(2).sdc $(OPENROAD) flow/timing_report.tcl
endef

# FLOORPLAN AND SCAN CHECKS
CHECKER      := openroad -python -no_init -no_splash -exit scripts/check_floorplan.py
PLACED_STAGE ?= 5_detail_place
CHECK_LEGAL  := $(if $(filter 5_detail_place,$(PLACED_STAGE)),--legal)

check-floorplan: $(if $(filter 4_global_place,$(PLACED_STAGE)),global-place global-place-narrow,place place-narrow)
	$(CHECKER) --variant base --db $(FLOW_BUILD)/base/$(PLACED_STAGE).odb \
	  --scan-db $(FLOW_BUILD)/base/3_scan.odb $(CHECK_LEGAL)
	$(CHECKER) --variant narrow --db $(FLOW_BUILD)/narrow/$(PLACED_STAGE).odb \
	  --scan-db $(FLOW_BUILD)/base/3_scan.odb --reference $(FLOW_BUILD)/base/$(PLACED_STAGE).odb $(CHECK_LEGAL)

# The checker must fail on a copy of the base database with a bank turned
# on its side and a header pin moved to the north edge.
check-floorplan-negative: global-place
	mkdir -p $(FLOW_BUILD)/negative
	env INPUT_DB=$(FLOW_BUILD)/base/4_global_place.odb OUTPUT_DB=$(FLOW_BUILD)/negative/bad.odb \
	  $(OPENROAD) tests/cases/floorplan_bad_macro.tcl > $(FLOW_BUILD)/negative/mutate.log 2>&1
	if $(CHECKER) --variant base --db $(FLOW_BUILD)/negative/bad.odb --scan-db $(FLOW_BUILD)/base/3_scan.odb \
	    --skip-clocks > $(FLOW_BUILD)/negative/check.log 2>&1; then \
	  echo "the checker passed a rotated bank and a moved pin"; exit 1; fi
	grep -q "^FAIL banks stand upright" $(FLOW_BUILD)/negative/check.log
	grep -q "^FAIL every pin is on its interface's edge" $(FLOW_BUILD)/negative/check.log
	@echo "check-floorplan-negative: the checker failed the bad database as it must"

# LAYOUT PICTURES
flow-images: place place-narrow
	openroad -python -no_init -no_splash -exit scripts/layout_picture.py \
	  --db $(FLOW_BUILD)/base/5_detail_place.odb --png $(FLOW_BUILD)/base/placement.png
	openroad -python -no_init -no_splash -exit scripts/layout_picture.py \
	  --db $(FLOW_BUILD)/narrow/5_detail_place.odb --png $(FLOW_BUILD)/narrow/placement.png

# CI
# The base outline through global placement with the floorplan and scan
# checks, the negative check and no constraint that matches nothing. The
# narrowed outline is taken through its floorplan and scan stages, from the
# base outline's scan-inserted netlist, and its outline, macros, pins, supplies
# and chains are checked against the base outline. The narrowed scan stage
# counts the base outline's scan-stage cells, since its own netlist carries
# the placement buffers.
ci-flow:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) global-place scan-narrow
	$(CHECKER) --variant base --db $(FLOW_BUILD)/base/4_global_place.odb --scan-db $(FLOW_BUILD)/base/3_scan.odb
	$(CHECKER) --variant narrow --db $(FLOW_BUILD)/narrow/3_scan.odb --scan-db $(FLOW_BUILD)/base/3_scan.odb \
	  --reference $(FLOW_BUILD)/base/4_global_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan-negative
	! grep -H "WARNING STA-.*not found" $(FLOW_BUILD)/base/global_place.log

# CLOCK TREE
# The next stage takes the macros' clock pins off the tree builder's macro tree
# and hangs them on the register tree, so that each macro is clocked together
# with its flops and the hold repair at the 2,864 macro inputs stays small.

.PHONY: cts global-route detail-route eco-parasitics eco eco-route finish gds cts-narrow global-route-narrow \
        detail-route-narrow eco-parasitics-narrow eco-narrow eco-route-narrow finish-narrow gds-narrow \
        eco2-parasitics eco2 eco2-route eco2-parasitics-narrow eco2-narrow eco2-route-narrow \
        eco3-parasitics eco3 eco3-parasitics-narrow eco3-narrow

ROUTE_TCL := flow/corners.tcl flow/stage_report.tcl flow/routing.tcl $(SDC_FILES)
SIGNOFF_CONFIG_base   := signoff/brownbul_pse.toml
SIGNOFF_CONFIG_narrow := signoff/brownbul_pse_narrow.toml

# route-stages VARIANT SUFFIX
define route-stages
cts$(2): place$(2)
	$$(call stage-rule,$(1),cts,cts.tcl,$$(FLOW_BUILD)/$(1)/5_detail_place.odb $$(ROUTE_TCL),6_cts.odb)

global-route$(2): cts$(2)
	$$(call stage-rule,$(1),global_route,global_route.tcl,$$(FLOW_BUILD)/$(1)/6_cts.odb flow/state_pin_access.tcl $$(ROUTE_TCL),7_grt.odb)

detail-route$(2): global-route$(2)
	$$(call stage-rule,$(1),detail_route,detail_route.tcl,$$(FLOW_BUILD)/$(1)/7_grt.odb $$(ROUTE_TCL),8_route.odb)

# The ECO stage reads sign-off's own extraction of the routed database.
eco-parasitics$(2): detail-route$(2)
	@$$(STAGE) $$(FLOW_BUILD)/$(1)/eco_parasitics.stamp --log $$(FLOW_BUILD)/$(1)/eco_parasitics.log \
	  --inputs $$(FLOW_BUILD)/$(1)/8_route.odb $$(SIGNOFF_CONFIG_$(1)) signoff/brownbul_pse.limits.toml \
	  --outputs $$(FLOW_BUILD)/$(1)/eco_parasitics/parasitics/SS.spef $$(FLOW_BUILD)/$(1)/eco_parasitics/parasitics/FF.spef -- \
	  signoff run $$(SIGNOFF_CONFIG_$(1)) -j 8 -D odb=$$(FLOW_BUILD)/$(1)/8_route.odb --only parasitics \
	    --out $$(FLOW_BUILD)/$(1)/eco_parasitics

eco$(2): eco-parasitics$(2)
	$$(call stage-rule,$(1),eco,eco.tcl,$$(FLOW_BUILD)/$(1)/8_route.odb $$(FLOW_BUILD)/$(1)/eco_parasitics/parasitics/SS.spef \
	  $$(FLOW_BUILD)/$(1)/eco_parasitics/parasitics/FF.spef flow/eco_procs.tcl $$(ROUTE_TCL),9_eco_unrouted.odb)

eco-route$(2): eco$(2)
	$$(call stage-rule,$(1),eco_route,eco_route.tcl,$$(FLOW_BUILD)/$(1)/9_eco_unrouted.odb $$(FLOW_BUILD)/$(1)/eco_counts.tcl \
	  flow/eco_procs.tcl $$(ROUTE_TCL),9_eco.odb)

# The second ECO round reads sign-off's extraction of the first round's
# final wiring and routes only the nets that it changes, and the nets that
# the first round's route markers name. A route that stops on a pin without
# access (DRT-1231) names that pin's net, and a route that leaves markers
# names their nets; those are cleared too, and the route starts again, up to
# five times.
eco2-parasitics$(2): eco-route$(2)
	@$$(STAGE) $$(FLOW_BUILD)/$(1)/eco2_parasitics.stamp --log $$(FLOW_BUILD)/$(1)/eco2_parasitics.log \
	  --inputs $$(FLOW_BUILD)/$(1)/9_eco.odb $$(SIGNOFF_CONFIG_$(1)) signoff/brownbul_pse.limits.toml \
	  --outputs $$(FLOW_BUILD)/$(1)/eco2_parasitics/parasitics/SS.spef $$(FLOW_BUILD)/$(1)/eco2_parasitics/parasitics/FF.spef -- \
	  signoff run $$(SIGNOFF_CONFIG_$(1)) -j 8 -D odb=$$(FLOW_BUILD)/$(1)/9_eco.odb --only parasitics \
	    --out $$(FLOW_BUILD)/$(1)/eco2_parasitics

eco2$(2): eco2-parasitics$(2)
	$$(call stage-rule,$(1),eco2,eco2.tcl,$$(FLOW_BUILD)/$(1)/9_eco.odb $$(FLOW_BUILD)/$(1)/eco_drc.rpt \
	  $$(FLOW_BUILD)/$(1)/eco2_parasitics/parasitics/SS.spef \
	  $$(FLOW_BUILD)/$(1)/eco2_parasitics/parasitics/FF.spef flow/eco_procs.tcl flow/eco2_procs.tcl $$(ROUTE_TCL),9_eco2_unrouted.odb)

eco2-route$(2): eco2$(2)
	@$$(STAGE) $$(FLOW_BUILD)/$(1)/eco2_route.stamp --log $$(FLOW_BUILD)/$(1)/eco2_route.log \
	  --inputs flow/eco2_route.tcl $$(STAGE_TCL) $$(FLOW_BUILD)/$(1)/9_eco2_unrouted.odb $$(FLOW_BUILD)/$(1)/eco2_counts.tcl \
	    flow/eco_procs.tcl $$(ROUTE_TCL) --outputs $$(FLOW_BUILD)/$(1)/9_eco2.odb -- \
	  sh -c 'rm -f $$(FLOW_BUILD)/$(1)/eco2_retry_nets.txt; for attempt in 1 2 3 4 5; do \
	    env FLOW_VARIANT=$(1) OUTPUT_DIR=$$(FLOW_BUILD)/$(1) FLOW_SDC=$$(FLOW_SDC) $$(OPENROAD) flow/eco2_route.tcl; \
	    status=$$$$?; [ $$$$status -eq 3 ] || exit $$$$status; done; echo "eco2_route: five stops on DRT-1231 or route markers"; exit 1'

# The hold round reads sign-off's extraction of the second round's routed
# database, repairs hold where it is missed there and routes only the nets
# that it changes; where nothing is missed it copies the database unchanged
# (flow/eco3.tcl).
eco3-parasitics$(2): eco2-route$(2)
	@$$(STAGE) $$(FLOW_BUILD)/$(1)/eco3_parasitics.stamp --log $$(FLOW_BUILD)/$(1)/eco3_parasitics.log \
	  --inputs $$(FLOW_BUILD)/$(1)/9_eco2.odb $$(SIGNOFF_CONFIG_$(1)) signoff/brownbul_pse.limits.toml \
	  --outputs $$(FLOW_BUILD)/$(1)/eco3_parasitics/parasitics/SS.spef $$(FLOW_BUILD)/$(1)/eco3_parasitics/parasitics/FF.spef -- \
	  signoff run $$(SIGNOFF_CONFIG_$(1)) -j 8 -D odb=$$(FLOW_BUILD)/$(1)/9_eco2.odb --only parasitics \
	    --out $$(FLOW_BUILD)/$(1)/eco3_parasitics

eco3$(2): eco3-parasitics$(2)
	$$(call stage-rule,$(1),eco3,eco3.tcl,$$(FLOW_BUILD)/$(1)/9_eco2.odb \
	  $$(FLOW_BUILD)/$(1)/eco3_parasitics/parasitics/SS.spef \
	  $$(FLOW_BUILD)/$(1)/eco3_parasitics/parasitics/FF.spef flow/eco_procs.tcl flow/eco2_procs.tcl $$(ROUTE_TCL),9_eco3.odb)

finish$(2): eco3$(2)
	$$(call stage-rule,$(1),finish,finish.tcl,$$(FLOW_BUILD)/$(1)/9_eco3.odb $$(ROUTE_TCL),6_final.odb)

gds$(2): finish$(2)
	$$(call gds-rule,$(1))
endef

# The GDS is streamed as the platform streams it: its KLayout technology with
# the LEF paths counted from the DEF's folder, its layer map, and the cells'
# layouts merged by name. The SRAMs have no layout in the kit, so they stay
# empty cells, and sign-off takes them as black boxes.
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_2048x39.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
KIT_GDS  := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# gds-rule VARIANT
define gds-rule
	@$(STAGE) $(FLOW_BUILD)/$(1)/gds.stamp --log $(FLOW_BUILD)/$(1)/gds.log \
	  --inputs $(FLOW_BUILD)/$(1)/6_final.def $(KIT_LEFS) $(KIT_GDS) --outputs $(FLOW_BUILD)/$(1)/6_final.gds -- \
	  sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	      --output $(FLOW_BUILD)/$(1)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(FLOW_BUILD)/$(1) && \
	    GDS_ALLOW_EMPTY="fakeram7_.*" klayout -zz -rd design_name=brownbul_pse \
	      -rd in_def=$(FLOW_BUILD)/$(1)/6_final.def -rd "in_files=$(KIT_GDS)" -rd seal_file= \
	      -rd out_file=$(FLOW_BUILD)/$(1)/6_final.gds -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt \
	      -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py'
endef

$(eval $(call route-stages,base,))
$(eval $(call route-stages,narrow,-narrow))

# The routed base outline's clock tree, from its database.
.PHONY: clock-tree-picture
clock-tree-picture: gds
	openroad -python -no_init -no_splash -exit scripts/clock_tree_picture.py \
	  --db $(FLOW_BUILD)/base/6_final.odb --png $(FLOW_BUILD)/base/clock_tree.png

# The routed layout's picture in runs/, from the GDS.
runs/brownbul_pse_routed.png: gds scripts/routed_picture.py
	klayout -zz -rd gds=$(FLOW_BUILD)/base/6_final.gds -rd lyp=$(KIT_DIR)/KLayout/asap7.lyp \
	  -rd png=$@ -rd width=1400 -r scripts/routed_picture.py
