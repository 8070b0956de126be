# The memory test runs with the clock, test controls and port budgets of
# functional mode.
source [file join [file dirname [info script]] trk_part_func.sdc]
