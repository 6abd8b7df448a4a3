# ----------------------------------------------------------------------------
# eco_picture.tcl : picture of an ECO's nets and spare gates
# ----------------------------------------------------------------------------
# Run as: DATABASE=file.odb NETS=list.txt SPARES="name ..." AREA="x0 y0 x1 y1"
#         OUT=file.png QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/eco_picture.tcl
# Signal routing is hidden, so that only the listed nets (highlighted) and
# the cells show. The GUI session exits with status 0 even after an error,
# which it prints, so look for the image rather than the status.
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach name [split [string trim [exec cat $::env(NETS)]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "eco_picture: no net $name"; exit 1 }
    gui::highlight_net [$net getName] 0
}
foreach name $::env(SPARES) {
    if {[$block findInst $name] eq "NULL"} { puts "eco_picture: no instance $name"; exit 1 }
    gui::highlight_inst $name 1
}

foreach control {"Nets/*" "Instances/Physical/*" "Layers/TopMetal1" "Layers/TopMetal2"} {
    if {[catch {gui::set_display_controls $control visible false} message]} {
        puts "eco_picture: $message"
        exit 1
    }
}
if {[catch {save_image -area $::env(AREA) -resolution 0.15 $::env(OUT)} message]} {
    puts "eco_picture: $message"
    exit 1
}
exit
