# stage order after placement
ROUTE_STAGES := tree cts groute route eco final
after_tree := place
after_cts := tree
after_groute := cts
after_route := groute
after_eco := route
after_final := eco
script_tree = flow/tree.tcl
script_cts = flow/cts.tcl
script_groute = flow/groute.tcl
script_route = flow/route.tcl
script_eco = flow/eco.tcl
script_final = flow/final.tcl

# options of the tool at hand, read by flow/scenes.tcl
export ROUTE_HOOKS := $(wildcard tools/route_hooks.tcl)

kit_cells := $(PDK_ROOT)/ihp-sg13g2/libs.ref
flow_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
trk_part_lefs := $(flow_platform)/lef/sg13g2_tech.lef $(flow_platform)/lef/sg13g2_stdcell.lef \
	$(flow_platform)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
trk_part_gds := $(kit_cells)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(kit_cells)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
trk_top_lefs := $(trk_part_lefs) $(kit_cells)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(BUILD)/trk_part/views/trk_part.lef
trk_top_gds := $(trk_part_gds) $(kit_cells)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	$(BUILD)/trk_part/final/trk_part.gds

# The SRAMs' own GDS leaves these leaf cells empty.
empty_cells := ^RM_IHPSG13_1P_BITKIT_16x2_

.PHONY: layout layout-pictures

# every mode's constraints and the hooks count as inputs too
define route_inputs
$(BUILD)/$(1)/$(2)/inputs.sha: flow/scenes.tcl $(wildcard constraints/$(1)_*.sdc) $(ROUTE_HOOKS)
endef

# The GDS is streamed again whenever the finished database changes.
define finish_rules
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb flow/gds.py $($(1)_gds)
	taskset -c $(CPUS) klayout -zz -r flow/gds.py -rd routed=$(BUILD)/$(1)/final/$(1).def \
		-rd lefs="$($(1)_lefs)" -rd cells="$($(1)_gds)" -rd layer_map=$(flow_platform)/sg13g2.map \
		-rd empty='$(empty_cells)' -rd out=$$@ >$(BUILD)/$(1)/final/gds.log 2>&1

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).odb flow/image.tcl
	$(call flow_env,$(1)) DEF=$(BUILD)/$(1)/final/$(1).def PNG=$$@ $(DRAW) flow/image.tcl \
		>$(BUILD)/$(1)/final/draw.log 2>&1

layout: $(BUILD)/$(1)/final/$(1).gds
layout-pictures: $(BUILD)/$(1)/final/$(1).png
endef

$(foreach level,$(LEVELS),$(foreach stage,$(ROUTE_STAGES), \
	$(eval $(call stage_rules,$(level),$(stage))) \
	$(eval $(call route_inputs,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))

# The partition's views for the top come from its finished layout, one
# corner per session.
define routed_view_rules
$(BUILD)/trk_part/views/trk_part_$(1).lib: $(BUILD)/trk_part/final/trk_part.odb flow/abstract.tcl \
		flow/common.tcl $(trk_part_constraints)
	@mkdir -p $$(@D)
	$(call flow_env,trk_part) CORNER=$(1) $$(call place_route,flow/abstract.tcl,$$(@D)/$(1).log)
endef
$(foreach corner,$(CORNERS),$(eval $(call routed_view_rules,$(corner))))
