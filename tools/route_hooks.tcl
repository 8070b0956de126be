# laypnr builds a latency set on a clock pin (here the SRAMs' lead) as skew
# and then removes it. A plain tree builder ignores such a latency.
set tree_options {-latency_as_skew}

# laypnr's hold repair pads ends that already meet the margin unless told
# otherwise. A level whose settings say hold_pad_met_ends 0 gets only its
# misses mended.
if {!$hold_pad_met_ends} {
    set hold_repair_options {-hold_missed_only}
}
