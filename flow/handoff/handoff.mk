# HAND-OFF VIEWS
# Each level's views for chip integration, for the frozen kit and for the updated one, collected under
# build/handoff/LEVEL/KIT: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode. The kit has one set of
# extraction rules, so one SPEF serves every corner.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = SS TT FF
TOP_HANDOFF_VIEWS = $(abspath $(TOP_BUILD))/views
TOP_ECO_HANDOFF_VIEWS = $(abspath $(TOP_ECO_BUILD))/views

.PHONY: handoff handoff-frozen handoff-updated

# Timing and abstract views of the routed top, one corner a session.
$(TOP_HANDOFF_VIEWS)/aeq_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(AEQ_ROOT)/flow/handoff/top_views.tcl
	$(call top_stage,handoff_views_$*,TOP_DB=$(abspath $(TOP_BUILD))/6_final.odb TOP_SPEF=$(abspath $(TOP_BUILD))/6_final.spef \
	  TOP_SDC=$(AEQ_ROOT)/constraints/aeq_func.sdc TILE_VIEWS=$(TOP_TILE_VIEWS) VIEW_CORNER=$* VIEWS_DIR=$(TOP_HANDOFF_VIEWS),\
	  $(AEQ_ROOT)/flow/handoff/top_views.tcl)

$(TOP_ECO_HANDOFF_VIEWS)/aeq_%.lib: $(TOP_ECO_BUILD)/6_final.odb $(AEQ_ROOT)/flow/handoff/top_views.tcl
	$(call top_stage,handoff_eco_views_$*,TOP_DB=$(abspath $(TOP_ECO_BUILD))/6_final.odb \
	  TOP_SPEF=$(abspath $(TOP_ECO_BUILD))/6_final.spef TOP_SDC=$(AEQ_ROOT)/constraints/aeq_func.sdc \
	  TILE_VIEWS=$(TILE_ECO_VIEWS) VIEW_CORNER=$* VIEWS_DIR=$(TOP_ECO_HANDOFF_VIEWS),$(AEQ_ROOT)/flow/handoff/top_views.tcl)

# One level's set: folder, GDS, LEF, Liberty folder and prefix, netlist, SPEF, SDC prefix
define handoff_set
	mkdir -p $(1)
	cp $(2) $(1)/
	cp $(3) $(1)/
	for corner in $(HANDOFF_CORNERS); do cp $(4)_$$corner.lib $(1)/; done
	cp $(5) $(1)/
	cp $(6) $(1)/
	cp $(7)_func.sdc $(7)_shift.sdc $(1)/
	ls -l $(1)
endef

handoff-frozen: tile-final top-views top-final $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF_VIEWS)/aeq_$(corner).lib)
	$(call handoff_set,$(HANDOFF_DIR)/aeq_tile/frozen,$(TILE_BUILD)/6_final.gds,$(TOP_TILE_VIEWS)/aeq_tile.lef,\
	  $(TOP_TILE_VIEWS)/aeq_tile,$(TILE_BUILD)/6_final.v,$(TILE_BUILD)/6_final.spef,$(AEQ_ROOT)/constraints/aeq_tile)
	$(call handoff_set,$(HANDOFF_DIR)/aeq/frozen,$(TOP_BUILD)/6_final.gds,$(TOP_HANDOFF_VIEWS)/aeq.lef,\
	  $(TOP_HANDOFF_VIEWS)/aeq,$(TOP_BUILD)/6_final.v,$(TOP_BUILD)/6_final.spef,$(AEQ_ROOT)/constraints/aeq)

handoff-updated: tile-eco tile-eco-views top-eco $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ECO_HANDOFF_VIEWS)/aeq_$(corner).lib)
	$(call handoff_set,$(HANDOFF_DIR)/aeq_tile/updated,$(TILE_ECO_BUILD)/6_final.gds,$(TILE_ECO_VIEWS)/aeq_tile.lef,\
	  $(TILE_ECO_VIEWS)/aeq_tile,$(TILE_ECO_BUILD)/6_final.v,$(TILE_ECO_BUILD)/6_final.spef,$(AEQ_ROOT)/constraints/aeq_tile)
	$(call handoff_set,$(HANDOFF_DIR)/aeq/updated,$(TOP_ECO_BUILD)/6_final.gds,$(TOP_ECO_HANDOFF_VIEWS)/aeq.lef,\
	  $(TOP_ECO_HANDOFF_VIEWS)/aeq,$(TOP_ECO_BUILD)/6_final.v,$(TOP_ECO_BUILD)/6_final.spef,$(AEQ_ROOT)/constraints/aeq)

handoff: handoff-frozen handoff-updated
