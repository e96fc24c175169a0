# Placement picture without the power grid
# Sourced by a stage, or run alone on a database (env DB, PICTURE): openroad -exit scripts/picture.tcl. Run with
# -gui, the spare cells are highlighted, because selection works only with the GUI loaded.

if {[ord::get_db_block] eq "NULL"} {
    source flow/settings.tcl
    set picture_db $build_dir/6_detail.odb
    if {[info exists ::env(DB)]} {
        set picture_db $::env(DB)
    }
    read_db $picture_db
}
file mkdir $build_dir/reports
set picture $build_dir/reports/placement.png
if {[info exists ::env(PICTURE)]} {
    set picture $::env(PICTURE)
}

# The image is drawn without a display. Qt aborts the session unless it is told so before the first image.
set ::env(QT_QPA_PLATFORM) offscreen

# Spare islands, in yellow
if {[gui::enabled]} {
    select -type Inst -name spare_* -highlight 1
    gui::fit
}

# About 700 pixels across the die, with supply nets and cell names hidden
# With env PICTURE_CELLS=1 the signal and clock nets are hidden too, so that the islands show among the cells.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false}}
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) eq "1"} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution [expr {$width / 700.0}] -area [list 0 0 $width [expr {double([$die dy]) / $dbu}]] \
    {*}$options [file normalize $picture]
puts "Picture: $picture"
