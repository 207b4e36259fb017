yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/setup.tcl
source flow/lib/platform.tcl
file mkdir $build_dir/reports

# LIBRARIES
# ABC reads no compressed Liberty, so the slow corner is unpacked once into the build folder.
set lib_cache $::env(LIB_CACHE)
file mkdir $lib_cache
set synth_libs {}
foreach file [cell_liberty slow $vt_list] {
    set plain $lib_cache/[file rootname [file tail $file]]
    if {[file extension $file] ne ".gz"} {
        set plain $file
    } elseif {![file exists $plain]} {
        exec gzip -dc $file > $plain.[pid]
        file rename -force $plain.[pid] $plain
    }
    lappend synth_libs $plain
}
foreach file $synth_libs {
    read_liberty -lib -overwrite -setattr liberty_cell $file
}
foreach macro $synth_macros {
    read_liberty -lib -overwrite -setattr liberty_cell [macro_liberty $macro]
}

set liberty_args {}
foreach file $synth_libs {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
foreach {name value} $::env(RTL_PARAMETERS) {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $design
foreach module $synth_keep_modules {
    setattr -mod -set keep_hierarchy 1 $module $module\$*
}

# GENERIC SYNTHESIS
# The platform's full-adder map is left out, so adders are mapped by ABC for delay.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $kogge_stone
opt -purge
renames -wire

# FLOPS
set primary [lindex $vt_list 0]
dfflibmap -liberty [lsearch -inline $synth_libs *_SEQ_${primary}_*] {*}$dont_use_args
opt
setundef -zero

# TECHNOLOGY MAPPING
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [cell_name BUFx2 [lindex $vt_list 0]]"
puts $handle "set_load 3.9"
close $handle
abc -D $::env(CORE_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

# The hardened blocks are built with their defaults, and OpenSTA reads no instance parameters.
foreach module $synth_blackboxes {
    foreach parameter $synth_blackbox_parameters {
        setparam -unset $parameter t:$module
    }
}

hilomap -singleton -hicell [cell_name TIEHIx1 $primary] H -locell [cell_name TIELOx1 $primary] L
insbuf -buf [cell_name BUFx2 $primary] A Y

# REPORTS
tee -o $build_dir/reports/1_synth_check.txt check -assert -mapped
tee -o $build_dir/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
