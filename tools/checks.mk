CHECKS := $(BUILD)/checks
CHECK_CPUS ?= 12-14
MODES ?= func shift capture mbist

# The checks take each level's database from the furthest stage of the flow,
# the one that no other stage follows. CHECK_STAGE_trk_top and the like set
# it for one level. Where that stage is not clear, the checks fail and the
# rest of the build goes on.
flow_stages := $(patsubst after_%,%,$(filter after_%,$(.VARIABLES)))
CHECK_STAGE ?= $(filter-out $(foreach stage,$(flow_stages),$(after_$(stage))),$(flow_stages))
ifeq ($(words $(CHECK_STAGE)),1)
check_stage = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
else
check_stage = $(or $(CHECK_STAGE_$(1)),unclear)
$(CHECKS)/unclear.odb:
	@echo "checks: the furthest stage of the flow is not clear ($(CHECK_STAGE)); set CHECK_STAGE"
	@exit 1
endif
database = $(if $(filter unclear,$(call check_stage,$(1))),$(CHECKS)/unclear.odb,$(BUILD)/$(1)/$(call check_stage,$(1))/$(1).odb)
timing_inputs = $(CHECKS)/timing/$(1)/$(call check_stage,$(1))

# Every check takes as many threads as CHECK_CPUS has cores. Extraction and
# timing need a fixed count as well, to repeat exactly.
check_threads := 3
timing_threads := $(check_threads)

check_env = CPUS=$(CHECK_CPUS) THREADS=$(check_threads) LANES=$(LANES) BUILD=$(BUILD) MODES="$(MODES)"

.PHONY: equivalence fourstate check-skew check-hold-buffers check-flat-timing

define check_rules
.PHONY: equivalence-$(1) fourstate-$(1) check-skew-$(1) check-hold-buffers-$(1)

# Every layout is proved through its synthesized netlist: with the spare
# flops, the top's layout against its RTL in one step had not ended after
# 600 s, where both steps took a minute.
equivalence-$(1): $(call database,$(1))
	$(check_env) SYNTHESIZED_NETLIST=$(or $(SYNTHESIZED_NETLIST),$(BUILD)/$(1)/synth/$(1).v) \
		tools/equivalence.sh $(1) $$< $(CHECKS)/equivalence/$(1)

fourstate-$(1): $(BUILD)/$(1)/synth/$(1).v $(BUILD)/trk_part/synth/trk_part.v
	$(check_env) tools/fourstate.sh $(1) rtl $(CHECKS)/fourstate/$(1)_rtl
	$(check_env) tools/fourstate.sh $(1) netlist $(CHECKS)/fourstate/$(1)_netlist

$(call timing_inputs,$(1))/$(1).facts: $(call database,$(1)) flow/checks/parasitics.tcl flow/common.tcl
	@mkdir -p $$(@D)
	$(check_env) THREADS=$(timing_threads) LEVEL=$(1) DATABASE=$$< FOLDER=$$(@D) FACTS=$$@.new \
		taskset -c $(CHECK_CPUS) laypnr -exit flow/checks/parasitics.tcl >$$(@D)/parasitics.log 2>&1
	mv $$@.new $$@

$(CHECKS)/hold/$(1)/%.cells: $(BUILD)/$(1)/%/$(1).odb flow/checks/cells.tcl
	@mkdir -p $$(@D)
	DATABASE=$$< CELLS=$$@.new taskset -c $(CHECK_CPUS) laypnr -exit flow/checks/cells.tcl >$$(@D)/$$*.log 2>&1
	mv $$@.new $$@

# hold repair first runs after placement
check-hold-buffers-$(1): $(CHECKS)/hold/$(1)/place.cells $(CHECKS)/hold/$(1)/$(call check_stage,$(1)).cells
	python3 scripts/check_hold_buffers.py --report $(CHECKS)/hold/$(1)/hold_buffers.rpt $(HOLD_BUFFER_OPTIONS) \
		$(CHECKS)/hold/$(1)/place.cells $(CHECKS)/hold/$(1)/$(call check_stage,$(1)).cells
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

equivalence: $(addprefix equivalence-,$(LEVELS))
fourstate: $(addprefix fourstate-,$(LEVELS))
check-hold-buffers: $(addprefix check-hold-buffers-,$(LEVELS))

# The partition is checked alone, the top flat with the partition's netlist
# in each of its four places.
check-skew-trk_part: $(call timing_inputs,trk_part)/trk_part.facts
	$(check_env) tools/timing_checks.sh skew $(call timing_inputs,trk_part)

check-skew-trk_top: $(call timing_inputs,trk_part)/trk_part.facts $(call timing_inputs,trk_top)/trk_top.facts
	$(check_env) tools/timing_checks.sh skew $(call timing_inputs,trk_part) $(call timing_inputs,trk_top)

check-skew: check-skew-trk_part check-skew-trk_top

# Flat timing reads the extraction of every corner, in every mode.
check-flat-timing: $(call timing_inputs,trk_part)/trk_part.facts $(call timing_inputs,trk_top)/trk_top.facts
	$(check_env) THREADS=$(timing_threads) CHECKS=$(CHECKS) TIMING_CORNERS="slow typ fast" \
		tools/timing_checks.sh flat_timing $(call timing_inputs,trk_part) $(call timing_inputs,trk_top)
