# Revision C of the top: revision B's routed top with the metal-only ECO of
# eco/, made of the base layout's spare cells, under the same limits. Its
# layout is held to revision B's by [frozen]: nothing below the wiring may
# differ.
include = ["signoff/trk_top.limits.toml", "signoff/trk_top_common.toml"]
name = "trk_top_revision_c-$variant"
design = "$design"

[files]
synth = "$build/revision_c/trk_top/synth/trk_top.v"
def = "$build/revision_c/trk_top/final/trk_top.def"
gds = "$build/revision_c/trk_top/final/trk_top.gds"

[frozen]
start = "$build/revision_b/trk_top/final/trk_top.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "revision C is a metal-only ECO on revision B's routed top: it takes spare cells that the base already holds, so no port, pin, outline, cell, fill or clock cell may change"

# The ECO's targets, set before its first sign-off run: no cell added,
# removed, moved or resized, and the rerouted nets within a fifth over the
# plan's count (flow/revision_c.mk, plan.log).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[vars]
variant = "lanes3"
build = "build"
design = "build/revision_c/designs/trk_top.json"
