# LAYOUT QUERIES
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one master, in name order, so that index 0 is the lowest-numbered copy.
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# The one instance of a master whose hierarchical name matches the pattern.
proc instance_matching {master pattern} {
    set found {}
    foreach inst [instances_of $master] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Port names matching any of the patterns, bus bits in index order.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# MACROS
# The location is the lower-left corner of the placed outline, in microns.
proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# PINS
# Spread the pins evenly over one stretch of a die edge, from one coordinate to the other.
proc place_pin_row {pins side from to layer} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $pins]
    if {!$count} {
        error "no pins for the $side edge between $from and $to"
    }
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2.0}]
    foreach pin $pins {
        switch $side {
            north {set location [list $position [microns [$die yMax]]]}
            south {set location [list $position [microns [$die yMin]]]}
            east {set location [list [microns [$die xMax]] $position]}
            west {set location [list [microns [$die xMin]] $position]}
        }
        set size [expr {$side in {north south} ? {0.024 0.3} : {0.3 0.024}}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
    }
}
