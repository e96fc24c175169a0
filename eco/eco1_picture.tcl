# Routed picture of the ECO'd layout: the ECO's nets highlighted, spare islands in yellow, other nets hidden
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit eco/eco1_picture.tcl (env DB, NETS, PICTURE)
# Selection works only with the GUI loaded, and Qt needs the offscreen platform before it starts.

read_db $::env(DB)
select -type Inst -name spare_* -highlight 1

# Net names are glob patterns here, so their brackets are escaped.
set net_file [open $::env(NETS)]
foreach line [split [read $net_file] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if {$name ne "" && [string index $name 0] ne "#"} {
        select -type Net -name [string map {[ \\[ ] \\] * \\* ? \\?} $name] -highlight 0
    }
}
close $net_file
gui::fit

# About 700 pixels across the die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
save_image -resolution [expr {$width / 700.0}] -area [list 0 0 $width [expr {double([$die dy]) / $dbu}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} [file normalize $::env(PICTURE)]
puts "Picture: $::env(PICTURE)"
