# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, with its enable on the scan enable port.
# The odb instance is replaced, because the two masters differ in pins and swapMaster refuses them.
# Until the chains are stitched, each scan input takes the flop's own output: that loads the
# output as a chain will, and leaves no scan input as an unconstrained endpoint.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $name -> drive suffix]} continue
        set scan_master [$db findMaster SDFH$drive$suffix]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $name"
        }
        set inst_name [$inst getName]
        set module [$inst getModule]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        if {$module ne "NULL" && $module ne [$block getTopModule]} {
            $module addInst $scan_inst
        }
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
        incr swapped
    }
    puts "swap_scan_flops: $swapped flops now scan flops"
    return $swapped
}

# SCAN CHAINS
# Chains are stitched by location after global placement. The flops of each clock are split into
# vertical stripes of equal count, one chain a stripe, and each stripe is walked in rows of 5 um,
# west to east and back. The chain outputs replace the constant that the RTL drives on scan_out.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set band [expr {5 * $micron}]
    foreach {clock indices} $chains {
        set flops {}
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
        set flops [lsort -integer -index 0 $flops]
        set count [llength $indices]
        set total [llength $flops]
        set stripe 0
        foreach index $indices {
            set first [expr {$stripe * $total / $count}]
            set last [expr {($stripe + 1) * $total / $count - 1}]
            set rows {}
            foreach flop [lrange $flops $first $last] {
                lassign $flop x y inst
                set row [expr {$y / $band}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend rows [list $row $key $inst]
            }
            set ordered {}
            foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
                lappend ordered [lindex $flop 2]
            }
            stitch_chain $index $ordered
            incr stripe
        }
    }
}

# A synchronizer's first stage never ends a chain, so it trades places with the flop before it.
proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    if {[string match *stage1* [[lindex $flops end] getName]] && [llength $flops] > 1} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Free the port from its constant driver and hang it on the chain's last output.
    set port [$block findBTerm "scan_out\[$index\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $net
    foreach iterm [$constant getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
            odb::dbNet_destroy $source
        }
    }
    odb::dbNet_destroy $constant
    puts "stitch_chain: chain $index has [llength $flops] flops"
}
