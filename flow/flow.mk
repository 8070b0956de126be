include tools/tools.mk

# LANES = 3 is the released configuration; LANES = 2 builds the 32-channel
# derivative in a folder and with sizes of its own.
LANES ?= 3
derivative := $(filter-out 3,$(LANES))
layout_threads_trk_part := 4
layout_threads_trk_top := 8
layout_cpus_trk_part ?= 0-3
layout_cpus_trk_top ?= 0-7
# Revision B of the top is an ECO on revision A's routed top, and revision C
# a metal-only ECO on revision B's (eco/). Each is built with REVISION=B or C
# in a folder inside revision A's, whose partition and routed top it reads
# and never rebuilds.
REVISION ?= A
revision_b := $(filter B,$(REVISION))
revision_c := $(filter C,$(REVISION))
revision_eco := $(filter B C,$(REVISION))
base_build := build$(if $(derivative),/lanes$(LANES))
FROZEN_BUILD ?= $(base_build)$(if $(revision_c),/revision_b)
BUILD ?= $(base_build)$(if $(revision_b),/revision_b)$(if $(revision_c),/revision_c)
built_levels := $(if $(revision_eco),trk_top,trk_part trk_top)
SIZES := flow/settings/sizes$(if $(derivative),_lanes$(LANES)).tcl
CUTS := flow/settings/cuts$(if $(derivative),_lanes$(LANES)).tcl
LEVELS := trk_part trk_top
CORNERS := slow typ fast

trk_part_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/trk_part.json"))["files"]))')
# the sources of revisions B and C are patched copies of revision A's
source_root := $(if $(revision_eco),$(BUILD)/source/)
trk_top_files = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + name for name in \
	json.load(open(sys.argv[1]))["files"]))' $(source_root)design.json "$(source_root)")
trk_part_constraints := constraints/trk_common.sdc constraints/trk_part_func.sdc constraints/trk_part_ports.sdc
trk_top_constraints := constraints/trk_common.sdc constraints/trk_top_func.sdc constraints/trk_top_ports.sdc \
	constraints/trk_top_async.sdc constraints/trk_top_tck.sdc
trk_part_views :=
trk_top_views := $(BUILD)/trk_part/views/trk_part.lef $(addprefix $(BUILD)/trk_part/views/trk_part_,$(addsuffix .lib,$(CORNERS)))

# stage order; scan_swap and scan_stitch are the hooks of scan insertion, and
# spares places the spare cells before global placement
after_floorplan := synth
after_scan_swap := floorplan
after_grid := scan_swap
after_spares := grid
after_global_place := spares
after_scan_stitch := global_place
after_place := scan_stitch
script_floorplan = flow/floorplan_$(subst trk_,,$(1)).tcl
script_scan_swap = $(wildcard flow/scan_swap.tcl)
script_grid = flow/grid_$(subst trk_,,$(1)).tcl
script_spares = flow/spares.tcl
script_global_place = flow/global_place$(if $(filter trk_top,$(1)),_top).tcl
script_scan_stitch = $(wildcard flow/scan_stitch.tcl)
script_place = flow/place.tcl
# Layouts repeat exactly only at a fixed thread count, so each level has its
# own, and runs on as many cores.
flow_env = BUILD=$(BUILD) LANES=$(LANES) SIZES=$(SIZES) LEVEL=$(1) SDC=constraints/$(1)_func.sdc THREADS=$(layout_threads_$(1))

.PHONY: FORCE synth place views reports check-floorplan pictures sizes estimate cuts
FORCE:

# A step runs again only when the content of its inputs changes: its stamp
# holds their hashes and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Revisions B and C have no placement of their own: their floorplan is
# checked on the finished layout.
floorplan_stage := $(if $(revision_eco),final,place)

define level_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE tools/synth.tcl $$($(1)_files) $($(1)_constraints)
	$$(call stamp,$(strip LANES=$(LANES) $(SYNTH_CELLS)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),constraints/$(1)_func.sdc,$$(@D),$$($(1)_files))

$(BUILD)/$(1)/report/inputs.sha: FORCE $(BUILD)/$(1)/place/$(1).odb flow/common.tcl flow/report.tcl \
		flow/settings/$(1).tcl $($(1)_constraints) $($(1)_views)
	$$(call stamp,report)

$(BUILD)/$(1)/report/placed_timing.rpt: $(BUILD)/$(1)/report/inputs.sha
	$(call flow_env,$(1)) $$(call place_route,$(1),flow/report.tcl,$$(@D)/stage.log)

$(BUILD)/$(1)/check/passed: $(BUILD)/$(1)/$(floorplan_stage)/$(1).odb flow/check_floorplan.tcl $(SIZES) \
		flow/settings/$(1).tcl $($(1)_views)
	@mkdir -p $$(@D)
	rm -f $$@
	$(call flow_env,$(1)) CHECK_DB=$$< $$(call place_route,$(1),flow/check_floorplan.tcl,$$(@D)/check.log)
	touch $$@

$(BUILD)/$(1)/picture/$(1).png: $(BUILD)/$(1)/place/$(1).odb flow/image.tcl
	@mkdir -p $$(@D)
	$(call flow_env,$(1)) DEF=$(BUILD)/$(1)/place/$(1).def PNG=$$@ $(DRAW) flow/image.tcl >$$(@D)/draw.log 2>&1

$(BUILD)/$(1)/synth/units.txt: $(BUILD)/$(1)/synth/$(1).v flow/unit_counts.tcl
	tclsh flow/unit_counts.tcl $(BUILD)/$(1)/synth/cells.rpt >$$@

synth: $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/units.txt
place: $(BUILD)/$(1)/place/$(1).odb
reports: $(BUILD)/$(1)/report/placed_timing.rpt
check-floorplan: $(BUILD)/$(1)/check/passed
pictures: $(BUILD)/$(1)/picture/$(1).png
endef

define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE \
		$(BUILD)/$(1)/$(after_$(2))/$(1).$(if $(filter floorplan,$(2)),v,odb) \
		flow/common.tcl flow/settings/$(1).tcl $(SIZES) $($(1)_constraints) \
		$(call script_$(2),$(1)) $($(1)_views)
	$$(call stamp,$(2))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
ifneq ($(call script_$(2),$(1)),)
	$(call flow_env,$(1)) $$(call place_route,$(1),$(call script_$(2),$(1)),$$(@D)/stage.log)
else
	cp $(BUILD)/$(1)/$(after_$(2))/$(1).odb $(BUILD)/$(1)/$(after_$(2))/$(1).def $$(@D)/
endif
endef


$(foreach level,$(built_levels),$(eval $(call level_rules,$(level))))
# the top's draws are judged by a global route
$(BUILD)/trk_top/global_place/inputs.sha: flow/scenes.tcl
$(foreach level,$(if $(revision_eco),,$(LEVELS)),$(foreach stage,floorplan scan_swap grid spares global_place scan_stitch place, \
	$(eval $(call stage_rules,$(level),$(stage)))))

# The abstract is written in the session of the slow corner.
$(BUILD)/trk_part/views/trk_part.lef: $(BUILD)/trk_part/views/trk_part_slow.lib

# The top's abstract, cut back to the L (see flow/lef_outline.tcl).
$(BUILD)/trk_top/views/trk_top.lef: $(BUILD)/trk_top/views/trk_top_slow.lib flow/lef_outline.tcl $(SIZES)
	tclsh flow/lef_outline.tcl $(BUILD)/trk_top/views/trk_top_box.lef $(SIZES) >$@

views: $(trk_top_views) $(BUILD)/trk_top/views/trk_top.lef

# sizes from the synthesis areas of both levels; the result is committed
# The partition of LANES = 3 keeps its released outline, so that it rebuilds
# byte for byte, and the L follows the band around it.
pinned_outline_3 := 1131.84 1292.76
sizes: $(BUILD)/trk_part/synth/trk_part.v $(BUILD)/trk_top/synth/trk_top.v $(CUTS)
	CUTS=$(CUTS) PART_OUTLINE="$(pinned_outline_$(LANES))" tclsh flow/size.tcl $(BUILD) >$(SIZES)

# the outline from the partition's cells placed at global route, written to
# the sizes; the result is committed
estimate: $(BUILD)/trk_part/groute/trk_part.odb $(BUILD)/trk_top/synth/trk_top.v $(CUTS)
	CUTS=$(CUTS) tclsh flow/size.tcl $(BUILD) groute >$(SIZES).new
	mv $(SIZES).new $(SIZES)
	cat $(SIZES)

# nets across the band and down the east column of the placed top; the
# result is committed and sizes the band
cuts: $(BUILD)/trk_top/place/trk_top.odb flow/cut_count.tcl
	$(call flow_env,trk_top) LANES=$(LANES) CUTS_OUT=$(CUTS) $(call place_route,trk_top,flow/cut_count.tcl,$(BUILD)/trk_top/place/cuts.log)
