# ----------------------------------------------------------------------------
# stream.tcl : GDS of a written DEF, for the ECO revision's stage
# ----------------------------------------------------------------------------
# The same steps as the GDS section of flow/finish.tcl, which stays as it is
# in the frozen base revision. The layer map puts pin shapes on datatype 2
# and their labels on 25. The .lyt names its LEFs by absolute path: relative
# ones count from the DEF's folder, and a GDS streamed from elsewhere then
# loses its vias with only a warning.
proc write_layout_gds {folder stem} {
    set layout_tech $folder/$stem.lyt
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $::platform_dir/sg13g2.lyt \
        --output $layout_tech \
        --lef-files $::tech_lef $::cell_lef {*}[macro_lefs] \
        --reference-dir $folder \
        --map-files $::platform_dir/sg13g2.map

    set cell_gds [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
    foreach master $::macro_masters {
        lappend cell_gds [kit_view $master gds]
    }

    # The SRAM GDS leaves some bit-cell wrappers empty by design
    set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
    exec klayout -zz \
        -rd design_name=$::design_name \
        -rd in_def=$folder/$stem.def \
        -rd in_files=[join $cell_gds " "] \
        -rd seal_file= \
        -rd out_file=$folder/$stem.gds \
        -rd tech_file=$layout_tech \
        -rd layer_map=$::platform_dir/sg13g2.map \
        -r $::env(FLOW_HOME)/util/def2stream.py \
        >@ stdout 2>@ stderr
}
