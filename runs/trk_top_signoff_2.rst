Top laid out again: falling-edge TAP, sign-off extraction, grid
===============================================================

The TAP's update stages moved to the falling edge of ``tck`` (commit
2aa3b3d), so the top was laid out again. Its floorplan is that of the
layout signed off before; the partition's layout did not change (DEF equal
at every step below). Five runs led to the layout that was signed off on
commit 6c90b7e.

Global route after the TAP change
---------------------------------

The first run on the new netlist was refused at global route: two hold
rounds left -0.034 ns in func and shift at the fast corner, over the stage's
-0.02 ns gate. Global route now takes up to three rounds.

Extraction
----------

The own flat timing check, moved to the kit's extraction at each corner,
missed setup by 0.056 ns at ``scan_out[9]`` on the layouts signed off before
(sign-off had read +0.529 ns there). The platform's estimate settings leave
the database a tenth of the kit's via resistance (2 ohm a cut for Via1 to
Via4, against 20), and the flow extracted with it, so the partition's timing
views read up to 0.41 ns short at the slow corner (``scan_out[2]``; the
configuration read data 0.34 ns):

::

    scan_out[2]    cell_rise max  5.862 ns (before)  6.273 ns (kit vias, 1.12 C)
    cfg_rdata[15]  cell_rise max  4.983 ns           5.332 ns

Extraction now takes the kit's via resistance and scales capacitance by
corner as sign-off does, the views are written from their own corner's
extraction, and the route, ECO and final stages time each corner on its own
extraction. The ECO stage then found work for the first time: -0.196 ns
after detailed route, +0.027 ns after it (29 nets routed again, no
violation).

Grid
----

The own IR check took the database's layer resistance too (Metal1
1.37 ohm a square against the kit's 0.135, vias a tenth). With the kit's
values, as sign-off takes them, the memory test of the partitions' SRAMs
dropped 1.33% across the top's grid, over its 1.2% share. The TopMetal2
lines that carry the partitions' current from the taps went from 10 um at
a pitch of 60 um to 15 um at 50 um (60% of the L, under the kit's 70%
global density): 0.93% on VSS at the final stage. The layout that followed
left -0.030 ns of hold at global route, now handed to the ECO stage under
0.05 ns; detailed route closed it (+0.066 ns setup, +0.048 ns hold).

Hold margin
-----------

Flat timing then missed hold at the sample inputs by 0.046 ns at the fast
corner. The port budgets count from the mean clock arrival of the
registers, and flat, the partitions' 27,624 flip-flops pull that mean
earlier than the top's 2,875 do. The top's hold repair keeps 0.10 ns in
hand (the partition's 0.03 ns as before): +0.114 ns setup and +0.101 ns
hold in the flow, hold cells 1.02% of the top's cell area.

Sign-off
--------

The whole run with ``--record`` on commit 606e17e, with the partition's
PASS run of commit 29301ef on the same GDS and RTL:

::

    PASS  slack        87 of 87 items passed, 94 s
    PASS  gatesim      24 of 24 items passed, 207 s
    PASS  ir           2 of 2 items passed, 412 s
    PASS  lvs          12 of 12 items passed, 537 s
    PASS  mutants      2 of 2 items passed, 795 s
    PASS  drc          3 of 3 items passed, 869 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 9.9221e+06 (at most 8.2353e+06)
    SIGNOFF OPEN trk_top (not signed off): 29 passed; open: goals

==================================  ==============================
figure                              value
==================================  ==============================
setup slack, slow corner            +0.141 ns (func, capture, mbist),
                                    +1.617 ns (shift)
hold slack, fast corner             +0.119 ns
clock skew / latency                0.228 ns / 3.075 ns
clock slew                          60 ps
port skew                           0.105 ns
static IR at the workload           0.601% (limit 1.2%)
power at the workload               168 mW (partitions by their
                                    recorded power, estimate)
cells placed / synthesized          20,465 / 14,638
registers                           2,875
lines / branches covered            99.9% / 99.6%
mutants caught (all / control)      87% / 95%
DRC, LVS, router violations         0, pass, 0
==================================  ==============================

Every check but the outline goal passes; the top is not signed off while the
L stays over 7.0 mm2 (runs/area.rst). The project's own checks passed on
the same layouts: flat timing at every corner (setup +0.114 ns, hold
+0.021 ns at the fast corner), skew, hold cells (0.35% and 1.07% of the cell area, own check), static
IR with the kit's resistance (worst 0.93% at the top, 0.21% in the
partition, memory test estimates), scan shift of all chains from the chain
file, equivalence and four-state simulation of both levels.
