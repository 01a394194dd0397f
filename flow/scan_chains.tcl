# Scan chain stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]

# Order the scan flip-flops along a serpentine path over horizontal strips
# Cut into equal parts, this order keeps each chain in one region of the core.
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
puts "Stitching $total scan flip-flops into $chain_count chains"

# Free the scan outputs from the tie cells that held them low in the netlist
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[string match "sg13g2_tie*" [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1
                && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Connect the scan enables
set enable_net [[$block findBTerm scan_en] getNet]
foreach entry $flops {
    set inst [lindex $entry 2]
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $enable_net
}

# Link each chain
set buffer [$db findMaster sg13g2_buf_2]
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        $port connect $previous
    }
    set first [lindex $flops $position 2]
    for {set index 0} {$index < $length} {incr index} {
        set inst [lindex $flops $position 2]
        incr position
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$index"]
            $output connect $previous
        }
    }

    # Drive the scan output through a buffer beside the last flip-flop
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    lassign [$inst getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$driver findITerm X] connect $out_net
    [$block findBTerm "scan_out\[$chain\]"] connect $out_net
    puts "Chain $chain: $length flip-flops from [$first getName] to [$inst getName]"
}
global_connect
