# Placement gate checks

set failures 0
set block [ord::get_db_block]

# Report unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
set unconstrained_count [regexp -all -line {^\s+\S+} $unconstrained]
puts "Unconstrained endpoints: $unconstrained_count"
if {$unconstrained_count > 0} {
    puts [string range $unconstrained 0 2000]
    incr failures
}

# Re-read the constraints and count names that match nothing
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_messages [sta::redirect_string_end]
set unmatched [regexp -all -line {not found|matches? nothing|no match} $sdc_messages]
puts "Constraint names that match nothing: $unmatched"
if {$unmatched > 0} {
    puts $sdc_messages
    incr failures
}

# Check every macro is placed, fixed, on the grid and inside the core
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "Macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "Macro $name lies outside the core"
        incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        puts "Macro $name is off the manufacturing grid"
        incr failures
    }
}

# Check the macros overlap nothing else that is fixed
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr failures
        }
    }
}
puts "Macros checked: [llength $macros]"

# Check every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
                incr open_supplies
                if {$open_supplies <= 10} {
                    puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}
puts "Unconnected supply pins: $open_supplies"
if {$open_supplies > 0} {
    incr failures
}

# Check the grid reaches every supply pin
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        puts "Power grid check of $net_name failed: $message"
        incr failures
    }
}

if {$failures > 0} {
    puts "Placement checks: FAIL ($failures)"
    exit 1
}
puts "Placement checks: PASS"
