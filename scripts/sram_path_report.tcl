# SRAM pin report

source $::env(FLOW_DIR)/backend_setup.tcl

# Read a placed or globally routed database at both corners
set odb $::env(SRAM_REPORT_ODB)
set parasitics $::env(SRAM_REPORT_PARASITICS)
load_stage $odb {slow fast}

# Clocks are ideal at placement and propagated through the tree at global route
if {$parasitics eq "global_routing"} {
    read_built_constraints
    puts "clocks propagated through the built tree"
} else {
    source $::env(FLOW_SDC)
    puts "clocks ideal, no tree built"
}
if {$parasitics eq "global_routing"} {
    set_routing_layers -signal Metal2-Metal5 -clock $clock_layers
    if {[catch {estimate_parasitics -global_routing} message]} {
        puts "no stored global routes ($message), routing again"
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.5
        set_global_routing_layer_adjustment Metal4 0.15
        set_global_routing_layer_adjustment Metal5 0.15
        global_route
        estimate_parasitics -global_routing
    }
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    error "SRAM_REPORT_PARASITICS must be placement or global_routing, not $parasitics"
}
puts "SRAM REPORT [file tail $odb] with $parasitics parasitics"
report_corner_slack [file rootname [file tail $odb]]

# Twenty worst endpoints of a query, over every path group
proc print_endpoints {title paths} {
    puts "\n$title"
    set rank 0
    set sorted [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
    foreach path [lmap entry [lrange $sorted 0 19] {lindex $entry 1}] {
        incr rank
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "%3d %8.3f  %s -> %s" $rank [get_property $path slack] $start $end]
    }
    if {$rank == 0} {
        error "no path found for: $title"
    }
}

print_endpoints "Twenty worst setup endpoints, slow corner" \
    [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]

# Memory pins by kind
set read_pins {}
set write_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {[string match {B_DOUT*} $pin]} {
            lappend read_pins [get_pins $name/$pin]
        } elseif {[regexp {^A_(DIN|ADDR)\[} $pin]} {
            lappend write_pins [get_pins $name/$pin]
        }
    }
}
puts "\n[llength $read_pins] read-data pins, [llength $write_pins] write data and address pins"

print_endpoints "Twenty worst read-data paths, slow corner" \
    [find_timing_paths -path_delay max -scenes slow -through $read_pins -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack]
print_endpoints "Twenty worst hold checks on write data and address pins, fast corner" \
    [find_timing_paths -path_delay min -scenes fast -to $write_pins -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack]

# Load on every read-data pin at the slow corner
set limit 64.0
set loads {}
foreach pin $read_pins {
    set net [get_nets -of_objects $pin]
    set pin_cap [expr {1e15 * [$net pin_capacitance [sta::find_scene slow] max]}]
    set wire_cap [expr {1e15 * [$net wire_capacitance [sta::find_scene slow] max]}]
    lappend loads [list [get_full_name $pin] [expr {$pin_cap + $wire_cap}]]
}
set loads [lsort -real -decreasing -index 1 $loads]
set over 0
foreach entry $loads {
    if {[lindex $entry 1] > $limit} {
        incr over
    }
}
puts "\nRead-data pin load, slow corner: $over of [llength $loads] over $limit fF, ten largest:"
foreach entry [lrange $loads 0 9] {
    puts [format "  %7.2f fF  %s" [lindex $entry 1] [lindex $entry 0]]
}
