# Spare cells: area, islands, coverage and the tie check (env SPARE_INPUT, SPARE_TAKEN)

source flow/settings.tcl
source flow/spares.tcl
set input $build_dir/10_final.odb
if {[info exists ::env(SPARE_INPUT)]} {
    set input $::env(SPARE_INPUT)
}
set taken_file flow/spares_taken.txt
if {[info exists ::env(SPARE_TAKEN)]} {
    set taken_file $::env(SPARE_TAKEN)
}
foreach file [list $input $taken_file] {
    if {![file isfile $file]} {
        error "no file $file"
    }
}
read_db $input
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

file mkdir $build_dir/reports
set report [open $build_dir/reports/spares.rpt w]
proc out {{line ""}} {
    global report
    puts $line
    puts $report $line
}
set findings {}

# Spare kinds
# The island tie counts as one more kind, tielo, so that its coverage is reported too.
set kinds {}
foreach {kind master number} $spare_mix {
    lappend kinds $kind
    set mix_master($kind) $master
    set mix_number($kind) $number
}
lappend kinds tielo
set mix_master(tielo) $spare_tie
set mix_number(tielo) 1
set name_form "^(spare_r\[0-9\]+c\[0-9\]+)_(?:(tielo)|([join [lrange $kinds 0 end-1] |])_\[0-9\]+)\$"

# Island prefix and kind of a spare name
proc spare_parts {name} {
    global name_form
    if {![regexp $name_form $name -> prefix tie kind]} {
        return {}
    }
    if {$tie ne ""} {
        set kind tielo
    }
    return [list $prefix $kind]
}

# Instances
set spares [dict create]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match FILLER* $master_name] || [string match TAPCELL* $master_name] || [$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match spare_* $name]} {
        set parts [spare_parts $name]
        if {$parts eq ""} {
            lappend findings "$name is named as a spare but has no spare kind"
            continue
        }
        lassign $parts prefix kind
        dict set spares $name [list $prefix $kind $inst $x $y]
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst isPlaced]} {
        lappend cells $x $y $name
    }
}

# Taken list
# A # after an entry is read as one more word and fails the line, so comments take whole lines.
set taken [dict create]
set handle [open $taken_file]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set where "$taken_file:$line_number"
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    set name [lindex $words 0]
    if {[spare_parts $name] eq ""} {
        lappend findings "$where: $name is no spare name"
        continue
    }
    if {[dict exists $taken $name]} {
        lappend findings "$where: $name is listed again"
        continue
    }
    if {[llength $words] < 2} {
        lappend findings "$where: $name has no pins"
        continue
    }
    set wiring [dict create]
    foreach word [lrange $words 1 end] {
        if {![regexp {^([^=]+)=([^=]+)$} $word -> pin net] || [dict exists $wiring $pin]} {
            lappend findings "$where: cannot read \"$word\""
            set wiring {}
            break
        }
        dict set wiring $pin $net
    }
    if {$wiring ne ""} {
        dict set taken $name $wiring
        set taken_where($name) $where
    }
}
close $handle

# Signal pins of an instance
proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}
proc net_name {net} {
    if {$net eq "NULL"} {
        return "no net"
    }
    return [$net getName]
}

# Own tie as the only driver
proc tie_driven {net prefix} {
    global tie_state spare_tie
    set name [$net getName]
    if {![info exists tie_state($name,$prefix)]} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        set tie_state($name,$prefix) [expr {[llength [$net getBTerms]] == 0 && [llength $drivers] == 1 &&
            [[lindex $drivers 0] getName] eq "${prefix}_tielo" &&
            [[[lindex $drivers 0] getMaster] getName] eq $spare_tie}]
    }
    return $tie_state($name,$prefix)
}

# Taken spares
dict for {name wiring} $taken {
    set where $taken_where($name)
    if {![dict exists $spares $name]} {
        lappend findings "$where: no instance $name"
        continue
    }
    set inst [lindex [dict get $spares $name] 2]
    set pins {}
    foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        lappend pins $pin
        set actual [net_name [$iterm getNet]]
        if {![dict exists $wiring $pin]} {
            lappend findings "$where: $name/$pin is on $actual but not listed"
        } elseif {[dict get $wiring $pin] ne $actual} {
            lappend findings "$where: $name/$pin is on $actual, listed as [dict get $wiring $pin]"
        }
    }
    foreach pin [dict keys $wiring] {
        if {$pin ni $pins} {
            lappend findings "$where: $name has no signal pin $pin"
        }
    }
}

# Untaken spares
dict for {name entry} $spares {
    if {[dict exists $taken $name]} {
        continue
    }
    lassign $entry prefix kind inst
    set own ${prefix}_lo
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $mix_master($kind)} {
        lappend findings "$name is $master_name, not $mix_master($kind)"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend findings "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {![regexp {^(DFF|SDF)} $master_name] && ![$inst isDoNotTouch]} {
        lappend findings "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set supply [dict get {POWER VDD GROUND VSS} $type]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
            lappend findings "$name/[[$iterm getMTerm] getName] is on [net_name [$iterm getNet]], not $supply"
        }
    }
    foreach iterm [signal_iterms $inst] {
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "tielo"} {
            # The tie is the one spare whose output is read, by its own island only.
            if {$net eq "NULL" || [$net getName] ne $own} {
                lappend findings "$pin is on [net_name $net], not $own"
                continue
            }
            if {![$net isDoNotTouch]} {
                lappend findings "$own is not dont_touch"
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend findings "$own reaches a port"
            }
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                set load_name [[$load getInst] getName]
                if {[lindex [spare_parts $load_name] 0] ne $prefix} {
                    lappend findings "$own reaches $load_name/[[$load getMTerm] getName], no spare of $prefix"
                } elseif {[$load isOutputSignal]} {
                    lappend findings "$own is also driven by $load_name/[[$load getMTerm] getName]"
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                lappend findings "$pin floats"
            } elseif {[$net getName] ne $own} {
                lappend findings "$pin is on [$net getName], not $own"
            } elseif {![tie_driven $net $prefix]} {
                lappend findings "$pin: $own is not driven by ${prefix}_tielo alone"
            }
        } elseif {$net ne "NULL"} {
            set reads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend reads [[$load getInst] getName]/[[$load getMTerm] getName]
                }
            }
            foreach port [$net getBTerms] {
                lappend reads "port [$port getName]"
            }
            if {[llength $reads] > 0} {
                lappend findings "$pin drives [$net getName], read by [join [lrange $reads 0 2] {, }]"
            }
        }
    }
}

# Islands
# Every island was made with the whole mix, so a missing spare that the list does not name was removed.
set islands [dict create]
set free [dict create]
set left [dict create]
dict for {name entry} $spares {
    lassign $entry prefix kind inst x y
    if {![dict exists $islands $prefix]} {
        regexp {^spare_r([0-9]+)c([0-9]+)$} $prefix -> row column
        dict set islands $prefix [list $row $column]
        set island_x($prefix) 0.0
        set island_y($prefix) 0.0
        set island_cells($prefix) 0
    }
    set island_x($prefix) [expr {$island_x($prefix) + $x}]
    set island_y($prefix) [expr {$island_y($prefix) + $y}]
    incr island_cells($prefix)
    if {![dict exists $taken $name]} {
        dict lappend free $kind $x $y $name
        dict incr left $prefix,$kind
    }
}
set island_order [lsort -integer -index 2 [lsort -integer -index 1 [lmap {prefix place} $islands {
    list $prefix {*}$place
}]]]
foreach item $island_order {
    set prefix [lindex $item 0]
    foreach kind $kinds {
        if {$kind eq "tielo"} {
            set names [list ${prefix}_tielo]
        } else {
            set names {}
            for {set index 0} {$index < $mix_number($kind)} {incr index} {
                lappend names ${prefix}_${kind}_$index
            }
        }
        foreach name $names {
            if {![dict exists $spares $name] && ![dict exists $taken $name]} {
                lappend findings "$name is missing"
            }
        }
    }
}

# Coverage
# Cells are binned in squares of bin_size. No cell of a bin is farther from a spare than the bin's far corner is,
# so bins are searched from the largest such bound down until it falls to the worst distance found. About one bin
# in fifteen is searched cell by cell, trying the spares nearest the bin first.
set bin_size 5.0
set bins [dict create]
foreach {x y name} $cells {
    dict lappend bins [expr {entier(floor($x / $bin_size))}],[expr {entier(floor($y / $bin_size))}] $x $y $name
}

proc farthest_cell {bins points bin_size} {
    set ranked {}
    dict for {key members} $bins {
        lassign [split $key ,] column row
        set x0 [expr {$column * $bin_size}]
        set y0 [expr {$row * $bin_size}]
        set x1 [expr {$x0 + $bin_size}]
        set y1 [expr {$y0 + $bin_size}]
        set bound Inf
        foreach {px py spare} $points {
            set reach [expr {max(abs($px - $x0), abs($px - $x1)) + max(abs($py - $y0), abs($py - $y1))}]
            if {$reach < $bound} {
                set bound $reach
            }
        }
        lappend ranked [list $bound $members [expr {$x0 + $bin_size / 2}] [expr {$y0 + $bin_size / 2}]]
    }
    set worst -1.0
    set result {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry bound members centre_x centre_y
        if {$bound <= $worst} {
            break
        }
        set by_reach {}
        foreach {px py spare} $points {
            lappend by_reach [list [expr {abs($px - $centre_x) + abs($py - $centre_y)}] $px $py $spare]
        }
        set near_first {}
        foreach point [lsort -real -index 0 $by_reach] {
            lappend near_first {*}[lrange $point 1 3]
        }
        foreach {x y cell} $members {
            set near Inf
            foreach {px py spare} $near_first {
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $near} {
                    set near $distance
                    set nearest $spare
                    if {$near <= $worst} {
                        break
                    }
                }
            }
            if {$near > $worst} {
                set worst $near
                set result [list $worst $cell $x $y $nearest]
            }
        }
    }
    return $result
}

set coverage [dict create]
if {[llength $cells] == 0} {
    lappend findings "no placed standard cells to measure coverage from"
} else {
    foreach kind $kinds {
        if {[dict exists $free $kind]} {
            dict set coverage $kind [farthest_cell $bins [dict get $free $kind] $bin_size]
        }
    }
}

# Report
out "Spare cells in $input"
out "Taken list $taken_file: [dict size $taken] spares"
out

out "Spares by kind and master"
out [format "  %-6s %-22s %6s %6s %10s" kind master count taken area_um2]
set total_count 0
set total_taken 0
set total_area 0.0
foreach kind $kinds {
    array unset by_master
    dict for {name entry} $spares {
        lassign $entry prefix spare_kind inst
        if {$spare_kind ne $kind} {
            continue
        }
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![info exists by_master($master_name)]} {
            set by_master($master_name) [list 0 0 0.0]
        }
        lassign $by_master($master_name) count count_taken area
        incr count
        if {[dict exists $taken $name]} {
            incr count_taken
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set by_master($master_name) [list $count $count_taken $area]
    }
    foreach master_name [lsort [array names by_master]] {
        lassign $by_master($master_name) count count_taken area
        out [format "  %-6s %-22s %6d %6d %10.2f" $kind $master_name $count $count_taken $area]
        incr total_count $count
        incr total_taken $count_taken
        set total_area [expr {$total_area + $area}]
    }
}
out [format "  %-6s %-22s %6d %6d %10.2f" total "" $total_count $total_taken $total_area]
if {$cell_area > 0} {
    set share [format %.2f [expr {100.0 * $total_area / $cell_area}]]
    out [format "  Standard-cell area %.2f um2, spares %s%% of it" $cell_area $share]
} else {
    set share "-"
    lappend findings "no standard-cell area to compare the spares with"
}
out

out "Islands (mean place in um, cells, untaken spares by kind)"
set header [format "  %-13s %8s %8s %5s" island x y cells]
foreach kind $kinds {
    append header [format " %5s" $kind]
}
out $header
foreach item $island_order {
    set prefix [lindex $item 0]
    set line [format "  %-13s %8.2f %8.2f %5d" $prefix [expr {$island_x($prefix) / $island_cells($prefix)}] \
        [expr {$island_y($prefix) / $island_cells($prefix)}] $island_cells($prefix)]
    foreach kind $kinds {
        set count 0
        if {[dict exists $left $prefix,$kind]} {
            set count [dict get $left $prefix,$kind]
        }
        append line [format " %5d" $count]
    }
    out $line
}
out

out "Coverage (largest distance in um from a placed standard cell to the nearest untaken spare of each kind)"
out [format "  %-6s %7s %8s  %-18s %-18s %s" kind untaken distance at nearest cell]
set largest {}
foreach kind $kinds {
    set untaken 0
    if {[dict exists $free $kind]} {
        set untaken [expr {[llength [dict get $free $kind]] / 3}]
    }
    if {![dict exists $coverage $kind]} {
        out [format "  %-6s %7d %8s" $kind $untaken -]
        continue
    }
    lassign [dict get $coverage $kind] distance cell x y nearest
    out [format "  %-6s %7d %8.2f  %-18s %-18s %s" $kind $untaken $distance [format "(%.2f, %.2f)" $x $y] \
        $nearest $cell]
    if {$largest eq "" || $distance > [lindex $largest 0]} {
        set largest [list $distance $kind $cell]
    }
}
if {$largest ne ""} {
    lassign $largest distance kind cell
    out [format "  Largest over all kinds %.2f um, %s from %s" $distance $kind $cell]
}
out "  Measured from [expr {[llength $cells] / 3}] placed standard cells"
out

out "Ties and reads"
if {[dict size $spares] == 0} {
    lappend findings "no spare cells"
}
foreach text $findings {
    out "  FAIL $text"
}
if {[llength $findings] == 0} {
    out "  Every untaken spare is tied to its own island and read by nothing, and every taken spare is wired as listed"
}
out
if {[llength $findings] > 0} {
    out "SPARE REPORT FAIL: [llength $findings] findings"
    close $report
    exit 1
}
set summary "SPARE REPORT PASS: $total_count spares in [dict size $islands] islands, $total_taken taken,"
append summary [format " %.2f um2, %s%% of the standard-cell area" $total_area $share]
if {$largest ne ""} {
    append summary [format ", largest distance %.2f um (%s)" {*}[lrange $largest 0 1]]
}
out $summary
close $report
