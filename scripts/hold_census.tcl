# -----------------------------------------------------------------------------
# hold_census.tcl : FF hold slack of listed pins under one SDC
# -----------------------------------------------------------------------------

set build   $::env(HOLD_BUILD)
set lib_dir $::env(HOLD_LIB_DIR)

# =============================================================================
# Netlist and parasitics at FF
# =============================================================================
# One file a group and threshold, the oldest where a group has two (SIMPLE RVT),
# because no cell of the netlist uses that one.
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $build/6_final.v
link_design luque_ars
read_spef $build/6_final.spef

# =============================================================================
# Constraints
# =============================================================================
# The port budgets of the SDC count from a register of the built tree, so the
# tree is declared built. with_output_to_variable comes back empty in sta, so
# the messages are caught by the redirection underneath it.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(HOLD_SDC)
set messages [sta::redirect_string_end]
if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    error "constraint matches nothing: $line"
}

# =============================================================================
# Slack of each pin
# =============================================================================
# A pin that no hold check reaches reports INF, which the caller counts as
# unconstrained.
set pins [open $::env(HOLD_PINS)]
set out  [open $::env(HOLD_OUT) w]
while {[gets $pins name] >= 0} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        puts $out "$name\tmissing"
        continue
    }
    puts $out "$name\t[get_property $pin slack_min]"
}
close $pins
close $out
