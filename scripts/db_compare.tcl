# Compares two databases by content: every instance (name, master, location, orientation, placement status) and
# every net (name and the sorted list of its pins), in sorted order, so that the order in which a database lists
# them does not count. Wires are not compared.
# openroad -exit scripts/db_compare.tcl with env DB_A and DB_B; writes the listings next to env COMPARE_OUT
# (default /tmp/db_compare) and ends with an error when they differ or when a database is missing or empty.
# With env ORDER=1 the order counts as well: the listings keep database order, each net lists its pins in
# the order the database keeps them, and each instance adds the slots of its pins.

foreach var {DB_A DB_B} {
    if {![info exists ::env($var)] || ![file exists $::env($var)]} {
        error "db_compare: $var is not set or names no file"
    }
}
set out /tmp/db_compare
if {[info exists ::env(COMPARE_OUT)]} {
    set out $::env(COMPARE_OUT)
}
file mkdir $out

set ordered [expr {[info exists ::env(ORDER)] && $::env(ORDER) eq "1"}]

proc listing {path} {
    global ordered
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "db_compare: $path holds no design"
    }
    set block [$chip getBlock]
    set lines {}
    foreach inst [$block getInsts] {
        set loc [$inst getLocation]
        set line "inst [$inst getName] [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1]\
            [$inst getOrient] [$inst getPlacementStatus]"
        if {$ordered} {
            foreach iterm [$inst getITerms] {
                append line " [$iterm getId]"
            }
        }
        lappend lines $line
    }
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {!$ordered} {
            set pins [lsort $pins]
        }
        lappend lines "net [$net getName] $pins"
    }
    if {[llength $lines] == 0} {
        error "db_compare: $path has no instance and no net"
    }
    odb::dbDatabase_destroy $db
    if {$ordered} {
        return $lines
    }
    return [lsort $lines]
}

set a [listing $::env(DB_A)]
set b [listing $::env(DB_B)]
foreach {name lines} [list a $a b $b] {
    set f [open $out/$name.txt w]
    puts $f [join $lines "\n"]
    close $f
}
if {$ordered} {
    set first ""
    foreach line_a $a line_b $b {
        if {$line_a ne $line_b} {
            set first "first difference: '$line_a' against '$line_b'"
            break
        }
    }
    puts "db_compare: [llength $a] and [llength $b] lines in database order"
    if {$first ne ""} {
        error "db_compare: the databases differ in content or order ($first; listings in $out)"
    }
    puts "db_compare: same content in the same order"
    exit 0
}
set only_a 0
set only_b 0
set in_b [dict create]
foreach line $b {
    dict set in_b $line 1
}
set in_a [dict create]
foreach line $a {
    dict set in_a $line 1
    if {![dict exists $in_b $line]} {
        incr only_a
    }
}
foreach line $b {
    if {![dict exists $in_a $line]} {
        incr only_b
    }
}
puts "db_compare: [llength $a] and [llength $b] lines; $only_a only in $::env(DB_A), $only_b only in $::env(DB_B)"
if {$only_a > 0 || $only_b > 0} {
    error "db_compare: the databases differ (listings in $out)"
}
puts "db_compare: same content"
