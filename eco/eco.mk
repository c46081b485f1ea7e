# KIT UPDATE ECO
# Included by the main Makefile after the flow fragments. The kit is built from the installed one, then each level's
# frozen database is taken through the ECO stages into a build folder of its own.
KIT_UPDATE_DIR ?= build/kit_update
TILE_ECO_BUILD ?= build/aeq_tile_eco
TILE_ECO_START ?= $(TILE_BUILD)/6_final.odb
TILE_ECO_FROZEN_DEF ?= $(basename $(TILE_ECO_START)).def
TOP_ECO_BUILD ?= build/aeq_eco
TOP_ECO_START ?= $(TOP_BUILD)/6_final.odb
TOP_ECO_FROZEN_DEF ?= $(basename $(TOP_ECO_START)).def
TILE_ECO_VIEWS = $(abspath $(TILE_ECO_BUILD))/views
ECO_THREADS ?= $(NUM_CORES)
ECO_DIR = $(AEQ_ROOT)/eco
ECO_KIT_FILES = $(KIT_UPDATE_DIR)/summary.json $(ECO_DIR)/eco_kit.tcl $(ECO_DIR)/eco_level.tcl
ECO_VT_TAGS = $(subst VT,,$(ASAP7_PLACE_VT))
ECO_CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ECO_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_GDS = $(foreach vt,$(ECO_VT_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: kit-update kit-update-check kit-update-check-selftest tile-eco tile-eco-report tile-eco-check \
  tile-eco-check-selftest tile-eco-views top-eco top-eco-report top-eco-frozen-report top-eco-check top-eco-dry-run

# One ECO stage in its own OpenROAD session: build folder, stage, environment, script.
define eco_stage
	mkdir -p $(1)/logs
	cd $(AEQ_ROOT) && AEQ_ROOT=$(AEQ_ROOT) KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) ECO_BUILD=$(abspath $(1)) $(3) \
	  /usr/bin/time -f "%e s elapsed, %M kB peak" -o $(1)/logs/$(2).time \
	  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) $(4) > $(1)/logs/$(2).log 2>&1 \
	  || (tail -n 40 $(1)/logs/$(2).log; exit 1)
endef

# GDS from the final DEF and the cells' GDS, with a KLayout technology file made from the LEFs of the layout.
# The platform ships no layout for the fakeram, so its cell stays empty.
define eco_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(abspath $(1))
	cd $(1) && GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "%e s elapsed, %M kB peak" -o logs/gds.time \
	  klayout -zz -rd design_name=$(2) -rd in_def=6_final.def -rd in_files="$(4)" \
	  -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || (tail -n 40 logs/gds.log; exit 1)
endef

# UPDATED KIT
$(KIT_UPDATE_DIR)/summary.json: $(ECO_DIR)/kit_update.py
	mkdir -p $(KIT_UPDATE_DIR)
	python3 $(ECO_DIR)/kit_update.py --out $(KIT_UPDATE_DIR) --dont-use "$(ASAP7_DONT_USE)" > $(KIT_UPDATE_DIR)/kit_update.log \
	  || (cat $(KIT_UPDATE_DIR)/kit_update.log; exit 1)
	head -n 5 $(KIT_UPDATE_DIR)/kit_update.log

# Liberty of the banned cells alone, marked dont_use, which sign-off of the ECO levels reads for the frozen
# synthesized netlist.
$(KIT_UPDATE_DIR)/banned.stamp: $(KIT_UPDATE_DIR)/summary.json $(ECO_DIR)/banned_lib.py
	python3 $(ECO_DIR)/banned_lib.py --kit $(KIT_UPDATE_DIR)
	touch $@

kit-update: $(KIT_UPDATE_DIR)/summary.json $(KIT_UPDATE_DIR)/banned.stamp

kit-update-check: $(KIT_UPDATE_DIR)/summary.json
	python3 $(ECO_DIR)/check_kit_update.py --kit $(KIT_UPDATE_DIR)

# The check must fail on each of three faulty kit copies: one layer RC figure and one row of the extraction rules
# scaled wrongly, and one banned cell left in a Liberty file.
kit-update-check-selftest: $(KIT_UPDATE_DIR)/summary.json
	python3 $(ECO_DIR)/check_kit_update.py --kit $(KIT_UPDATE_DIR) --selftest $(KIT_UPDATE_DIR)/selftest

# TILE ECO
$(TILE_ECO_BUILD)/swap.odb: $(TILE_ECO_START) $(ECO_KIT_FILES) $(ECO_DIR)/swap.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),swap,ECO_LEVEL=tile ECO_START=$(abspath $(TILE_ECO_START)),$(ECO_DIR)/swap.tcl)

$(TILE_ECO_BUILD)/route.odb: $(TILE_ECO_BUILD)/swap.odb $(ECO_DIR)/route.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),route,ECO_LEVEL=tile,$(ECO_DIR)/route.tcl)

# Extraction runs in a session of its own, because it drops the router's patches from the database it reads.
$(TILE_ECO_BUILD)/route.spef: $(TILE_ECO_BUILD)/route.odb $(ECO_DIR)/extract.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),route_extract,ECO_LEVEL=tile ECO_DB=$(abspath $<) ECO_SPEF=$(abspath $@),$(ECO_DIR)/extract.tcl)

# Two rounds of repair on extracted parasitics, each followed by routing of the changed nets.
$(TILE_ECO_BUILD)/post_route.odb: $(TILE_ECO_BUILD)/route.odb $(TILE_ECO_BUILD)/route.spef $(ECO_DIR)/post_route.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),post_route,ECO_LEVEL=tile ECO_ROUTE_INPUT=route ECO_ROUTE_OUTPUT=post_route,$(ECO_DIR)/post_route.tcl)

$(TILE_ECO_BUILD)/post_route.spef: $(TILE_ECO_BUILD)/post_route.odb $(ECO_DIR)/extract.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),post_route_extract,ECO_LEVEL=tile ECO_DB=$(abspath $<) ECO_SPEF=$(abspath $@),$(ECO_DIR)/extract.tcl)

$(TILE_ECO_BUILD)/post_route_2.odb: $(TILE_ECO_BUILD)/post_route.odb $(TILE_ECO_BUILD)/post_route.spef $(ECO_DIR)/post_route.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),post_route_2,ECO_LEVEL=tile ECO_ROUTE_INPUT=post_route ECO_ROUTE_OUTPUT=post_route_2,$(ECO_DIR)/post_route.tcl)

$(TILE_ECO_BUILD)/post_route_2.spef: $(TILE_ECO_BUILD)/post_route_2.odb $(ECO_DIR)/extract.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),post_route_2_extract,ECO_LEVEL=tile ECO_DB=$(abspath $<) ECO_SPEF=$(abspath $@),$(ECO_DIR)/extract.tcl)

# Vt swaps alone on the extracted parasitics, which need no new wire.
$(TILE_ECO_BUILD)/trim.odb: $(TILE_ECO_BUILD)/post_route_2.odb $(TILE_ECO_BUILD)/post_route_2.spef $(ECO_DIR)/trim.tcl \
    $(AEQ_ROOT)/flow/common/trim_apply.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),trim,ECO_LEVEL=tile ECO_TRIM_INPUT=post_route_2,$(ECO_DIR)/trim.tcl)
	$(call eco_stage,$(TILE_ECO_BUILD),trim_apply,TRIM_INPUT=$(abspath $(TILE_ECO_BUILD))/post_route_2.odb TRIM_SWAPS=$(abspath $(TILE_ECO_BUILD))/trim_swaps.txt TRIM_OUTPUT=$(abspath $@),$(AEQ_ROOT)/flow/common/trim_apply.tcl)

TILE_ECO_FINAL_INPUT ?= trim
$(TILE_ECO_BUILD)/6_final.odb: $(TILE_ECO_BUILD)/$(TILE_ECO_FINAL_INPUT).odb $(ECO_DIR)/final.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),final,ECO_LEVEL=tile ECO_FINAL_INPUT=$(TILE_ECO_FINAL_INPUT),$(ECO_DIR)/final.tcl)

$(TILE_ECO_BUILD)/6_final.gds: $(TILE_ECO_BUILD)/6_final.odb
	$(call eco_gds,$(TILE_ECO_BUILD),aeq_tile,$(ECO_CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef,$(ECO_CELL_GDS))

# Timing views for the top, one corner a session.
$(TILE_ECO_VIEWS)/aeq_tile_%.lib: $(TILE_ECO_BUILD)/6_final.odb $(ECO_DIR)/tile_views.tcl
	$(call eco_stage,$(TILE_ECO_BUILD),views_$*,ECO_LEVEL=tile VIEW_CORNER=$* VIEWS_DIR=$(TILE_ECO_VIEWS),$(ECO_DIR)/tile_views.tcl)

tile-eco-views: $(TILE_ECO_VIEWS)/aeq_tile_SS.lib $(TILE_ECO_VIEWS)/aeq_tile_TT.lib $(TILE_ECO_VIEWS)/aeq_tile_FF.lib

tile-eco: $(TILE_ECO_BUILD)/6_final.odb $(TILE_ECO_BUILD)/6_final.gds

# Timing of the frozen tile with the installed kit and with the release's extraction rules, then of the ECO tile.
tile-eco-report: $(TILE_ECO_BUILD)/6_final.odb
	$(call eco_stage,$(TILE_ECO_BUILD),report_frozen,ECO_LEVEL=tile ECO_KIT=installed ECO_DB=$(abspath $(TILE_ECO_START)) ECO_MODE=func REPORT_FILE=$(abspath $(TILE_ECO_BUILD))/report_frozen.txt,$(ECO_DIR)/report.tcl)
	$(call eco_stage,$(TILE_ECO_BUILD),report_frozen_rc,ECO_LEVEL=tile ECO_KIT=installed ECO_RULES=$(abspath $(KIT_UPDATE_DIR))/rcx_patterns.rules ECO_DB=$(abspath $(TILE_ECO_START)) ECO_MODE=func REPORT_FILE=$(abspath $(TILE_ECO_BUILD))/report_frozen_rc.txt,$(ECO_DIR)/report.tcl)
	$(call eco_stage,$(TILE_ECO_BUILD),report_func,ECO_LEVEL=tile ECO_DB=$(abspath $(TILE_ECO_BUILD))/6_final.odb ECO_SPEF=$(abspath $(TILE_ECO_BUILD))/6_final.spef ECO_MODE=func REPORT_FILE=$(abspath $(TILE_ECO_BUILD))/report_func.txt,$(ECO_DIR)/report.tcl)
	$(call eco_stage,$(TILE_ECO_BUILD),report_shift,ECO_LEVEL=tile ECO_DB=$(abspath $(TILE_ECO_BUILD))/6_final.odb ECO_SPEF=$(abspath $(TILE_ECO_BUILD))/6_final.spef ECO_MODE=shift REPORT_FILE=$(abspath $(TILE_ECO_BUILD))/report_shift.txt,$(ECO_DIR)/report.tcl)
	cat $(TILE_ECO_BUILD)/report_frozen.txt $(TILE_ECO_BUILD)/report_frozen_rc.txt $(TILE_ECO_BUILD)/report_func.txt \
	  $(TILE_ECO_BUILD)/report_shift.txt

tile-eco-check: $(TILE_ECO_BUILD)/6_final.odb
	python3 $(ECO_DIR)/check_eco.py --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --frozen-def $(TILE_ECO_FROZEN_DEF) --final-def $(TILE_ECO_BUILD)/6_final.def \
	  --frozen-netlist $(basename $(TILE_ECO_START)).v --netlist $(TILE_ECO_BUILD)/6_final.v

# The check must fail on the frozen netlist, which still holds banned cells, and on a DEF with an SRAM moved.
tile-eco-check-selftest: $(TILE_ECO_BUILD)/6_final.odb
	python3 $(ECO_DIR)/check_eco.py --selftest --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --frozen-def $(TILE_ECO_FROZEN_DEF) --final-def $(TILE_ECO_BUILD)/6_final.def \
	  --frozen-netlist $(basename $(TILE_ECO_START)).v --netlist $(TILE_ECO_BUILD)/6_final.v

# TOP ECO
# The top reads the tile's ECO views; its database keeps the tile's abstract, which the ECO leaves unchanged.
TOP_ECO_ENV = ECO_LEVEL=top ECO_TILE_VIEWS=$(TILE_ECO_VIEWS)

$(TOP_ECO_BUILD)/swap.odb: $(TOP_ECO_START) $(ECO_KIT_FILES) $(ECO_DIR)/swap.tcl $(TILE_ECO_VIEWS)/aeq_tile_SS.lib \
    $(TILE_ECO_VIEWS)/aeq_tile_FF.lib
	$(call eco_stage,$(TOP_ECO_BUILD),swap,$(TOP_ECO_ENV) ECO_START=$(abspath $(TOP_ECO_START)),$(ECO_DIR)/swap.tcl)

# The frozen top's second route's markers name the relay nets whose wires the ECO route does not keep.
$(TOP_ECO_BUILD)/route.odb: $(TOP_ECO_BUILD)/swap.odb $(ECO_DIR)/route.tcl $(AEQ_ROOT)/flow/aeq/relay_wires.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),route,$(TOP_ECO_ENV) ECO_START_MARKERS=$(dir $(abspath $(TOP_ECO_START)))post_route_drc.rpt,$(ECO_DIR)/route.tcl)

$(TOP_ECO_BUILD)/route.spef: $(TOP_ECO_BUILD)/route.odb $(ECO_DIR)/extract.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),route_extract,$(TOP_ECO_ENV) ECO_DB=$(abspath $<) ECO_SPEF=$(abspath $@),$(ECO_DIR)/extract.tcl)

# One round of repair on extracted parasitics, in a session of its own, then the whole top routed again.
$(TOP_ECO_BUILD)/post_route_repair.odb: $(TOP_ECO_BUILD)/route.odb $(TOP_ECO_BUILD)/route.spef $(ECO_DIR)/post_repair.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),post_repair,$(TOP_ECO_ENV) ECO_ROUTE_INPUT=route ECO_ROUTE_OUTPUT=post_route,$(ECO_DIR)/post_repair.tcl)
$(TOP_ECO_BUILD)/post_route.odb: $(TOP_ECO_BUILD)/post_route_repair.odb $(ECO_DIR)/post_reroute.tcl \
    $(AEQ_ROOT)/flow/aeq/relay_wires.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),post_route,$(TOP_ECO_ENV) ECO_ROUTE_OUTPUT=post_route,$(ECO_DIR)/post_reroute.tcl)
$(TOP_ECO_BUILD)/post_route.spef: $(TOP_ECO_BUILD)/post_route.odb $(ECO_DIR)/extract.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),post_route_extract,$(TOP_ECO_ENV) ECO_DB=$(abspath $<) ECO_SPEF=$(abspath $@),$(ECO_DIR)/extract.tcl)
$(TOP_ECO_BUILD)/trim.odb: $(TOP_ECO_BUILD)/post_route.odb $(TOP_ECO_BUILD)/post_route.spef $(ECO_DIR)/trim.tcl \
    $(AEQ_ROOT)/flow/common/trim_apply.tcl $(AEQ_ROOT)/flow/common/hold_swaps.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),trim,$(TOP_ECO_ENV) ECO_TRIM_INPUT=post_route,$(ECO_DIR)/trim.tcl)
	$(call eco_stage,$(TOP_ECO_BUILD),trim_apply,TRIM_INPUT=$(abspath $(TOP_ECO_BUILD))/post_route.odb TRIM_SWAPS=$(abspath $(TOP_ECO_BUILD))/trim_swaps.txt TRIM_OUTPUT=$(abspath $@),$(AEQ_ROOT)/flow/common/trim_apply.tcl)

# CLOSURE OF THE ECO TOP
# The frozen top's closure stages (flow/aeq/top.mk: close_nets.tcl, close.tcl, route_fix.tcl) on the ECO's trimmed
# top with the updated kit (ECO_LEVEL=top in close_session.tcl): repeaters on the detoured nets over the slew bound,
# sizing and hold repair, a route of the changed nets among the kept wires, extraction with the updated rules and
# the Vt trim again. TOP_ECO_CLOSE=1 puts it in; it is off by default, as the frozen top's closure is (run top-r17).
TOP_ECO_CLOSE ?= 0
TOP_ECO_CLOSE_ENV = $(TOP_ECO_ENV) TOP_CLOSE_INPUT=trim TOP_CLOSE_SPEF=$(abspath $(TOP_ECO_BUILD))/post_route.spef \
  TOP_CLOSE_SLEW=$(TOP_CLOSE_SLEW) TOP_CLOSE_SETUP_MARGIN=$(TOP_CLOSE_SETUP_MARGIN) TOP_CLOSE_HOLD_MARGIN=$(TOP_CLOSE_HOLD_MARGIN) \
  TOP_CLOSE_ITERATIONS=$(TOP_CLOSE_ITERATIONS)
$(TOP_ECO_BUILD)/close.odb: $(TOP_ECO_BUILD)/trim.odb $(TOP_ECO_BUILD)/post_route.spef $(TOP_DIR)/close_nets.tcl \
    $(TOP_DIR)/close.tcl $(TOP_DIR)/close_session.tcl $(TOP_DIR)/detour_buffers.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),close_nets,$(TOP_ECO_CLOSE_ENV),$(TOP_DIR)/close_nets.tcl)
	$(call eco_stage,$(TOP_ECO_BUILD),close,$(TOP_ECO_CLOSE_ENV),$(TOP_DIR)/close.tcl)

$(TOP_ECO_BUILD)/close_fix.odb: $(TOP_ECO_BUILD)/close.odb $(TOP_DIR)/route_fix.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),close_fix,$(TOP_ECO_ENV) ROUTE_FIX_INPUT=close ROUTE_FIX_OUTPUT=close_fix ROUTE_FIX_MARKERS=$(abspath $(TOP_ECO_BUILD))/post_route_drc.rpt ROUTE_FIX_DRC=close_fix_drc.rpt,$(TOP_DIR)/route_fix.tcl)

$(TOP_ECO_BUILD)/close_fix.spef: $(TOP_ECO_BUILD)/close_fix.odb $(ECO_DIR)/extract.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),close_fix_extract,$(TOP_ECO_ENV) ECO_DB=$(abspath $<) ECO_SPEF=$(abspath $@),$(ECO_DIR)/extract.tcl)

$(TOP_ECO_BUILD)/close_trim.odb: $(TOP_ECO_BUILD)/close_fix.odb $(TOP_ECO_BUILD)/close_fix.spef $(ECO_DIR)/trim.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),close_trim,$(TOP_ECO_ENV) ECO_TRIM_INPUT=close_fix ECO_TRIM_TAG=close_trim,$(ECO_DIR)/trim.tcl)
	$(call eco_stage,$(TOP_ECO_BUILD),close_trim_apply,TRIM_INPUT=$(abspath $(TOP_ECO_BUILD))/close_fix.odb TRIM_SWAPS=$(abspath $(TOP_ECO_BUILD))/close_trim_swaps.txt TRIM_OUTPUT=$(abspath $@),$(AEQ_ROOT)/flow/common/trim_apply.tcl)

# USEFUL SKEW, as the frozen top's skew stage (flow/aeq/top.mk), on the ECO top's trimmed database.
TOP_ECO_SKEW_INPUT ?= $(if $(filter 1,$(TOP_ECO_CLOSE)),close_trim,trim)
TOP_ECO_SKEW_SPEF ?= $(if $(filter 1,$(TOP_ECO_CLOSE)),close_fix,post_route)
$(TOP_ECO_BUILD)/skew.odb: $(TOP_ECO_BUILD)/$(TOP_ECO_SKEW_INPUT).odb $(TOP_ECO_BUILD)/$(TOP_ECO_SKEW_SPEF).spef \
    $(ECO_DIR)/skew.tcl $(AEQ_ROOT)/flow/common/skew_stage.tcl $(AEQ_ROOT)/flow/common/skew_plan.tcl \
    $(AEQ_ROOT)/flow/common/skew_swaps.tcl $(AEQ_ROOT)/flow/common/hold_swaps.tcl $(AEQ_ROOT)/flow/common/trim_apply.tcl \
    $(AEQ_ROOT)/flow/common/setup_swaps.tcl $(AEQ_ROOT)/flow/common/slvt_swaps.tcl $(TILE_ECO_VIEWS)/aeq_tile_TT.lib
	$(call eco_stage,$(TOP_ECO_BUILD),skew,$(TOP_ECO_ENV) ASAP7_CORNERS="SS TT FF" ECO_SKEW_INPUT=$(TOP_ECO_SKEW_INPUT) ECO_SKEW_SPEF=$(TOP_ECO_SKEW_SPEF),$(ECO_DIR)/skew.tcl)
	$(call eco_stage,$(TOP_ECO_BUILD),skew_apply,TRIM_INPUT=$(abspath $(TOP_ECO_BUILD))/$(TOP_ECO_SKEW_INPUT).odb TRIM_SWAPS=$(abspath $(TOP_ECO_BUILD))/skew_swaps.txt TRIM_OUTPUT=$(abspath $@),$(AEQ_ROOT)/flow/common/trim_apply.tcl)

# The final stage starts from the skew stage; TOP_ECO_FINAL_INPUT=trim leaves it out.
TOP_ECO_FINAL_INPUT ?= skew
$(TOP_ECO_BUILD)/6_final.odb: $(TOP_ECO_BUILD)/$(TOP_ECO_FINAL_INPUT).odb $(ECO_DIR)/final.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),final,$(TOP_ECO_ENV) ECO_FINAL_INPUT=$(TOP_ECO_FINAL_INPUT),$(ECO_DIR)/final.tcl)

$(TOP_ECO_BUILD)/6_final.gds: $(TOP_ECO_BUILD)/6_final.odb $(TILE_ECO_BUILD)/6_final.gds
	$(call eco_gds,$(TOP_ECO_BUILD),aeq,$(ECO_CELL_LEFS) $(TILE_ECO_VIEWS)/aeq_tile.lef,$(ECO_CELL_GDS) $(abspath $(TILE_ECO_BUILD))/6_final.gds)

top-eco: $(TOP_ECO_BUILD)/6_final.odb $(TOP_ECO_BUILD)/6_final.gds

top-eco-report: $(TOP_ECO_BUILD)/6_final.odb
	$(call eco_stage,$(TOP_ECO_BUILD),report_func,$(TOP_ECO_ENV) ECO_DB=$(abspath $(TOP_ECO_BUILD))/6_final.odb ECO_SPEF=$(abspath $(TOP_ECO_BUILD))/6_final.spef ECO_MODE=func REPORT_FILE=$(abspath $(TOP_ECO_BUILD))/report_func.txt,$(ECO_DIR)/report.tcl)
	$(call eco_stage,$(TOP_ECO_BUILD),report_shift,$(TOP_ECO_ENV) ECO_DB=$(abspath $(TOP_ECO_BUILD))/6_final.odb ECO_SPEF=$(abspath $(TOP_ECO_BUILD))/6_final.spef ECO_MODE=shift REPORT_FILE=$(abspath $(TOP_ECO_BUILD))/report_shift.txt,$(ECO_DIR)/report.tcl)
	cat $(TOP_ECO_BUILD)/report_func.txt $(TOP_ECO_BUILD)/report_shift.txt

# Timing of the frozen top before the ECO: with the installed kit, then with the release's extraction rules, each with
# the frozen tile's views (the tile's own cost of the release is in tile-eco-report).
top-eco-frozen-report: $(TOP_ECO_START)
	$(call eco_stage,$(TOP_ECO_BUILD),report_frozen,ECO_LEVEL=top ECO_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) ECO_KIT=installed ECO_DB=$(abspath $(TOP_ECO_START)) ECO_MODE=func REPORT_FILE=$(abspath $(TOP_ECO_BUILD))/report_frozen.txt,$(ECO_DIR)/report.tcl)
	$(call eco_stage,$(TOP_ECO_BUILD),report_frozen_rc,ECO_LEVEL=top ECO_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) ECO_KIT=installed ECO_RULES=$(abspath $(KIT_UPDATE_DIR))/rcx_patterns.rules ECO_DB=$(abspath $(TOP_ECO_START)) ECO_MODE=func REPORT_FILE=$(abspath $(TOP_ECO_BUILD))/report_frozen_rc.txt,$(ECO_DIR)/report.tcl)
	cat $(TOP_ECO_BUILD)/report_frozen.txt $(TOP_ECO_BUILD)/report_frozen_rc.txt

top-eco-check: $(TOP_ECO_BUILD)/6_final.odb
	python3 $(ECO_DIR)/check_eco.py --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --frozen-def $(TOP_ECO_FROZEN_DEF) --final-def $(TOP_ECO_BUILD)/6_final.def \
	  --frozen-netlist $(basename $(TOP_ECO_START)).v --netlist $(TOP_ECO_BUILD)/6_final.v

# Replacement and legalization alone, without repair or routing, for a top database that the ECO will not sign
# off (an older floorplan).
top-eco-dry-run: $(ECO_KIT_FILES) $(ECO_DIR)/swap.tcl
	$(call eco_stage,$(TOP_ECO_BUILD),swap_dry_run,$(TOP_ECO_ENV) ECO_DRY_RUN=1 ECO_START=$(abspath $(TOP_ECO_START)),$(ECO_DIR)/swap.tcl)
