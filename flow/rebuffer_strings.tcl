# Rebuffer strings

# Setup repair can leave dozens of single-load buffers in series on a side path and then fail on it (seen at
# placement and again at global route, where one string of 33 cells cost a read-address path 4.2 ns). This
# returns every rebuffer cell whose output drives exactly one other rebuffer cell, which is each string but
# its last cell.
proc rebuffer_strings {} {
    set strings {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "rebuffer*" [$inst getName]]} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getITerms]] != 2} {
            continue
        }
        foreach iterm [$output_net getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [string match "rebuffer*" [$load getName]]} {
                lappend strings [$inst getName]
            }
        }
    }
    return $strings
}

# Remove the strings and say how many cells went
# remove_buffers with no argument would strip every buffer, the clock tree too, so it runs only on a list.
proc remove_rebuffer_strings {} {
    set strings [rebuffer_strings]
    puts "Rebuffer cells in strings: [llength $strings]"
    if {[llength $strings] > 0} {
        remove_buffers {*}$strings
    }
    return [llength $strings]
}
