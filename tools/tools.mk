# Every run is pinned to the cores in CPUS and takes THREADS threads.
THREADS ?= 4
CPUS ?= 8-11

SYNTHESIS := taskset -c $(CPUS) gatesyn tools/synth.tcl
PLACE_ROUTE := taskset -c $(CPUS) laypnr -exit
DRAW := QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit

# $(call synthesize,LEVEL,SDC,FOLDER,FILES)
synthesize = $(SYNTHESIS) $(1) $(LANES) $(3) $(2) $(THREADS) $(4) >$(3)/synth.log 2>&1

# $(call place_route,SCRIPT,LOG)
place_route = $(PLACE_ROUTE) $(1) >$(2) 2>&1
