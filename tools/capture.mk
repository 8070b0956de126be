CAPTURE := $(BUILD)/capture
CAPTURE_CPUS ?= 4-7
CAPTURE_THREADS ?= 4
CAPTURE_SECONDS ?= 2400
CAPTURE_PATTERNS ?= 2

# the netlists of the shift check, written by the rules in power.mk
capture_netlists_trk_part := $(BUILD)/power/trk_part/trk_part.v
capture_netlists_trk_top := $(BUILD)/power/trk_top/trk_top.v $(BUILD)/power/trk_part/trk_part.v

# aclk_phase is loaded 1 in the first pattern of each procedure and 0 in the
# second, so that the divided clock is seen both pulsing and held
capture_options_trk_top := --alternate u_clk_rst.aclk_phase

# Wrong copies of the procedures and of the STIL's list of SRAM read
# registers, and wrong expectations of the bench, each run on the one
# procedure that it concerns, at the partition unless named below. Each must
# fail with the line that its rule names, not merely fail to build or run.
CAPTURE_WRONG := late_scan_en reset_in_capture launch_second_pulse_dropped launch_late_scan_en \
	wrong_expected_output sram_note_short aclk_phase_inverted
capture_procedure_late_scan_en := capture
capture_procedure_reset_in_capture := capture
capture_procedure_launch_second_pulse_dropped := launch_capture
capture_procedure_launch_late_scan_en := launch_capture
capture_procedure_wrong_expected_output := capture
capture_procedure_sram_note_short := capture
capture_procedure_aclk_phase_inverted := launch_capture_aclk
capture_level_aclk_phase_inverted := trk_top
capture_level = $(or $(capture_level_$(1)),trk_part)
capture_bits_wrong = ^procedure $(1) .* [1-9][0-9]* wrong;
capture_fails_late_scan_en = $(call capture_bits_wrong,capture)
capture_fails_reset_in_capture = $(call capture_bits_wrong,capture)
capture_fails_launch_second_pulse_dropped = $(call capture_bits_wrong,launch_capture)
capture_fails_launch_late_scan_en = $(call capture_bits_wrong,launch_capture)
capture_fails_wrong_expected_output = ^procedure capture .* output strobes compared, [1-9][0-9]* wrong
capture_fails_sram_note_short = ^procedure capture: [1-9][0-9]* unknown cells that the STIL does not list
capture_fails_aclk_phase_inverted = ^pattern .*: aclk rose at pulse [0-9]*, where aclk holds

.PHONY: check-capture

# $(1) level, $(2) stil or a wrong copy, $(3) options
define capture_files_rule
$(CAPTURE)/$(1)/$(2)/files.f: $(capture_netlists_$(1)) $(BUILD)/$(1)/views/$(1).stil \
		$(BUILD)/$(1)/views/$(1)_chains.txt scripts/capture_files.py scripts/shift_files.py \
		scripts/check_stil.py tests/scan/run_shift.py tests/scan/scan_capture_tb.sv
	@mkdir -p $$(@D)
	python3 scripts/capture_files.py --level $(1) --build $(BUILD) $(addprefix --netlist ,$(capture_netlists_$(1))) \
		--patterns $(CAPTURE_PATTERNS) $(capture_options_$(1)) $(3) \
		--out $$(@D) >$$(@D)/files.log || { cat $$(@D)/files.log; exit 1; }
endef

capture_run = start=$$$$(date +%s); timeout $(CAPTURE_SECONDS) taskset -c $(CAPTURE_CPUS) poppy sim -f $(1)/files.f \
	--top scan_capture_tb --seed 1 --threads $(CAPTURE_THREADS) >$(1)/sim.log 2>&1

capture_lines = grep "^pattern\|^chain\|^procedure\|^scan capture:" $(1)/sim.log

define capture_level_rules
$(call capture_files_rule,$(1),stil,)

$(CAPTURE)/$(1)/stil/summary.txt: $(CAPTURE)/$(1)/stil/files.f
	rm -f $$@
	$(call capture_run,$$(@D)) || { $(call capture_lines,$$(@D)) | grep -v "^pattern.*pulse"; tail -4 $$(@D)/sim.log; exit 1; }; \
		{ $(call capture_lines,$$(@D)); echo "run time $$$$(($$$$(date +%s) - start)) s"; } >$$@.new
	grep -q "^scan capture: [0-9]* chains and [0-9]* procedures passed" $$@.new
	mv $$@.new $$@
endef

# A wrong copy passes this rule only where the bench compared and found the
# bits or outputs wrong, not where it failed to build or run.
define capture_wrong_rules
$(call capture_files_rule,$(call capture_level,$(1)),$(1),--wrong $(1) --procedure $(capture_procedure_$(1)))

$(CAPTURE)/$(call capture_level,$(1))/$(1)/summary.txt: $(CAPTURE)/$(call capture_level,$(1))/$(1)/files.f
	rm -f $$@
	if $(call capture_run,$$(@D)); then echo "capture: the wrong copy $(1) passed"; exit 1; fi
	grep -q "^scan capture: [1-9][0-9]* failures" $$(@D)/sim.log
	grep -q "$(capture_fails_$(1))" $$(@D)/sim.log || { echo "capture: $(1) failed otherwise"; \
		tail -4 $$(@D)/sim.log; exit 1; }
	$(call capture_lines,$$(@D)) | grep -v "^pattern.*pulse" >$$@
endef

$(foreach level,trk_part trk_top,$(eval $(call capture_level_rules,$(level))))
$(foreach wrong,$(CAPTURE_WRONG),$(eval $(call capture_wrong_rules,$(wrong))))

# every capture procedure of one level's STIL on its netlists
define capture_level_target
.PHONY: check-capture-$(1)
check-capture-$(1): $(CAPTURE)/$(1)/stil/summary.txt
	sed 's/^/  /' $$<
endef
$(foreach level,trk_part trk_top,$(eval $(call capture_level_target,$(level))))

# every capture procedure of the STIL on both levels' netlists, and the wrong copies
check-capture: $(CAPTURE)/trk_part/stil/summary.txt $(CAPTURE)/trk_top/stil/summary.txt \
		$(foreach wrong,$(CAPTURE_WRONG),$(CAPTURE)/$(call capture_level,$(wrong))/$(wrong)/summary.txt)
	@for summary in $^; do echo "$$summary"; sed 's/^/  /' $$summary; done
