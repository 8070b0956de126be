# Revision B of the top, an ECO on revision A's routed top. Revision A's make
# writes the patched copy of the sources and the links to revision A's
# layouts. With REVISION=B, make plans the ECO from both synthesized netlists
# and runs it on a copy of revision A's routed top.
ECO_PATCH := eco/revision_b.patch
ECO_REGISTERS := eco/revision_b.registers
revision_b_tree := $(if $(revision_b),$(BUILD),$(BUILD)/revision_b)

ifeq ($(REVISION),A)
# the files that the patch may change, copied and patched as a whole
eco_sources := rtl tb model designs design.json

$(revision_b_tree)/source/inputs.sha: FORCE $(ECO_PATCH) design.json $(shell find rtl tb model designs -type f | sort)
	$(call stamp,source)

$(revision_b_tree)/source/design.json: $(revision_b_tree)/source/inputs.sha
	cd $(@D) && rm -rf $(eco_sources)
	cp -r $(eco_sources) $(@D)/
	patch -p1 -s -d $(@D) <$(ECO_PATCH)

# Paths in revision B's design description lead to the patched copy.
$(revision_b_tree)/designs/trk_top.json: $(revision_b_tree)/source/design.json scripts/variant_design.py
	@mkdir -p $(@D)
	python3 scripts/variant_design.py $< --lanes $(LANES) --prefix $(revision_b_tree)/source/ --out $@

# The hand-off holds revision B's top views too.
handoff: handoff-revision-b

# Revision B shares revision A's partition and top placement, never rebuilt.
.PHONY: revision-b-source
revision-b-source: $(revision_b_tree)/source/design.json $(revision_b_tree)/designs/trk_top.json
	@mkdir -p $(revision_b_tree)/trk_top
	ln -sfn ../trk_part $(revision_b_tree)/trk_part
	ln -sfn ../../trk_top/place $(revision_b_tree)/trk_top/place
endif
ifneq ($(revision_b),)
CHECK_STAGE := final
export TOP_DESIGN := $(BUILD)/designs/trk_top.json
# the spares that the ECO took are checked as its logic, not as spares
export SPARES_USED := $(BUILD)/trk_top/eco/eco.rpt
export SPARE_RECORDS := $(SPARES_USED)
# the ECO's layout is proved through revision B's synthesized netlist
export SYNTHESIZED_NETLIST := $(BUILD)/trk_top/synth/trk_top.v
# the ECO's registers are new beside revision A's placement
HOLD_BUFFER_OPTIONS := --eco $(BUILD)/trk_top/eco/eco.rpt
eco := $(BUILD)/trk_top/eco

# connections of both synthesized netlists and of revision A's routed top
$(eco)/frozen.tsv: $(FROZEN_BUILD)/trk_top/synth/trk_top.v flow/eco_netlist.tcl
	@mkdir -p $(@D)
	$(call flow_env,trk_top) NETLIST=$< CONNECTIONS=$@ $(call place_route,trk_top,flow/eco_netlist.tcl,$(@D)/frozen.log)

$(eco)/revised.tsv: $(BUILD)/trk_top/synth/trk_top.v flow/eco_netlist.tcl
	@mkdir -p $(@D)
	$(call flow_env,trk_top) NETLIST=$< CONNECTIONS=$@ $(call place_route,trk_top,flow/eco_netlist.tcl,$(@D)/revised.log)

$(eco)/layout.tsv: $(BUILD)/trk_top/start/trk_top.odb flow/eco_netlist.tcl
	@mkdir -p $(@D)
	$(call flow_env,trk_top) DATABASE=$< CONNECTIONS=$@ $(call place_route,trk_top,flow/eco_netlist.tcl,$(@D)/layout.log)

# the cells' functions, to match new logic with old
cell_liberty := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(eco)/plan.tsv: $(eco)/frozen.tsv $(eco)/revised.tsv $(eco)/layout.tsv $(ECO_REGISTERS) scripts/eco_cones.py \
		$(cell_liberty)
	python3 scripts/eco_cones.py --old $(eco)/frozen.tsv --new $(eco)/revised.tsv --layout $(eco)/layout.tsv \
		--registers $(ECO_REGISTERS) --liberty $(cell_liberty) --check-ends --out $@ >$(@D)/plan.log || \
		{ cat $(@D)/plan.log; exit 1; }
	head -1 $(@D)/plan.log

# the start: revision A's routed top
$(BUILD)/trk_top/start/inputs.sha: FORCE $(FROZEN_BUILD)/trk_top/final/trk_top.odb
	$(call stamp,start)

$(BUILD)/trk_top/start/trk_top.odb: $(BUILD)/trk_top/start/inputs.sha
	cp $(FROZEN_BUILD)/trk_top/final/trk_top.odb $(FROZEN_BUILD)/trk_top/final/trk_top.def $(@D)/

# The ECO also writes revision B's chain definition.
$(eco)/inputs.sha: FORCE $(BUILD)/trk_top/start/trk_top.odb $(eco)/plan.tsv flow/revision_eco.tcl flow/common.tcl \
		flow/scenes.tcl flow/settings/trk_top.tcl $(SIZES) $(wildcard constraints/trk_top_*.sdc) \
		constraints/trk_common.sdc $(ROUTE_HOOKS) $(FROZEN_BUILD)/trk_top/scan_stitch/trk_top.chains $(trk_top_views)
	$(call stamp,eco)

$(eco)/trk_top.odb $(BUILD)/trk_top/scan_stitch/trk_top.chains &: $(eco)/inputs.sha
	@mkdir -p $(BUILD)/trk_top/scan_stitch
	$(call flow_env,trk_top) PLAN=$(eco)/plan.tsv START_CHAINS=$(FROZEN_BUILD)/trk_top/scan_stitch/trk_top.chains \
		CHAINS=$(BUILD)/trk_top/scan_stitch/trk_top.chains $(call place_route,trk_top,flow/revision_eco.tcl,$(eco)/stage.log)
endif
