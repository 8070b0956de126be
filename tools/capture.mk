CAPTURE := $(BUILD)/capture
CAPTURE_CPUS ?= 6-7
CAPTURE_THREADS ?= 2
CAPTURE_SECONDS ?= 900
CAPTURE_PATTERNS ?= 2

# the netlists of the shift check, written by the rules in power.mk
capture_netlists_trk_part := $(BUILD)/power/trk_part/trk_part.v
capture_netlists_trk_top := $(BUILD)/power/trk_top/trk_top.v $(BUILD)/power/trk_part/trk_part.v

# aclk_phase is loaded 1 in the first pattern and 0 in the second, so that the
# divided clock is seen both pulsing and held
capture_options_trk_top := --alternate u_clk_rst.aclk_phase

# wrong copies of the partition's capture procedure, which must fail
CAPTURE_WRONG := late_scan_en reset_in_capture

.PHONY: check-capture

define capture_files_rule
$(CAPTURE)/$(1)/$(2)/files.f: $(capture_netlists_$(1)) $(BUILD)/$(1)/views/$(1).stil \
		$(BUILD)/$(1)/views/$(1)_chains.txt scripts/capture_files.py scripts/shift_files.py \
		scripts/check_stil.py tests/scan/run_shift.py tests/scan/scan_capture_tb.sv
	@mkdir -p $$(@D)
	python3 scripts/capture_files.py --level $(1) --build $(BUILD) $(addprefix --netlist ,$(capture_netlists_$(1))) \
		--patterns $(CAPTURE_PATTERNS) $(capture_options_$(1)) $(if $(filter-out stil,$(2)),--wrong $(2)) \
		--out $$(@D) >$$(@D)/files.log || { cat $$(@D)/files.log; exit 1; }
endef

capture_run = start=$$$$(date +%s); timeout $(CAPTURE_SECONDS) taskset -c $(CAPTURE_CPUS) poppy sim -f $(1)/files.f \
	--top scan_capture_tb --seed 1 --threads $(CAPTURE_THREADS) >$(1)/sim.log 2>&1

define capture_level_rules
$(call capture_files_rule,$(1),stil)

$(CAPTURE)/$(1)/stil/summary.txt: $(CAPTURE)/$(1)/stil/files.f
	rm -f $$@
	$(call capture_run,$$(@D)) || { tail -4 $$(@D)/sim.log; exit 1; }; \
		{ grep "^pattern\|^chain\|^scan capture:" $$(@D)/sim.log; echo "run time $$$$(($$$$(date +%s) - start)) s"; } >$$@.new
	grep -q "^scan capture: [0-9]* chains passed" $$@.new
	mv $$@.new $$@
endef

# A wrong procedure passes this rule only where the bench compared the
# unloaded bits and found them wrong, not where it failed to build or run.
define capture_wrong_rules
$(call capture_files_rule,trk_part,$(1))

$(CAPTURE)/trk_part/$(1)/summary.txt: $(CAPTURE)/trk_part/$(1)/files.f
	rm -f $$@
	if $(call capture_run,$$(@D)); then echo "capture: the wrong procedure $(1) passed"; exit 1; fi
	grep -q "^scan capture: [1-9][0-9]* of [0-9]* chains failed" $$(@D)/sim.log
	grep "^pattern\|^chain\|^scan capture:" $$(@D)/sim.log >$$@
endef

$(foreach level,trk_part trk_top,$(eval $(call capture_level_rules,$(level))))
$(foreach wrong,$(CAPTURE_WRONG),$(eval $(call capture_wrong_rules,$(wrong))))

# the STIL's capture on both levels' netlists, and its wrong copies
check-capture: $(CAPTURE)/trk_part/stil/summary.txt $(CAPTURE)/trk_top/stil/summary.txt \
		$(foreach wrong,$(CAPTURE_WRONG),$(CAPTURE)/trk_part/$(wrong)/summary.txt)
	@for summary in $^; do echo "$$summary"; sed 's/^/  /' $$summary; done
