# OWN CHECKS
# The targets are phony and have no file prerequisites, so that they never start a flow stage. Each script checks
# its own inputs instead and fails when one is missing.
AEQ_ROOT ?= $(CURDIR)
CHECKS_BUILD ?= build/checks
CHECKS_DIR = $(AEQ_ROOT)/scripts/checks
CHECK_THREADS ?= 2

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Inputs
CHECK_TILE_DB ?= build/aeq_tile/6_final.odb
CHECK_TOP_DB ?= build/aeq/6_final.odb
CHECK_CHAIN_MAP ?= build/aeq/scan_chains.txt
CHECK_SCAN_LEVELS ?= tile top
CHECK_TILE_VIEW ?= build/aeq_tile/views/aeq_tile_CORNER.lib
# The kit has one set of extraction rules, so one SPEF of each level serves both corners. A path that holds CORNER
# names one file a corner.
CHECK_TILE_SPEF ?= build/aeq_tile/6_final.spef
CHECK_TOP_SPEF ?= build/aeq/6_final.spef

# Simulation models come from the kit's Liberty files, one corner, all three Vts.
CHECK_LIBERTY = $(foreach vt,LVT RVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

OWN_CHECKS = scan-shift reset-x flat-timing metrics clock-groups

.PHONY: own-checks own-checks-eco own-checks-selftest $(addprefix check-,$(OWN_CHECKS)) $(addsuffix -selftest,$(addprefix check-,$(OWN_CHECKS)))

# Every check runs even when an earlier one fails.
own-checks:
	@status=0; for name in $(OWN_CHECKS); do $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory check-$$name || status=1; done; \
	  tail -q -n 1 $(addprefix $(CHECKS_BUILD)/,$(addsuffix .txt,$(OWN_CHECKS))); exit $$status

# The same checks on the kit-update ECO of both levels, timed with the updated kit's Liberty.
own-checks-eco:
	$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory own-checks CHECKS_BUILD=build/checks_eco \
	  CHECK_TILE_DB=build/aeq_tile_eco/6_final.odb CHECK_TOP_DB=build/aeq_eco/6_final.odb \
	  CHECK_TILE_VIEW=build/aeq_tile_eco/views/aeq_tile_CORNER.lib CHECK_TILE_SPEF=build/aeq_tile_eco/6_final.spef \
	  CHECK_TOP_SPEF=build/aeq_eco/6_final.spef CHECK_LIBERTY_DIR=build/kit_update/lib

own-checks-selftest:
	@status=0; for name in $(OWN_CHECKS); do $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory check-$$name-selftest || status=1; done; \
	  tail -q -n 1 $(addprefix $(CHECKS_BUILD)/,$(addsuffix -selftest.txt,$(OWN_CHECKS))); exit $$status

# CLOCK GROUPS
# Insertion and skew of every group of clk loads (each tile pin, each port module, transport registers, each clock
# gate's subtree, the rest of TOP) at SS and FF, each group within the port skew limit.
check-clock-groups:
	@mkdir -p $(CHECKS_BUILD)
	CLOCK_GROUPS_DB=$(CHECK_TOP_DB) CLOCK_GROUPS_SPEF=$(CHECK_TOP_SPEF) CLOCK_GROUPS_SDC=$(AEQ_ROOT)/constraints/aeq_func.sdc \
	  CLOCK_GROUPS_MACRO_LIB=$(CHECK_TILE_VIEW) CLOCK_GROUPS_LIMIT=45.5 CLOCK_GROUPS_OUT=$(CHECKS_BUILD)/clock-groups.txt \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/clock_groups.tcl

# RESET BENCH
.PHONY: reset-bench
reset-bench:
	$(CHECKS_DIR)/reset_bench.sh $(AEQ_ROOT) build/reset_bench

# SCAN SHIFT
check-scan-shift:
	mkdir -p $(CHECKS_BUILD)
	python3 -B $(CHECKS_DIR)/scan_shift.py --levels $(CHECK_SCAN_LEVELS) --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB) \
	  --chain-map $(CHECK_CHAIN_MAP) --liberty $(CHECK_LIBERTY) --threads $(CHECK_THREADS) \
	  --work $(CHECKS_BUILD)/scan-shift --result $(CHECKS_BUILD)/scan-shift.txt

# RESET X
# Once on the RTL and once on the top's netlist. The tiles stay RTL in the second run, because Icarus had not
# finished elaborating the eight tile netlists after 12 minutes.
check-reset-x:
	mkdir -p $(CHECKS_BUILD)/reset-x
	@status=0; \
	python3 -B $(CHECKS_DIR)/reset_x.py --design $(AEQ_ROOT)/designs/aeq.json --name reset-x-rtl \
	  --work $(CHECKS_BUILD)/reset-x/rtl --result $(CHECKS_BUILD)/reset-x/rtl.txt || status=1; \
	python3 -B $(CHECKS_DIR)/reset_x.py --design $(AEQ_ROOT)/designs/aeq.json --top $(CHECK_TOP_DB) \
	  --tile-design $(AEQ_ROOT)/designs/aeq_tile.json --liberty $(CHECK_LIBERTY) --name reset-x-netlist \
	  --work $(CHECKS_BUILD)/reset-x/netlist --result $(CHECKS_BUILD)/reset-x/netlist.txt || status=1; \
	cat $(CHECKS_BUILD)/reset-x/rtl.txt $(CHECKS_BUILD)/reset-x/netlist.txt > $(CHECKS_BUILD)/reset-x.txt; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS reset-x no control output unknown after reset, on the RTL and on the top netlist" \
	    >> $(CHECKS_BUILD)/reset-x.txt; \
	else \
	  echo "FAIL reset-x $$(grep -h '^FAIL' $(CHECKS_BUILD)/reset-x/rtl.txt $(CHECKS_BUILD)/reset-x/netlist.txt | head -n 1)" \
	    >> $(CHECKS_BUILD)/reset-x.txt; \
	fi; \
	tail -n 1 $(CHECKS_BUILD)/reset-x.txt; exit $$status

# FLAT TIMING
# CHECK_LIBERTY_DIR names the updated kit's Liberty for the ECO levels.
CHECK_LIBERTY_DIR ?=
check-flat-timing:
	mkdir -p $(CHECKS_BUILD)
	FLAT_LIBERTY_DIR=$(abspath $(CHECK_LIBERTY_DIR)) python3 -B $(CHECKS_DIR)/flat_timing.py --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB) \
	  --tile-spef $(CHECK_TILE_SPEF) --top-spef $(CHECK_TOP_SPEF) --sdc-dir $(AEQ_ROOT)/constraints \
	  --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/flat-timing --result $(CHECKS_BUILD)/flat-timing.txt

# METRICS
check-metrics:
	mkdir -p $(CHECKS_BUILD)
	python3 -B $(CHECKS_DIR)/metrics.py --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB) \
	  --tile-sdc $(AEQ_ROOT)/constraints/aeq_tile_func.sdc --top-sdc $(AEQ_ROOT)/constraints/aeq_func.sdc \
	  --tile-lib $(CHECK_TILE_VIEW) --tile-spef $(CHECK_TILE_SPEF) --top-spef $(CHECK_TOP_SPEF) \
	  --work $(CHECKS_BUILD)/metrics --result $(CHECKS_BUILD)/metrics.txt

# SELF-TESTS
# Each runs its check on a bad input and passes only when the check fails for that reason.
define selftest
	@mkdir -p $(CHECKS_BUILD)
	@if { $(2); } > $(CHECKS_BUILD)/$(1)-selftest.log 2>&1; then \
	  echo "FAIL $(1)-selftest the check passed on a bad input ($(strip $(3)))" > $(CHECKS_BUILD)/$(1)-selftest.txt; \
	elif tail -n 1 $(CHECKS_BUILD)/$(1)-selftest.log | grep -q "^FAIL" && \
	    grep -q "^\(FAIL\|error:\) .*$(strip $(4))" $(CHECKS_BUILD)/$(1)-selftest.log; then \
	  echo "PASS $(1)-selftest the check failed on a bad input ($(strip $(3))): $$(grep -m 1 \
	    "^\(FAIL\|error:\) .*$(strip $(4))" $(CHECKS_BUILD)/$(1)-selftest.log)" > $(CHECKS_BUILD)/$(1)-selftest.txt; \
	else \
	  echo "FAIL $(1)-selftest the check failed for another reason: $$(tail -n 1 $(CHECKS_BUILD)/$(1)-selftest.log)" \
	    > $(CHECKS_BUILD)/$(1)-selftest.txt; \
	fi
	@cat $(CHECKS_BUILD)/$(1)-selftest.txt
	@grep -q "^PASS" $(CHECKS_BUILD)/$(1)-selftest.txt
endef

check-clock-groups-selftest:
	$(call selftest,clock-groups,CLOCK_GROUPS_DB=$(CHECK_TOP_DB) CLOCK_GROUPS_SPEF=$(CHECK_TOP_SPEF) \
	  CLOCK_GROUPS_SDC=$(AEQ_ROOT)/constraints/aeq_func.sdc CLOCK_GROUPS_MACRO_LIB=$(CHECK_TILE_VIEW) \
	  CLOCK_GROUPS_LIMIT=1 CLOCK_GROUPS_OUT=$(CHECKS_BUILD)/clock-groups-selftest.table \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/clock_groups.tcl,\
	  a skew limit of 1 ps,group skews over)

check-scan-shift-selftest:
	$(call selftest,scan-shift,python3 -B $(CHECKS_DIR)/scan_shift.py --tile $(CHECK_TILE_DB) --levels tile \
	  --break-chain --liberty $(CHECK_LIBERTY) --threads $(CHECK_THREADS) --name scan-shift-selftest \
	  --work $(CHECKS_BUILD)/scan-shift-selftest --result $(CHECKS_BUILD)/scan-shift-selftest.result,\
	  chain 2 of the tile cut in the middle,chain scan_in\[2\] is broken)

check-reset-x-selftest:
	$(call selftest,reset-x,python3 -B $(CHECKS_DIR)/reset_x.py --design $(AEQ_ROOT)/designs/aeq.json \
	  --plusargs unknown_valid --name reset-x-selftest --work $(CHECKS_BUILD)/reset-x-selftest \
	  --result $(CHECKS_BUILD)/reset-x-selftest.result,in_valid left unknown after reset,unknown after reset)

check-flat-timing-selftest:
	$(call selftest,flat-timing,python3 -B $(CHECKS_DIR)/flat_timing.py --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB) \
	  --tile-spef $(CHECKS_BUILD)/no_such_folder/CORNER.spef --top-spef $(CHECK_TOP_SPEF) \
	  --sdc-dir $(AEQ_ROOT)/constraints --name flat-timing-selftest --work $(CHECKS_BUILD)/flat-timing-selftest \
	  --result $(CHECKS_BUILD)/flat-timing-selftest.result,tile SPEF missing,missing tile SPEF)

check-metrics-selftest:
	$(call selftest,metrics,mkdir -p $(CHECKS_BUILD)/metrics-selftest && NARROW_IN=$(CHECK_TOP_DB) \
	  NARROW_OUT=$(CHECKS_BUILD)/metrics-selftest/narrow.odb openroad -no_init -no_splash -exit -threads 2 \
	  $(CHECKS_DIR)/narrow_channel.tcl && python3 -B $(CHECKS_DIR)/metrics.py --tile $(CHECK_TILE_DB) \
	  --top $(CHECKS_BUILD)/metrics-selftest/narrow.odb --tile-sdc $(AEQ_ROOT)/constraints/aeq_tile_func.sdc \
	  --top-sdc $(AEQ_ROOT)/constraints/aeq_func.sdc --tile-lib $(CHECK_TILE_VIEW) --corners SS \
	  --name metrics-selftest --work $(CHECKS_BUILD)/metrics-selftest --result $(CHECKS_BUILD)/metrics-selftest.result,\
	  u_tile_y0 moved 1.08 um west so that channel V0 narrows,channel V0)
