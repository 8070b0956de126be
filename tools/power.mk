POWER := $(BUILD)/power
POWER_CPUS ?= 12-14
power_threads := 3
POWER_SECONDS ?= 1800
POWER_LOADS := shift mbist_first mbist_second mbist_all
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Each level is measured on its furthest stage whose database is not older
# than its placement, since an older one is left from an earlier run.
# POWER_STAGE_trk_part or POWER_STAGE_trk_top names a stage instead.
power_stages := final eco route groute cts place
define furthest_database
$(shell for stage in $(or $(POWER_STAGE_$(1)),$(power_stages)); do \
	database=$(BUILD)/$(1)/$$stage/$(1).odb; \
	if [ -f $$database ] && ! [ $$database -ot $(BUILD)/$(1)/place/$(1).odb ]; then echo $$database; break; fi; \
	done)
endef
power_database_trk_part := $(call furthest_database,trk_part)
power_database_trk_top := $(call furthest_database,trk_top)

# the top's shift bench runs the partition's netlist in each of its places
power_netlists_trk_part := $(POWER)/trk_part/trk_part.v
power_netlists_trk_top := $(POWER)/trk_top/trk_top.v $(POWER)/trk_part/trk_part.v
power_chains_trk_part := $(BUILD)/trk_part/views/trk_part_chains.txt
power_chains_trk_top := $(BUILD)/trk_top/views/trk_top_chains.txt
power_modules_trk_part := --two-state-module trk_part
power_modules_trk_top := --two-state-module trk_top --two-state-module trk_part

# The activity starts after ten shift cycles (400 ns in the bench's 1 ps
# steps), once the random start values have settled through the logic.
SHIFT_SETTLE := 400000

.PHONY: check-ir check-tm2 check-shift test-power-checks

# The databases are named by a stamp of their content, never as
# prerequisites, so that these checks cannot start a stage of the flow.
define power_level_rules
$(POWER)/$(1)/database.sha: FORCE
	@test -n "$(power_database_$(1))" || { echo "power: no database of $(1) from placement on"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum $(power_database_$(1)) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(POWER)/$(1)/$(1).v: $(POWER)/$(1)/database.sha flow/checks/netlist.tcl
	rm -f $$@
	DATABASE=$(power_database_$(1)) NETLIST=$$@ timeout $(POWER_SECONDS) taskset -c $(POWER_CPUS) \
		laypnr -exit flow/checks/netlist.tcl >$$(@D)/netlist.log 2>&1

$(POWER)/$(1)/shift/files.f: $(power_netlists_$(1)) $(power_chains_$(1)) scripts/shift_files.py \
		tests/scan/scan_shift_tb.sv tests/scan/run_shift.py
	python3 scripts/shift_files.py --level $(1) --build $(BUILD) $(addprefix --netlist ,$(power_netlists_$(1))) \
		--out $$(@D)

# Random start values stand for the unknown state of the flops at power-up.
$(POWER)/$(1)/shift/activity.saif: $(POWER)/$(1)/shift/files.f
	rm -f $$@
	timeout $(POWER_SECONDS) taskset -c $(POWER_CPUS) poppy sim -f $$< --top scan_shift_tb --seed 1 \
		--threads $(power_threads) --two-state=random:1 $(power_modules_$(1)) --activity $$@.new \
		--activity-scope scan_shift_tb.dut --activity-from $(SHIFT_SETTLE) >$$(@D)/sim.log 2>&1
	grep -q "^scan shift: [0-9]* chains passed" $$(@D)/sim.log
	mv $$@.new $$@
endef

define power_load_rules
$(POWER)/$(1)/$(2).rpt: $(POWER)/$(1)/database.sha flow/checks/ir_drop.tcl flow/common.tcl \
		$(if $(filter shift,$(2)),$(POWER)/$(1)/shift/activity.saif) \
		$(if $(filter trk_top,$(1)),$(POWER)/trk_part/$(2).rpt)
	rm -f $$@
	BUILD=$(BUILD) THREADS=$(power_threads) LEVEL=$(1) LOAD=$(2) DATABASE=$(power_database_$(1)) OUT=$$@ \
		SAIF=$(POWER)/$(1)/shift/activity.saif PARTITION_RESULT=$(POWER)/trk_part/$(2).rpt \
		timeout $(POWER_SECONDS) taskset -c $(POWER_CPUS) laypnr -exit flow/checks/ir_drop.tcl \
		>$(POWER)/$(1)/$(2).log 2>&1
endef

$(foreach level,trk_part trk_top,$(eval $(call power_level_rules,$(level))))
$(foreach level,trk_part trk_top,$(foreach load,$(POWER_LOADS), \
	$(eval $(call power_load_rules,$(level),$(load)))))

# scan shift through every chain of both levels' netlists
check-shift: $(POWER)/trk_part/shift/activity.saif $(POWER)/trk_top/shift/activity.saif
	grep -h "^scan shift:" $(POWER)/trk_part/shift/sim.log $(POWER)/trk_top/shift/sim.log

# IR_LIMITS="trk_top=0.5" replaces a level's share of the locked limits
check-ir: $(foreach level,trk_part trk_top,$(foreach load,$(POWER_LOADS),$(POWER)/$(level)/$(load).rpt))
	python3 scripts/check_ir.py --results $(POWER) --limits signoff $(addprefix --limit ,$(IR_LIMITS)) \
		--report $(POWER)/ir.rpt

# The top's GDS is measured where it was streamed from the database in use,
# else that database's DEF. TM2_LAYOUT names another GDS or DEF.
tm2_gds := $(shell gds=$(BUILD)/trk_top/final/trk_top.gds; \
	if [ "$(power_database_trk_top)" = $(BUILD)/trk_top/final/trk_top.odb ] && [ -f $$gds ] && \
	! [ $$gds -ot $(power_database_trk_top) ]; then echo $$gds; fi)
TM2_LAYOUT ?= $(or $(tm2_gds),$(power_database_trk_top:.odb=.def))

check-tm2:
	@test -n "$(TM2_LAYOUT)" || { echo "tm2 spacing: no layout of trk_top from placement on"; exit 1; }
	@mkdir -p $(POWER)
	python3 scripts/check_tm2.py $(if $(filter %.gds,$(TM2_LAYOUT)),--gds $(TM2_LAYOUT),--def $(TM2_LAYOUT) \
		--lef $(TECH_LEF)) --layer-map $(LAYER_MAP) --top trk_top --report $(POWER)/tm2.rpt \
		>$(POWER)/tm2.log 2>&1 || { grep -v "^Warning" $(POWER)/tm2.log; exit 1; }
	cat $(POWER)/tm2.rpt

test-power-checks:
	python3 -m unittest -v scripts/test_power_checks.py
