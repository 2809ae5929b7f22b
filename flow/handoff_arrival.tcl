# -----------------------------------------------------------------------------
# handoff_arrival.tcl : clock arrival for the delivered SDC
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/handoff_load.tcl

# =============================================================================
# Reference register of each clock
# =============================================================================
# The delivered SDC counts the port budgets from the register that the block's
# SDC picks in this session, with its early and late arrival at this corner.
# The arrival at the clock's source (the clk_core port, or the divider gate for
# clk_cfg) is taken off, since the timer adds that itself.
set lines ""
foreach clock {clk_core clk_cfg} {
    set times {}
    foreach pin [list [lindex [at_mean_arrival $clock] end] [get_property [get_clocks $clock] sources]] {
        sta::redirect_string_begin
        report_arrival -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        lappend times $early $late
    }
    lassign $times early late source_early source_late
    append lines [format "%-9s %8.1f %8.1f\n" $clock [expr {$early - $source_early}] [expr {$late - $source_late}]]
}
set output [open $::env(HANDOFF_ARRIVAL_FILE) w]
puts -nonewline $output $lines
close $output
