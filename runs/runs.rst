Runs
====

One row a run that decided something; slow corner for setup, fast for hold,
functional mode unless the record says otherwise. Placed figures use ideal
clocks, routed figures the router's own extraction, sign-off figures the
sign-off command's. Overflow of global routes is in tracks over the adjusted
capacity. Each run has its record beside this file. "top B" is revision B of
the top, an ECO on revision A's routed top, and "top C" revision C, a
metal-only ECO on revision B's. The rows of commits bf32102, cd03eed and
ca24b0e are development builds, not release runs; cd03eed rebuilt revision C
alone, on the bases and revision B of bf32102, and ca24b0e the 32-channel top
with the first of its clock tree's tries (the 48-channel layouts stayed
bf32102's byte for byte). The rows of 021c99b are release 3.0's runs, whose
revision A layouts are ca24b0e's and whose revisions B and C carry the
buffered far loads of revision B's ECO. The rows of 6a4b26a are release
3.1's runs, whose partitions are release 3.0's and whose tops were laid out
again at commit 0c510f5. The rows of e4867db are release 3.2's runs, whose
32-channel top was laid out again at commit 68d0944.

==========  ========  ============  =========  ========  =========  ==========  =====  ===========  =========================
run         level     stage         WNS (ns)   TNS (ns)  hold (ns)  overflow    DRC    area (mm2)   record
==========  ========  ============  =========  ========  =========  ==========  =====  ===========  =========================
caab80b     both      synthesis     est. met   n/a       n/a        n/a         n/a    0.84 / 1.05  sizing.rst
b51cc0c     trk_part  placed        +0.29      0         n/a        0           n/a    1.526 core   placement.rst
b51cc0c     trk_top   placed        +0.11      0         n/a        0           n/a    8.33 (L)     placement.rst
52a02ed     trk_part  sign-off      +0.128     0         +0.063     0           0      1.526 die    trk_part_signoff_1.rst
c991b3b     trk_top   global route  -0.86      n/a       +0.044     13,379      n/a    8.33 (L)     top_route.rst
986ee67     trk_part  routed        +0.64      0         +0.059     0-4 tracks  0      1.463 die    top_route.rst
986ee67     trk_top   global route  -0.83      n/a       +0.070     923         n/a    8.43 (L)     top_route.rst
5b60e97     trk_top   global route  +0.458     n/a       +0.063     7           n/a    8.43 (L)     top_route.rst
a313740     trk_top   global route  +0.266     n/a       +0.042     5,394       n/a    8.43 (L)     top_route.rst
a313740     trk_part  sign-off      +0.573     0         +0.043     0           0      1.463 die    trk_part_signoff_2.rst
8d9dc9d     trk_top   routed        +0.357     0         +0.041     32          0      8.43 (L)     top_route.rst
020052f     trk_top   routed        +0.249     0         +0.045     45          0      8.43 (L)     top_route.rst
2e7413f     trk_top   routed        +0.154     0         +0.067     36          0      8.43 (L)     top_route.rst
2a90424     trk_top   routed        +0.103     0         +0.050     20          0      8.43 (L)     top_route.rst
2fdbe75     trk_top   routed        +0.045     0         +0.051     23          0      8.43 (L)     top_route.rst
edfcb51     trk_top   sign-off      -0.227     -0.227    +0.095     n/a         0      8.43 (L)     top_route.rst
7270f84     trk_top   routed        +0.118     0         +0.052     47          0      8.43 (L)     top_route.rst
aecd990     trk_part  sign-off      +0.573     0         +0.043     0           0      1.463 die    trk_part_signoff_3.rst
ce06cbe     trk_top   sign-off      +0.130     0         +0.077     n/a         0      8.43 (L)     trk_top_signoff_1.rst
fc8b420     trk_part  global route  +0.236     0         +0.047     2           n/a    1.463 die    area.rst (best of six)
fc8b420     trk_top   global route  +0.130     n/a       +0.013     90          n/a    8.34 (L)     area.rst (10 um margin)
2aa3b3d     trk_top   global route  +0.414     n/a       -0.034     19          n/a    8.43 (L)     trk_top_signoff_2.rst
0c927b0     trk_top   routed        +0.027     0         +0.058     45          0      8.43 (L)     trk_top_signoff_2.rst
0c927b0     trk_top   routed        -0.103     -0.103    +0.047     42          0      8.43 (L)     floorplan.rst (lead window)
4a6aea3     trk_top   routed        +0.066     0         +0.048     10          0      8.43 (L)     trk_top_signoff_2.rst
29301ef     trk_part  sign-off      +0.573     0         +0.043     0           0      1.463 die    signoff.csv
6c90b7e     trk_top   routed        +0.114     0         +0.101     17          0      8.43 (L)     trk_top_signoff_2.rst
606e17e     trk_top   sign-off      +0.141     0         +0.119     n/a         0      8.43 (L)     trk_top_signoff_2.rst
1dc6fb4     trk_part  release       +0.573     0         +0.043     n/a         0      1.463 die    release.rst
1dc6fb4     trk_top   release       +0.141     0         +0.119     n/a         0      8.43 (L)     release.rst
a8372fc     trk_part  global route  +0.591     0         +0.066     4           n/a    1.171 est.   derivative.rst (LANES = 2)
8b0940b     trk_part  release       +0.573     0         +0.043     n/a         0      1.463 die    release.rst (1.1)
8b0940b     trk_top   release       +0.141     0         +0.119     n/a         0      8.43 (L)     release.rst (1.1)
1976344     trk_top   global route  -0.720     n/a       +0.108     664         n/a    6.81 (est.)  band_trees.rst (LANES 2, B)
1976344     trk_top   global route  +0.072     n/a       +0.060     639         n/a    6.89 (est.)  band_trees.rst (LANES 2, C)
1976344     trk_top   global route  +0.082     n/a       +0.028     4,066       n/a    6.89 (est.)  band_trees.rst (LANES 2, D)
1976344     trk_top   global route  -0.128     n/a       +0.104     19          n/a    6.95 (est.)  band_trees.rst (LANES 2, E)
1976344     trk_top   global route  +0.712     n/a       +0.053     1           n/a    6.95 (L)     band_trees.rst (LANES 2, F)
1976344     trk_part  routed        +0.375     0         +0.057     n/a         0      1.164 die    band_trees.rst (LANES 2)
1976344     trk_top   routed        +0.628     0         +0.081     1           0      6.95 (L)     band_trees.rst (LANES 2)
1976344     trk_part  routed        +0.570     0         +0.046     n/a         0      1.463 die    band_trees.rst (LANES 3, as released)
1976344     trk_top   routed        +0.200     0         +0.111     10          0      8.20 (L)     band_trees.rst (LANES 3)
d14431f     trk_part  sign-off      +0.573     0         +0.043     n/a         0      1.463 die    signoff_2_0.rst (LANES 3)
d14431f     trk_top   sign-off      +0.331     0         +0.116     n/a         0      8.20 (L)     signoff_2_0.rst (LANES 3)
11f3617     trk_part  sign-off      +0.512     0         +0.041     n/a         0      1.164 die    signoff_2_0.rst (LANES 2)
11f3617     trk_top   sign-off      +0.699     0         +0.091     n/a         0      6.95 (L)     signoff_2_0.rst (LANES 2)
dcaf652     trk_part  release       +0.573     0         +0.043     n/a         0      1.463 die    release.rst (2.0, LANES 3)
dcaf652     trk_top   release       +0.331     0         +0.116     n/a         0      8.20 (L)     release.rst (2.0, LANES 3)
dcaf652     trk_part  release       +0.512     0         +0.041     n/a         0      1.164 die    release.rst (2.0, LANES 2)
dcaf652     trk_top   release       +0.699     0         +0.091     n/a         0      6.95 (L)     release.rst (2.0, LANES 2)
4714488     trk_part  release       +0.573     0         +0.043     n/a         0      1.463 die    release.rst (2.1, LANES 3)
4714488     trk_top   release       +0.331     0         +0.116     n/a         0      8.20 (L)     release.rst (2.1, LANES 3)
4714488     trk_part  release       +0.512     0         +0.041     n/a         0      1.164 die    release.rst (2.1, LANES 2)
4714488     trk_top   release       +0.699     0         +0.091     n/a         0      6.95 (L)     release.rst (2.1, LANES 2)
bebdbf3     trk_part  release       +0.573     0         +0.043     n/a         0      1.463 die    release.rst (2.2, LANES 3)
bebdbf3     trk_top   release       +0.331     0         +0.116     n/a         0      8.20 (L)     release.rst (2.2, LANES 3)
bebdbf3     top B     release       +0.331     0         +0.116     n/a         0      8.20 (L)     revision_b.rst (LANES 3)
bebdbf3     trk_part  release       +0.512     0         +0.041     n/a         0      1.164 die    release.rst (2.2, LANES 2)
bebdbf3     trk_top   release       +0.699     0         +0.091     n/a         0      6.95 (L)     release.rst (2.2, LANES 2)
bebdbf3     top B     release       +0.701     0         +0.091     n/a         0      6.95 (L)     revision_b.rst (LANES 2)
bf32102     trk_part  routed        +0.231     0         +0.039     n/a         0      1.463 die    revision_c.rst (base, LANES 3)
bf32102     trk_top   routed        +0.045     0         +0.101     29          0      8.20 (L)     revision_c.rst (base, LANES 3)
bf32102     top B     routed        +0.045     0         +0.101     n/a         0      8.20 (L)     revision_c.rst (LANES 3)
bf32102     top C     routed        +0.045     0         +0.026     n/a         0      8.20 (L)     revision_c.rst (LANES 3)
bf32102     trk_part  routed        +0.567     0         +0.047     n/a         0      1.164 die    revision_c.rst (base, LANES 2)
bf32102     trk_part  sign-off      +0.621     0         +0.037     n/a         0      1.164 die    revision_c.rst (base, LANES 2)
bf32102     trk_top   routed        +0.487     0         +0.086     3           0      6.95 (L)     revision_c.rst (base, LANES 2)
bf32102     top B     routed        +0.452     0         +0.086     n/a         0      6.95 (L)     revision_c.rst (LANES 2)
bf32102     top C     routed        -0.249     -1.930    +0.086     n/a         0      6.95 (L)     revision_c.rst (LANES 2)
cd03eed     top C     routed        +0.045     0         +0.030     n/a         0      8.20 (L)     revision_c.rst (LANES 3)
cd03eed     top C     routed        +0.444     0         +0.086     n/a         0      6.95 (L)     revision_c.rst (LANES 2)
ca24b0e     trk_top   routed        +0.213     0         +0.118     4           0      6.95 (L)     revision_c.rst (base, LANES 2)
ca24b0e     top B     routed        +0.213     0         +0.118     n/a         0      6.95 (L)     revision_c.rst (LANES 2)
ca24b0e     top C     routed        +0.213     0         +0.118     n/a         0      6.95 (L)     revision_c.rst (LANES 2)
021c99b     trk_part  release       +0.229     0         +0.040     n/a         0      1.463 die    release.rst (3.0, LANES 3)
021c99b     trk_top   release       +0.237     0         +0.105     n/a         0      8.20 (L)     release.rst (3.0, LANES 3)
021c99b     top B     release       +0.237     0         +0.105     n/a         0      8.20 (L)     release.rst (3.0, LANES 3)
021c99b     top C     release       +0.237     0         +0.016     n/a         0      8.20 (L)     release.rst (3.0, LANES 3)
021c99b     trk_part  release       +0.621     0         +0.037     n/a         0      1.164 die    release.rst (3.0, LANES 2)
021c99b     trk_top   release       +0.336     0         +0.114     n/a         0      6.95 (L)     release.rst (3.0, LANES 2)
021c99b     top B     release       +0.335     0         +0.114     n/a         0      6.95 (L)     release.rst (3.0, LANES 2)
021c99b     top C     release       +0.335     0         +0.114     n/a         0      6.95 (L)     release.rst (3.0, LANES 2)
6a4b26a     trk_part  release       +0.229     0         +0.040     n/a         0      1.463 die    release.rst (3.1, LANES 3)
6a4b26a     trk_top   release       +0.521     0         +0.125     n/a         0      8.20 (L)     release.rst (3.1, LANES 3)
6a4b26a     top B     release       +0.521     0         +0.125     n/a         0      8.20 (L)     release.rst (3.1, LANES 3)
6a4b26a     top C     release       +0.520     0         +0.121     n/a         0      8.20 (L)     release.rst (3.1, LANES 3)
6a4b26a     trk_part  release       +0.621     0         +0.037     n/a         0      1.164 die    release.rst (3.1, LANES 2)
6a4b26a     trk_top   release       +0.641     0         +0.072     n/a         0      6.95 (L)     release.rst (3.1, LANES 2)
6a4b26a     top B     release       +0.582     0         +0.071     n/a         0      6.95 (L)     release.rst (3.1, LANES 2)
6a4b26a     top C     release       +0.574     0         +0.071     n/a         0      6.95 (L)     release.rst (3.1, LANES 2)
e4867db     trk_part  release       +0.229     0         +0.040     n/a         0      1.463 die    release.rst (3.2, LANES 3)
e4867db     trk_top   release       +0.521     0         +0.125     n/a         0      8.20 (L)     release.rst (3.2, LANES 3)
e4867db     top B     release       +0.521     0         +0.125     n/a         0      8.20 (L)     release.rst (3.2, LANES 3)
e4867db     top C     release       +0.520     0         +0.121     n/a         0      8.20 (L)     release.rst (3.2, LANES 3)
e4867db     trk_part  release       +0.621     0         +0.037     n/a         0      1.164 die    release.rst (3.2, LANES 2)
e4867db     trk_top   release       +0.509     0         +0.100     n/a         0      6.95 (L)     release.rst (3.2, LANES 2)
e4867db     top B     release       +0.515     0         +0.100     n/a         0      6.95 (L)     release.rst (3.2, LANES 2)
e4867db     top C     release       +0.514     0         +0.100     n/a         0      6.95 (L)     release.rst (3.2, LANES 2)
==========  ========  ============  =========  ========  =========  ==========  =====  ===========  =========================
