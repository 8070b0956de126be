include flow/flow.mk
-include flow/route.mk
include flow/scan_views.mk
include flow/revision_b.mk
include flow/revision_c.mk
include flow/masks.mk
include tests/tracking/tracking.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

SIGNOFF_OUT := $(BUILD)/signoff

# Each configuration is judged by the same sign-off files on its own build.
# Other than at LANES = 3, the design descriptions carry the define that
# selects the configuration (scripts/variant_design.py).
variant_designs := $(if $(derivative),$(BUILD)/designs/trk_part.json $(BUILD)/designs/trk_top.json)
signoff_vars = -D variant=lanes$(LANES) -D build=$(BUILD) \
	$(if $(derivative),-D design=$(BUILD)/designs/$(1).json)

$(BUILD)/designs/trk_part.json: designs/trk_part.json scripts/variant_design.py
	@mkdir -p $(@D)
	python3 scripts/variant_design.py $< --lanes $(LANES) --out $@

$(BUILD)/designs/trk_top.json: design.json scripts/variant_design.py
	@mkdir -p $(@D)
	python3 scripts/variant_design.py $< --lanes $(LANES) --out $@
LINT_FILES := sim/lint.vlt -f sim/kit_models.f $(trk_top_files)

.PHONY: lint model lanes function early check signoff own-checks check-chains check-chains-final

lint:
	verilator --lint-only -Wall --top-module trk_top $(LINT_FILES)

model:
	@mkdir -p $(BUILD)/model
	taskset -c $(CPUS) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module trk_model_tb \
		-Mdir $(BUILD)/model/obj -f tests/model/trk_model.f >$(BUILD)/model/build.log 2>&1
	$(BUILD)/model/obj/Vtrk_model_tb | tee $(BUILD)/model/run.log | tail -1
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/model/run.log

function-%: $(variant_designs)
	signoff run signoff/$*.toml $(call signoff_vars,$*) --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/$*_function

early-%: $(variant_designs)
	signoff run signoff/$*.toml $(call signoff_vars,$*) --early $(BUILD)/$*/place/$*.def --out $(SIGNOFF_OUT)/$*_early

function: function-trk_part function-trk_top
early: early-trk_part early-trk_top

# a level's flow up to a stage: make flow-trk_top STAGE=place
STAGE ?= final
flow-%:
	$(MAKE) --no-print-directory $(BUILD)/$*/$(STAGE)/$*.odb $(if $(filter final,$(STAGE)),$(BUILD)/$*/final/$*.gds)

# the bench at every accepted LANES value, from copies of the partition's RTL
lanes:
	tb/run_lanes.sh

test-scripts:
	python3 -m unittest -q tests/scan/test_check_chains.py tests/scan/test_check_frozen_except.py tests/scan/test_check_routed.py \
		scripts/test_power_checks.py
	$(MAKE) --no-print-directory test-masks

check:
	bash scripts/check.sh

# The project's own checks on the finished layouts of both levels come first,
# then the sign-off command at each level, the partition first. Each own check
# stops the run where it fails.
OWN_CHECKS := check-floorplan check-chains-final check-shift check-capture equivalence fourstate check-skew \
	check-hold-buffers check-flat-timing check-ir check-tm2

own-checks: $(OWN_CHECKS)

# Revision B of the top is checked in its own folder, the partition and
# the whole-hierarchy checks through its links to revision A's layouts.
revision_b_make = $(MAKE) --no-print-directory REVISION=B FROZEN_BUILD=$(BUILD) BUILD=$(BUILD)/revision_b
OWN_CHECKS_REVISION_B := check-floorplan check-chains-final check-shift check-capture-trk_top equivalence-trk_top \
	fourstate-trk_top check-skew-trk_top check-hold-buffers-trk_top check-flat-timing check-ir check-tm2

.PHONY: revision-b handoff-revision-b own-checks-revision-b frozen-except-revision-b
revision-b:
	$(MAKE) --no-print-directory flow-trk_part flow-trk_top revision-b-source
	$(revision_b_make) flow-trk_top

handoff-revision-b: revision-b
	$(revision_b_make) handoff

# revision B's bench on its patched RTL, and the proof of its layout
.PHONY: function-revision-b equivalence-revision-b
function-revision-b: revision-b
	signoff run signoff/trk_top_revision_b.toml -D variant=lanes$(LANES) -D build=$(BUILD) \
		-D design=$(BUILD)/revision_b/designs/trk_top.json --only lock,design,bench \
		--out $(SIGNOFF_OUT)/trk_top_revision_b_function

equivalence-revision-b: revision-b
	$(revision_b_make) equivalence-trk_top

own-checks-revision-b: revision-b frozen-except-revision-b
	$(revision_b_make) $(OWN_CHECKS_REVISION_B)

# The cells under revision B's [frozen] except must be those that its ECO
# removed from this base, no more and no fewer.
frozen-except-revision-b: revision-b
	python3 scripts/check_frozen_except.py --config signoff/trk_top_revision_b_lanes$(LANES).toml \
		--eco $(BUILD)/revision_b/trk_top/eco/eco.rpt

# Revision C is a metal-only ECO on revision B's top, in a folder beside it,
# and is checked as revision B is, with the mask check against revision B.
revision_c_make = $(MAKE) --no-print-directory REVISION=C FROZEN_BUILD=$(BUILD)/revision_b BUILD=$(BUILD)/revision_c
OWN_CHECKS_REVISION_C := $(OWN_CHECKS_REVISION_B)

.PHONY: revision-c handoff-revision-c own-checks-revision-c function-revision-c equivalence-revision-c masks-revision-c
revision-c: revision-b
	$(MAKE) --no-print-directory revision-c-source
	$(revision_c_make) flow-trk_top

handoff-revision-c: revision-c
	$(revision_c_make) handoff

function-revision-c: revision-c
	signoff run signoff/trk_top_revision_c.toml -D variant=lanes$(LANES) -D build=$(BUILD) \
		-D design=$(BUILD)/revision_c/designs/trk_top.json --only lock,design,bench \
		--out $(SIGNOFF_OUT)/trk_top_revision_c_function

equivalence-revision-c: revision-c
	$(revision_c_make) equivalence-trk_top

# The mask check is a prerequisite, so that make -k runs it even when one of
# the other own checks fails.
own-checks-revision-c: revision-c masks-revision-c
	$(revision_c_make) $(OWN_CHECKS_REVISION_C)

# Every layer below Metal1 of revision C must be revision B's; the report
# lists the mask layers that differ.
masks-revision-c: revision-c
	$(MAKE) --no-print-directory check-masks EARLIER=$(BUILD)/revision_b/trk_top/final/trk_top.gds \
		LATER=$(BUILD)/revision_c/trk_top/final/trk_top.gds REPORT=$(BUILD)/revision_c/masks/masks.rpt

# SIGNOFF_OPTIONS=--record writes the runs' figures to runs/signoff.csv.
# The layouts and views are made first, in a make of their own, because the
# power checks take the databases that stand when make reads its files.
# Every level is signed off, the tops of revisions B and C too, whatever the
# one before gave, and the run fails if any did.
SIGNOFF_OPTIONS ?=
signoff_run = signoff run signoff/$(1).toml $(2) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/$(1) || failed="$$failed $(1)";
signoff:
	$(MAKE) --no-print-directory flow-trk_part flow-trk_top handoff
	$(MAKE) --no-print-directory own-checks own-checks-revision-b own-checks-revision-c check-tracking
	$(MAKE) --no-print-directory $(variant_designs)
	failed=""; \
	$(call signoff_run,trk_part,$(call signoff_vars,trk_part)) \
	$(call signoff_run,trk_top,$(call signoff_vars,trk_top)) \
	$(call signoff_run,trk_top_revision_b,-D variant=lanes$(LANES) -D build=$(BUILD) \
		-D design=$(BUILD)/revision_b/designs/trk_top.json) \
	$(call signoff_run,trk_top_revision_c,-D variant=lanes$(LANES) -D build=$(BUILD) \
		-D design=$(BUILD)/revision_c/designs/trk_top.json) \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi

# The routed layout of each level and revision: worst slack of every mode and
# corner, cell supply pins and unrouted signal nets, each a step of its own.
ROUTED_KINDS := slack supply nets
.PHONY: $(foreach kind,$(ROUTED_KINDS),routed-$(kind)-trk_part routed-$(kind)-trk_top \
	routed-$(kind)-revision-b routed-$(kind)-revision-c)
define routed_rules
$(foreach level,$(LEVELS),
routed-$(1)-$(level): $$(BUILD)/$(level)/final/$(level).odb
	python3 scripts/check_routed.py --kind $(1) $$(BUILD)/$(level)/final
)

routed-$(1)-revision-b: revision-b
	$$(revision_b_make) routed-$(1)-trk_top

routed-$(1)-revision-c: revision-c
	$$(revision_c_make) routed-$(1)-trk_top
endef
$(foreach kind,$(ROUTED_KINDS),$(eval $(call routed_rules,$(kind))))

# The connectivity report of the routed partition with one supply pin taken
# off VDD and one net's wires removed must fail both checks on them.
damaged := $(BUILD)/routed_damaged
.PHONY: test-routed-report
test-routed-report: $(BUILD)/trk_part/final/trk_part.odb
	rm -rf $(damaged) && mkdir -p $(damaged)
	$(call flow_env,trk_part) DATABASE=$< REPORT=$(damaged)/connectivity.rpt \
		$(call place_route,trk_part,tests/routed/damage.tcl,$(damaged)/damage.log)
	python3 scripts/check_routed.py --kind supply $(damaged) >$(damaged)/supply.txt; test $$? -eq 1
	grep -qF "  supply pin $$(sed -n 's/^loose //p' $(damaged)/damage.log) is not on" $(damaged)/supply.txt
	python3 scripts/check_routed.py --kind nets $(damaged) >$(damaged)/nets.txt; test $$? -eq 1
	grep -qF "  net $$(sed -n 's/^unrouted //p' $(damaged)/damage.log) has no wires" $(damaged)/nets.txt
	@echo "test-routed-report: both faults found"

check-chains:
	python3 scripts/check_chains.py --build $(BUILD) --stage place
	python3 -m unittest -q tests/scan/test_check_chains.py

check-chains-final: $(BUILD)/trk_part/final/trk_part.odb $(BUILD)/trk_top/final/trk_top.odb
	python3 scripts/check_chains.py --build $(BUILD) --stage final
