# Synthesis and drawing are pinned to the cores in CPUS, and synthesis takes
# THREADS threads. A level's layout runs on its own cores, as many as it has
# threads (flow/flow.mk).
THREADS ?= 4
CPUS ?= 0-3

SYNTHESIS := taskset -c $(CPUS) gatesyn tools/synth.tcl
DRAW := QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit

# $(call synthesize,LEVEL,SDC,FOLDER,FILES)
synthesize = $(SYNTHESIS) $(1) $(LANES) $(3) $(2) $(THREADS) $(4) >$(3)/synth.log 2>&1

# $(call place_route,LEVEL,SCRIPT,LOG)
place_route = taskset -c $(layout_cpus_$(1)) laypnr -exit $(2) >$(3) 2>&1
