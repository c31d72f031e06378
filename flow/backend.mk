# BACKEND RULES
# Clock tree, routing, final layout and the abstract views, written like the
# level rules: each stage depends on a content stamp of its inputs. This file
# is read before the runner and the tool variables are defined, so those are
# named with $$ and expand only when a recipe runs.
ABSTRACT_CORNERS := slow typical fast
# The top's final layout merges the partition's.
BLOCK_GDS_bremen_rx := $(BUILD)/rx_port/7_final.gds

define backend_rules
$(1)-cts: $(BUILD)/$(1)/5_cts.odb
$(1)-route: $(BUILD)/$(1)/6_route.odb
$(1)-eco: $(BUILD)/$(1)/6_3_eco.odb
$(1)-final: $(BUILD)/$(1)/7_final.gds
$(1)-abstract: $(BUILD)/$(1)/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)

$(BUILD)/$(1)/stamps/cts: FORCE $(BUILD)/$(1)/4_place.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/4_place.odb $$(SDC_$(1)_func) $$(FLOW_COMMON) flow/$(1).tcl flow/cts.tcl $$(CTS_$(1))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call run_stage,$(1),cts,$$(OPENROAD) flow/cts.tcl)

$(BUILD)/$(1)/stamps/route: FORCE $(BUILD)/$(1)/5_cts.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/5_cts.odb $$(SDC_$(1)_func) $$(FLOW_COMMON) flow/$(1).tcl flow/route.tcl $$(ROUTE_$(1))

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/stamps/route
	$$(call run_stage,$(1),route,$$(OPENROAD) flow/route.tcl)

# The ECO stage times the routed database on its extracted parasitics and
# repairs what is left there in place, or passes it through unchanged.
$(BUILD)/$(1)/stamps/eco: FORCE $(BUILD)/$(1)/6_route.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/6_route.odb $$(SDC_$(1)_func) $$(FLOW_COMMON) flow/$(1).tcl flow/eco.tcl $$(ECO_$(1))

$(BUILD)/$(1)/6_1_eco.odb: $(BUILD)/$(1)/stamps/eco
	$$(call run_stage,$(1),eco,$$(OPENROAD) flow/eco.tcl)

# A second round repairs what the first left on its extraction.
$(BUILD)/$(1)/stamps/eco2: FORCE $(BUILD)/$(1)/6_1_eco.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/6_1_eco.odb $(BUILD)/$(1)/6_route.spef $$(SDC_$(1)_func) $$(FLOW_COMMON) flow/$(1).tcl flow/eco.tcl $$(ECO_$(1))

$(BUILD)/$(1)/6_2_eco.odb: $(BUILD)/$(1)/stamps/eco2
	$$(call run_stage,$(1),eco2,ECO_ROUND=2 $$(OPENROAD) flow/eco.tcl)

# A spot round repairs the slew, capacitance and fanout misses that the
# second round's route left, and routes only the nets that it touches.
$(BUILD)/$(1)/stamps/eco3: FORCE $(BUILD)/$(1)/6_2_eco.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/6_2_eco.odb $$(SDC_$(1)_func) $$(FLOW_COMMON) flow/$(1).tcl \
	  flow/eco_common.tcl flow/eco_spot.tcl

$(BUILD)/$(1)/6_3_eco.odb: $(BUILD)/$(1)/stamps/eco3
	$$(call run_stage,$(1),eco3,$$(OPENROAD) flow/eco_spot.tcl)

$(BUILD)/$(1)/stamps/final: FORCE $(BUILD)/$(1)/6_3_eco.odb $$(BLOCK_GDS_$(1))
	@flow/stamp.sh $$@ $(BUILD)/$(1)/6_3_eco.odb $$(BLOCK_GDS_$(1)) $$(SDC_$(1)_func) $$(FLOW_COMMON) flow/$(1).tcl \
	  flow/finish.tcl flow/supply_check.tcl

# The final stage writes the database, the DEF, the netlist and the GDS.
$(BUILD)/$(1)/7_final.gds: $(BUILD)/$(1)/stamps/final
	$$(call run_stage,$(1),final,$$(OPENROAD) flow/finish.tcl)

$(BUILD)/$(1)/7_final.odb $(BUILD)/$(1)/7_final.v: $(BUILD)/$(1)/7_final.gds
	@test -f $$@

# Each timing view is written in a session with its corner alone loaded.
$(BUILD)/$(1)/stamps/abstract: FORCE $(BUILD)/$(1)/7_final.odb
	@flow/stamp.sh $$@ $(BUILD)/$(1)/7_final.odb $$(SDC_$(1)_func) $$(FLOW_COMMON) flow/$(1).tcl flow/abstract.tcl

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/stamps/abstract
	$$(call run_stage,$(1),abstract_$$*,CORNER=$$* $$(OPENROAD) flow/abstract.tcl)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_typical.lib
	@test -f $$@

# A partition with port budgets writes the top's budget view beside its fast
# view, in the same session.
$(BUILD)/$(1)/$(1)_fast_budget.lib: $(BUILD)/$(1)/$(1)_fast.lib
	@test -f $$@

$(BUILD)/$(1)/$(1)_%.insertion: $(BUILD)/$(1)/$(1)_%.lib
	@test -f $$@

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-abstract
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
