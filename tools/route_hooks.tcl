# laypnr builds a latency set on a clock pin (here the SRAMs' lead) as skew
# and then removes it. A plain tree builder ignores such a latency.
set tree_options {-latency_as_skew}
