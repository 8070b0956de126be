# stage order after placement
# Revisions B and C start from the routed top before them and add their own
# ECO (flow/revision_b.mk, flow/revision_c.mk).
ifeq ($(revision_eco),)
ROUTE_STAGES := tree cts groute route eco final
after_tree := place
after_cts := tree
after_groute := cts
after_route := groute
after_eco := route
script_tree = flow/tree.tcl
script_cts = flow/cts.tcl
script_groute = flow/groute.tcl
script_route = flow/route.tcl
script_eco = flow/eco.tcl
else
ROUTE_STAGES := final
endif
after_final := eco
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

$(foreach level,$(built_levels),$(foreach stage,$(ROUTE_STAGES), \
	$(eval $(call stage_rules,$(level),$(stage))) \
	$(eval $(call route_inputs,$(level),$(stage)))))
$(foreach level,$(built_levels),$(eval $(call finish_rules,$(level))))
$(foreach level,$(built_levels),$(eval $(BUILD)/$(level)/final/inputs.sha: flow/checks/connectivity.tcl))

# Each level's views come from its finished layout, one corner per session;
# the partition's are what the top is built with.
define routed_view_rules
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/final/$(1).odb flow/abstract.tcl flow/common.tcl \
		$($(1)_constraints) $($(1)_views)
	@mkdir -p $$(@D)
	$(call flow_env,$(1)) CORNER=$(2) $$(call place_route,$(1),flow/abstract.tcl,$$(@D)/$(2).log)
endef
$(foreach level,$(built_levels),$(foreach corner,$(CORNERS),$(eval $(call routed_view_rules,$(level),$(corner)))))

# constraints of every mode, flat; the functional session also writes the
# netlist and the parasitics
MODES_ALL := func shift capture mbist
define handoff_rules
$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(BUILD)/$(1)/final/$(1).odb flow/handoff.tcl flow/common.tcl \
		$(wildcard constraints/$(1)_*.sdc) constraints/trk_common.sdc $($(1)_views)
	@mkdir -p $$(@D)
	$(call flow_env,$(1)) MODE=$(2) $$(call place_route,$(1),flow/handoff.tcl,$$(@D)/$(2).log)
endef
$(foreach level,$(built_levels),$(foreach mode,$(MODES_ALL),$(eval $(call handoff_rules,$(level),$(mode)))))
$(foreach level,$(built_levels),$(eval $(BUILD)/$(level)/views/$(level).v \
	$(foreach corner,$(CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).spef): $(BUILD)/$(level)/views/$(level)_func.sdc))

# The hand-off of a level: GDS, LEF, Liberty at each corner, netlist,
# parasitics and the constraints of each mode.
handoff_files = $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/views/$(1).lef \
	$(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
	$(BUILD)/$(1)/views/$(1).v $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).spef) \
	$(foreach mode,$(MODES_ALL),$(BUILD)/$(1)/views/$(1)_$(mode).sdc)
.PHONY: handoff
handoff-%:
	$(MAKE) --no-print-directory $(call handoff_files,$*) $(BUILD)/$*/views/$*_manifest.txt
handoff: $(addprefix handoff-,$(built_levels))
