# AEQ_TILE FLOW
# Run from the repository root. Synthesis is ORFS; floorplan, power grid, scan and placement are our own stages.
AEQ_ROOT ?= $(CURDIR)
TILE_BUILD ?= build/aeq_tile
TILE_RTL ?= $(sort $(wildcard $(AEQ_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(AEQ_ROOT)/rtl/tile/*.sv))

include $(AEQ_ROOT)/flow/common/asap7.mk

TILE_DIR = $(AEQ_ROOT)/flow/aeq_tile
TILE_ORFS_HOME = $(abspath $(TILE_BUILD))/orfs
TILE_ORFS_RESULTS = $(TILE_ORFS_HOME)/results/asap7/aeq_tile/base
TILE_ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_DIR)/config.mk \
  WORK_HOME=$(TILE_ORFS_HOME) \
  AEQ_ROOT=$(AEQ_ROOT) \
  TILE_RTL="$(TILE_RTL)" \
  DONT_USE_CELLS="$(ASAP7_SYNTH_DONT_USE)"

# A stage runs in its own OpenROAD session, logs to build/aeq_tile/logs and records its wall time.
define tile_stage
	mkdir -p $(TILE_BUILD)/logs
	cd $(AEQ_ROOT) && AEQ_ROOT=$(AEQ_ROOT) TILE_BUILD=$(abspath $(TILE_BUILD)) $(2) \
	  /usr/bin/time -f "%e s elapsed, %M kB peak" -o $(TILE_BUILD)/logs/$(1).time \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(3) > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -n 40 $(TILE_BUILD)/logs/$(1).log; exit 1)
endef

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-place tile-cts tile-grt tile-route tile-final tile-final-report tile-report tile-check tile-ci tile-clean

# SYNTHESIS
$(TILE_BUILD)/synth.v: $(TILE_RTL) $(AEQ_ROOT)/constraints/aeq_tile_func.sdc $(TILE_DIR)/config.mk \
    $(AEQ_ROOT)/flow/common/asap7.mk
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_ORFS) clean_synth
	/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(TILE_BUILD)/logs/synth.time $(TILE_ORFS) synth
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TILE_ORFS_HOME)/reports/asap7/aeq_tile/base/synth_stat.txt $(TILE_BUILD)/synth_stat.txt

tile-synth: $(TILE_BUILD)/synth.v

# OWN STAGES
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/synth.v $(TILE_DIR)/floorplan.tcl $(TILE_DIR)/scan_swap.tcl \
    $(TILE_DIR)/tile_outline.tcl $(AEQ_ROOT)/flow/common/asap7.tcl \
    $(AEQ_ROOT)/flow/common/asap7_design.tcl
	$(call tile_stage,floorplan,,$(TILE_DIR)/floorplan.tcl)

$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/floorplan.odb $(TILE_DIR)/pdn.tcl
	$(call tile_stage,pdn,,$(TILE_DIR)/pdn.tcl)

$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/pdn.odb $(TILE_DIR)/global_place.tcl $(TILE_DIR)/scan_stitch.tcl
	$(call tile_stage,global_place,,$(TILE_DIR)/global_place.tcl)

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/global_place.odb $(TILE_DIR)/place.tcl
	$(call tile_stage,place,,$(TILE_DIR)/place.tcl)

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/place.odb $(TILE_DIR)/cts.tcl $(TILE_DIR)/slack.tcl \
    $(AEQ_ROOT)/constraints/aeq_tile_func.sdc
	$(call tile_stage,cts,,$(TILE_DIR)/cts.tcl)

$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/cts.odb $(TILE_DIR)/grt.tcl
	$(call tile_stage,grt,,$(TILE_DIR)/grt.tcl)

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/grt.odb $(TILE_DIR)/route.tcl
	$(call tile_stage,route,,$(TILE_DIR)/route.tcl)

$(TILE_BUILD)/route_repair.odb: $(TILE_BUILD)/route.odb $(TILE_DIR)/route_repair.tcl
	$(call tile_stage,route_repair,,$(TILE_DIR)/route_repair.tcl)

$(TILE_BUILD)/route_repair.spef: $(TILE_BUILD)/route_repair.odb $(TILE_DIR)/extract.tcl
	$(call tile_stage,route_repair_extract,TILE_DB=$(abspath $(TILE_BUILD))/route_repair.odb TILE_SPEF=$(abspath $@),$(TILE_DIR)/extract.tcl)

$(TILE_BUILD)/post_route.odb: $(TILE_BUILD)/route_repair.odb $(TILE_BUILD)/route_repair.spef $(TILE_DIR)/post_route.tcl
	$(call tile_stage,post_route,,$(TILE_DIR)/post_route.tcl)

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/post_route.odb $(TILE_DIR)/final.tcl
	$(call tile_stage,final,,$(TILE_DIR)/final.tcl)

# GDS
# ORFS's KLayout merge finds the cell LEFs relative to the DEF's folder, so the DEF goes into its results first.
# Repair may have used any of the three Vts, so all three cell libraries are merged.
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb
	mkdir -p $(TILE_ORFS_RESULTS) $(TILE_ORFS_HOME)/logs/asap7/aeq_tile/base
	cp $(TILE_BUILD)/6_final.def $(TILE_ORFS_RESULTS)/6_final.def
	rm -f $(TILE_ORFS_RESULTS)/6_1_merged.gds
	/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(TILE_BUILD)/logs/gds.time \
	  $(TILE_ORFS) ASAP7_USE_VT="$(ASAP7_PLACE_VT)" do-gds > $(TILE_BUILD)/logs/gds.log 2>&1
	cp $(TILE_ORFS_RESULTS)/6_final.gds $@

tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-pdn: $(TILE_BUILD)/pdn.odb
tile-global-place: $(TILE_BUILD)/global_place.odb
tile-place: $(TILE_BUILD)/place.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-grt: $(TILE_BUILD)/grt.odb
tile-route: $(TILE_BUILD)/route.odb
tile-final: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds

# REPORTS AND CHECKS
tile-report: $(TILE_BUILD)/place.odb
	$(call tile_stage,report,,$(TILE_DIR)/report.tcl)
	$(PYTHON_EXE) $(TILE_DIR)/image.py $(TILE_BUILD)/place.def $(TILE_BUILD)/place.png
	head -n 12 $(TILE_BUILD)/report.txt

tile-final-report: $(TILE_BUILD)/6_final.odb
	$(call tile_stage,final_report_func,TILE_MODE=func,$(TILE_DIR)/final_report.tcl)
	$(call tile_stage,final_report_shift,TILE_MODE=shift,$(TILE_DIR)/final_report.tcl)
	$(PYTHON_EXE) $(TILE_DIR)/image.py $(TILE_BUILD)/6_final.def $(TILE_BUILD)/final.png
	cat $(TILE_BUILD)/final_report_func.txt $(TILE_BUILD)/final_report_shift.txt

tile-check: $(TILE_BUILD)/place.odb
	$(call tile_stage,check_floorplan,TILE_DB=$(abspath $(TILE_BUILD))/place.odb,$(AEQ_ROOT)/scripts/check_floorplan.tcl)

# Synthesis, floorplan, grid and global placement, with the checks that stop a landing.
tile-ci: $(TILE_BUILD)/global_place.odb
	$(call tile_stage,ci_shift,TILE_MODE=shift,$(TILE_DIR)/ci_checks.tcl)
	$(call tile_stage,ci_func,TILE_MODE=func,$(TILE_DIR)/ci_checks.tcl)
	$(call tile_stage,check_floorplan,TILE_DB=$(abspath $(TILE_BUILD))/ci_legalized.odb,$(AEQ_ROOT)/scripts/check_floorplan.tcl)

tile-clean:
	rm -rf $(TILE_BUILD)
