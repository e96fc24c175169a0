# Placement picture without the power grid
# Sourced by a stage, or run alone on a database: openroad -exit scripts/picture.tcl (env DB).

if {[ord::get_db_block] eq "NULL"} {
    source flow/settings.tcl
    set picture_db $build_dir/6_detail.odb
    if {[info exists ::env(DB)]} {
        set picture_db $::env(DB)
    }
    read_db $picture_db
}
file mkdir $build_dir/reports

# The image is drawn without a display. Qt aborts the session unless it is told so before the first image.
set ::env(QT_QPA_PLATFORM) offscreen

# About 700 pixels across the die, with supply nets and cell names hidden
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 700.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    [file normalize $build_dir/reports/placement.png]
puts "Picture: $build_dir/reports/placement.png"
