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

![placed top level](runs/trk_top_placed.png) ![routed partition](runs/trk_part_routed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size, and the self-checking testbench passes all ten runs on the RTL.
The partition is routed to its GDS and **signed off**: a whole sign-off run
gave SIGNOFF PASS (testbench, coverage, gate-level simulation, mutants,
timing in every mode and corner, power, IR, DRC and LVS). The top is not routed: its global route
does not converge on the current floorplan (see Status). The RTL is not
frozen.

## Targets and results

Figures come from the runs recorded under [runs/](runs/), on the commit named.
Placed timing is at the slow corner (1.08 V, 125 C) with ideal clocks, 5%
derates and 240 ps of setup uncertainty.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells, all levels | about 131,000 | 125,383 (4 x 27,656 + 14,759) | placement, b51cc0c |
| LANES (2 to 5) | nearest 131,000 cells | 3 (48 channels) | [runs/sizing.rst](runs/sizing.rst), caab80b |
| flip-flops per partition | 8,700 | 6,906 | chain check, a313740 |
| L area with SRAMs | 7.0 mm2 | 8.43 mm2 (**missed**) | [runs/top_route.rst](runs/top_route.rst), 986ee67 |
| outline aspect, notch | about 1.2, about 15% | 1.20, 15.0% | floorplan check, 5b60e97 |
| placed WNS, functional mode | -0.40 ns | +0.29 ns partition, +0.11 ns top | [runs/placement.rst](runs/placement.rst), b51cc0c |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | [partition sign-off](runs/trk_part_signoff_2.rst), a313740 |
| partition setup / hold, every mode | 0 ns | +0.573 ns slow / +0.043 ns fast | partition sign-off, a313740 |
| partition DRC, LVS, antennas | clean | clean | partition sign-off, a313740 |
| partition utilization | 62% | 61.7% | partition sign-off, a313740 |
| partition skew, clock slew | 0.8 ns, 150 ps | 0.134 ns, 62 ps | partition sign-off, a313740 |
| partition coverage, mutants | 90%, 85% / 70% | 98.6% lines, 98.5% branches; 90% / 90% | partition sign-off, a313740 |
| top routing | routed, no DRC | **not routed**: global route over the reserved capacity | [runs/top_route.rst](runs/top_route.rst), a313740 |
| replay pass interval | 8,192 cycles | 8,192 | testbench workload, 25028ba |
| memory test, all 16 SRAMs | 40,000 cycles | 11,609 | testbench mbist, 25028ba |
| testbench runs | all pass | 10 of 10, 24 s | sign-off bench check, 25028ba |
| mutants caught | 85% (all), 70% (control) | partition passes; top 73% (22 of 30) | landing check, b7d5348 |
| setup and hold uncertainty | 240 ps, 50 ps | in every SDC | constraints, b51cc0c |
| skew per domain, top | 0.8 ns | 0.116 ns clk, 0.015 ns aclk, 0.025 ns tck (clock-tree stage, estimate) | skew script, c991b3b |
| static IR at scan shift | 0.4% partition, 1.2% top | 0.06%, 0.56% (top at clock-tree stage) | IR script, c991b3b |
| hold buffers | under 2% of cell area | 0.34% partition, 0.20% top (clock-tree stage) | hold-buffer script, c991b3b |
| chains | 16, within 2%, at most 3,000 | 3 x 2,302 and 4 x 718 to 719, 2 lockups | chain check, a313740 |

## Status

Done: specification, interface, floorplan and review documents; reference
model with its own tests; RTL of both levels; unit benches; the self-checking
testbench; synthesis, scan and placement of both levels with four-mode
constraints; the partition's clock tree, routing, GDS and views; the
project's own checks (floorplan, chains, equivalence, four-state simulation,
skew, hold buffers, flat timing, IR, TopMetal2 spacing).

Open: routing the top (its east block needs fences for the register file and
the chip generator), sign-off of the top, coverage, the top's mutant score,
the L area (8.43 mm2 against 7.0 mm2) and the RTL freeze. Every miss stands in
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
