# Check of flow/canonical_order.tcl on a placed database
#
# openroad -exit scripts/canonical_check.tcl with env CANONICAL_INPUT (a placed database, e.g. 4_place.odb).
# The placement buffers (instances named place*) and the nets that they drive are treated as the stage's new
# objects, twice:
#   1. as the flow runs the step: it must pass, and the database must list the same content afterwards;
#   2. with a planted copying fault (one re-created buffer gets another cell): the step's content check must
#      stop it.
# Ends with an error when the first run fails, when the second run is not stopped by the content check, or
# when the database or the buffers are missing.

source flow/canonical_order.tcl
if {![info exists ::env(CANONICAL_INPUT)] || ![file exists $::env(CANONICAL_INPUT)]} {
    error "canonical_check: CANONICAL_INPUT is not set or names no file"
}
read_db $::env(CANONICAL_INPUT)
set block [ord::get_db_block]

proc old_names {block} {
    set insts {}
    array set new_nets {}
    foreach inst [$block getInsts] {
        if {[string match place* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set new_nets([[$iterm getNet] getName]) 1
                }
            }
        } else {
            lappend insts [$inst getName]
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {![info exists new_nets([$net getName])]} {
            lappend nets [$net getName]
        }
    }
    return [list $insts $nets]
}

set before [old_names $block]
set buffers [expr {[llength [$block getInsts]] - [llength [lindex $before 0]]}]
if {$buffers == 0} {
    error "canonical_check: no placement buffer (place*) in $::env(CANONICAL_INPUT)"
}
set listing [canonical_listing $block]
canonical_order $block $before
if {[canonical_listing $block] ne $listing} {
    error "canonical_check: the content changed although the step passed"
}
puts "canonical_check: the step passed on $buffers placement buffers"

# Planted fault: the first buffer in name order is created again with another cell.
set planted [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match place* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set other [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
if {[[[$block findInst $planted] getMaster] getName] eq "BUFx3_ASAP7_75t_L"} {
    set other [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
}
rename odb::dbInst_create canonical_check_create
proc odb::dbInst_create {block master name} {
    global planted other
    if {$name eq $planted} {
        set master $other
    }
    return [canonical_check_create $block $master $name]
}
set before [old_names $block]
if {[catch {canonical_order $block $before} message]} {
    if {[string match "*the database content changed*" $message]} {
        puts "canonical_check: the planted fault on $planted was stopped: $message"
        puts "canonical_check: pass"
    } else {
        error "canonical_check: the planted fault stopped the step for another reason: $message"
    }
} else {
    error "canonical_check: the planted fault on $planted was not stopped"
}
