# -----------------------------------------------------------------------------
# netlist.tcl : netlist of a stage for the equivalence check
# -----------------------------------------------------------------------------
# The RTL ties the scan outputs low and the layout gives them to the chains,
# so this copy leaves out those ports and the buffers that drive them.

source $::env(FLOW_DIR)/design.tcl
read_db $results/$::env(NETLIST_STAGE).odb
set block [ord::get_db_block]

foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} continue
    set net [$port getNet]
    odb::dbBTerm_destroy $port
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$term getInst]
        }
    }
    odb::dbNet_destroy $net
}

# Before the chains are stitched the scan inputs are open, which the check
# refuses. With scan_en held low they are never read, so the copy ties them low.
set tie ""
foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
    if {$tie eq ""} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_input_tie]
        set tie  [odb::dbNet_create $block scan_input_low]
        [$cell findITerm L] connect $tie
    }
    $pin connect $tie
}

# Physical cells carry no function.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
