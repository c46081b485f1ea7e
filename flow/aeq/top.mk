# AEQ TOP FLOW
# Run from the repository root, after the tile is routed. Synthesis is ORFS with the tile as a macro; floorplan,
# power grid, placement, scan, clock trees, routing and the final views are our own stages. make top-final
# builds the top from the RTL to its GDS and final reports.
AEQ_ROOT ?= $(CURDIR)
TOP_BUILD ?= build/aeq
TILE_BUILD ?= build/aeq_tile
# The tile RTL stays out: slang then takes aeq_tile from its Liberty view, which has no parameters, so the top
# instantiates the tile with no parameter override.
TOP_RTL ?= $(sort $(wildcard $(AEQ_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(AEQ_ROOT)/rtl/top/*.sv))

include $(AEQ_ROOT)/flow/common/asap7.mk

# The reset synchronizers need the kit's only flop with an asynchronous reset.
TOP_SYNTH_DONT_USE = $(filter-out DFFASRHQNx1*,$(ASAP7_SYNTH_DONT_USE))

TOP_DIR = $(AEQ_ROOT)/flow/aeq
# The views and the scan map come from the routed tile.
TOP_TILE_DB ?= $(TILE_BUILD)/6_final.odb
TOP_TILE_VIEWS ?= $(abspath $(TILE_BUILD))/views
TOP_ORFS_HOME = $(abspath $(TOP_BUILD))/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS_HOME)/results/asap7/aeq/base
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk \
  WORK_HOME=$(TOP_ORFS_HOME) \
  AEQ_ROOT=$(AEQ_ROOT) \
  TOP_RTL="$(TOP_RTL)" \
  TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)"
TOP_THREADS ?= 8

# A stage runs in its own OpenROAD session, logs to build/aeq/logs and records its wall time.
define top_stage
	mkdir -p $(TOP_BUILD)/logs
	cd $(AEQ_ROOT) && AEQ_ROOT=$(AEQ_ROOT) TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) $(2) \
	  /usr/bin/time -f "%e s elapsed, %M kB peak" -o $(TOP_BUILD)/logs/$(1).time \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(3) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -n 40 $(TOP_BUILD)/logs/$(1).log; exit 1)
endef

.PHONY: top-close top-trim top-regrid top-budget top-final-unrouted top-bumps top-views top-synth top-floorplan top-pdn top-place top-scan top-cts top-grt top-route top-post-route top-gds top-final top-report top-clean

# TILE VIEWS
# Abstract and timing views of the tile, one corner a session.
$(TOP_TILE_VIEWS)/aeq_tile_%.lib: $(TOP_TILE_DB) $(TOP_DIR)/tile_views.tcl $(AEQ_ROOT)/constraints/aeq_tile_func.sdc
	$(call top_stage,views_$*,TILE_DB=$(abspath $(TOP_TILE_DB)) TILE_SDC=$(AEQ_ROOT)/constraints/aeq_tile_func.sdc VIEW_CORNER=$* VIEWS_DIR=$(TOP_TILE_VIEWS),$(TOP_DIR)/tile_views.tcl)

$(TOP_TILE_VIEWS)/aeq_tile.lef: $(TOP_TILE_VIEWS)/aeq_tile_SS.lib

top-views: $(TOP_TILE_VIEWS)/aeq_tile.lef $(TOP_TILE_VIEWS)/aeq_tile_SS.lib $(TOP_TILE_VIEWS)/aeq_tile_TT.lib \
  $(TOP_TILE_VIEWS)/aeq_tile_FF.lib

# SYNTHESIS
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(AEQ_ROOT)/constraints/aeq_func.sdc $(TOP_DIR)/config.mk \
    $(AEQ_ROOT)/flow/common/asap7.mk $(TOP_TILE_VIEWS)/aeq_tile.lef $(TOP_TILE_VIEWS)/aeq_tile_SS.lib
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ORFS) clean_synth
	/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(TOP_BUILD)/logs/synth.time $(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_HOME)/reports/asap7/aeq/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

top-synth: $(TOP_BUILD)/1_synth.v

# OWN STAGES
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/scan_swap.tcl \
    $(TOP_TILE_VIEWS)/aeq_tile_TT.lib $(TOP_TILE_VIEWS)/aeq_tile_FF.lib $(AEQ_ROOT)/flow/common/asap7.tcl
	$(call top_stage,floorplan,,$(TOP_DIR)/floorplan.tcl)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_DIR)/pdn.tcl $(TOP_DIR)/pdn_grid.tcl
	$(call top_stage,pdn,,$(TOP_DIR)/pdn.tcl)

# Each Y tap bit reaches the near tile of the other row through a relay buffer (place.tcl), and the global router
# takes the worst 10% of nets by slack first (grt.tcl): at global route that placement left 681 overflows and
# -117.6 ps against 2,547 and -367.0 ps without (trials of run top-r9, runs/aeq_top_r9.rst).
TOP_Y_TAP_RELAY ?= 1
TOP_X_TAP_RELAY ?= 0
TOP_GRT_CRITICAL ?= 10
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_DIR)/place.tcl $(AEQ_ROOT)/constraints/aeq_func.sdc \
    $(AEQ_ROOT)/constraints/aeq_flow.sdc
	$(call top_stage,place,TOP_Y_TAP_RELAY=$(TOP_Y_TAP_RELAY) TOP_X_TAP_RELAY=$(TOP_X_TAP_RELAY),$(TOP_DIR)/place.tcl)

$(TOP_BUILD)/place_repair.odb: $(TOP_BUILD)/place.odb $(TOP_DIR)/place_repair.tcl
	$(call top_stage,place_repair,,$(TOP_DIR)/place_repair.tcl)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/place_repair.odb $(TOP_DIR)/scan_stitch.tcl $(TOP_DIR)/session.tcl $(TOP_TILE_DB)
	$(call top_stage,scan,TOP_TILE_DB=$(abspath $(TOP_TILE_DB)),$(TOP_DIR)/scan_stitch.tcl)

# The track budget of the placed top must leave spare tracks at every cut before the trees are built.
$(TOP_BUILD)/track_budget.txt: $(TOP_BUILD)/place.odb $(TOP_DIR)/track_budget.tcl
	$(call top_stage,track_budget,BUDGET_DB=$(abspath $(TOP_BUILD))/place.odb BUDGET_REPORT=$(abspath $@).tmp,$(TOP_DIR)/track_budget.tcl)
	mv $@.tmp $@

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/scan.odb $(TOP_BUILD)/track_budget.txt $(TOP_DIR)/cts.tcl \
    $(AEQ_ROOT)/constraints/aeq_func.sdc $(AEQ_ROOT)/constraints/aeq_flow.sdc
	$(call top_stage,cts,,$(TOP_DIR)/cts.tcl)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(TOP_DIR)/grt.tcl $(TOP_DIR)/tile_edges.tcl
	$(call top_stage,grt,TOP_GRT_CRITICAL=$(TOP_GRT_CRITICAL),$(TOP_DIR)/grt.tcl)

# The detailed router stops after 30 iterations, so that a run with markers left still ends, and the markers then
# stand in route_drc.rpt and in sign-off's drc check.
TOP_DRT_ARGS ?= -droute_end_iter 30
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb $(TOP_DIR)/route.tcl
	$(call top_stage,route,TOP_DRT_ARGS="$(TOP_DRT_ARGS)",$(TOP_DIR)/route.tcl)

# Extraction runs in a session of its own, because it drops the router's patches from the database it reads.
$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb $(TOP_DIR)/extract.tcl
	$(call top_stage,route_extract,TOP_DB=$(abspath $(TOP_BUILD))/route.odb TOP_SPEF=$(abspath $@),$(TOP_DIR)/extract.tcl)

# Repair on the extracted parasitics of the first routes, then a stage that routes the die again, globally and in
# detail. The second stops itself after TOP_POST_ROUTE_LIMIT seconds or above TOP_POST_ROUTE_MEMORY GB. Its session
# held 32 GB at the detailed router's fourth iteration on top-r6 (34 GB with the repair in the same session), where
# the router counted 24 GB at its peak.
# TOP_DETOUR_REPEATERS=1 puts repeaters on the first routes' detoured nets before they are routed again (run top-r8).
TOP_DETOUR_REPEATERS ?= 0
TOP_POST_ROUTE_LIMIT ?= 10800
TOP_POST_ROUTE_MEMORY ?= 40
# TOP_KEEP_RELAY_RATIO: the tap relays' input nets keep their first-route wires within this ratio (post_route.tcl).
# TOP_PORT_BALANCE=1 sets the port registers' delay chains on the first route's parasitics (port_clock_balance.tcl),
# within TOP_PORT_SKEW_BOUND ps of the mean clock arrival.
TOP_KEEP_RELAY_RATIO ?= 1.3
TOP_PORT_BALANCE ?= 1
TOP_PORT_SKEW_BOUND ?= 30
# TOP_SCAN_IN_HOLD_EXTRA: the scan inputs' hold repair in ps beyond the others' margin (post_repair.tcl).
TOP_SCAN_IN_HOLD_EXTRA ?= 30
$(TOP_BUILD)/post_repair.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_DIR)/post_repair.tcl $(TOP_DIR)/session.tcl \
    $(TOP_DIR)/detour_buffers.tcl $(AEQ_ROOT)/flow/common/spef_drop_nets.py $(TOP_DIR)/port_clock_balance.tcl
	$(call top_stage,post_repair,TOP_DETOUR_REPEATERS=$(TOP_DETOUR_REPEATERS) TOP_PORT_BALANCE=$(TOP_PORT_BALANCE) TOP_PORT_SKEW_BOUND=$(TOP_PORT_SKEW_BOUND) TOP_SCAN_IN_HOLD_EXTRA=$(TOP_SCAN_IN_HOLD_EXTRA),$(TOP_DIR)/post_repair.tcl)

$(TOP_BUILD)/post_route.odb: $(TOP_BUILD)/post_repair.odb $(TOP_DIR)/post_route.tcl $(TOP_DIR)/detour_buffers.tcl \
    $(TOP_DIR)/relay_wires.tcl
	$(call top_stage,post_route,TOP_POST_ROUTE_LIMIT=$(TOP_POST_ROUTE_LIMIT) TOP_POST_ROUTE_MEMORY=$(TOP_POST_ROUTE_MEMORY) TOP_DRT_ARGS="$(TOP_DRT_ARGS)" TOP_GRT_CRITICAL=$(TOP_GRT_CRITICAL) TOP_KEEP_RELAY_RATIO=$(TOP_KEEP_RELAY_RATIO),$(TOP_DIR)/post_route.tcl)

$(TOP_BUILD)/post_route.spef: $(TOP_BUILD)/post_route.odb $(TOP_DIR)/extract.tcl
	$(call top_stage,post_route_extract,TOP_DB=$(abspath $(TOP_BUILD))/post_route.odb TOP_SPEF=$(abspath $@),$(TOP_DIR)/extract.tcl)

# Sizing and hold repair on the extracted parasitics of the new routes, then a route of the changed nets among the
# kept wires, which also clears the router's last markers.
# TOP_POST_ECO_INPUT=route takes this repair and the route among kept wires straight from the first routes, without
# the second route of the whole die (run top-r11, whose first route left 3 setup endpoints and the sample input
# registers' hold to mend).
TOP_POST_ECO_INPUT ?= post_route
$(TOP_BUILD)/post_eco.odb: $(TOP_BUILD)/$(TOP_POST_ECO_INPUT).odb $(TOP_BUILD)/$(TOP_POST_ECO_INPUT).spef $(TOP_DIR)/post_eco.tcl
	$(call top_stage,post_eco,POST_ECO_INPUT=$(TOP_POST_ECO_INPUT),$(TOP_DIR)/post_eco.tcl)

$(TOP_BUILD)/post_fix.odb: $(TOP_BUILD)/post_eco.odb $(TOP_DIR)/route_fix.tcl
	$(call top_stage,route_fix,ROUTE_FIX_INPUT=post_eco ROUTE_FIX_OUTPUT=post_fix ROUTE_FIX_MARKERS=$(abspath $(TOP_BUILD))/$(TOP_POST_ECO_INPUT)_drc.rpt,$(TOP_DIR)/route_fix.tcl)

$(TOP_BUILD)/post_fix.spef: $(TOP_BUILD)/post_fix.odb $(TOP_DIR)/extract.tcl
	$(call top_stage,post_fix_extract,TOP_DB=$(abspath $(TOP_BUILD))/post_fix.odb TOP_SPEF=$(abspath $@),$(TOP_DIR)/extract.tcl)

# The markers that the second route leaves are cleared by a route among the kept wires of the nets in them alone,
# with an obstruction over the strap at each marker (route_fix.tcl). With no marker the stage copies the database.
$(TOP_BUILD)/post_route_fix.odb: $(TOP_BUILD)/post_route.odb $(TOP_DIR)/route_fix.tcl
	$(call top_stage,post_route_fix,ROUTE_FIX_INPUT=post_route ROUTE_FIX_OUTPUT=post_route_fix ROUTE_FIX_MARKERS=$(abspath $(TOP_BUILD))/post_route_drc.rpt,$(TOP_DIR)/route_fix.tcl)

$(TOP_BUILD)/post_route_fix.spef: $(TOP_BUILD)/post_route_fix.odb $(TOP_DIR)/extract.tcl
	$(call top_stage,post_route_fix_extract,TOP_DB=$(abspath $(TOP_BUILD))/post_route_fix.odb TOP_SPEF=$(abspath $@),$(TOP_DIR)/extract.tcl)

# Vt swaps alone on the extracted parasitics, which need no new wire. By default the trim takes the die as routed
# again with its last markers cleared (post_route_fix), without the last sizing and its route among kept wires
# (post_fix): that route's first marker pass had not ended after 110 minutes on run top-r9, and on top-r11 its
# second pass was at 60% after 66 minutes (5,699 markers). TOP_TRIM_INPUT=post_fix takes the route among kept
# wires, TOP_TRIM_INPUT=post_route the second route as it ends, TOP_TRIM_INPUT=route the first route.
TOP_TRIM_INPUT ?= post_route_fix
$(TOP_BUILD)/trim.odb: $(TOP_BUILD)/$(TOP_TRIM_INPUT).odb $(TOP_BUILD)/$(TOP_TRIM_INPUT).spef $(TOP_DIR)/trim.tcl \
    $(TOP_DIR)/session.tcl $(AEQ_ROOT)/flow/common/trim_apply.tcl $(AEQ_ROOT)/flow/common/hold_swaps.tcl \
    $(AEQ_ROOT)/flow/common/skew_swaps.tcl $(AEQ_ROOT)/flow/common/slvt_swaps.tcl
	$(call top_stage,trim,TOP_TRIM_INPUT=$(TOP_TRIM_INPUT),$(TOP_DIR)/trim.tcl)
	$(call top_stage,trim_apply,TRIM_INPUT=$(abspath $(TOP_BUILD))/$(TOP_TRIM_INPUT).odb TRIM_SWAPS=$(abspath $(TOP_BUILD))/trim_swaps.txt TRIM_OUTPUT=$(abspath $@),$(AEQ_ROOT)/flow/common/trim_apply.tcl)

# CLOSURE ECO
# The last setup and hold misses of the trimmed top are mended on its routed database by sizing and hold buffers on
# the extracted parasitics (close.tcl), the changed nets are routed among the kept wires together with the nets in
# the last route's markers (route_fix.tcl, whose markers for the default trim input are in route_fix_drc.rpt), and
# the Vt trim runs again on the new parasitics. TOP_CLOSE=0 leaves the stage out. TOP_CLOSE_SLEW, when not 0, also
# lists the nets over that slew (close_nets.tcl) and puts repeaters on their detoured routes: on top-r16's routes
# (run top-r17) that route among kept wires had 8,495 markers after its first pass, mostly shorts on M4 and M6 in
# the channels, and its second pass had done a tenth in five minutes, so it was stopped; it stays off by default.
TOP_CLOSE ?= 1
TOP_CLOSE_SLEW ?= 0
TOP_CLOSE_SETUP_MARGIN ?= 10
TOP_CLOSE_HOLD_MARGIN ?= 4
TOP_CLOSE_ITERATIONS ?= 500
TOP_CLOSE_ENV = TOP_CLOSE_INPUT=trim TOP_CLOSE_SPEF=$(abspath $(TOP_BUILD))/$(TOP_TRIM_INPUT).spef \
  TOP_CLOSE_SLEW=$(TOP_CLOSE_SLEW) TOP_CLOSE_SETUP_MARGIN=$(TOP_CLOSE_SETUP_MARGIN) TOP_CLOSE_HOLD_MARGIN=$(TOP_CLOSE_HOLD_MARGIN) \
  TOP_CLOSE_ITERATIONS=$(TOP_CLOSE_ITERATIONS)
$(TOP_BUILD)/close.odb: $(TOP_BUILD)/trim.odb $(TOP_BUILD)/$(TOP_TRIM_INPUT).spef $(TOP_DIR)/close_nets.tcl \
    $(TOP_DIR)/close.tcl $(TOP_DIR)/detour_buffers.tcl $(AEQ_ROOT)/flow/common/spef_drop_nets.py
	$(call top_stage,close_nets,$(TOP_CLOSE_ENV),$(TOP_DIR)/close_nets.tcl)
	$(call top_stage,close,$(TOP_CLOSE_ENV),$(TOP_DIR)/close.tcl)

$(TOP_BUILD)/close_fix.odb: $(TOP_BUILD)/close.odb $(TOP_DIR)/route_fix.tcl
	$(call top_stage,close_fix,ROUTE_FIX_INPUT=close ROUTE_FIX_OUTPUT=close_fix ROUTE_FIX_MARKERS=$(abspath $(TOP_BUILD))/route_fix_drc.rpt ROUTE_FIX_DRC=close_fix_drc.rpt,$(TOP_DIR)/route_fix.tcl)

$(TOP_BUILD)/close_fix.spef: $(TOP_BUILD)/close_fix.odb $(TOP_DIR)/extract.tcl
	$(call top_stage,close_fix_extract,TOP_DB=$(abspath $(TOP_BUILD))/close_fix.odb TOP_SPEF=$(abspath $@),$(TOP_DIR)/extract.tcl)

$(TOP_BUILD)/close_trim.odb: $(TOP_BUILD)/close_fix.odb $(TOP_BUILD)/close_fix.spef $(TOP_DIR)/trim.tcl
	$(call top_stage,close_trim,TOP_TRIM_INPUT=close_fix TOP_TRIM_TAG=close_trim,$(TOP_DIR)/trim.tcl)
	$(call top_stage,close_trim_apply,TRIM_INPUT=$(abspath $(TOP_BUILD))/close_fix.odb TRIM_SWAPS=$(abspath $(TOP_BUILD))/close_trim_swaps.txt TRIM_OUTPUT=$(abspath $@),$(AEQ_ROOT)/flow/common/trim_apply.tcl)

# USEFUL SKEW
# The delay chains' clocks are shifted by Vt swaps on their stages, as planned over every pair of chains, and the
# hold endpoints that this brings near hold get data path cells one Vt slower (skew.tcl, flow/common/skew_stage.tcl).
# Nothing is routed again, so the trim's parasitics stay true. The stage reads SS, TT and FF, since hold at TT moves
# with the shifts too. In run top-r19 the trim's one-move search had stopped at -48.8 ps on the tap update.
TOP_SKEW_INPUT ?= $(if $(filter 1,$(TOP_CLOSE)),close_trim,trim)
TOP_SKEW_SPEF ?= $(if $(filter 1,$(TOP_CLOSE)),close_fix,$(TOP_TRIM_INPUT))
$(TOP_BUILD)/skew.odb: $(TOP_BUILD)/$(TOP_SKEW_INPUT).odb $(TOP_BUILD)/$(TOP_SKEW_SPEF).spef $(TOP_DIR)/skew.tcl \
    $(AEQ_ROOT)/flow/common/skew_stage.tcl $(AEQ_ROOT)/flow/common/skew_plan.tcl \
    $(AEQ_ROOT)/flow/common/skew_swaps.tcl $(AEQ_ROOT)/flow/common/hold_swaps.tcl $(AEQ_ROOT)/flow/common/trim_apply.tcl \
    $(AEQ_ROOT)/flow/common/setup_swaps.tcl $(AEQ_ROOT)/flow/common/slvt_swaps.tcl
	$(call top_stage,skew,ASAP7_CORNERS="SS TT FF" TOP_SKEW_INPUT=$(TOP_SKEW_INPUT) TOP_SKEW_SPEF=$(abspath $(TOP_BUILD))/$(TOP_SKEW_SPEF).spef,$(TOP_DIR)/skew.tcl)
	$(call top_stage,skew_apply,TRIM_INPUT=$(abspath $(TOP_BUILD))/$(TOP_SKEW_INPUT).odb TRIM_SWAPS=$(abspath $(TOP_BUILD))/skew_swaps.txt TRIM_OUTPUT=$(abspath $@),$(AEQ_ROOT)/flow/common/trim_apply.tcl)

# The final stage starts from the skew stage, which follows the closure ECO's trimmed database, or with TOP_CLOSE=0
# the trimmed one. TOP_FINAL_INPUT=trim leaves the skew stage out (TOP_FINAL_INPUT=route takes the first routes).
TOP_FINAL_INPUT ?= skew
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/$(TOP_FINAL_INPUT).odb $(TOP_DIR)/final.tcl
	$(call top_stage,final,TOP_FINAL_INPUT=$(TOP_FINAL_INPUT),$(TOP_DIR)/final.tcl)

# FINAL VIEWS FROM THE GLOBAL ROUTES
# While the detailed router cannot finish, 6_final is written from the global routes, so that sign-off and the own
# checks judge everything else. Its parasitics are the global-route estimate and its GDS has no signal wires.
top-final-unrouted: $(TOP_BUILD)/grt.odb $(TOP_DIR)/final_unrouted.tcl $(TOP_DIR)/names.tcl
	$(call top_stage,final_unrouted,,$(TOP_DIR)/final_unrouted.tcl)

# GDS
# The routed DEF is streamed with the cells' GDS and the routed tile's GDS. The KLayout technology file is made
# from the platform's template and the LEFs that the layout was made with. The platform ships no layout for the
# fakeram, so its cell stays empty inside the tile.
TOP_TILE_GDS ?= $(TILE_BUILD)/6_final.gds
TOP_VT_TAGS = $(subst VT,,$(ASAP7_PLACE_VT))
TOP_GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_TILE_VIEWS)/aeq_tile.lef
TOP_GDS_CELLS = $(foreach vt,$(TOP_VT_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_TILE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(abspath $(TOP_BUILD))
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "%e s elapsed, %M kB peak" -o logs/gds.time \
	  klayout -zz -rd design_name=aeq -rd in_def=6_final.def -rd in_files="$(TOP_GDS_CELLS) $(abspath $(TOP_TILE_GDS))" \
	  -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || (tail -n 40 logs/gds.log; exit 1)

# REGRID
# Carries a routed database (TOP_REGRID_DB) over to the current pdn_grid.tcl, where the grid changed only on M8 and
# M9, which the placer and the routers never see. The stage stops unless M1 to M7 and V0 to V6 come back unchanged,
# or unless TOP_REGRID_REROUTE=1 says that the database goes to the post-route stage, which routes every net again.
TOP_REGRID_DB ?= $(TOP_BUILD)/route.odb
TOP_REGRID_OUT ?= $(TOP_BUILD)/route_regrid.odb
TOP_REGRID_REROUTE ?= 0
top-regrid:
	$(call top_stage,regrid,REGRID_DB=$(abspath $(TOP_REGRID_DB)) REGRID_OUT=$(abspath $(TOP_REGRID_OUT)) REGRID_REROUTE=$(TOP_REGRID_REROUTE),$(TOP_DIR)/regrid.tcl)

# BUMPS
# The bump array for sign-off's drop check, as [power] sources for signoff/aeq.toml.
top-bumps: $(TOP_BUILD)/pdn.odb $(TOP_DIR)/bumps.tcl
	cd $(AEQ_ROOT) && BUMP_DB=$(abspath $(TOP_BUILD))/pdn.odb BUMP_TOML=$(abspath $(TOP_BUILD))/bumps.toml \
	  openroad -no_init -no_splash -exit $(TOP_DIR)/bumps.tcl

# FINAL REPORT
$(TOP_BUILD)/final_report_func.txt: $(TOP_BUILD)/6_final.odb $(TOP_DIR)/final_report.tcl
	$(call top_stage,final_report_func,TOP_MODE=func QT_QPA_PLATFORM=offscreen,$(TOP_DIR)/final_report.tcl)

$(TOP_BUILD)/final_report_shift.txt: $(TOP_BUILD)/6_final.odb $(TOP_DIR)/final_report.tcl
	$(call top_stage,final_report_shift,TOP_MODE=shift,$(TOP_DIR)/final_report.tcl)

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place_repair.odb
top-scan: $(TOP_BUILD)/scan.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-post-route: $(TOP_BUILD)/post_route.odb

top-close: $(TOP_BUILD)/close_trim.odb

top-trim: $(TOP_BUILD)/trim.odb
top-budget: $(TOP_BUILD)/track_budget.txt
top-gds: $(TOP_BUILD)/6_final.gds
top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/final_report_func.txt $(TOP_BUILD)/final_report_shift.txt
	cat $(TOP_BUILD)/final_report_func.txt $(TOP_BUILD)/final_report_shift.txt

# REPORTS
top-report: $(TOP_BUILD)/place_repair.odb $(TOP_DIR)/report.tcl
	$(call top_stage,report,QT_QPA_PLATFORM=offscreen,$(TOP_DIR)/report.tcl)
	cat $(TOP_BUILD)/report.txt

top-clean:
	rm -rf $(TOP_BUILD)

# ANALYSIS
# Worst setup paths and detoured nets of a globally routed top (scripts/analysis/grt_paths.tcl).
GRT_DB ?= $(TOP_BUILD)/grt.odb
top-grt-paths:
	$(call top_stage,grt_paths,GRT_DB=$(abspath $(GRT_DB)),$(AEQ_ROOT)/scripts/analysis/grt_paths.tcl)
# Setup and hold of a routed top on its extracted parasitics (scripts/analysis/routed_timing.tcl).
ROUTED_DB ?= $(TOP_BUILD)/route.odb
ROUTED_SPEF ?= $(TOP_BUILD)/route.spef
top-routed-timing:
	$(call top_stage,routed_timing,ROUTED_DB=$(abspath $(ROUTED_DB)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF)),$(AEQ_ROOT)/scripts/analysis/routed_timing.tcl)
