source flow/checks/design.tcl

set report [open $::env(REPORT) w]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report [format "%-7s %-4s %s clocks  setup %8.3f  tns %9.3f  hold %8.3f  tns %9.3f" $mode $corner \
    [expr {$tree ? "propagated" : "ideal"}] $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -digits 3 >> $::env(REPORT)
report_checks -path_delay min -digits 3 >> $::env(REPORT)

# The timer gives a huge slack where no path is constrained.
foreach slack [list $setup $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "flat timing: no slack in $mode at the $corner corner"
    }
}
if {$setup < 0 || $hold < 0} {
    error [format "flat timing: setup %.3f ns, hold %.3f ns in %s at the %s corner" $setup $hold $mode $corner]
}
