# -----------------------------------------------------------------------------
# handoff_views.tcl : parasitics and timing view of one corner
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
set ::clock_tree_built 1
set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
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
