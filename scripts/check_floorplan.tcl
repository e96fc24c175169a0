# Floorplan and scan check of the placed database against the flow settings (env DB for another database)

# Slow corner only, since only the clock-tracing procs of the setup are needed
set stage_corners SS
source flow/setup.tcl
set check_db $build_dir/4_place.odb
if {[info exists ::env(DB)]} {
    set check_db $::env(DB)
}
if {![file exists $check_db]} {
    puts "FAIL: $check_db does not exist"
    exit 1
}
read_db $check_db

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "Core %s x %s um, aspect %.2f, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $aspect [expr {100 * $utilization}]]
if {$utilization < $core_utilization - 0.02 || $utilization > $placed_utilization_max} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * ($core_utilization - 0.02)}] [expr {100 * $placed_utilization_max}]]
}
foreach {name measured frozen} [list "core width" [$core dx] $core_width "core height" [$core dy] $core_height \
        "die width" [$die dx] [expr {$core_width + 2 * $core_margin}] \
        "die height" [$die dy] [expr {$core_height + 2 * $core_margin}]] {
    if {$measured != round($frozen * $dbu)} {
        fail [format "%s %s um is not the frozen %.3f um" $name [um $measured] $frozen]
    }
}
if {abs($aspect - $core_aspect) > 0.1} {
    fail [format "core aspect %.2f is not about %.1f" $aspect $core_aspect]
}

# Keep-out
# Its square is derived from the outline and the settings, then searched for rows, cells, pins and shapes.
lassign [lmap v [keepout_box $block] {expr {round($v * $dbu)}}] kx0 ky0 kx1 ky1
puts "Keep-out x [um $kx0] to [um $kx1], y [um $ky0] to [um $ky1]"
if {$kx1 != [$die xMax] || $ky1 != [$die yMax]} {
    fail "keep-out is not in the northeast corner of the die"
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
        fail "row [$row getName] reaches into the keep-out"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        fail "cell [$inst getName] lies in the keep-out"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $keepout_layers && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
                fail "pin [$bterm getName] lies in the keep-out"
            }
        }
    }
}
set low_layers [lmap name $keepout_layers {[$db getTech] findLayer $name}]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach layer $layers {
                if {$layer in $low_layers} {
                    fail "[$net getName] has a [$layer getName] shape in the keep-out"
                }
            }
        }
    }
}
foreach name $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= $kx0 && [$box yMin] <= $ky0
                && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no $name routing obstruction covers the keep-out"
    }
}

# Macros
# Orientation puts every macro's pins toward the logic it serves, and each lies in the core on the site grid.
set roles [macro_roles $block]
set orientations {ring MY C0 MY C1 MY B0 MY B2 MY B1 R0 B3 R0}
set site_width 54
set row_height 270
foreach {role orient} $orientations {
    set inst [dict get $roles $role]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        fail "macro $role ([$inst getName]) is [$inst getOrient], not $orient"
    }
    if {![$inst isFixed]} {
        fail "macro $role is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $role lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        fail "macro $role at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
    }
    if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        fail "macro $role lies in the keep-out"
    }
    foreach {other unused} $orientations {
        if {$other ne $role && [overlaps $box {*}[lmap side {xMin yMin xMax yMax} {[[dict get $roles $other] getBBox] $side}]]} {
            fail "macro $role overlaps $other"
        }
    }
}

# Pins
# in_* west, out0_* and out1_* east, everything else south. No pin sits in front of a macro within 10 um
# of its edge, and the clock pins enter between C1 and the B0/B2 column.
set reach [expr {10 * $dbu}]
set halo [expr {2 * $dbu}]
set c1_box [[dict get $roles C1] getBBox]
set b2_box [[dict get $roles B2] getBBox]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match VDD* $name] || [string match VSS* $name]} {
        continue
    }
    set wanted bottom
    if {[string match in_* $name]} {
        set wanted left
    } elseif {[string match out0_* $name] || [string match out1_* $name]} {
        set wanted right
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "pin $name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                set side left
            } elseif {[$box xMax] >= [$die xMax]} {
                set side right
            } elseif {[$box yMin] <= [$die yMin]} {
                set side bottom
            } elseif {[$box yMax] >= [$die yMax]} {
                set side top
            } else {
                set side inside
            }
            if {$side ne $wanted} {
                fail "pin $name is on the $side side, not $wanted"
            }
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "pin $name is on $layer, above M7"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict for {role inst} $roles {
                set m [$inst getBBox]
                set behind 0
                if {$side eq "left"} {
                    set behind [expr {[$m xMin] - [$die xMin] < $reach && $y > [$m yMin] - $halo && $y < [$m yMax] + $halo}]
                } elseif {$side eq "right"} {
                    set behind [expr {[$die xMax] - [$m xMax] < $reach && $y > [$m yMin] - $halo && $y < [$m yMax] + $halo}]
                } elseif {$side eq "bottom"} {
                    set behind [expr {[$m yMin] - [$die yMin] < $reach && $x > [$m xMin] - $halo && $x < [$m xMax] + $halo}]
                }
                if {$behind} {
                    fail "pin $name at ([um $x], [um $y]) is behind macro $role"
                }
            }
            if {$name in {clk pclk} && ($x <= [$c1_box xMax] || $x >= [$b2_box xMin])} {
                fail "clock pin $name at x [um $x] is not between C1 and the B0/B2 column"
            }
        }
    }
}

# Routing layers
# Signals stop at M7, in the flow settings and in any limit the database records.
if {[[[$db getTech] findLayer [lindex $signal_layers end]] getRoutingLevel] > 7} {
    fail "flow settings route signals up to [lindex $signal_layers end]"
}
set top_layer [$block getMaxRoutingLayer]
if {$top_layer > 7} {
    fail "the database allows signal routing up to layer $top_layer"
}

# Scan chains
# Each chain runs from scan_in[i] through SI and QN to scan_out[i] on one clock, and never ends on a flop
# fed straight from the other clock (a synchronizer first stage). Repair buffers on the way are followed.
proc buffered_sinks {net} {
    set sinks {}
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lassign [buffered_sinks [$out getNet]] more more_pins
                set sinks [concat $sinks $more]
                set pins [concat $pins $more_pins]
            }
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [list $sinks $pins]
}

set scan_enable [[$block findBTerm scan_en] getNet]
lassign [buffered_sinks $scan_enable] enable_sinks unused
set enabled [dict create]
foreach iterm $enable_sinks {
    dict set enabled "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
# Spare flops
# Full scan covers the functional flops. A spare flop (name spare_*) is a scan flop with D, SI, SE and CLK on a tie
# cell and QN read by nothing, so it sits on no chain and is counted apart.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc unread {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    return [expr {[llength [$net getBTerms]] == 0 &&
        [llength [lsearch -all -inline -not [lmap other [$net getITerms] {$other isInputSignal}] 0]] == 0}]
}

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [regexp {^(DFF|SDF)} $master]} {
        if {![string match SDFH* $master]} {
            fail "spare flop [$inst getName] is a $master, not a scan flop"
        } elseif {[lsearch [lmap pin {D SI SE CLK} {tied [$inst findITerm $pin]}] 0] >= 0} {
            fail "spare flop [$inst getName] has an input off a tie cell"
        } elseif {![unread [$inst findITerm QN]]} {
            fail "spare flop [$inst getName] drives a load"
        }
        incr spare_flops
        continue
    }
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        if {![dict exists $enabled "[$inst getName]/SE"]} {
            fail "scan flop [$inst getName] has SE off scan_en"
        }
    } elseif {[string match DFFHQN* $master]} {
        fail "flop [$inst getName] has no scan twin"
    }
}
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "Scan: not stitched yet, [llength $scan_flops] scan flops"
} else {
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $enabled "[$inst getName]/SE"]} {
            fail "clock gate [$inst getName] has SE off scan_en"
        }
    }
    set chains 0
    set on_chain 0
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clocks {}
        set length 0
        set last ""
        set end ""
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            lassign [buffered_sinks $net] sinks pins
            set next ""
            foreach iterm $sinks {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} {
                set end $pins
                break
            }
            lappend clocks [clock_root [[$next findITerm CLK] getNet]]
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {$length == 0 || "scan_out\[$chain\]" ni $end} {
            fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
            continue
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1 || $clocks ni {clk pclk}} {
            fail "chain $chain mixes clocks: $clocks"
        }
        set source [source_flop [[$last findITerm D] getNet]]
        if {$source ne "" && [clock_root [[$source findITerm CLK] getNet]] ne $clocks} {
            fail "chain $chain ends on synchronizer first stage [$last getName]"
        }
        puts "Scan: chain $chain, $clocks, $length flops"
        incr chains
        incr on_chain $length
    }
    if {$chains != $scan_chains} {
        fail "$chains scan chains, not $scan_chains"
    }
    if {$on_chain != [llength $scan_flops]} {
        fail "[expr {[llength $scan_flops] - $on_chain}] scan flops are on no chain"
    }
}
puts "Scan: $spare_flops spare flops, tied and on no chain"

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures findings in $check_db"
    exit 1
}
puts "FLOORPLAN CHECK PASS: $check_db"
