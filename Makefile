THREADS ?= 8
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
CORE_PERIOD_PS := 941.176

FLOW ?= build/flow
TOP ?= rxe
PARSE_SLICES ?= 1
REPAIR ?= 1
ECO_HOLD ?= 1
PLACE_DRIVEN ?= 1
ROUTE_ITERATIONS ?= 24
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETUP := flow/setup.tcl $(SDC_FILES)

export FLOW THREADS DONT_USE_CELLS TOP PARSE_SLICES REPAIR PLACE_DRIVEN
export TMPDIR := /tmp

STAGE := sh flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all synth floorplan place-global place cts global-route route eco-clock eco eco-fix eco-fix-2 eco-skew eco-size eco-size-skew finish handoff handoff-arcs-bad views ci-flow \
        check-floorplan check-floorplan-bad model model-tools signoff clean-flow

# The block to its final database, and the views for the top
all: handoff

# SYNTHESIS
synth:
	@$(STAGE) synth $(FLOW)/1_synth.v $(RTL_FILES) flow/synth.tcl -- \
	  env RTL_FILES="$(RTL_FILES)" TOP=$(TOP) PARSE_SLICES=$(PARSE_SLICES) CORE_PERIOD_PS=$(CORE_PERIOD_PS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  yosys -c flow/synth.tcl

# FLOORPLAN
floorplan: synth
	@$(STAGE) floorplan $(FLOW)/2_floorplan.odb $(FLOW)/1_synth.v $(SETUP) \
	  flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl -- \
	  $(OPENROAD) flow/floorplan.tcl

# PLACEMENT
place-global: floorplan
	@$(STAGE) place-global $(FLOW)/3_1_global.odb $(FLOW)/2_floorplan.odb $(SETUP) \
	  flow/place_global.tcl flow/scan_stitch.tcl -- \
	  env PLACE_DRIVEN=$(PLACE_DRIVEN) $(OPENROAD) flow/place_global.tcl

place: place-global
	@$(STAGE) place $(FLOW)/3_place.odb $(FLOW)/3_1_global.odb $(SETUP) \
	  flow/place.tcl flow/report.tcl -- \
	  $(OPENROAD) flow/place.tcl

# CLOCK TREE
cts: place
	@$(STAGE) cts $(FLOW)/4_cts.odb $(FLOW)/3_place.odb $(SETUP) \
	  flow/cts.tcl flow/hold.tcl flow/eco_setup.tcl flow/report.tcl -- \
	  env REPAIR=$(REPAIR) $(OPENROAD) flow/cts.tcl

# ROUTING
global-route: cts
	@$(STAGE) global-route $(FLOW)/5_1_grt.odb $(FLOW)/4_cts.odb $(SETUP) \
	  flow/global_route.tcl flow/report.tcl -- \
	  env REPAIR=$(REPAIR) $(OPENROAD) flow/global_route.tcl

route: global-route
	@$(STAGE) route $(FLOW)/5_route.odb $(FLOW)/5_1_grt.odb $(SETUP) \
	  flow/route.tcl flow/report.tcl -- \
	  env ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/route.tcl

# CLOCK EDITS
# The clock tree edits of flow/eco_clock.tsv on the routed database, and the changed nets routed
# again. The edit list names the instances of the database that it was written for.
eco-clock: route
	@$(STAGE) eco-clock $(FLOW)/5_2_clock.odb $(FLOW)/5_route.odb $(SETUP) flow/eco_setup.tcl flow/eco_clock.tcl \
	  flow/eco_clock.tsv flow/eco_route.tcl -- \
	  sh -c '$(OPENROAD) flow/eco_clock.tcl && env ECO_ROUTE_IN=5_2_clock_edit ECO_ROUTE_OUT=5_2_clock \
	    ECO_ROUTE_LOG=$(FLOW)/logs/eco-clock.log $(OPENROAD) flow/eco_route.tcl'

# ECO
# Cells on failing setup paths swapped to SLVT on the routed database with its extracted
# parasitics, in sessions of one corner and mode each, which flow/eco.tcl runs in turn. With
# ECO_HOLD=1, hold, slew and capacitance are repaired as well, the changed nets routed again, and
# the paths that the delay cells made fail swapped too.
eco: eco-clock
	@$(STAGE) eco $(FLOW)/5_2_eco.odb $(FLOW)/5_2_clock.odb $(SETUP) flow/eco.tcl flow/eco_setup.tcl \
	  flow/eco_check.tcl flow/eco_hold.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/eco_swap.tcl flow/eco_revert.tcl \
	  flow/eco_trim.tcl flow/eco_trim.tsv -- \
	  env ECO_HOLD=$(ECO_HOLD) tclsh flow/eco.tcl

# ROUTER MARKERS
# The nets at the markers that the ECO route left lose their wires (flow/eco_fix.tcl) and are
# routed again (flow/eco_route.tcl).
eco-fix: eco
	@$(STAGE) eco-fix $(FLOW)/5_2_eco_fixed.odb $(FLOW)/5_2_eco.odb $(SETUP) flow/eco_setup.tcl flow/eco_fix.tcl \
	  flow/eco_route.tcl -- \
	  sh -c '$(OPENROAD) flow/eco_fix.tcl && env ECO_ROUTE_IN=5_2_eco_unrouted ECO_ROUTE_OUT=5_2_eco_fixed \
	    ECO_ROUTE_LOG=$(FLOW)/logs/eco-fix.log $(OPENROAD) flow/eco_route.tcl'

# The second round takes the first round's markers and the nets within 0.3 um of them.
eco-fix-2: eco-fix
	@$(STAGE) eco-fix-2 $(FLOW)/5_2_eco_fixed_2.odb $(FLOW)/5_2_eco_fixed.odb $(SETUP) flow/eco_setup.tcl \
	  flow/eco_fix.tcl flow/eco_route.tcl -- \
	  sh -c 'env ECO_FIX_IN=5_2_eco_fixed ECO_FIX_MARKERS=5_2_eco_fixed_drc.rpt ECO_FIX_OUT=5_2_eco_unrouted_2 \
	    ECO_FIX_REPORT=5_2_eco_fix_2.txt ECO_FIX_HALO=0.3 $(OPENROAD) flow/eco_fix.tcl && \
	    env ECO_ROUTE_IN=5_2_eco_unrouted_2 ECO_ROUTE_OUT=5_2_eco_fixed_2 \
	    ECO_ROUTE_LOG=$(FLOW)/logs/eco-fix-2.log $(OPENROAD) flow/eco_route.tcl'

# Flavour swaps on the rerouted database, for the last setup paths (flow/eco_skew.tsv)
eco-skew: eco-fix-2
	@$(STAGE) eco-skew $(FLOW)/5_2_eco_skew.odb $(FLOW)/5_2_eco_fixed_2.odb $(SETUP) flow/eco_trim.tcl \
	  flow/eco_skew.tsv -- \
	  env ECO_TRIM_IN=5_2_eco_fixed_2 ECO_TRIM_LIST=flow/eco_skew.tsv ECO_TRIM_OUT=5_2_eco_skew \
	  $(OPENROAD) flow/eco_trim.tcl

# SIZING
# Cells on the last failing setup paths sized up on the extracted parasitics of the eco-skew
# stage's database, those on paths that then fail hold at the fast corner sized back, the nets at
# the via markers of flow/eco_size_markers.rpt unrouted, and every changed net routed again. The
# steps are listed in flow/eco_size.sh.
eco-size: eco-skew
	@$(STAGE) eco-size $(FLOW)/5_3_size.odb $(FLOW)/5_2_eco_skew.odb $(SETUP) flow/eco_size.sh flow/eco_size.tcl \
	  flow/eco_size_markers.rpt flow/eco_setup.tcl flow/eco_check.tcl flow/eco_revert.tcl flow/eco_fix.tcl flow/eco_route.tcl -- \
	  sh flow/eco_size.sh

# Flavour swaps on the sized and rerouted database (flow/eco_size_skew.tsv)
eco-size-skew: eco-size
	@$(STAGE) eco-size-skew $(FLOW)/5_3_size_skew.odb $(FLOW)/5_3_size.odb $(SETUP) flow/eco_trim.tcl \
	  flow/eco_size_skew.tsv -- \
	  env ECO_TRIM_IN=5_3_size ECO_TRIM_LIST=flow/eco_size_skew.tsv ECO_TRIM_OUT=5_3_size_skew \
	  $(OPENROAD) flow/eco_trim.tcl

# FINISHING
# The stream is built from the DEF by the platform's merge script, with a technology file
# made for this folder, since the LEF paths in it count from the DEF's folder.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(KIT)/lef/$(ram).lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream,DEF,GDS)
stream = sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
    --output $(dir $(1))klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(dir $(1)) && \
  GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(TOP) -rd in_def=$(1) \
    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(2) \
    -rd tech_file=$(dir $(1))klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py'

finish: eco-size-skew
	@$(STAGE) finish $(FLOW)/6_final.odb $(FLOW)/5_3_size_skew.odb $(SETUP) \
	  flow/finish.tcl flow/report.tcl -- \
	  $(OPENROAD) flow/finish.tcl
	@$(STAGE) gds $(FLOW)/6_final.gds $(FLOW)/6_final.def -- \
	  $(call stream,$(FLOW)/6_final.def,$(FLOW)/6_final.gds)

# HAND-OFF VIEWS
# Built from the final database into $(FLOW)/handoff. On a database made elsewhere, skip the
# flow with 'make handoff -o finish'. The views under views/ change only by 'make views'.
HANDOFF := $(FLOW)/handoff
HANDOFF_LIBS := $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF)/rxe_$(mode)_$(corner).lib))

handoff: finish
	@for mode in func shift; do \
	  $(STAGE) handoff-sdc-$$mode $(HANDOFF)/rxe_$$mode.sdc constraints/rxe_$$mode.sdc constraints/rxe_common.sdc \
	    flow/handoff_sdc.tcl -- tclsh flow/handoff_sdc.tcl $$mode $(HANDOFF)/rxe_$$mode.sdc || exit 1; \
	done
	@$(STAGE) handoff-layout $(HANDOFF)/rxe.lef $(FLOW)/6_final.odb $(SETUP) flow/handoff.tcl -- \
	  $(OPENROAD) flow/handoff.tcl
	@$(STAGE) handoff-gds $(HANDOFF)/rxe.gds $(HANDOFF)/rxe.def -- \
	  $(call stream,$(HANDOFF)/rxe.def,$(HANDOFF)/rxe.gds)
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    $(STAGE) handoff-$$mode-$$corner $(HANDOFF)/rxe_$${mode}_$$corner.lib $(FLOW)/6_final.odb \
	      $(HANDOFF)/rxe_$$mode.sdc $(HANDOFF)/parasitics/$$corner.spef flow/setup.tcl flow/handoff_liberty.tcl \
	      flow/handoff_divided_arcs.tcl -- \
	      env HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff_liberty.tcl || exit 1; \
	  done; \
	done
	@$(STAGE) handoff-clocks $(HANDOFF)/rxe_clock_report.txt $(FLOW)/6_final.odb $(HANDOFF)/parasitics/SS.spef \
	  $(SETUP) scripts/clock_report.sh scripts/clock_report.tcl flow/handoff_clocks.sh -- \
	  sh flow/handoff_clocks.sh $(HANDOFF)/rxe_clock_report.txt
	@grep -h "^CLOCK REPORT" $(FLOW)/logs/handoff-clocks.log

# The arc check of the timing models must fail on a model with planted gaps, and name each port
# left without arcs. It reads the hand-off SDC and parasitics, and writes no view.
ARC_FAULTS := tests/cases/divided_arcs_faults.tcl

handoff-arcs-bad:
	@mkdir -p $(FLOW)/logs
	@if env HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_ARC_FAULTS=$(ARC_FAULTS) $(OPENROAD) \
	    flow/handoff_liberty.tcl > $(FLOW)/logs/handoff_arcs_bad.log 2>&1; then \
	  echo "handoff-arcs-bad: the check passed a model with ports left out"; exit 1; \
	fi
	@for port in $$(sed -n 's/^set dropped_arcs {\(.*\)}/\1/p' $(ARC_FAULTS)); do \
	  grep "timed ports without arcs:" $(FLOW)/logs/handoff_arcs_bad.log | grep -qF "$$port" || \
	    { echo "handoff-arcs-bad: port $$port not reported"; exit 1; }; \
	done
	@echo "handoff-arcs-bad: every planted gap was reported"

views: handoff
	mkdir -p views
	cp $(HANDOFF)/rxe.lef $(HANDOFF_LIBS) $(HANDOFF)/rxe_func.sdc $(HANDOFF)/rxe_shift.sdc \
	  $(HANDOFF)/rxe_clock_report.txt views/

# CHECKS
ci-flow: place-global
	@for mode in func shift; do \
	  $(STAGE) check-$$mode $(FLOW)/reports/ci_checks_$$mode.txt $(FLOW)/3_1_global.odb $(SETUP) \
	    flow/check_design.tcl -- env MODE=$$mode $(OPENROAD) flow/check_design.tcl || exit 1; \
	done

CHECK_DB ?= $(FLOW)/3_1_global.odb

check-floorplan:
	env CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The damaged floorplan must fail the check, and with every fault that it carries.
check-floorplan-bad:
	@mkdir -p $(FLOW)/logs
	@if env CHECK_DB=$(CHECK_DB) FLOORPLAN_FAULTS=tests/cases/floorplan_faults.tcl $(OPENROAD) \
	    scripts/check_floorplan.tcl > $(FLOW)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; \
	fi
	@for fault in orientation keep-out pin-layer pin-side routing-layer scan; do \
	  grep -q "FAIL $$fault" $(FLOW)/logs/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: fault $$fault not reported"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every planted fault was reported"

# RESET SIMULATION AND SCAN CLOCKS
.PHONY: reset-sim reset-sim-bad reset-sim-netlist reset-sim-netlist-bad scan-clock-sim scan-clock-sim-bad

reset-sim:
	sh scripts/reset_sim.sh

# The patched copy of the RTL must fail the check and name the outputs that it breaks.
reset-sim-bad:
	sh scripts/reset_sim.sh --bad tests/cases/reset_axil_step

# The same bench on a gate netlist with the kit's cell models, by default the final one
NETLIST ?= $(FLOW)/6_final.v

reset-sim-netlist:
	sh scripts/reset_sim.sh --netlist $(NETLIST)

reset-sim-netlist-bad:
	sh scripts/reset_sim.sh --netlist $(NETLIST) --bad tests/cases/reset_netlist_axil_step

# The clock trees in scan shift are read inside the block, which the sign-off
# benches may not do, so this RTL simulation has its own bench.
scan-clock-sim:
	sh scripts/scan_clock_sim.sh

scan-clock-sim-bad:
	sh scripts/scan_clock_sim.sh --bad tests/cases/scan_div4_mux

# OWN LAYOUT CHECKS
# Each prints one PASS or FAIL line for one database. The -bad targets plant the faults of
# tests/cases/ and pass only when the check reports every one of them.
LAYOUT_DB ?= $(FLOW)/3_place.odb
CLOCK_DB ?= $(FLOW)/4_cts.odb
CLOCK_SPEF_DIR ?=

.PHONY: scan-shift scan-shift-bad utilization utilization-bad slvt-share slvt-share-bad \
        clock-report clock-report-bad

scan-shift:
	env SCAN_DB=$(LAYOUT_DB) sh scripts/scan_shift.sh

scan-shift-bad:
	env SCAN_DB=$(LAYOUT_DB) sh scripts/scan_shift.sh --bad tests/cases/scan_faults.tcl

utilization:
	env CHECK_DB=$(LAYOUT_DB) timeout 600 $(OPENROAD) scripts/utilization.tcl

utilization-bad:
	@mkdir -p $(FLOW)/logs
	@if env CHECK_DB=$(LAYOUT_DB) UTILIZATION_FAULTS=tests/cases/utilization_faults.tcl timeout 600 $(OPENROAD) \
	    scripts/utilization.tcl > $(FLOW)/logs/utilization_bad.log 2>&1; then \
	  echo "utilization-bad: the check passed a damaged database"; exit 1; \
	fi
	@for fault in utilization outline macros; do \
	  grep -q "^FAIL $$fault:" $(FLOW)/logs/utilization_bad.log || \
	    { echo "utilization-bad: fault $$fault not reported"; exit 1; }; \
	done
	@echo "utilization-bad: every planted fault was reported"

slvt-share:
	env CHECK_DB=$(LAYOUT_DB) timeout 600 $(OPENROAD) scripts/slvt_share.tcl

slvt-share-bad:
	@mkdir -p $(FLOW)/logs
	@if env CHECK_DB=$(LAYOUT_DB) SLVT_FAULTS=tests/cases/slvt_faults.tcl timeout 600 $(OPENROAD) \
	    scripts/slvt_share.tcl > $(FLOW)/logs/slvt_share_bad.log 2>&1; then \
	  echo "slvt-share-bad: the check passed a damaged database"; exit 1; \
	fi
	@grep -q "^SLVT SHARE FAIL: [0-9.]*% SLVT" $(FLOW)/logs/slvt_share_bad.log || \
	  { echo "slvt-share-bad: the check did not measure the damaged database"; exit 1; }
	@echo "slvt-share-bad: the planted share was reported"

clock-report:
	env CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) sh scripts/clock_report.sh

clock-report-bad:
	env CLOCK_DB=$(CLOCK_DB) sh scripts/clock_report.sh --bad tests/cases/clock_faults.tcl

# TIMING MODELS AGAINST FLAT TIMING
# A small top timed with the functional models and flat with the netlist and SPEF must agree on
# every pin of the block that it uses. The -bad target leaves out the top's multicycle paths, and
# the small check writes the models of a block of 14 cells instead of reading the hand-off views.
.PHONY: model-check model-check-bad model-check-small model-check-small-bad

model-check:
	sh scripts/model_check.sh

# $(call model_check_bad,TARGET,OPTIONS)
model_check_bad = @mkdir -p $(FLOW)/logs; \
	if sh scripts/model_check.sh --bad $(2) > $(FLOW)/logs/$(1).log 2>&1; then \
	  echo "$(1): the check passed a top without its multicycle paths"; exit 1; \
	fi; \
	grep -q "^MODEL CHECK: setup dma_valid " $(FLOW)/logs/$(1).log || \
	  { echo "$(1): the check did not name dma_valid"; exit 1; }; \
	echo "$(1): the top without multicycle paths failed"

model-check-bad:
	$(call model_check_bad,model-check-bad,)

model-check-small:
	sh scripts/model_check.sh --small

model-check-small-bad:
	$(call model_check_bad,model-check-small-bad,--small)

# MODELS AND SIGNOFF
# rumur comes from Debian's packages, installed as root.
model-tools:
	$(MAKE) -C model tools

model:
	$(MAKE) -C model

# The own layout checks read the final database, and the clock report takes the sign-off run's
# extracted parasitics. The reset simulation runs again on the final netlist, the arc check of the
# timing models on a model with planted gaps, and the models against flat timing.
signoff: finish handoff reset-sim
	signoff run signoff/rxe.toml
	$(MAKE) scan-shift utilization slvt-share clock-report LAYOUT_DB=$(FLOW)/6_final.odb \
	  CLOCK_DB=$(FLOW)/6_final.odb CLOCK_SPEF_DIR=build/signoff/rxe/parasitics
	$(MAKE) reset-sim-netlist reset-sim-netlist-bad NETLIST=$(FLOW)/6_final.v
	$(MAKE) handoff-arcs-bad model-check model-check-bad

clean-flow:
	rm -rf $(FLOW)

# CONTINUOUS INTEGRATION
# The README's test command. Mutants and coverage run with the bench; the flow stops after global placement.
CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-early picture

# Continuous integration places without the timing and routability drives, which take most of
# an hour at this size; the constraints, taps and floorplan that it checks don't depend on them.
ci: PLACE_DRIVEN := 0
ci: ci-model ci-bench reset-sim reset-sim-bad scan-clock-sim scan-clock-sim-bad ci-flow ci-early check-floorplan check-floorplan-bad \
    model-check-small model-check-small-bad

ci-model:
	python3 -m pytest -q tests

ci-bench:
	signoff run signoff/rxe.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/bench

ci-early: place-global
	signoff run signoff/rxe.toml --early $(FLOW)/3_1_global.odb -j $(THREADS) --out $(CI_OUT)/early
	$(MAKE) utilization utilization-bad slvt-share slvt-share-bad LAYOUT_DB=$(FLOW)/3_1_global.odb

# LAYOUT PICTURE
PICTURE_DB ?= $(FLOW)/3_place.odb

picture:
	env PICTURE_DB=$(PICTURE_DB) PICTURE_DEF=$(FLOW)/picture.def $(OPENROAD) scripts/layout_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW)/picture.def -rd png=doc/layout.png
