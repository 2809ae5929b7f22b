# -----------------------------------------------------------------------------
# timing_reports.tcl : slack and clock arrival reports of the stages
# -----------------------------------------------------------------------------

proc report_corners {channel label} {
    foreach {side scene} {max slow min fast} {
        puts $channel [format "%-13s %s at %-4s WNS %8.1f ps  TNS %10.1f ps" $label \
            [expr {$side eq "max" ? "setup" : "hold "}] $scene \
            [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
    }
}

proc report_arrivals {file} {
    set channel [open $file w]
    foreach scene {slow fast} {
        puts $channel [format "clk_core at %-4s mean arrival %6.1f ps" $scene [mean_clock_arrival clk_core $scene]]
    }
    close $channel
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -digits 1 >> $file
    }
    report_clock_skew -digits 1 >> $file
}
