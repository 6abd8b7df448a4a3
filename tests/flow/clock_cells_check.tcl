# ----------------------------------------------------------------------------
# clock_cells_check.tcl : check_clock_cells (flow/eco_procs.tcl) on a database
# against a snapshot of the base (6_1_base_cells.txt of the clip ECO)
# ----------------------------------------------------------------------------
# Usage: DB=... SNAPSHOT=... openroad -exit -no_init tests/flow/clock_cells_check.tcl
# Exit 1 when a clock cell of the snapshot moved, changed or is gone.
read_db $::env(DB)
set ::block [ord::get_db_block]
source flow/eco_procs.tcl
set before [dict create]
set snapshot [open $::env(SNAPSHOT)]
while {[gets $snapshot line] >= 0} { dict set before [lindex $line 0] [lrange $line 1 end] }
close $snapshot
puts "snapshot cells: [dict size $before]"
if {[catch {check_clock_cells $before check} message]} {
    puts "CHECK FAILED: $message"
    exit 1
}
exit 0
