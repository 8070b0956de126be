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
# 117 of the first complete ECO route (32 channels; 113 at 48).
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
max = 140

# Mutants of SMP_CFG and of the conjugation that the bench must catch,
# planted in the patched copy. The whole set is in tests/cases/revision_c.
[[fault]]
name = "l1_polarity"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/01_l1_polarity.patch"
fails = "bench"

[[fault]]
name = "l5_polarity"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/02_l5_polarity.patch"
fails = "bench"

[[fault]]
name = "bands_swapped"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/04_bands_swapped.patch"
fails = "bench"

[[fault]]
name = "l1_reset_one"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/05_l1_reset_one.patch"
fails = "bench"

[[fault]]
name = "decode_01c"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/07_decode_01c.patch"
fails = "bench"

[[fault]]
name = "error_kept"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/08_error_kept.patch"
fails = "bench"

[[fault]]
name = "readback_swapped"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/09_readback_swapped.patch"
fails = "bench"

[[fault]]
name = "write_ignores_strobe"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/10_write_ignores_strobe.patch"
fails = "bench"

[[fault]]
name = "before_pin_register"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/13_before_pin_register.patch"
fails = "bench"

[[fault]]
name = "snapshot_uncorrected"
build = "patch -p1 -s -d $build/revision_c/source <tests/cases/revision_c/18_snapshot_uncorrected.patch"
fails = "bench"

[vars]
variant = "lanes3"
build = "build"
design = "build/revision_c/designs/trk_top.json"
