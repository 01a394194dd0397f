# Tie cell sharing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(20.0 * $dbu)}]
set reach [expr {round(40.0 * $dbu)}]

# Merge neighbouring tie cells into groups of at most eight loads
# repair_tie_fanout gives every constant pin its own cell, which for the reset pins of registers without a
# reset means one cell per register. Eight loads within 40 um stay inside the kit's fanout limit.
foreach {master_name port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lassign [$inst getLocation] x y
            lappend ties [list [expr {$y / $band}] $x $inst]
        }
    }
    set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
    set before [llength $ties]
    set removed 0
    set keeper ""
    foreach entry $ties {
        lassign $entry row x inst
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$keeper ne ""} {
            lassign [$keeper getLocation] keeper_x keeper_y
            lassign [$inst getLocation] inst_x inst_y
            set near [expr {abs($keeper_x - $inst_x) + abs($keeper_y - $inst_y) <= $reach}]
        }
        if {$keeper eq "" || !$near || $keeper_loads + $loads > 8 || [llength [$net getBTerms]] > 0} {
            set keeper $inst
            set keeper_net $net
            set keeper_loads $loads
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $keeper_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr keeper_loads $loads
        incr removed
    }
    puts "Shared $master_name cells: $before before, [expr {$before - $removed}] after"
}
