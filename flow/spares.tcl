# Spare cells for metal-only changes

# Island contents
# Each island has every type, so a change takes all its cells from one place. The mix and pitch are derived in
# the plan (Spare cells).
set spare_mix {
    inv     INVx1_ASAP7_75t_L     2
    nand2   NAND2x1_ASAP7_75t_L   2
    nor2    NOR2x1_ASAP7_75t_L    2
    aoi21   AOI21x1_ASAP7_75t_L   1
    oai21   OAI21x1_ASAP7_75t_L   1
    aoi22   AOI22x1_ASAP7_75t_L   1
    oai22   OAI22x1_ASAP7_75t_L   1
    xor2    XOR2x2_ASAP7_75t_L    1
    xnor2   XNOR2x2_ASAP7_75t_L   1
    buf4    BUFx4_ASAP7_75t_L     1
    buf8    BUFx8_ASAP7_75t_L     1
    dff     SDFHx1_ASAP7_75t_L    2
    tiehi   TIEHIx1_ASAP7_75t_R   1
}

# The island's own tie is RVT, so that the repair stage's tie fanout split (LVT tie cells) leaves it alone.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_columns 10
set spare_rows 7
set spare_width 3.0
set spare_move_max 6.0
set spare_pin_clearance 6.0

# Island centres
# A regular grid over the core. A point whose island would touch a macro halo or the keep-out moves out of it,
# to the nearest free place up to spare_move_max away, and is left out if there is none (inside the coefficient
# banks and the keep-out).
proc spare_point_free {x y half_x half_y blocked core dbu} {
    if {$x - $half_x < [$core xMin] / double($dbu) || $x + $half_x > [$core xMax] / double($dbu) ||
        $y - $half_y < [$core yMin] / double($dbu) || $y + $half_y > [$core yMax] / double($dbu)} {
        return 0
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x + $half_x > $bx0 && $x - $half_x < $bx1 && $y + $half_y > $by0 && $y - $half_y < $by1} {
            return 0
        }
    }
    return 1
}

proc spare_islands {block} {
    global spare_columns spare_rows spare_width spare_move_max spare_pin_clearance
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $spare_columns}]
    set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $spare_rows}]
    set half_x [expr {$spare_width / 2 + 0.5}]
    set half_y 1.0

    # A macro's pin side keeps a further spare_pin_clearance clear, for the hold buffers at its pins.
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($dbu) - 2.0}]
        set right [expr {[$box xMax] / double($dbu) + 2.0}]
        set pins_x 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                set pins_x [expr {$pins_x + [lindex [$iterm getAvgXY] 1]}]
                incr pins
            }
        }
        if {$pins > 0 && $pins_x / $pins > ([$box xMin] + [$box xMax]) / 2.0} {
            set right [expr {$right + $spare_pin_clearance}]
        } elseif {$pins > 0} {
            set left [expr {$left - $spare_pin_clearance}]
        }
        lappend blocked [list $left [expr {[$box yMin] / double($dbu) - 2.0}] $right [expr {[$box yMax] / double($dbu) + 2.0}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }

    set islands {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
            set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
            set candidates [list [list $x $y]]
            foreach box $blocked {
                lassign $box bx0 by0 bx1 by1
                lappend candidates [list [expr {$bx0 - $half_x}] $y] [list [expr {$bx1 + $half_x}] $y] \
                    [list $x [expr {$by0 - $half_y}]] [list $x [expr {$by1 + $half_y}]]
            }
            set best ""
            foreach point $candidates {
                lassign $point px py
                set move [expr {abs($px - $x) + abs($py - $y)}]
                if {$move > $spare_move_max || ($best ne "" && $move >= [lindex $best 2])} {
                    continue
                }
                if {[spare_point_free $px $py $half_x $half_y $blocked $core $dbu]} {
                    set best [list $px $py $move]
                }
            }
            if {$best ne ""} {
                lappend islands [list "spare_r${row}c$column" [lindex $best 0] [lindex $best 1]]
            }
        }
    }
    return $islands
}

# Creation
# Cells are packed in rows of about spare_width around the island centre and left PLACED for the legalizer.
# Every input is tied to the island's own tie cell, outputs stay open, and the flops take no clock and sit on
# no scan chain. Combinational spares, ties and tie nets are dont_touch. The flops are left free, because the
# tree builder stops on a dont_touch flop.
proc make_spares {block} {
    global spare_mix spare_tie spare_width
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core_y [[$block getCoreArea] yMin]
    set count 0
    foreach island [spare_islands $block] {
        lassign $island prefix cx cy
        set cells [list [list ${prefix}_tielo $spare_tie]]
        foreach {kind master number} $spare_mix {
            for {set i 0} {$i < $number} {incr i} {
                lappend cells [list ${prefix}_${kind}_$i $master]
            }
        }

        set tie_net [odb::dbNet_create $block ${prefix}_lo]
        set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
        set x_start [expr {round(($cx - $spare_width / 2) * $dbu / $site_width) * $site_width}]
        set y [expr {$core_y + round(($cy * $dbu - $core_y) / $row_height - 1) * $row_height}]
        set x $x_start
        foreach cell $cells {
            lassign $cell name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare master $master_name not found"
            }
            if {$x > $x_start && $x + [$master getWidth] > $x_start + round($spare_width * $dbu)} {
                set x $x_start
                set y [expr {$y + $row_height}]
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]

            # global_connect skips dont_touch cells, so the supply pins are connected here.
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    $iterm connect [dict get $supply [$mterm getSigType]]
                    $iterm setSpecial
                    continue
                }
                if {$name eq "${prefix}_tielo"} {
                    $iterm connect $tie_net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            if {![string match SDF* $master_name]} {
                $inst setDoNotTouch 1
            }
            incr count
        }
        $tie_net setDoNotTouch 1
    }
    puts "Spares: $count cells in [llength [spare_islands $block]] islands"
}

# Spares after legalization
# FIRM (FIXED in DEF) keeps them where they are through every later placement, and dont_touch keeps the resizer off.
proc fix_spares {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    if {$count == 0} {
        error "no spare cells to fix"
    }
    puts "Spares: $count cells FIXED"
}
