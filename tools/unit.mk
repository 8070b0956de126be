# Unit benches in Verilator and in Poppy, with the aclk fault runs of the TAP
# bench. UNIT_OUT holds the builds and logs.
UNIT_CPUS ?= 4-5
UNIT_THREADS ?= 2
UNIT_OUT ?= $(BUILD)/unit

unit_poppy = taskset -c $(UNIT_CPUS) poppy sim --seed 1 --threads $(UNIT_THREADS) \
	--build-threads $(UNIT_THREADS) --cache $(UNIT_OUT)/event/cache --timescale 1ns/1ps -nospecify

.PHONY: unit

unit:
	CPUS=$(UNIT_CPUS) THREADS=$(UNIT_THREADS) EVENT_SIMULATOR="$(unit_poppy)" EVENT_ERRORS="^ERROR|^FATAL" \
		tests/unit/run_unit.sh $(UNIT_OUT)
