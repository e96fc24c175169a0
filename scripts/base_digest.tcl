# Instance listing of a base-layer digest, run by scripts/base_digest.sh
# openroad -no_init -exit scripts/base_digest.tcl with env DIGEST_DB (database) and DIGEST_WORK (folder); writes
# instances.txt, one line per instance in the format and order of scripts/db_compare.tcl, and block.txt.

foreach var {DIGEST_DB DIGEST_WORK} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
        error "base_digest: $var is not set"
    }
}
set path $::env(DIGEST_DB)
set work $::env(DIGEST_WORK)
if {![file isfile $path]} {
    error "base_digest: no database at $path"
}
if {![file isdirectory $work]} {
    error "base_digest: no folder at $work"
}

set db [odb::dbDatabase_create]
odb::read_db $db $path
set chip [$db getChip]
if {$chip eq "NULL"} {
    error "base_digest: $path holds no design"
}
set block [$chip getBlock]

# Same line as db_compare.tcl's unordered listing
set lines {}
foreach inst [$block getInsts] {
    set loc [$inst getLocation]
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1]\
        [$inst getOrient] [$inst getPlacementStatus]"
}
if {[llength $lines] == 0} {
    error "base_digest: $path has no instance"
}
set lines [lsort $lines]

set f [open $work/instances.txt w]
puts $f [join $lines "\n"]
close $f

set f [open $work/block.txt w]
puts $f "top [$block getName]"
puts $f "dbu_per_micron [$block getDbUnitsPerMicron]"
puts $f "instances [llength $lines]"
close $f
puts "base_digest: [llength $lines] instances in [$block getName]"
