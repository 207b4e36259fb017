# SESSION
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sched_slice"}]
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build
}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(FLOW_BUILD)/$level/3_place.odb"}]

namespace eval check {
    variable failures 0
    variable placed {}

    # Targets
    variable utilization_limit 52.0
    variable chain_limit 500
    # place_macro moves a macro onto the track grid, by less than one 0.048 um pitch.
    variable place_tolerance 0.1
}

proc check::report {ok name figure} {
    variable failures
    if {!$ok} {
        incr failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $figure"
}

# A check returns {ok figure}. One that can't run fails with its error.
proc check::run {name command} {
    if {[catch {uplevel #0 $command} result]} {
        report 0 $name "could not run: [lindex [split $result \n] 0]"
        return
    }
    report [lindex $result 0] $name [lindex $result 1]
}

proc check::finish {} {
    variable failures
    puts "check_floorplan $::level: [expr {$failures ? "$failures FAILED" : "PASSED"}]"
    exit [expr {$failures ? 1 : 0}]
}

# GEOMETRY
proc check::box_dbu {object} {
    set box [expr {[string match *Rect $object] ? $object : [$object getBBox]}]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc check::box {object} {
    return [lmap value [box_dbu $object] {microns $value}]
}

proc check::overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc check::grow {box dx dy} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc check::instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc check::macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc check::srams {} {
    set found {}
    foreach inst [macros] {
        if {[[$inst getMaster] getName] in $::macros} {
            lappend found $inst
        }
    }
    return $found
}

# Side and centre of each pin shape of a port, in microns.
proc check::pin_places {bterm} {
    lassign [box [[ord::get_db_block] getDieArea]] die_x0 die_y0 die_x1 die_y1
    set places {}
    foreach bpin [$bterm getBPins] {
        lassign [box $bpin] x0 y0 x1 y1
        if {$x1 == $die_x1} {
            set side east
        } elseif {$y1 == $die_y1} {
            set side north
        } elseif {$y0 == $die_y0} {
            set side south
        } elseif {$x0 == $die_x0} {
            set side west
        } else {
            set side inside
        }
        lappend places [list $side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    return $places
}

proc check::names {objects {count 3}} {
    set names {}
    foreach object [lrange $objects 0 [expr {$count - 1}]] {
        lappend names [$object getName]
    }
    if {[llength $objects] > $count} {
        lappend names "and [expr {[llength $objects] - $count}] more"
    }
    return [join $names ", "]
}

# DATABASE AND SETTINGS
source flow/$level/setup.tcl
source flow/lib/platform.tcl
source flow/lib/layout.tcl
if {![file exists $database]} {
    check::report 0 database "$database not found"
    check::finish
}
read_db $database

# The level's floorplan script is sourced on the placed database to read its settings and the
# macro locations it asks for. Every command that would change the database is a stub meanwhile.
proc check::layout_state {} {
    set state {}
    foreach inst [macros] {
        lappend state [$inst getName] [$inst getOrient] [box $inst]
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend state [$bterm getName] [pin_places $bterm]
    }
    return $state
}

proc check::read_floorplan {} {
    set stubs {initialize_floorplan make_tracks place_macro_at create_blockage tapcell place_pin_row
        place_pin add_global_connection global_connect set_voltage_domain define_pdn_grid
        add_pdn_stripe add_pdn_ring add_pdn_connect pdngen}
    set before [layout_state]
    namespace eval stub {}
    foreach command $stubs {
        if {[llength [info commands ::$command]]} {
            rename ::$command ::check::stub::$command
        }
        proc ::$command {args} {}
    }
    proc ::place_macro_at {inst x y orientation} {
        lappend ::check::placed [list $inst $x $y $orientation]
    }
    set status [catch {uplevel #0 [list source flow/$::level/floorplan.tcl]} message]
    foreach command $stubs {
        rename ::$command {}
        if {[llength [info commands ::check::stub::$command]]} {
            rename ::check::stub::$command ::$command
        }
    }
    if {$status} {
        error "flow/$::level/floorplan.tcl: $message"
    }
    if {[layout_state] ne $before} {
        error "flow/$::level/floorplan.tcl changed the database while its settings were read"
    }
    return [list 1 "flow/$::level/setup.tcl and floorplan.tcl read, [llength $::check::placed] macro placements"]
}

check::run "floorplan settings" check::read_floorplan

# UTILIZATION
# Cells, taps and macros over the core, with fill and decap aside.
proc check::utilization {} {
    variable utilization_limit
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set percent [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
    set figure [format "%.2f %% of the core, at most %g %%" $percent $utilization_limit]
    return [list [expr {$percent <= $utilization_limit}] $figure]
}

# KEEP-OUTS
proc check::keepouts {} {
    if {[info exists ::halo_x] && [info exists ::halo_y]} {
        set halo [list $::halo_x $::halo_y]
    } elseif {[info exists ::halo]} {
        set halo [list $::halo $::halo]
    } else {
        error "no halo setting in flow/$::level/floorplan.tcl"
    }
    lassign $halo halo_x halo_y
    if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
        error "halo {$halo} is not a number"
    }
    set halo_boxes {}
    foreach inst [srams] {
        lappend halo_boxes [grow [box_dbu $inst] [dbu $halo_x] [dbu $halo_y]]
    }
    set macro_boxes {}
    foreach inst [macros] {
        lappend macro_boxes [box_dbu $inst]
    }
    set in_halo {}
    set over_macro {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [box_dbu $inst]
        foreach area $macro_boxes {
            if {[overlap $cell $area]} {
                lappend over_macro $inst
                break
            }
        }
        foreach area $halo_boxes {
            if {[overlap $cell $area]} {
                lappend in_halo $inst
                break
            }
        }
    }
    set figure "[llength $in_halo] cells within the $halo_x x $halo_y um halo of [llength $halo_boxes] SRAMs,\
        [llength $over_macro] over [llength $macro_boxes] macros"
    if {[llength $in_halo]} {
        append figure " (in a halo: [names $in_halo])"
    }
    if {[llength $over_macro]} {
        append figure " (over a macro: [names $over_macro])"
    }
    return [list [expr {![llength $in_halo] && ![llength $over_macro]}] $figure]
}

# PIN SIDES
# Each rule is {patterns side from to}, with the stretch of the edge that the pins must stand on.
# The first rule that matches a port applies.
proc check::pin_rules {} {
    lassign [box [[ord::get_db_block] getDieArea]] die_x0 die_y0 die_x1 die_y1
    if {$::level eq "sched_slice"} {
        lassign [box [instance *mask_low*]] - - low_x1
        lassign [box [instance *mask_high*]] high_x0 - high_x1
        return [list \
            {issue_*} north $low_x1 $high_x0 \
            {enable_*} north $high_x1 $die_x1 \
            {act_* edge_* cfg_* busy draining pick pending rst_n slice_id* scan_* test_mode} east $die_y0 $die_y1 \
            {core_clk} south $die_x0 $die_x1]
    }
    set slices [instances_of sched_slice]
    if {[llength $slices] != 4} {
        error "expected 4 slices, found [llength $slices]"
    }
    set rules {}
    foreach inst $slices index {0 1 2 3} {
        lassign [box $inst] x0 - x1
        lappend rules [list issue${index}_* enable${index}_*] north $x0 $x1
    }
    lassign [box [lindex $slices 1]] - - region_x0
    lassign [box [lindex $slices 2]] region_x1
    lappend rules {esync_* h* core_clk core_rst_n scan_* test_mode} south $region_x0 $region_x1
    return $rules
}

proc check::pin_sides {} {
    set rules [pin_rules]
    set count 0
    set wrong {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set rule {}
        foreach {patterns side x0 x1} $rules {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set rule [list $side $x0 $x1]
                    break
                }
            }
            if {[llength $rule]} break
        }
        if {![llength $rule]} {
            lappend wrong "$name has no side"
            continue
        }
        lassign $rule side from to
        set places [pin_places $bterm]
        if {![llength $places]} {
            lappend wrong "$name is not placed"
        }
        foreach place $places {
            lassign $place pin_side x y
            set position [expr {$side eq "east" ? $y : $x}]
            if {$pin_side ne $side || $position < $from || $position > $to} {
                lappend wrong [format "%s on %s at %.3f %.3f, not %s within %.3f to %.3f" \
                    $name $pin_side $x $y $side $from $to]
            }
        }
        incr count
    }
    set figure "$count ports, [llength $wrong] misplaced"
    if {[llength $wrong]} {
        append figure " ([join [lrange $wrong 0 2] {; }][expr {[llength $wrong] > 3 ? "; ..." : ""}])"
    }
    return [list [expr {![llength $wrong]}] $figure]
}

proc check::clock_pin {} {
    set bterm [[ord::get_db_block] findBTerm core_clk]
    if {$bterm eq "NULL"} {
        error "no core_clk port"
    }
    set places [pin_places $bterm]
    if {![llength $places]} {
        error "core_clk is not placed"
    }
    # An SRAM stands over the pin when it covers the pin's x and starts within the first rows,
    # so that the pin would not reach standard-cell rows.
    set core [[ord::get_db_block] getCoreArea]
    set row_limit [expr {[[ord::get_db_block] dbuToMicrons [$core yMin]] + 2.0}]
    set under {}
    foreach place $places {
        lassign $place side x
        if {$side ne "south"} {
            return [list 0 "core_clk on the $side edge"]
        }
        foreach inst [srams] {
            lassign [box $inst] x0 y0 x1
            if {$x >= $x0 && $x <= $x1 && $y0 <= $row_limit} {
                lappend under $inst
            }
        }
    }
    set figure [format "core_clk on the south edge at x %.3f" $x]
    if {[llength $under]} {
        return [list 0 "$figure, under [names $under]"]
    }
    return [list 1 "$figure, clear of every SRAM"]
}

# MACRO ORIENTATION
# The fakeram pins lie on one edge. The side they face is taken from the placed pin shapes.
proc check::pin_edge {inst} {
    lassign [box $inst] x0 - x1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [box $iterm] pin_x0 - pin_x1
        set sum [expr {$sum + ($pin_x0 + $pin_x1) / 2}]
        incr count
    }
    if {!$count} {
        error "[$inst getName] has no signal pins"
    }
    return [expr {$sum / $count > ($x0 + $x1) / 2 ? "east" : "west"}]
}

proc check::orientation {} {
    if {$::level eq "sched_slice"} {
        set wanted [list [instance *mask_low*] MY east [instance *mask_high*] R0 west]
    } else {
        set wanted {}
        foreach inst [instances_of sched_slice] orientation {R0 R0 MY MY} {
            lappend wanted $inst $orientation {}
        }
    }
    set ok 1
    set figures {}
    foreach {inst orientation edge} $wanted {
        set figure "[$inst getName] [$inst getOrient]"
        if {[$inst getOrient] ne $orientation} {
            set ok 0
            append figure " (not $orientation)"
        }
        if {$edge ne ""} {
            set facing [pin_edge $inst]
            append figure " pins $facing"
            if {$facing ne $edge} {
                set ok 0
                append figure " (not $edge)"
            }
        }
        lappend figures $figure
    }
    return [list $ok [join $figures ", "]]
}

# Every macro stands where the floorplan script places it.
proc check::placement {} {
    variable placed
    variable place_tolerance
    set wrong {}
    set seen {}
    foreach request $placed {
        lassign $request inst x y orientation
        lappend seen $inst
        lassign [box $inst] x0 y0
        if {abs($x0 - $x) > $place_tolerance || abs($y0 - $y) > $place_tolerance ||
                [$inst getOrient] ne $orientation} {
            lappend wrong [format "%s at %.3f %.3f %s, not %.3f %.3f %s" \
                [$inst getName] $x0 $y0 [$inst getOrient] $x $y $orientation]
        }
    }
    foreach inst [macros] {
        if {$inst ni $seen} {
            lappend wrong "[$inst getName] is not placed by floorplan.tcl"
        }
    }
    if {![llength $placed]} {
        lappend wrong "floorplan.tcl places no macro"
    }
    set figure "[llength [macros]] macros, [llength $wrong] away from floorplan.tcl"
    if {[llength $wrong]} {
        append figure " ([join [lrange $wrong 0 2] {; }])"
    }
    return [list [expr {![llength $wrong]}] $figure]
}

# CHAINS
# A flop's clock domain is the clock port reached from its clock pin through clock gates and repeaters.
proc check::is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc check::clock_root {net} {
    variable roots
    if {[info exists roots($net)]} {
        return $roots($net)
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [set roots($net) [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        foreach input [$inst getITerms] {
            set mterm [$input getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
            if {[$mterm getSigType] eq "CLOCK" || [is_repeater $master]} {
                return [set roots($net) [clock_root [$input getNet]]]
            }
        }
        error "clock net [$net getName] is driven by [$inst getName], which is no clock gate or repeater"
    }
    error "clock net [$net getName] has no driver"
}

proc check::scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL"} continue
        set clock_pin {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
            error "scan flop [$inst getName] has no clock"
        }
        dict lappend flops [clock_root [$clock_pin getNet]] $inst
    }
    return $flops
}

# Scan inputs and chain ends reached from a net through repeaters.
proc check::scan_sinks {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [$inst findITerm SE] ne "NULL"} {
                lappend found $iterm
            } elseif {[is_repeater [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc check::scan_output {inst} {
    foreach name {QN Q} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "scan flop [$inst getName] drives nothing"
}

proc check::trace_chain {port} {
    set flops {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            error "$port branches or ends without a scan output after [llength $flops] flops"
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm $sink]} {
            return $flops
        }
        set inst [$sink getInst]
        if {$inst in $flops} {
            error "chain from $port loops at [$inst getName]"
        }
        lappend flops $inst
        set net [scan_output $inst]
    }
}

# The setting gives the chain numbers of each clock, {core_clk {0 1 2}}, and chain n starts at scan_in[n].
proc check::chain_plan {} {
    if {![info exists ::scan_chains]} {
        error "no scan_chains setting in flow/$::level/setup.tcl"
    }
    if {[catch {dict size $::scan_chains}]} {
        error "scan_chains {$::scan_chains} is not a list of clocks and chain numbers"
    }
    set plan {}
    dict for {clock bits} $::scan_chains {
        dict set plan $clock {}
        foreach bit $bits {
            if {![string is integer -strict $bit]} {
                error "scan_chains {$::scan_chains} is not a list of clocks and chain numbers"
            }
            dict lappend plan $clock "scan_in\[$bit\]"
        }
    }
    return $plan
}

proc check::chains {} {
    variable chain_limit
    set plan [chain_plan]
    set block [ord::get_db_block]
    set stitched 0
    dict for {clock ports} $plan {
        foreach port $ports {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                error "scan_chains names $port, which is no port"
            }
            if {[$bterm getNet] ne "NULL" && [llength [scan_sinks [$bterm getNet]]]} {
                set stitched 1
            }
        }
    }
    set flops [scan_flops]
    set ok 1
    set figures {}
    dict for {clock members} $flops {
        if {![dict exists $plan $clock]} {
            set ok 0
            lappend figures "$clock [llength $members] flops and no chain"
        }
    }

    # Before stitching
    if {!$stitched} {
        dict for {clock ports} $plan {
            set count [expr {[dict exists $flops $clock] ? [llength [dict get $flops $clock]] : 0}]
            set chains [llength $ports]
            set figure "$clock $count flops on $chains chains"
            if {$chains * $chain_limit < $count} {
                set ok 0
                append figure " (over $chain_limit a chain)"
            } elseif {$chains} {
                append figure " (up to [expr {($count + $chains - 1) / $chains}] a chain)"
            }
            lappend figures $figure
        }
        return [list $ok "not stitched, [join $figures {, }]"]
    }

    # After stitching
    array set domain {}
    dict for {clock members} $flops {
        foreach inst $members {
            set domain($inst) $clock
        }
    }
    set on_chain 0
    dict for {clock ports} $plan {
        foreach port $ports {
            if {[catch {trace_chain $port} chain]} {
                set ok 0
                lappend figures $chain
                continue
            }
            incr on_chain [llength $chain]
            set figure "$port [llength $chain]"
            if {[llength $chain] > $chain_limit} {
                set ok 0
                append figure " (over $chain_limit)"
            }
            set foreign 0
            foreach inst $chain {
                if {$domain($inst) ne $clock} {
                    incr foreign
                }
            }
            if {$foreign} {
                set ok 0
                append figure " ($foreign flops not on $clock)"
            }
            lappend figures $figure
        }
    }
    set total [llength [array names domain]]
    if {$on_chain != $total} {
        set ok 0
        lappend figures "[expr {$total - $on_chain}] of $total flops on no chain"
    }
    return [list $ok "stitched, [join $figures {, }]"]
}

# ROUTING LAYERS
# The target is the top_layer of the level's limits, in its [routing] table.
proc check::target_layer {} {
    set file signoff/$::level.limits.toml
    set handle [open $file]
    set section {}
    set layer {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*\[([^]]+)\]} $line -> name]} {
            set section $name
        } elseif {$section eq "routing" && [regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> value]} {
            set layer $value
        }
    }
    close $handle
    if {$layer eq ""} {
        error "no top_layer in the \[routing\] table of $file"
    }
    return $layer
}

proc check::routing_layers {} {
    set tech [[ord::get_db] getTech]
    set wanted [target_layer]
    if {![info exists ::max_routing_layer]} {
        error "no max_routing_layer setting in flow/$::level/setup.tcl"
    }
    set layer [$tech findLayer $::max_routing_layer]
    if {$layer eq "NULL"} {
        error "max_routing_layer $::max_routing_layer is no layer"
    }
    set ceiling [$layer getRoutingLevel]
    set above {}
    set routed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $ceiling} {
                    lappend above "pin [$bterm getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set levels {}
        foreach guide [$net getGuides] {
            lappend levels [[$guide getLayer] getRoutingLevel]
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
                } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                    lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
                } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
                    lappend levels [[$decoder getLayer] getRoutingLevel]
                }
            }
        }
        if {[llength $levels]} {
            incr routed
        }
        foreach value $levels {
            if {$value > $ceiling} {
                lappend above "net [$net getName]"
                break
            }
        }
    }
    set ok [expr {$::max_routing_layer eq $wanted && ![llength $above]}]
    set figure "max_routing_layer $::max_routing_layer (target $wanted), $routed routed signal nets,\
        [llength $above] nets or pins above it"
    if {[llength $above]} {
        append figure " ([join [lrange $above 0 2] {, }])"
    }
    return [list $ok $figure]
}

# TEST CASE
# A test case changes the database or a target here, after everything has been read.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case $::env(CHECK_CASE)"
    uplevel #0 [list source $::env(CHECK_CASE)]
}

# CHECKS
if {$level eq "sched_slice"} {
    check::run utilization check::utilization
}
check::run keep-outs check::keepouts
check::run "pin sides" check::pin_sides
if {$level eq "sched_slice"} {
    check::run "clock pin" check::clock_pin
}
check::run "macro orientation" check::orientation
check::run "macro placement" check::placement
check::run chains check::chains
check::run "routing layers" check::routing_layers
check::finish
