# Canonical database order for the objects that a stage creates
#
# The detailed router works through instances and nets in database order, so two databases that are
# equal in content but list their objects in another order route differently. The timing-driven global
# placement removes and re-inserts buffers, and the order in which it frees their database slots is not
# the same from run to run (runs/13 traces three orders in twelve placements of one input). A database
# table hands out its free slots last-freed first, so both the slots that new objects hold and the order
# of the free slots that later stages take depend on that history. This step makes both follow from
# content alone:
#   - the instances and nets that the stage created are destroyed;
#   - the instance and net tables are filled with placeholders until a page start above every object in
#     use is reached with every slot below it taken, which is the table's new page (a table grows by pages
#     of 128 slots in the database release on this machine; the step fails if the next slot is not the
#     next of that page), and the placeholders are destroyed in descending slot order, so the free slots
#     are listed in ascending order;
#   - the new nets and instances are created again in name order, and so take the lowest free slots.
#     Cells have two pins or more, so the pin table's free slots cannot be put in order one by one.
#     Instead, placeholder instances hold every free pin slot and 64 fresh pages of the table (1,024
#     slots each) while the new instances take their pins from the page after them, in ascending order.
#     The placeholders that hold older slots are released first and those in the fresh pages last, so
#     the next stage's new cells take their pins from the fresh pages in an order that follows from
#     content alone; the older free slots (those that other runs may list in another order) lie below;
#   - a new net on a port keeps its slot;
#   - every pin is connected again in the order of its instance and pin names, and the pins of every
#     other signal net with a pin on a new instance keep their relative order.
# Content (masters, positions, orientation, status, connections, source, flags and a net's routing rule)
# is copied and compared before and after, and the step fails when anything changed.
#
# canonical_names block returns the instance and net names of a database, to be passed back to
# canonical_order after the stage's edits.

# Fresh pages of the pin table kept first in the free list for the next stage's new cells: 64 pages of
# 1,024 pins, above the 40,000 or so pins that the clock tree stage adds.
set canonical_pin_pages 64

proc canonical_names {block} {
    set insts {}
    foreach inst [$block getInsts] {
        lappend insts [$inst getName]
    }
    set nets {}
    foreach net [$block getNets] {
        lappend nets [$net getName]
    }
    return [list $insts $nets]
}

proc canonical_listing {block} {
    set lines {}
    foreach inst [$block getInsts] {
        set loc [$inst getLocation]
        lappend lines "inst [$inst getName] [[$inst getMaster] getName] $loc [$inst getOrient]\
            [$inst getPlacementStatus] [$inst getSourceType] [$inst isDoNotTouch]"
    }
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[$iterm isSpecial]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        set rule [$net getNonDefaultRule]
        lappend lines "net [$net getName] [$net getSigType] [$net getWireType] [$net isSpecial]\
            [$net isDoNotTouch] [expr {$rule eq "NULL" ? "-" : [$rule getName]}] [lsort $pins]"
    }
    return [lsort $lines]
}

proc canonical_order {block before} {
    lassign $before old_insts old_nets
    foreach name $old_insts {
        set is_old_inst($name) 1
    }
    foreach name $old_nets {
        set is_old_net($name) 1
    }
    set listing_before [canonical_listing $block]

    # New instances, with everything needed to make them again
    set new_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists is_old_inst($name)]} {
            continue
        }
        if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL" || [$inst getHalo] ne "NULL"} {
            error "canonical_order: new instance $name has a group, region or halo, which this step does not copy"
        }
        if {[llength [odb::dbProperty_getProperties $inst]] > 0} {
            error "canonical_order: new instance $name has properties, which this step does not copy"
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [list [[$iterm getMTerm] getName] [$net getName] [$iterm isSpecial]]
            }
        }
        set inst_data($name) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]\
            [$inst getPlacementStatus] [$inst getSourceType] [$inst isDoNotTouch] [lsort -index 0 $pins]]
        lappend new_insts [list [$inst getId] $name]
    }

    # New nets
    set new_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[info exists is_old_net($name)]} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            # A net on a port (scan stitching makes these) keeps its slot.
            continue
        }
        if {[llength [odb::dbProperty_getProperties $net]] > 0} {
            error "canonical_order: new net $name has properties, which this step does not copy"
        }
        set rule [$net getNonDefaultRule]
        set rule_name [expr {$rule eq "NULL" ? "" : [$rule getName]}]
        set net_data($name) [list [$net getSigType] [$net getWireType] [$net isSpecial] [$net isDoNotTouch]\
            $rule_name]
        lappend new_nets [list [$net getId] $name]
    }

    # Destroy, then list the free slots in ascending order
    # The database refuses to destroy or disconnect dont_touch objects (spare cells and their tie nets), so the
    # flag is lifted here and set again once everything is connected.
    set held_nets {}
    foreach entry $new_insts {
        set inst [$block findInst [lindex $entry 1]]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend held_nets [$net getName]
            }
        }
    }
    foreach entry $new_nets {
        [$block findNet [lindex $entry 1]] setDoNotTouch 0
    }
    foreach entry [lsort -integer -index 0 $new_insts] {
        odb::dbInst_destroy [$block findInst [lindex $entry 1]]
    }
    foreach entry [lsort -integer -index 0 $new_nets] {
        set net [$block findNet [lindex $entry 1]]
        # Pins of old instances on this net, connected again below
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            set mterm [[$iterm getMTerm] getName]
            lappend old_pins([lindex $entry 1]) [list "$inst_name/$mterm" $inst_name $mterm [$iterm isSpecial]]
        }
        odb::dbNet_destroy $net
    }
    set db [ord::get_db]
    set filler [$db findMaster TAPCELL_ASAP7_75t_L]
    if {$filler eq "NULL"} {
        error "canonical_order: placeholder master TAPCELL_ASAP7_75t_L not found"
    }
    canonical_free_slots inst [$block getInsts] [list odb::dbInst_create $block $filler] odb::dbInst_destroy
    canonical_free_slots net [$block getNets] [list odb::dbNet_create $block] odb::dbNet_destroy

    # Create again in name order, so that the lowest free slot holds the lowest name
    foreach name [lsort [array names net_data]] {
        lassign $net_data($name) sig_type wire_type special dont_touch rule_name
        set net [odb::dbNet_create $block $name]
        if {$rule_name ne ""} {
            $net setNonDefaultRule [$block findNonDefaultRule $rule_name]
        }
        $net setSigType $sig_type
        $net setWireType $wire_type
        if {$special} {
            $net setSpecial
        }
    }
    # The new instances' pins take a fresh page of the pin table in ascending order: every free pin slot
    # is held by placeholder instances meanwhile.
    set pin_placeholders [canonical_pin_placeholders $block $filler]
    foreach name [lsort [array names inst_data]] {
        lassign $inst_data($name) master_name location orient status source dont_touch pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "canonical_order: master $master_name of $name not found"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        $inst setSourceType $source
    }
    canonical_release_pins $pin_placeholders

    # Connect in name order: the new instances' pins, then the old pins of new nets
    foreach name [lsort [array names inst_data]] {
        set inst [$block findInst $name]
        foreach pin [lindex $inst_data($name) 6] {
            lassign $pin mterm net_name special
            set iterm [$inst findITerm $mterm]
            $iterm connect [$block findNet $net_name]
            if {$special} {
                $iterm setSpecial
            }
        }
    }
    foreach name [lsort [array names old_pins]] {
        set net [$block findNet $name]
        foreach pin [lsort -index 0 $old_pins($name)] {
            lassign $pin key inst_name mterm special
            set iterm [[$block findInst $inst_name] findITerm $mterm]
            $iterm connect $net
            if {$special} {
                $iterm setSpecial
            }
        }
    }
    foreach name [array names inst_data] {
        [$block findInst $name] setDoNotTouch [lindex $inst_data($name) 5]
    }
    foreach name [array names net_data] {
        [$block findNet $name] setDoNotTouch [lindex $net_data($name) 3]
    }
    foreach name $held_nets {
        if {![info exists net_data($name)]} {
            [$block findNet $name] setDoNotTouch 1
        }
    }

    set listing_after [canonical_listing $block]
    if {$listing_before ne $listing_after} {
        set i 0
        foreach a $listing_before b $listing_after {
            if {$a ne $b} {
                puts "before: $a"
                puts "after:  $b"
                if {[incr i] >= 5} {
                    break
                }
            }
        }
        error "canonical_order: the database content changed"
    }
    puts "canonical_order: [llength $new_insts] new instances and [llength $new_nets] new nets given slots in name order"
}

# Whether every slot from 1 below id is in the array named by taken_name
proc taken_below {taken_name id} {
    upvar $taken_name taken
    for {set i 1} {$i < $id} {incr i} {
        if {![info exists taken($i)]} {
            return 0
        }
    }
    return 1
}

# Fills a table's free slots with placeholders until the slots below a page start are all taken and the
# next page is handed out in ascending order, then destroys the placeholders in descending slot order.
proc canonical_free_slots {kind objects create destroy} {
    set page 128
    set top 0
    foreach object $objects {
        set id [$object getId]
        set taken($id) 1
        set top [expr {max($top, $id)}]
    }
    set placeholders {}
    set page_start 0
    for {set k 0} {1} {incr k} {
        set object [{*}$create "canonical_placeholder_$k"]
        set id [$object getId]
        set taken($id) 1
        lappend placeholders [list $id $object]
        if {$page_start == 0 && $id % $page == 0 && $id > $top} {
            if {[taken_below taken $id]} {
                set page_start $id
            }
        } elseif {$page_start != 0} {
            # The rest of a new page follows in ascending order.
            if {$id != $page_start + 1} {
                error "canonical_order: $kind slot $id follows page start $page_start; the table page is not $page"
            }
            break
        }
        if {$k > 1000000} {
            error "canonical_order: no free $kind page start found"
        }
    }
    foreach entry [lsort -integer -decreasing -index 0 $placeholders] {
        {*}$destroy [lindex $entry 1]
    }
    return [llength $placeholders]
}

# Creates placeholder instances until every free slot of the pin table below a page start is held and the
# new page follows in ascending order. Returns the placeholders as {instance_slot instance} pairs.
proc canonical_pin_placeholders {block master} {
    global canonical_pin_pages
    set page 1024
    set top 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set id [$iterm getId]
            set taken($id) 1
            set top [expr {max($top, $id)}]
        }
    }
    set holders {}
    set page_start 0
    set last 0
    for {set k 0} {1} {incr k} {
        set inst [odb::dbInst_create $block $master "canonical_pin_placeholder_$k"]
        set ids {}
        foreach iterm [$inst getITerms] {
            lappend ids [$iterm getId]
        }
        lappend holders [list [$inst getId] $inst [tcl::mathfunc::min {*}$ids]]
        foreach id $ids {
            if {$page_start == 0} {
                set taken($id) 1
                if {$id % $page == 0 && $id > $top && [taken_below taken $id]} {
                    set page_start $id
                    set last $id
                }
            } else {
                # The new pages follow in ascending order.
                if {$id != $last + 1} {
                    error "canonical_order: pin slot $id follows $last in a new page; the table page is not $page"
                }
                set last $id
            }
        }
        if {$page_start != 0 && $last >= $page_start + $canonical_pin_pages * $page - 1} {
            break
        }
        if {$k > 1000000} {
            error "canonical_order: no free pin page start found"
        }
    }
    return [list $page_start $holders]
}

# Destroys the pin placeholders: those that hold a slot below the new pages first, in ascending instance
# slot order, then those within the new pages in descending order, so that the new pages come first in the
# free list, in an order that follows from content alone.
proc canonical_release_pins {pin_placeholders} {
    lassign $pin_placeholders page_start holders
    set low {}
    set high {}
    foreach holder $holders {
        if {[lindex $holder 2] < $page_start} {
            lappend low $holder
        } else {
            lappend high $holder
        }
    }
    foreach holder [lsort -integer -index 0 $low] {
        odb::dbInst_destroy [lindex $holder 1]
    }
    foreach holder [lsort -integer -decreasing -index 0 $high] {
        odb::dbInst_destroy [lindex $holder 1]
    }
}
