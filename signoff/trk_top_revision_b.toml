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

[vars]
variant = "lanes3"
build = "build"
design = "build/revision_b/designs/trk_top.json"
