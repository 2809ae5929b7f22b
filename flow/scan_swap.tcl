# -----------------------------------------------------------------------------
# scan_swap.tcl : registers swapped for their scan twins
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
load_stage 2_4_power
set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Scan enable
# =============================================================================
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

# =============================================================================
# Swap
# =============================================================================
# SDFH has the pins of DFFHQN and adds SE and SI, so each register is made
# again under its own name on the twin master. The scan inputs stay open until
# the chains are stitched after global placement. The reset synchronizers use
# other flops and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x\d)_} $name {SDFH\1_} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no scan twin $twin for $name" }

    set instance [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $instance]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped registers for their scan twins"

# =============================================================================
# Clock gate test enables
# =============================================================================
# Synthesis ties the test pin of every gate that it infers low, so those gates
# would stop their registers from shifting. Each gate but the divider, whose
# test pin is on test_mode, takes scan_en instead, and the tie cells left
# without a load go.
set test_mode [[$block findBTerm test_mode] getNet]
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable || $net eq $test_mode} continue
    $pin disconnect
    $pin connect $scan_enable
    incr joined
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
    }
}
global_connect
puts "joined the test pins of $joined clock gates to scan_en"

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} { error "[$inst getName] was not swapped" }
    if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ni [list $scan_enable $test_mode]} {
        error "[$inst getName] has its test pin off scan_en"
    }
}

save_stage 2_5_scan_swap
