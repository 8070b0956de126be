iPDLLevel 1 -version STD_1687_2014
iProcsForModule trk_top

iProc idcode_check {} {
    iRead IDCODE 0x17A4C001
    iApply
}

iProc mbist_start {mode} {
    iWrite ctrl_mode $mode
    iWrite ctrl_start 0b1
    iApply
}

# A poll takes 87 tck cycles, 64 in Run-Test/Idle and 23 for the scan, so
# 80 polls wait 348 us at 20 MHz. That is longer than the 40,000 clk cycles
# (320 us) that a test may take.
iProc mbist_wait {polls} {
    for {set poll 0} {$poll < $polls} {incr poll} {
        iRunLoop 64 -tck
        iRead stat_done 0b1
        iApply
        if {[iGetMiscompares stat_done] == 0} {
            break
        }
    }
}

iProc mbist_check {} {
    iRead stat_done 0b1
    iRead stat_passed 0b1
    iRead stat_fail 0x0000
    iApply
}

iProc mbist_run {mode} {
    iCall mbist_start $mode
    iCall mbist_wait 80
    iCall mbist_check
}

iProc mbist_test {} {
    iReset -sync
    iCall idcode_check
    iCall mbist_run two_groups
    iCall mbist_run all
}
