# Utilization by floorplan region
# Sourced by a placement stage, or run alone on a database: openroad -exit scripts/region_util.tcl (env DB).

if {[ord::get_db_block] eq "NULL"} {
    set stage_corners SS
    source flow/setup.tcl
    set region_db $build_dir/4_place.odb
    if {[info exists ::env(DB)]} {
        set region_db $::env(DB)
    }
    read_db $region_db
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set roles [macro_roles $block]
set core [$block getCoreArea]

proc macro_x {roles role side} {
    set box [[dict get $roles $role] getBBox]
    return [expr {$side eq "min" ? [$box xMin] : [$box xMax]}]
}

# Regions, west to east, each over the full core height
set regions [list \
    "ring and input" [$core xMin] [macro_x $roles ring max] \
    "FFT side" [macro_x $roles ring max] [macro_x $roles C0 min] \
    "coefficient gap" [macro_x $roles C0 min] [macro_x $roles C0 max] \
    "hold slot" [macro_x $roles C0 max] [macro_x $roles B0 min] \
    "lane channel" [macro_x $roles B0 max] [macro_x $roles B1 min] \
    "outputs" [macro_x $roles B1 max] [$core xMax]]

# Row area and cell area per region
# A cell counts in the region that holds its centre. Taps and endcaps count as cells.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {double([$box getDX]) * [$box getDY]}]]
}

set total_rows 0.0
set total_cells 0.0
puts [format "%-16s %8s %8s %10s %10s %6s" region "x from" "x to" "rows um2" "cells um2" util]
foreach {name x0 x1} $regions {
    set row_area 0.0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set overlap [expr {min($rx1, $x1) - max($rx0, $x0)}]
        if {$overlap > 0} {
            set row_area [expr {$row_area + double($overlap) * ($ry1 - $ry0)}]
        }
    }
    set cell_area 0.0
    foreach centre $centres {
        lassign $centre x area
        if {$x >= $x0 && $x < $x1} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set row_area [expr {$row_area / $dbu / $dbu}]
    set cell_area [expr {$cell_area / $dbu / $dbu}]
    set total_rows [expr {$total_rows + $row_area}]
    set total_cells [expr {$total_cells + $cell_area}]
    puts [format "%-16s %8.1f %8.1f %10.0f %10.0f %5.1f%%" $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
        $row_area $cell_area [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}
puts [format "%-16s %8s %8s %10.0f %10.0f %5.1f%%" all "" "" $total_rows $total_cells [expr {100 * $total_cells / $total_rows}]]
