DESIGN := anole_cxb
DESIGN_JSON ?= design.json
PLATFORM := build/platform
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
CASES := $(BUILD)/cases
OPENROAD := openroad -no_init -threads 4 -exit
OPENROAD_PYTHON := openroad -no_init -threads 4 -python -exit
KIT := $(FLOW_HOME)/platforms/asap7

# Yosys's abc hangs on a long TMPDIR.
export TMPDIR := /tmp
export DESIGN_JSON

ROUTE_OPENROAD := openroad -no_init -exit

.PHONY: setup synth floorplan place cts eco route route-eco final gds flow-ci flow-checks flow-check-cases power-sources
.PHONY: FORCE
FORCE:

# A stage whose own check fails leaves no output behind, so make never takes it as done.
.DELETE_ON_ERROR:

# SETUP
SETUP_INPUTS := flow/setup $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl \
  $(KIT)/rcx_patterns.rules $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp $(KIT)/openRoad/make_tracks.tcl

$(STAMPS)/setup.sha: FORCE
	@flow/stamp $@ $(SETUP_INPUTS)

$(PLATFORM)/setup.done: $(STAMPS)/setup.sha
	flow/setup --kit $(KIT) --out $(PLATFORM)
	python3 flow/checks/stack_cut.py $(KIT)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/asap7_tech_7m.lef
	cp $< $@

setup: $(PLATFORM)/setup.done

# SYNTHESIS
SYNTH_INPUTS := flow/synth.tcl flow/settings.tcl flow/abc_delay.script flow/clock_gate_map.v $(PLATFORM)/setup.done

$(STAMPS)/synth.sha: $(PLATFORM)/setup.done FORCE
	@flow/stamp $@ $(SYNTH_INPUTS) --design $(DESIGN_JSON)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	mkdir -p $(BUILD)/logs
	ulimit -s unlimited; yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	python3 flow/synth_summary.py $(BUILD)/reports > $(BUILD)/reports/synth_summary.txt
	cat $(BUILD)/reports/synth_summary.txt
	python3 flow/checks/slvt_share.py $@

synth: $(BUILD)/1_synth.v

# FLOORPLAN
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/libraries.tcl \
  flow/settings.tcl flow/constraints/anole_cxb_func.sdc $(PLATFORM)/setup.done

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	@flow/stamp $@ $(FLOORPLAN_INPUTS) $(BUILD)/1_synth.v

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null || (tail -20 $(BUILD)/logs/2_floorplan.log; exit 1)

floorplan: $(BUILD)/2_floorplan.odb

# PLACEMENT
# Global placement ends with the scan chains stitched and repair_design done. CI stops
# there and judges a legalized copy, while make place goes on from it with setup repair
# and detailed placement.
GLOBAL_PLACE_INPUTS := flow/global_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/libraries.tcl \
  flow/settings.tcl flow/constraints/anole_cxb_func.sdc

$(STAMPS)/global_place.sha: $(BUILD)/2_floorplan.odb FORCE
	@flow/stamp $@ $(GLOBAL_PLACE_INPUTS) $(BUILD)/2_floorplan.odb

$(BUILD)/3_1_gpl.odb: $(STAMPS)/global_place.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/3_1_gpl.log flow/global_place.tcl > /dev/null || (tail -20 $(BUILD)/logs/3_1_gpl.log; exit 1)

$(STAMPS)/legalize.sha: $(BUILD)/3_1_gpl.odb FORCE
	@flow/stamp $@ flow/legalize.tcl flow/libraries.tcl flow/settings.tcl $(BUILD)/3_1_gpl.odb

$(BUILD)/3_1_gpl_legal.odb: $(STAMPS)/legalize.sha
	$(OPENROAD) -log $(BUILD)/logs/3_1_gpl_legal.log flow/legalize.tcl > /dev/null || (tail -20 $(BUILD)/logs/3_1_gpl_legal.log; exit 1)

.PHONY: global-place
global-place: $(BUILD)/3_1_gpl.odb $(BUILD)/3_1_gpl_legal.odb

PLACE_INPUTS := flow/place.tcl flow/reports.tcl flow/libraries.tcl flow/settings.tcl flow/constraints/anole_cxb_func.sdc

$(STAMPS)/place.sha: $(BUILD)/3_1_gpl.odb FORCE
	@flow/stamp $@ $(PLACE_INPUTS) $(BUILD)/3_1_gpl.odb

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/3_place.log flow/place.tcl > /dev/null || (tail -20 $(BUILD)/logs/3_place.log; exit 1)

place: $(BUILD)/3_place.odb

# CLOCK TREES
CTS_INPUTS := flow/cts.tcl flow/clock_drivers.tcl flow/useful_skew.tcl flow/corners.tcl flow/scan_reorder.tcl flow/hold_shift.tcl flow/views_liberty.tcl flow/reports.tcl flow/settings.tcl \
  flow/constraints/anole_cxb_func.sdc flow/constraints/anole_cxb_shift.sdc

$(STAMPS)/cts.sha: $(BUILD)/3_place.odb FORCE
	@flow/stamp $@ $(CTS_INPUTS) $(BUILD)/3_place.odb

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/4_cts.log flow/cts.tcl > /dev/null || (tail -20 $(BUILD)/logs/4_cts.log; exit 1)
	$(OPENROAD) -log $(BUILD)/logs/4_cts_shift.log flow/hold_shift.tcl > /dev/null || (tail -20 $(BUILD)/logs/4_cts_shift.log; exit 1)

cts: $(BUILD)/4_cts.odb

# ECO
ECO_INPUTS := flow/eco.tcl flow/corners.tcl flow/reports.tcl flow/settings.tcl flow/constraints/anole_cxb_func.sdc

$(STAMPS)/eco.sha: $(BUILD)/4_cts.odb FORCE
	@flow/stamp $@ $(ECO_INPUTS) $(BUILD)/4_cts.odb

$(BUILD)/4_eco.odb: $(STAMPS)/eco.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/4_eco.log flow/eco.tcl > /dev/null || (tail -20 $(BUILD)/logs/4_eco.log; exit 1)

eco: $(BUILD)/4_eco.odb

# GLOBAL ROUTE
# The routing stages set their own thread count, since the router's result follows it.
GRT_INPUTS := flow/global_route.tcl flow/corners.tcl flow/reports.tcl flow/settings.tcl flow/constraints/anole_cxb_func.sdc

$(STAMPS)/grt.sha: $(BUILD)/4_cts.odb FORCE
	@flow/stamp $@ $(GRT_INPUTS) $(BUILD)/4_cts.odb

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ROUTE_OPENROAD) -log $(BUILD)/logs/5_1_grt.log flow/global_route.tcl > /dev/null || (tail -20 $(BUILD)/logs/5_1_grt.log; exit 1)
	python3 flow/checks/overflow.py $(BUILD)/logs/5_1_grt.log

# DETAILED ROUTE
DRT_INPUTS := flow/detail_route.tcl flow/libraries.tcl flow/settings.tcl

$(STAMPS)/drt.sha: $(BUILD)/5_1_grt.odb FORCE
	@flow/stamp $@ $(DRT_INPUTS) $(BUILD)/5_1_grt.odb

$(BUILD)/5_2_route.odb: $(STAMPS)/drt.sha
	$(ROUTE_OPENROAD) -log $(BUILD)/logs/5_2_route.log flow/detail_route.tcl > /dev/null || (tail -20 $(BUILD)/logs/5_2_route.log; exit 1)

route: $(BUILD)/5_2_route.odb

# ROUTED ECO
# The router's retry on DRT-1231 reads the failing pins from its standard output,
# which is written line by line, where the log may still hold them in its buffer.
# Four sessions: the reports of the routed database, which write its SPEF, the repairs
# with their legalization and incremental global route (5_3_eco_grt.odb), the detailed
# route with fill (5_3_eco.odb), and its reports. ROUTE_ECO_SETUP=0 and
# ROUTE_ECO_SETUP_SHARE reach flow/route_eco.tcl, but the stamps do not follow them.
ROUTED_REPORT_INPUTS := flow/route_eco_report.tcl flow/routed_corners.tcl flow/views_liberty.tcl flow/reports.tcl \
  flow/settings.tcl flow/constraints/anole_cxb_func.sdc flow/constraints/anole_cxb_shift.sdc
ROUTE_ECO_INPUTS := flow/route_eco.tcl flow/routed_corners.tcl flow/views_liberty.tcl flow/reports.tcl \
  flow/settings.tcl flow/constraints/anole_cxb_func.sdc flow/constraints/anole_cxb_shift.sdc
ROUTE_ECO_DRT_INPUTS := flow/route_eco_drt.tcl flow/libraries.tcl flow/reports.tcl flow/settings.tcl

$(STAMPS)/route_report.sha: $(BUILD)/5_2_route.odb FORCE
	@flow/stamp $@ $(ROUTED_REPORT_INPUTS) $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.spef: $(STAMPS)/route_report.sha
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	ROUTED_STAGE=5_2_route $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_2_route_report.log flow/route_eco_report.tcl > /dev/null || (tail -20 $(BUILD)/logs/5_2_route_report.log; exit 1)
	@grep "^routed:" $(BUILD)/logs/5_2_route_report.log

$(STAMPS)/route_eco.sha: $(BUILD)/5_2_route.spef FORCE
	@flow/stamp $@ $(ROUTE_ECO_INPUTS) $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef

$(BUILD)/5_3_eco_grt.odb: $(STAMPS)/route_eco.sha
	$(ROUTE_OPENROAD) -log $(BUILD)/logs/5_3_eco_grt.log flow/route_eco.tcl > /dev/null || (tail -20 $(BUILD)/logs/5_3_eco_grt.log; exit 1)
	@grep -E "^(time|timing|route eco):" $(BUILD)/logs/5_3_eco_grt.log

$(STAMPS)/route_eco_drt.sha: $(BUILD)/5_3_eco_grt.odb FORCE
	@flow/stamp $@ $(ROUTE_ECO_DRT_INPUTS) $(BUILD)/5_3_eco_grt.odb

$(BUILD)/5_3_eco.odb: $(STAMPS)/route_eco_drt.sha
	ROUTE_ECO_LOG=$(BUILD)/logs/5_3_eco_drt.out $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_3_eco_drt.log flow/route_eco_drt.tcl > $(BUILD)/logs/5_3_eco_drt.out || (tail -20 $(BUILD)/logs/5_3_eco_drt.log; exit 1)
	@grep -E "^(time|route eco):" $(BUILD)/logs/5_3_eco_drt.log

$(STAMPS)/route_eco_report.sha: $(BUILD)/5_3_eco.odb FORCE
	@flow/stamp $@ $(ROUTED_REPORT_INPUTS) $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.spef: $(STAMPS)/route_eco_report.sha
	ROUTED_STAGE=5_3_eco $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_3_eco_report.log flow/route_eco_report.tcl > /dev/null || (tail -20 $(BUILD)/logs/5_3_eco_report.log; exit 1)
	@grep "^routed:" $(BUILD)/logs/5_3_eco_report.log

route-eco: $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef

# FINAL DATABASE AND GDS
# The final database is the detailed route. The routed ECO (route-eco) is not part of
# the build, and FINAL_SOURCE=$(BUILD)/5_3_eco finishes its database instead.
FINAL_SOURCE ?= $(BUILD)/5_2_route
FINAL_INPUTS := flow/final.tcl flow/corners.tcl flow/reports.tcl flow/settings.tcl flow/constraints/anole_cxb_func.sdc
GDS_LEFS := $(abspath $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram7_256x32.lef)
GDS_CELLS := $(abspath $(PLATFORM)/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/asap7sc7p5t_28_SL_220121a.gds)

$(STAMPS)/final.sha: $(FINAL_SOURCE).odb FORCE
	@flow/stamp $@ $(FINAL_INPUTS) $(FINAL_SOURCE).odb

$(BUILD)/6_final.odb: $(STAMPS)/final.sha
	FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) -log $(BUILD)/logs/6_final.log flow/final.tcl > /dev/null || (tail -20 $(BUILD)/logs/6_final.log; exit 1)

final: $(BUILD)/6_final.odb

# The kit ships no layout for the fakeram macros, so they stay empty black boxes.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	klayout -zz -rd tech=$(abspath $(PLATFORM)/asap7_7m.lyt) -rd def_file=$(BUILD)/6_final.def \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty_ok='fakeram7_.*' -rd out=$@ \
	  -r flow/gds.py > $(BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_gds.log; exit 1)

gds: $(BUILD)/6_final.gds

# CHECKS
# The checks judge the legalized copy of the global placement, as CI does.
# CHECKED=$(BUILD)/3_place holds the finished placement to the same rules.
CHECKED ?= $(BUILD)/3_1_gpl_legal

flow-checks: $(CHECKED).odb
	python3 flow/checks/slvt_share.py $(CHECKED).v
	$(OPENROAD_PYTHON) flow/checks/utilization.py $(CHECKED).odb
	$(OPENROAD_PYTHON) flow/checks/floorplan_rules.py $(CHECKED).odb
	python3 flow/checks/placed.py $(CHECKED).odb

flow-ci: global-place flow-checks

power-sources: $(BUILD)/2_floorplan.odb
	@$(OPENROAD_PYTHON) flow/power_sources.py $<

# Every check above must fail on its bad case. The cases are small inputs kept in
# tests/cases, or damaged copies of the checked database made by a script kept there.
define expect_failure
	@if $(1) > $(CASES)/$(2).log 2>&1; then echo "FAIL case $(2): the check passed"; exit 1; \
	else echo "PASS case $(2): $$(grep -m1 FAIL $(CASES)/$(2).log)"; fi
endef

# The three cases that time the design with placed.py take about five minutes each and
# have targets of their own, so that make -j3 runs them side by side.
PLACED_CASES := supply_open sdc_unmatched sdc_unconstrained

flow-check-cases: $(CHECKED).odb $(PLATFORM)/setup.done $(CASES)/damage.log $(PLACED_CASES:%=case-%)
	@mkdir -p $(CASES)
	sed -f tests/cases/stack_cut/m7_spacing.sed $(PLATFORM)/asap7_tech_7m.lef > $(CASES)/m7_spacing.lef
	$(call expect_failure,python3 flow/checks/stack_cut.py $(KIT)/lef/asap7_tech_1x_201209.lef $(CASES)/m7_spacing.lef,stack_cut_m7_spacing)
	$(call expect_failure,python3 flow/checks/stack_cut.py $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7_tech_1x_201209.lef,stack_cut_uncut_kit)
	$(call expect_failure,python3 flow/checks/slvt_share.py tests/cases/slvt/slvt_heavy.v,slvt_heavy)
	$(call expect_failure,python3 flow/checks/overflow.py tests/cases/route/overflow_m5.log,overflow_m5)
	$(call expect_failure,$(OPENROAD_PYTHON) flow/checks/utilization.py $(CASES)/outline_stretched.odb,outline_stretched)
	$(call expect_failure,$(OPENROAD_PYTHON) flow/checks/floorplan_rules.py $(CASES)/macro_off_grid.odb,macro_off_grid)
	$(call expect_failure,$(OPENROAD_PYTHON) flow/checks/floorplan_rules.py $(CASES)/pin_wrong_edge.odb,pin_wrong_edge)
	$(call expect_failure,$(OPENROAD_PYTHON) flow/checks/floorplan_rules.py $(CASES)/chain_mixed_clocks.odb,chain_mixed_clocks)

.PHONY: $(PLACED_CASES:%=case-%)

# The damaged copies of the checked database.
$(CASES)/damage.log: $(CHECKED).odb tests/cases/floorplan/damage.py
	@mkdir -p $(CASES)
	$(OPENROAD_PYTHON) tests/cases/floorplan/damage.py $(CHECKED).odb $(CASES) > $@.part
	mv $@.part $@

case-supply_open: $(CASES)/damage.log
	$(call expect_failure,python3 flow/checks/placed.py $(CASES)/supply_open.odb --sdc flow/constraints/anole_cxb_func.sdc --reports $(CASES)/supply_open,supply_open)

case-sdc_unmatched: $(CHECKED).odb
	@mkdir -p $(CASES)
	$(call expect_failure,python3 flow/checks/placed.py $(CHECKED).odb --sdc tests/cases/sdc/unmatched.sdc --reports $(CASES)/sdc_unmatched,sdc_unmatched)

case-sdc_unconstrained: $(CHECKED).odb
	@mkdir -p $(CASES)
	$(call expect_failure,python3 flow/checks/placed.py $(CHECKED).odb --sdc tests/cases/sdc/unconstrained.sdc --reports $(CASES)/sdc_unconstrained,sdc_unconstrained)

# ROUTED CHECKS
# These targets do not build the design and fail on a missing file, so that any database or
# netlist can stand in for the final one (make check-skew ROUTED_ODB=build/anole_cxb/4_cts.odb).
ROUTED_ODB ?= $(BUILD)/6_final.odb
ROUTED_NETLIST ?= $(BUILD)/6_final.v
ROUTED_GDS ?= $(BUILD)/6_final.gds
CHECKS := $(BUILD)/checks
SKEW_LIMITS := --spread registers=100 --require clock_gates --require clk:srams

.PHONY: check-scan check-skew check-gds check-routed routed-checks routed-check-cases

check-scan:
	python3 flow/checks/scan_shift.py $(ROUTED_NETLIST) --out $(CHECKS)/scan

check-skew:
	python3 flow/checks/clock_skew.py $(ROUTED_ODB) $(SKEW_LIMITS) --out $(CHECKS)/skew

check-gds: $(PLATFORM)/setup.done
	$(PYTHON_EXE) flow/checks/gds_layers.py $(ROUTED_GDS) --map $(PLATFORM)/asap7_7m.map

check-routed:
	$(OPENROAD_PYTHON) flow/checks/utilization.py $(ROUTED_ODB)
	python3 flow/checks/slvt_share.py $(ROUTED_NETLIST)

routed-checks: check-scan check-skew check-gds check-routed

# Each scan case costs a netlist build of about four minutes, and each skew case a
# corner of about five. The late register is judged against a spread that the
# undamaged tree meets, so that only the damage can fail it.
routed-check-cases: $(PLATFORM)/setup.done
	@mkdir -p $(CASES)
	python3 tests/cases/scan/damage_netlist.py $(ROUTED_NETLIST) $(CASES)
	$(call expect_failure,python3 flow/checks/scan_shift.py $(CASES)/chain_cut.v --out $(CHECKS)/scan_chain_cut,scan_chain_cut)
	$(call expect_failure,python3 flow/checks/scan_shift.py $(CASES)/flops_swapped.v --out $(CHECKS)/scan_flops_swapped,scan_flops_swapped)
	$(OPENROAD_PYTHON) tests/cases/skew/damage_tree.py $(ROUTED_ODB) $(CASES)
	$(call expect_failure,python3 flow/checks/clock_skew.py $(CASES)/late_register.odb --spread registers=250 --corners SS --out $(CHECKS)/skew_late_register,skew_late_register)
	$(call expect_failure,python3 flow/checks/clock_skew.py $(ROUTED_ODB) --spread registers=5 --corners FF --out $(CHECKS)/skew_tight_limit,skew_tight_limit)
	$(PYTHON_EXE) tests/cases/gds/write_cases.py $(CASES)
	$(call expect_failure,$(PYTHON_EXE) flow/checks/gds_layers.py $(CASES)/m8_shape.gds --map $(PLATFORM)/asap7_7m.map,gds_m8_shape)
	$(call expect_failure,$(PYTHON_EXE) flow/checks/gds_layers.py $(CASES)/unnamed_layer.gds --map $(PLATFORM)/asap7_7m.map,gds_unnamed_layer)
	$(OPENROAD_PYTHON) tests/cases/routed/outline_stretched.py $(ROUTED_ODB) $(CASES)/routed_outline_stretched.odb
	$(call expect_failure,$(OPENROAD_PYTHON) flow/checks/utilization.py $(CASES)/routed_outline_stretched.odb,routed_outline_stretched)
	$(call expect_failure,python3 flow/checks/slvt_share.py tests/cases/slvt/slvt_heavy.v,routed_slvt_heavy)

# VIEWS
# The hand-off views come from the final database and its netlist. Before routing, a
# copy of the clock-tree database outside the stage names (VIEWS_SOURCE=$(BUILD)/trial/4_cts,
# VIEWS_PARASITICS=placement, VIEWS_GDS streamed from its DEF) exercises the same steps.
VIEWS_SOURCE ?= $(BUILD)/6_final
VIEWS_GDS ?= $(BUILD)/6_final.gds
VIEWS_PARASITICS ?= extract
VIEWS_THREADS ?= 2
VIEWS := $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_OPENROAD = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
  openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_INPUTS := flow/views.tcl flow/views_abstract.tcl flow/views_sdc.tcl flow/views_liberty.tcl flow/settings.tcl \
  flow/constraints/anole_cxb_func.sdc flow/constraints/anole_cxb_shift.sdc

.PHONY: views views-check-cases

$(STAMPS)/views.sha: $(VIEWS_SOURCE).odb FORCE
	@flow/stamp $@ $(VIEWS_INPUTS) $(VIEWS_SOURCE).odb $(VIEWS_SOURCE).v

$(VIEWS)/$(DESIGN).gds: $(VIEWS_GDS) $(PLATFORM)/setup.done
	mkdir -p $(VIEWS)
	$(PYTHON_EXE) flow/checks/gds_layers.py $< --map $(PLATFORM)/asap7_7m.map
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(STAMPS)/views.sha
	mkdir -p $(VIEWS)
	cp $(VIEWS_SOURCE).v $@

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sha
	mkdir -p $(VIEWS) $(BUILD)/logs
	$(VIEWS_OPENROAD) -log $(BUILD)/logs/views_abstract.log flow/views_abstract.tcl > /dev/null || (tail -20 $(BUILD)/logs/views_abstract.log; exit 1)
	python3 flow/abstract_obstructions.py $(BUILD)/abstract.lef $@

# write_timing_model adds the clock port's driving cell to every arc, so the model
# reads the functional constraints without it.
$(VIEWS)/model_func.sdc: flow/constraints/anole_cxb_func.sdc
	mkdir -p $(VIEWS)
	sed '/^set_driving_cell/d' $< > $@

# Each corner has a session of its own. With several corners loaded, a view takes
# clock-to-output delays from the slow corner.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/views.sha $(VIEWS)/model_func.sdc
	mkdir -p $(BUILD)/logs
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(BUILD)/logs/views_$*.log flow/views.tcl > /dev/null || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
	@grep "^views:" $(BUILD)/logs/views_$*.log

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_SS.spef
	VIEWS_MODE=$* $(VIEWS_OPENROAD) -log $(BUILD)/logs/views_$*.log flow/views_sdc.tcl > /dev/null || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
	@grep "^views:" $(BUILD)/logs/views_$*.log

# READ-BACK
$(VIEWS)/readback_%.log: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_%.lib flow/views_check.tcl tests/cases/views/views_top.v
	python3 flow/checks/model_clocks.py $(VIEWS)/$(DESIGN)_$*.lib
	VIEWS_CORNER=$* VIEWS_LEF=$(VIEWS)/$(DESIGN).lef VIEWS_LIB=$(VIEWS)/$(DESIGN)_$*.lib VIEWS_TOP=tests/cases/views/views_top.v \
	  $(VIEWS_OPENROAD) -log $@ flow/views_check.tcl > /dev/null || (grep -E "FAIL|Error" $@; exit 1)
	@grep -E "^(views|PASS)" $@

$(VIEWS)/readback_sdc_%.log: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_%.sdc flow/views_check_sdc.tcl flow/views_liberty.tcl
	VIEWS_NETLIST=$(VIEWS)/$(DESIGN).v VIEWS_SDC=$(VIEWS)/$(DESIGN)_$*.sdc \
	  $(VIEWS_OPENROAD) -log $@ flow/views_check_sdc.tcl > /dev/null || (grep -E "FAIL|Error" $@; exit 1)
	@grep -E "^(views|PASS)" $@

VIEWS_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

views: $(VIEWS_FILES) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/readback_$(corner).log) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/readback_sdc_$(mode).log)

# Each read-back check must refuse a damaged view.
views-check-cases: $(VIEWS)/readback_SS.log $(VIEWS)/readback_sdc_func.log
	@mkdir -p $(CASES)
	python3 tests/cases/views/m8_strap.py $(CASES)/m8_strap.gds
	$(call expect_failure,$(PYTHON_EXE) flow/checks/gds_layers.py $(CASES)/m8_strap.gds --map $(PLATFORM)/asap7_7m.map,gds_m8_strap)
	sed -f tests/cases/views/axi_on_clk.sed $(VIEWS)/$(DESIGN)_SS.lib > $(CASES)/axi_on_clk.lib
	$(call expect_failure,python3 flow/checks/model_clocks.py $(CASES)/axi_on_clk.lib,model_axi_on_clk)
	sed -f tests/cases/views/power_on_m6.sed $(VIEWS)/$(DESIGN).lef > $(CASES)/power_on_m6.lef
	$(call expect_failure,VIEWS_CORNER=SS VIEWS_LEF=$(CASES)/power_on_m6.lef VIEWS_LIB=$(VIEWS)/$(DESIGN)_SS.lib \
	  VIEWS_TOP=tests/cases/views/views_top.v $(VIEWS_OPENROAD) flow/views_check.tcl,lef_power_on_m6)
	$(call expect_failure,VIEWS_CORNER=SS VIEWS_LEF=$(BUILD)/abstract.lef VIEWS_LIB=$(VIEWS)/$(DESIGN)_SS.lib \
	  VIEWS_TOP=tests/cases/views/views_top.v $(VIEWS_OPENROAD) flow/views_check.tcl,lef_pins_under_obstructions)
	sed -f tests/cases/views/request_open.sed tests/cases/views/views_top.v > $(CASES)/request_open.v
	$(call expect_failure,VIEWS_CORNER=SS VIEWS_LEF=$(VIEWS)/$(DESIGN).lef VIEWS_LIB=$(VIEWS)/$(DESIGN)_SS.lib \
	  VIEWS_TOP=$(CASES)/request_open.v $(VIEWS_OPENROAD) flow/views_check.tcl,model_path_open)
	$(call expect_failure,VIEWS_NETLIST=$(VIEWS)/$(DESIGN).v VIEWS_SDC=tests/cases/sdc/unmatched.sdc \
	  $(VIEWS_OPENROAD) flow/views_check_sdc.tcl,sdc_unmatched_on_netlist)
