# SPEF WITHOUT A DATE
# write_spef puts the time of writing into the header. The file is written under a temporary name
# with that line as a fixed text, so that its content, which later stages' stamps read, is the
# same each time the same wires are extracted. The format needs the line.
proc write_spef_undated {file} {
    write_spef $file.raw
    set source [open $file.raw]
    set spef [open $file.part w]
    while {[gets $source line] >= 0} {
        if {[string match {\*DATE *} $line]} {
            set line {*DATE "not recorded"}
        }
        puts $spef $line
    }
    close $source
    close $spef
    file delete $file.raw
    file rename -force $file.part $file
}
