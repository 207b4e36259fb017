# EXCEPTION ENDPOINTS
# Lists, for each path exception of a level's mode, the endpoints of the paths that its -from, -to
# and -through objects select, at the slow corner, one line an endpoint. Two lists (a netlist
# before and after an RTL change) show which endpoints left or joined the exceptions. It reads a
# synthesized netlist (EXCEPTIONS_NETLIST) or a database (EXCEPTIONS_DB), and writes
# EXCEPTIONS_OUT for one mode (EXCEPTIONS_MODE), a session each: "exception MODE FILE:LINE COMMAND
# COUNT", then "endpoint MODE FILE:LINE PIN" for each endpoint, and "total MODE COUNT".
# It judges nothing and is no sign-off check; it explains a change in the excepted endpoint count.
source flow/lib/database.tcl
set out_file $::env(EXCEPTIONS_OUT)
set mode $::env(EXCEPTIONS_MODE)

if {[info exists ::env(EXCEPTIONS_DB)]} {
    read_libraries slow
    read_db $::env(EXCEPTIONS_DB)
    set source_name $::env(EXCEPTIONS_DB)
} else {
    read_physical
    read_libraries slow
    read_verilog $::env(EXCEPTIONS_NETLIST)
    link_design $design
    set source_name $::env(EXCEPTIONS_NETLIST)
}
set ::clock_tree_built 1

# Each exception line of the mode's SDC is evaluated again once the SDC is read, with its command
# replaced by one that returns the arguments, so that its objects are found as the SDC found them.
proc exception_lines {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set found {}
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s(.*)$} $line \
                -> command rest]} {
            if {[string index [string trimright $rest] end] eq "\\"} {
                error "exception_endpoints: [file tail $file]:$number continues on the next line"
            }
            lappend found [list [file tail $file]:$number $command $rest]
        }
    }
    return $found
}

proc exception_arguments {args} {
    return $args
}

proc filter_of {arguments} {
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word in {-comment}} {
            incr at
        }
    }
    return $filter
}

set handle [open $out_file.part w]
puts $handle "# [file tail $source_name], slow corner"
read_constraints $mode
set sites [exception_lines flow/$level/$mode.sdc]
if {![llength $sites]} {
    error "exception_endpoints: no exception in flow/$level/$mode.sdc"
}
set total 0
foreach place $sites {
    lassign $place site command rest
    set arguments [uplevel #0 "exception_arguments $rest"]
    set pins {}
    set filter [filter_of $arguments]
    if {![llength $filter]} {
        error "exception_endpoints: $site has no -from, -to or -through"
    }
    foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 \
            -endpoint_path_count 1 {*}$filter] {
        dict set pins [get_full_name [$end pin]] 1
    }
    puts $handle "exception $mode $site $command [dict size $pins]"
    foreach pin [lsort [dict keys $pins]] {
        puts $handle "endpoint $mode $site $pin"
    }
    incr total [dict size $pins]
}
puts $handle "total $mode $total"
close $handle
file rename -force $out_file.part $out_file
puts "exception_endpoints: $mode, [llength $sites] exceptions, $total endpoints, in $out_file"
