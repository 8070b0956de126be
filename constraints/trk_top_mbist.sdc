# The memory test runs with the clocks, test controls and port budgets of
# functional mode.
source [file join [file dirname [info script]] trk_top_func.sdc]
