# -----------------------------------------------------------------------------
# scan_cells.tcl : cell and net procedures of the chain steps
# -----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return NULL
}

# A net on an output pin, made if the pin has none.
proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Removes a cell whose outputs no longer reach anything, and the same for the
# cells before it, as the tie cells and buffers that held a scan output low.
proc remove_unread {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term isSpecial]} continue
        if {[$term isOutputSignal]} {
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
        } else {
            lappend inputs $net
        }
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$term isSpecial] && [$term isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set before [driver $net]
        if {$before ne "NULL"} { remove_unread $before }
    }
}

# Centre of a port's first pin along x
proc port_x {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set box [[lindex [$port getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
