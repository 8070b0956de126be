include = ["signoff/trk_top.limits.toml", "signoff/trk_top_common.toml"]
name = "trk_top-$variant"
design = "$design"

[files]
synth = "$build/trk_top/synth/trk_top.v"
def = "$build/trk_top/final/trk_top.def"
gds = "$build/trk_top/final/trk_top.gds"

# A merge tree that tags a snapshot record's buffer bit at its last stage, and
# lets only the band registers keep the capture's records pending, must fail
# the workload's capture behind records held in a stopped stream.
[[fault]]
patch = "tests/cases/tag_at_last_stage.patch"
fails = "bench"

# The configuration of LANES = 3 by default; make's signoff sets these for
# the others, whose design descriptions add the define that selects them.
[vars]
variant = "lanes3"
build = "build"
design = "design.json"
