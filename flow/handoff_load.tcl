# -----------------------------------------------------------------------------
# handoff_load.tcl : delivered netlist and parasitics under one SDC
# -----------------------------------------------------------------------------

set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set top     $::env(DESIGN_TOP)

# =============================================================================
# Netlist and parasitics of the corner
# =============================================================================
# The session holds this corner's libraries alone. It reads the delivered
# files, as integration will, in OpenSTA, as the sign-off timer reads the
# block's SDC.
foreach file $::env(HANDOFF_LIBERTY) { read_liberty $file }
read_verilog $handoff/$top.v
link_design $top
read_spef $handoff/${top}_$corner.spef

# =============================================================================
# Constraints
# =============================================================================
# The block's SDC counts its budgets from a register of the built tree, as in
# the flow after the clock tree. Its port driver comes from the one library of
# the session. OpenSTA's with_output_to_variable came back empty, so its
# messages are caught by the redirection underneath it.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(DESIGN_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    error "constraint matches nothing: $line"
}
