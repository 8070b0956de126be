# mask check of a metal-only revision, for example
#   make check-masks EARLIER=a/trk_top.gds LATER=b/trk_top.gds TOP=trk_top REPORT=masks.rpt
LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP ?= trk_top
CPUS ?= 0-3
THREADS ?= 4

.PHONY: check-masks test-masks
check-masks:
	@test -n "$(EARLIER)" -a -n "$(LATER)" -a -n "$(REPORT)" || \
		{ echo "check-masks: EARLIER, LATER and REPORT are needed"; exit 1; }
	@mkdir -p $(dir $(REPORT))
	taskset -c $(CPUS) $(MASK_PYTHON) scripts/check_masks.py --earlier $(EARLIER) --later $(LATER) --top $(TOP) \
		--report $(REPORT) --layer-properties $(LAYER_PROPERTIES) --threads $(THREADS)

# two small layouts against one earlier layout, written into MASK_CASES
MASK_CASES ?= $(BUILD)/masks

test-masks:
	$(MASK_PYTHON) tests/cases/masks/run_cases.py --out $(MASK_CASES)
