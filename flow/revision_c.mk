# Revision C of the top, a metal-only ECO on revision B's routed top: the
# new logic is made of the spare cells already in the layout. Revision A's
# make writes the patched copy of revision B's sources and the links. With
# REVISION=C, make plans the change from the synthesized netlists of
# revisions B and C and runs it on a copy of revision B's routed top.
REVISION_C_PATCH := eco/revision_c.patch
REVISION_C_REGISTERS := eco/revision_c.registers
revision_c_tree := $(if $(revision_c),$(BUILD),$(BUILD)/revision_c)

ifeq ($(REVISION),A)
# revision B's stamp stands for its patched sources
$(revision_c_tree)/source/inputs.sha: FORCE $(REVISION_C_PATCH) $(BUILD)/revision_b/source/inputs.sha
	$(call stamp,source)

$(revision_c_tree)/source/design.json: $(revision_c_tree)/source/inputs.sha $(BUILD)/revision_b/source/design.json
	cd $(@D) && rm -rf $(eco_sources)
	cd $(BUILD)/revision_b/source && cp -r $(eco_sources) $(abspath $(@D))/
	patch -p1 -s -d $(@D) <$(REVISION_C_PATCH)

$(revision_c_tree)/designs/trk_top.json: $(revision_c_tree)/source/design.json scripts/variant_design.py
	@mkdir -p $(@D)
	python3 scripts/variant_design.py $< --lanes $(LANES) --prefix $(revision_c_tree)/source/ --out $@

handoff: handoff-revision-c

.PHONY: revision-c-source
revision-c-source: $(revision_c_tree)/source/design.json $(revision_c_tree)/designs/trk_top.json
	@mkdir -p $(revision_c_tree)/trk_top
	ln -sfn ../trk_part $(revision_c_tree)/trk_part
	ln -sfn ../../trk_top/place $(revision_c_tree)/trk_top/place
endif

ifneq ($(revision_c),)
CHECK_STAGE := final
export TOP_DESIGN := $(BUILD)/designs/trk_top.json
export SYNTHESIZED_NETLIST := $(BUILD)/trk_top/synth/trk_top.v
export SPARES_USED := $(FROZEN_BUILD)/trk_top/eco/eco.rpt $(BUILD)/trk_top/eco/eco.rpt
export SPARE_RECORDS := $(SPARES_USED)
# revision B's new cells, already checked there, and the spares taken now
HOLD_BUFFER_OPTIONS := --eco $(FROZEN_BUILD)/trk_top/eco/eco.rpt
eco := $(BUILD)/trk_top/eco
cell_liberty := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
spare_kinds := $(shell echo 'source flow/settings/trk_top.tcl; puts [lsort -unique [concat {*}$$spare_rows]]' | tclsh)
# synthesis maps revision C onto the spares' kinds, any size of them
export SYNTH_CELLS := $(sort $(foreach kind,$(filter-out %sdfrbpq_1,$(spare_kinds)),$(patsubst %_1,%_*,$(patsubst %_2,%_*,$(kind)))))

$(eco)/frozen.tsv: $(FROZEN_BUILD)/trk_top/synth/trk_top.v flow/eco_netlist.tcl
	@mkdir -p $(@D)
	$(call flow_env,trk_top) NETLIST=$< CONNECTIONS=$@ $(call place_route,trk_top,flow/eco_netlist.tcl,$(@D)/frozen.log)

$(eco)/revised.tsv: $(BUILD)/trk_top/synth/trk_top.v flow/eco_netlist.tcl
	@mkdir -p $(@D)
	$(call flow_env,trk_top) NETLIST=$< CONNECTIONS=$@ $(call place_route,trk_top,flow/eco_netlist.tcl,$(@D)/revised.log)

$(eco)/layout.tsv: $(BUILD)/trk_top/start/trk_top.odb flow/eco_netlist.tcl
	@mkdir -p $(@D)
	$(call flow_env,trk_top) DATABASE=$< CONNECTIONS=$@ $(call place_route,trk_top,flow/eco_netlist.tcl,$(@D)/layout.log)

# the plan in the spares' kinds alone; revision B's record names the spares
# that hold its registers
$(eco)/plan.tsv: $(eco)/frozen.tsv $(eco)/revised.tsv $(eco)/layout.tsv $(REVISION_C_REGISTERS) scripts/eco_cones.py \
		$(cell_liberty) flow/settings/trk_top.tcl $(FROZEN_BUILD)/trk_top/eco/eco.rpt
	python3 scripts/eco_cones.py --old $(eco)/frozen.tsv --new $(eco)/revised.tsv --layout $(eco)/layout.tsv \
		--registers $(REVISION_C_REGISTERS) --liberty $(cell_liberty) --spare-kinds "$(spare_kinds)" --check-ends \
		--taken $(FROZEN_BUILD)/trk_top/eco/eco.rpt \
		--out $@ >$(@D)/plan.log || { cat $(@D)/plan.log; exit 1; }
	head -1 $(@D)/plan.log

# the start: revision B's routed top
$(BUILD)/trk_top/start/inputs.sha: FORCE $(FROZEN_BUILD)/trk_top/final/trk_top.odb
	$(call stamp,start)

$(BUILD)/trk_top/start/trk_top.odb: $(BUILD)/trk_top/start/inputs.sha
	cp $(FROZEN_BUILD)/trk_top/final/trk_top.odb $(FROZEN_BUILD)/trk_top/final/trk_top.def $(@D)/

# The chains are revision B's: every spare flop was chained in the base.
$(eco)/inputs.sha: FORCE $(BUILD)/trk_top/start/trk_top.odb $(eco)/plan.tsv flow/metal_eco.tcl flow/common.tcl \
		flow/scenes.tcl flow/settings/trk_top.tcl $(SIZES) $(wildcard constraints/trk_top_*.sdc) \
		constraints/trk_common.sdc $(ROUTE_HOOKS) $(FROZEN_BUILD)/trk_top/scan_stitch/trk_top.chains $(trk_top_views)
	$(call stamp,eco)

$(eco)/trk_top.odb $(BUILD)/trk_top/scan_stitch/trk_top.chains &: $(eco)/inputs.sha
	@mkdir -p $(BUILD)/trk_top/scan_stitch
	$(call flow_env,trk_top) PLAN=$(eco)/plan.tsv $(call place_route,trk_top,flow/metal_eco.tcl,$(eco)/stage.log)
	cp $(FROZEN_BUILD)/trk_top/scan_stitch/trk_top.chains $(BUILD)/trk_top/scan_stitch/trk_top.chains
endif
