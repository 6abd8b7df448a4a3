# ----------------------------------------------------------------------------
# compare_base.tcl : macros and power grid of a revision against its base
# ----------------------------------------------------------------------------
# Run as: BASE=base.odb|start.def ECO=eco.odb [MOVE_MACRO=1] openroad -exit -no_init scripts/compare_base.tcl
#
# Sign-off's frozen check has no item for macros or the grid, and its pin
# items leave out the supply ports. Each macro's master, place, orientation
# and status, every shape and via of the supply nets' special wiring, and
# the supply ports' pin shapes must be the same in both. MOVE_MACRO=1 shifts
# one macro of the ECO database in memory by one site first, so that the
# check is seen to fail.
source flow/settings.tcl

foreach name {BASE ECO} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    if {![file exists $::env($name)]} { error "$::env($name) does not exist" }
}
if {[file extension $::env(ECO)] ne ".odb"} { error "ECO must be a database (.odb)" }

# A DEF base is read into the session's database with the flow's views.
# DEF writes FIRM, FIXED and LOCKED alike as FIXED and reads it back as
# FIRM, so against a DEF these three compare as one status.
set status_map {}

proc load {path} {
    if {[file extension $path] eq ".def"} {
        set ::status_map {FIRM FIXED LOCKED FIXED}
        read_views
        read_def $path
        return [ord::get_db_block]
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc macros {block} {
    set result [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set status [string map $::status_map [$inst getPlacementStatus]]
        dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                             [$inst getOrient] $status]
    }
    return $result
}

# Every special wire shape, as net, layer or via, and box, and the shapes
# of the supply ports, which sign-off's pin items leave out
proc grid {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$bterm getName] pin [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                    lappend shapes [list [$net getName] via $via {*}[$box getViaXY]]
                } else {
                    lappend shapes [list [$net getName] [[$box getTechLayer] getName] \
                                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    lsort $shapes
}

set base [load $::env(BASE)]
set eco  [load $::env(ECO)]

if {[info exists ::env(MOVE_MACRO)] && $::env(MOVE_MACRO)} {
    foreach inst [$eco getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 480}] $y
            puts "note: [$inst getName] moved by one site in memory (MOVE_MACRO=1)"
            break
        }
    }
}

set failures 0
set base_macros [macros $base]
set eco_macros  [macros $eco]
set macro_diffs 0
foreach name [lsort -unique [concat [dict keys $base_macros] [dict keys $eco_macros]]] {
    set a [expr {[dict exists $base_macros $name] ? [dict get $base_macros $name] : "missing"}]
    set b [expr {[dict exists $eco_macros $name] ? [dict get $eco_macros $name] : "missing"}]
    if {$a ne $b} {
        puts "macro $name: base {$a}, ECO {$b}"
        incr macro_diffs
    }
}
puts [format "%-5s macros: %d in the base, %d differ" [expr {$macro_diffs ? "FAIL" : "pass"}] \
          [dict size $base_macros] $macro_diffs]
if {$macro_diffs || ![dict size $base_macros]} { incr failures }

set base_grid [grid $base]
set eco_grid  [grid $eco]
set grid_same [expr {$base_grid eq $eco_grid}]
if {!$grid_same} {
    set base_set [dict create]
    set eco_set  [dict create]
    foreach shape $base_grid { dict set base_set $shape 1 }
    foreach shape $eco_grid { dict set eco_set $shape 1 }
    set only_base [lmap shape $base_grid { if {[dict exists $eco_set $shape]} continue; set shape }]
    set only_eco  [lmap shape $eco_grid { if {[dict exists $base_set $shape]} continue; set shape }]
    puts "grid: [llength $base_grid] shapes in the base, [llength $eco_grid] in the ECO revision,\
          [llength $only_base] of the base's missing, [llength $only_eco] added"
    foreach shape [lrange $only_base 0 9] { puts "  missing {$shape}" }
    foreach shape [lrange $only_eco 0 9] { puts "  added   {$shape}" }
}
puts [format "%-5s grid: %d special shapes, vias and supply pin shapes compared" \
          [expr {$grid_same ? "pass" : "FAIL"}] [llength $base_grid]]
if {!$grid_same || ![llength $base_grid]} { incr failures }

if {$failures} {
    puts "COMPARE BASE FAIL"
    exit 1
}
puts "COMPARE BASE PASS"
