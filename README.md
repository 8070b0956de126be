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
full size. The partition is routed to its GDS, and a whole sign-off run passed
every layout, timing and deck check on it; the checks that need the top-level
testbench are open. The top is not routed yet (see Status).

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
| partition setup / hold, every mode | 0 ns | +0.128 ns slow / +0.063 ns fast | [partition sign-off](runs/trk_part_signoff_1.rst), 52a02ed |
| partition DRC, LVS, antennas | clean | clean | partition sign-off, 52a02ed |
| partition utilization | 62% | 58.5% routed (now sized for 62%) | partition sign-off, 52a02ed |
| partition skew, clock slew | 0.8 ns, 150 ps | 0.115 ns, 62 ps | partition sign-off, 52a02ed |
| early sign-off (constraints, exceptions) | pass | partial pass at both levels | early, 8c23b84 |
| replay pass interval | 8,192 cycles | 8,192 (top smoke bench) | smoke bench, e1efbca |
| memory test, all 16 SRAMs | 40,000 cycles | 10,264 (TAP unit bench, mode 0) | unit bench, bb21a92 |
| setup and hold uncertainty | 240 ps, 50 ps | in every SDC | constraints, b51cc0c |
| skew per domain, top | 0.8 ns | 0.116 ns clk, 0.015 ns aclk, 0.025 ns tck (clock-tree stage, estimate) | skew script, c991b3b |
| static IR at scan shift | 0.4% partition, 1.2% top | 0.06%, 0.56% (top at clock-tree stage) | IR script, c991b3b |
| hold buffers | under 2% of cell area | 0.34% partition, 0.20% top (clock-tree stage) | hold-buffer script, c991b3b |
| chains | 16, within 2%, at most 3,000 | 3 x 2,301 to 2,302 and 4 x 714 to 715, 2 lockups | chain check, f6a7da7 |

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
