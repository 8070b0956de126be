First synthesis and the choice of LANES
=======================================

Both levels were synthesized at the slow corner with the functional
constraints by the project's synthesis script, at ``LANES`` = 3 and 4, on the
RTL of commit caab80b. The counts include every cell the netlist holds
(buffers, ties and clock gates too).

=====  =========  ===============  ===============  ==========  ===========
LANES  level      cells            flip-flops       area (um2)  total cells
=====  =========  ===============  ===============  ==========  ===========
3      trk_part   27,653           6,912            839,106     125,375
4      trk_part   35,423           8,781            985,007     156,455
any    trk_top    14,763           2,857            1,054,182
=====  =========  ===============  ===============  ==========  ===========

The areas include the SRAMs (two 512x64 in the partition; four 512x64 and four
256x32 at the top). The partition count at four lanes was first 49,800 cells:
every channel register then reloaded its own value through a multiplexer on
the cycles in which another field of the channel changed. The channel
registers now load in nine groups, each behind its own clock gate, and a lane
fell from 10,188 to 6,664 cells (area-only synthesis of the lane alone), with
the lane's unit bench giving the same result before and after.

Three lanes come nearest the planned 131,000 cells (5,625 short), four are
25,455 over and would also pass the partition's flip-flop ceiling of 8,700, so
``LANES`` is 3 and the array tracks 48 channels. The synthesis estimate of the
layout met 8 ns at three lanes with 0.13 ns to spare in the partition and
0.004 ns at the top. At four lanes it missed by 0.78 ns in the replay
correlator's chip address.

The first synthesis at four lanes (before the lane change) was also run with
the partition as a whole design and no constraints: 47,829 cells and 8,705
flip-flops. That run is not used for the choice.
