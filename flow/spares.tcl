# ----------------------------------------------------------------------------
# spares.tcl : spare gates of a unit and their state
# ----------------------------------------------------------------------------
# Sourced after flow/settings.tcl, for its tie_low cell and pin.

# Spare gates of a unit by name (spare_regfile_26), ties left out
proc unit_spares {unit {block ""}} {
    if {$block eq ""} { set block [ord::get_db_block] }
    set pattern "^spare_[string map {u_ ""} $unit]_\\d+$"
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend names [$inst getName] }
    }
    lmap name [lsort -dictionary $names] { $block findInst $name }
}

# The spare's own tie cell, or "" where it is gone
proc spare_tie {spare} {
    set tie [[$spare getBlock] findInst [$spare getName]_tie]
    expr {$tie eq "NULL" ? "" : $tie}
}

# The net that the spare's own tie drives, or ""
proc spare_tie_net {spare} {
    set tie [spare_tie $spare]
    if {$tie eq ""} { return "" }
    set iterm [$tie findITerm [lindex $::tie_low 1]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    $iterm getNet
}

# A spare is free while every input sits on its own tie net and its output
# has no net. The tie net's loads show nothing: a used spare may keep some
# inputs tied, and a tie net may feed other cells.
proc spare_is_free {spare} {
    set tied [spare_tie_net $spare]
    if {$tied eq ""} { return 0 }
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getId] != [$tied getId])} { return 0 }
    }
    return 1
}
