# -----------------------------------------------------------------------------
# handoff_views.tcl : parasitics and timing view of one corner
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
set ::clock_tree_built 1
set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_CORNER_DIR)
file mkdir $handoff $work
read_db $results/6_final.odb

# =============================================================================
# Corner
# =============================================================================
# The session holds this corner alone, since a view written beside other
# scenes takes some of the slow figures (the fast minimum period, for one).
# The view takes its nominal voltage and temperature from the last library of
# the scene, so the SRAM's typical view is put first.
set libraries [concat [lsearch -all -inline -glob $::env(HANDOFF_LIBERTY) *$sram_master*] \
                      [lsearch -all -inline -glob -not $::env(HANDOFF_LIBERTY) *$sram_master*]]
set loaded [lmap library [get_libs *] { file normalize [get_property $library filename] }]
foreach file $libraries {
    if {[file normalize $file] ni $loaded} { read_liberty $file }
}
define_scene $corner -liberty $libraries

# =============================================================================
# Parasitics
# =============================================================================
# The platform's rules hold one model only, so every corner gets the same
# extraction as the final step.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $handoff/${top}_$corner.spef
read_spef  $handoff/${top}_$corner.spef

# =============================================================================
# Timing view
# =============================================================================
# DESIGN_SDC is the functional SDC without its driving cells.
read_constraints
puts [format "%s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib

# =============================================================================
# Clock arrival for the delivered SDC
# =============================================================================
# The delivered SDC counts the port budgets from the register that this SDC's
# own arrival procedure picks, with its early and late arrival at this corner.
# The arrival at the clock's source (the clk_core port, or the divider gate for
# clk_cfg) is taken off, since the timer adds that itself. The port driver
# comes back for this, from this corner's own library.
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

set driver_library [get_name [lindex [get_libs *INVBUF_RVT_[string toupper $corner]_*] 0]]
set_driving_cell -library $driver_library -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set channel [open $work/clock_arrival.txt w]
foreach clock {clk_core clk_cfg} {
    lassign [rise_arrival [lindex [at_mean_arrival $clock] end] $clock] early late
    lassign [rise_arrival [get_property [get_clocks $clock] sources] $clock] source_early source_late
    puts $channel [format "%-9s %8.1f %8.1f" $clock [expr {$early - $source_early}] [expr {$late - $source_late}]]
}
close $channel
