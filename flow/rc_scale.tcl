# ----------------------------------------------------------------------------
# rc_scale.tcl : capacitance of each corner's parasitics
# ----------------------------------------------------------------------------
# The platform's OpenRCX rules hold one nominal corner. As in sign-off, the
# slow corner takes their capacitance times 1.12 and the fast corner times
# 0.88, by the SPEF's capacitance unit.
set rc_scale [dict create slow 1.12 typical 1.0 fast 0.88]

proc write_corner_spef {nominal_file corner_file corner} {
    set scale  [dict get $::rc_scale $corner]
    set input  [open $nominal_file]
    set output [open $corner_file w]
    set units  0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            incr units
        }
        puts $output $line
    }
    close $input
    close $output
    if {$units != 1} { error "$nominal_file has $units *C_UNIT lines, one expected" }
}
