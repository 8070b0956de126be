# One stimulus bench on each revision's RTL under a misframed sample stream.
# Every revision after A must give revision A's records and register reads,
# line for line and cycle for cycle.
TRACKING_REVISIONS ?= A B C
TRACKING_CPUS ?= 8-11
TRACKING_SECONDS ?= 300
tracking := $(BUILD)/tracking
tracking_source_A := .
tracking_source_B := $(BUILD)/revision_b/source
tracking_source_C := $(BUILD)/revision_c/source

define tracking_rules
$(tracking)/$(1)/records.txt: FORCE $(if $(filter-out A,$(1)),$(tracking_source_$(1))/design.json)
	CPUS=$(TRACKING_CPUS) SECONDS_LIMIT=$(TRACKING_SECONDS) DEFINES="$(if $(derivative),+define+TRK_LANES=$(LANES))" \
		tests/tracking/run_tracking.sh $(1) $(tracking_source_$(1)) $$(@D)
endef
$(foreach revision,$(TRACKING_REVISIONS),$(eval $(call tracking_rules,$(revision))))

.PHONY: check-tracking check-tracking-case
check-tracking: $(foreach revision,$(TRACKING_REVISIONS),$(tracking)/$(revision)/records.txt)
	tests/tracking/compare_tracking.sh $(tracking) $(TRACKING_REVISIONS)

# A test input: make check-tracking-case CASE=NAME runs the check on revision
# B's source with tests/cases/tracking/NAME.patch applied, and must fail.
CASE ?=
tracking_case := $(tracking)/case_$(CASE)/source
check-tracking-case: $(BUILD)/revision_b/source/design.json
	@test -f tests/cases/tracking/$(CASE).patch || { echo "tracking: no test input CASE=$(CASE)"; exit 1; }
	rm -rf $(tracking_case)
	mkdir -p $(tracking_case)
	cp -r $(BUILD)/revision_b/source/rtl $(BUILD)/revision_b/source/design.json $(tracking_case)/
	patch -p1 -s -d $(tracking_case) <tests/cases/tracking/$(CASE).patch
	$(MAKE) --no-print-directory check-tracking TRACKING_REVISIONS="A case_$(CASE)" \
		tracking_source_case_$(CASE)=$(tracking_case)
