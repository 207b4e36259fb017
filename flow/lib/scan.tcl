# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, with its enable on the scan enable port.
# The odb instance is replaced, because the two masters differ in pins and swapMaster refuses them.
# Until the chains are stitched after global placement, each scan input takes the flop's own
# output: that loads the output as a chain will, and leaves no scan input as an unconstrained endpoint.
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
