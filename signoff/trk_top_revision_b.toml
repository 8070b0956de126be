# Revision B of the top: revision A's routed top with the ECO of eco/, under
# the same limits. Its layout is held to revision A's by [frozen], in a file
# of each configuration, since the swept cells differ between them.
include = ["signoff/trk_top.limits.toml", "signoff/trk_top_common.toml", "signoff/trk_top_revision_b_$variant.toml"]
name = "trk_top_revision_b-$variant"
design = "$design"

[files]
synth = "$build/revision_b/trk_top/synth/trk_top.v"
def = "$build/revision_b/trk_top/final/trk_top.def"
gds = "$build/revision_b/trk_top/final/trk_top.gds"

# The ECO's targets, set before its first sign-off run: no cell of revision A
# moves, and the new cells and rerouted nets stay within a fifth over the
# plan's 129 cells and the first ECO route's 256 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 155

[[goal]]
figure = "nets_rerouted"
max = 310

# Mutants of the framing monitor and of bit 6 that the bench must catch,
# planted in the patched copy. The whole set is in tests/cases/revision_b.
[[fault]]
name = "due_early"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/01_due_early.patch"
fails = "bench"

[[fault]]
name = "miss_inverted"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/02_miss_inverted.patch"
fails = "bench"

[[fault]]
name = "framed_reset_one"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/04_framed_reset_one.patch"
fails = "bench"

[[fault]]
name = "framed_lost_reset"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/06_framed_lost_reset.patch"
fails = "bench"

[[fault]]
name = "error_stuck_zero"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/07_error_stuck_zero.patch"
fails = "bench"

[[fault]]
name = "miss_keeps_framed"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/11_miss_keeps_framed.patch"
fails = "bench"

[[fault]]
name = "error_lost_reset"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/12_error_lost_reset.patch"
fails = "bench"

[[fault]]
name = "id_revision_a"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/13_id_revision_a.patch"
fails = "bench"

[[fault]]
name = "w1c_bit6_lost"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/15_w1c_bit6_lost.patch"
fails = "bench"

[[fault]]
name = "clear_wins"
build = "patch -p1 -s -d $build/revision_b/source <tests/cases/revision_b/18_clear_wins.patch"
fails = "bench"

[vars]
variant = "lanes3"
build = "build"
design = "build/revision_b/designs/trk_top.json"
