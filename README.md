# Tracking correlator array

The spreading-code-authenticated tracking correlator array of a dual-band (E1
and L5) automotive GNSS receiver, in IHP SG13G2 at 125 MHz. Each of four
identical partitions (`trk_part`, hardened once) holds three correlator lanes
of four time-shared channels, the E1 code memory and a replay correlator, so
the array tracks 48 channels. The top (`trk_top`) captures sample snapshots,
regenerates authenticating chips by AES-128 in counter mode, replays a
snapshot through the four replay correlators, and carries the 64-bit dump
stream, the AXI4-Lite registers and the TAP with the memory test. The
specification is in [doc/specification.rst](doc/specification.rst) and the
ports and registers in [doc/interface.rst](doc/interface.rst).

![placed top level](runs/trk_top_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock tree, routing and the sign-off runs are open (see Status).

## Targets and results

Figures come from the runs recorded under [runs/](runs/), on the commit named.
Placed timing is at the slow corner (1.08 V, 125 C) with ideal clocks, 5%
derates and 240 ps of setup uncertainty.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells, all levels | about 131,000 | 125,383 (4 x 27,656 + 14,759) | placement, b51cc0c |
| LANES (2 to 5) | nearest 131,000 cells | 3 | [runs/sizing.rst](runs/sizing.rst), caab80b |
| flip-flops per partition | 8,700 | 6,970 | placement, b51cc0c |
| L area with SRAMs | 7.0 mm2 | 8.33 mm2 (**missed**) | placement, b51cc0c |
| outline aspect, notch | about 1.2, about 15% | 1.20, 15.0% | placement, b51cc0c |
| placed WNS, functional mode | -0.40 ns | +0.29 ns partition, +0.11 ns top | placement, b51cc0c |
| partition utilization | 62% | 56.8% | placement, b51cc0c |
| early sign-off (constraints, exceptions) | pass | partial pass at both levels | early, 8c23b84 |
| replay pass interval | 8,192 cycles | 8,192 (top smoke bench) | smoke bench, e1efbca |
| memory test, all 16 SRAMs | 40,000 cycles | 10,264 (TAP unit bench, mode 0) | unit bench, bb21a92 |
| setup and hold uncertainty | 240 ps, 50 ps | in every SDC | constraints, b51cc0c |
| skew per domain | 0.8 ns | not measured yet | |
| static IR per rail | 2% at 1.25 x load | not measured yet | |
| hold buffers | under 2% of cell area | not measured yet | |
| chains | 16, within 2%, at most 3,000 | not measured yet | |

## Status

Done: specification, interface and review table; reference model with its own
tests; RTL of both levels; unit benches; synthesis and placement of both levels
with four-mode constraints; the floorplan check; early sign-off of both levels.

Open: the self-checking top-level testbench and its sign-off runs, clock trees,
routing, GDS and hand-off views, the project's own sign-off scripts, and the L
area (8.33 mm2 against 7.0 mm2). Every miss stands in
[signoff/pending](signoff/pending) with its figure.

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make check

It lints the RTL, runs the reference model's tests, the sign-off command's
function checks at both levels, the flow of both levels as far as it goes, the
floorplan and chain checks, early sign-off and equivalence, and ends with a
line `N passed, M failed`. `make signoff` runs the whole sign-off of both
levels (outside CI). Build output goes to `build/`, best made a link to a
folder under /var/cache.

The project needs the machine's `signoff` command (the project's sign-off), the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout and OpenROAD, and the
synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and steps.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| tests/ | unit benches, model tests, scan and four-state tests |
| constraints/ | SDC per level and mode |
| flow/ | layout scripts, one a stage, and their settings |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration per level, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures |
