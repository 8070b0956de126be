# scan chain definitions for the test flow, from the final netlists and the stitch's chain files
# The final stage writes the netlist beside its database, so the database
# stands for both.
scan_view_inputs_trk_part := $(BUILD)/trk_part/final/trk_part.odb $(BUILD)/trk_part/scan_stitch/trk_part.chains
scan_view_inputs_trk_top := $(BUILD)/trk_top/final/trk_top.odb $(BUILD)/trk_top/scan_stitch/trk_top.chains \
	$(scan_view_inputs_trk_part)
scan_view_files = $(BUILD)/$(1)/views/$(1).stil $(BUILD)/$(1)/views/$(1)_chains.txt

.PHONY: scan-views

# A failed write or check removes both files, so that the next run tries again.
define scan_view_rules
$(call scan_view_files,$(1)) &: $(scan_view_inputs_$(1)) scripts/scan_views.py scripts/check_chains.py \
		scripts/check_stil.py
	@mkdir -p $$(@D)
	python3 scripts/scan_views.py --level $(1) --build $(BUILD) --out $$(@D) >$$(@D)/scan_views.log || \
		{ cat $$(@D)/scan_views.log; rm -f $(call scan_view_files,$(1)); exit 1; }
	tail -1 $$(@D)/scan_views.log
	python3 scripts/check_stil.py $$(@D)/$(1).stil || { rm -f $(call scan_view_files,$(1)); exit 1; }

scan-views: $(call scan_view_files,$(1))
endef
$(foreach level,$(built_levels),$(eval $(call scan_view_rules,$(level))))

handoff_files += $(call scan_view_files,$(1))

# which revision the views are, with their checksums
top_id_A := 0x54524B01
top_id_B := 0x54524B02
top_id_C := 0x54524B03
define manifest_rules
$(BUILD)/$(1)/views/$(1)_manifest.txt: $(call handoff_files,$(1))
	{ echo "$(1) revision $(REVISION)$(if $(filter trk_top,$(1)), (ID $(top_id_$(REVISION))))"; \
		cd $(BUILD)/$(1) && md5sum $(patsubst $(BUILD)/$(1)/%,%,$(call handoff_files,$(1))); } >$$@
endef
$(foreach level,$(built_levels),$(eval $(call manifest_rules,$(level))))
