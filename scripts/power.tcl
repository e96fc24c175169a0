# Power at the typical corner under full load, one sub-band and idle (openroad -exit scripts/power.tcl)

source flow/settings.tcl
set_thread_count $num_threads
# The 1.25 GHz grade names its own constraints and bench period; release 1.2's are the default.
if {[info exists ::env(SDC_FILE)]} {
    set sdc_func $::env(SDC_FILE)
}
set period_ns 0.909
if {[info exists ::env(POWER_PERIOD_NS)]} {
    set period_ns $::env(POWER_PERIOD_NS)
}
set input $build_dir/1_synth.v
if {[info exists ::env(POWER_INPUT)]} {
    set input $::env(POWER_INPUT)
}
set work_dir $build_dir/power/[file rootname [file tail $input]]
file mkdir $work_dir
if {![file exists $input]} {
    error "no netlist or database at $input"
}

# Libraries at the typical corner
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_all {
    foreach lib $libs(TT,$vt) {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# Design
# A placed database gets wire parasitics from its placement and is written out as the netlist that is simulated.
if {[file extension $input] eq ".odb"} {
    read_db $input
    set netlist $work_dir/netlist.v

    # Taps and fillers have no signal pin and no model, so they stay out of the simulated netlist.
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        set signal 0
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $netlist
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $input
    link_design $design
    set netlist $input
}
read_sdc $sdc_func
# A routed database has its extracted parasitics beside it; a placed one gets the placement estimate.
set spef [file rootname $input].spef
if {[file extension $input] eq ".odb" && [file exists $spef]} {
    read_spef $spef
} elseif {[file extension $input] eq ".odb"} {
    source $rc_file
    estimate_parasitics -placement
}

# Clock network
# Every instance with a model gets its place in the clock network, traced from the clock ports through buffers,
# inverters and clock gates (CLK to GCLK). Once the tree is built its nets have sig type CLOCK, and the trace then
# stays on them and must reach them all. A buffer or inverter whose output drives nothing is a dummy load.
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "clock [get_name $clock] has no connected port in $input"
        }
        set net [$port getNet]
        if {[dict size $clock_nets] > 0 && ![dict exists $clock_nets [$net getName]]} {
            error "clock port [$port getName] drives [$net getName], which is no clock net"
        }
        lappend pending $net "clock tree above gates"
    }
}
if {[llength $pending] == 0} {
    error "no clock ports in $sdc_func"
}
set reached {}
set place {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net side]
    if {[dict exists $reached [$net getName]]} {
        continue
    }
    dict set reached [$net getName] 1
    if {$side eq "clock tree above gates"} {
        set registers "registers, ungated clock"
    } else {
        set registers "registers, gated clock"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $place [$inst getName]]} {
            continue
        }
        set output NULL
        if {[string match ICG* [$master getName]]} {
            set output [[$inst findITerm GCLK] getNet]
            set next "clock tree below gates"
            dict set place [$inst getName] "clock gates"
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output [$candidate getNet]
                }
            }
            set next $side
            set loads 0
            if {$output ne "NULL"} {
                set loads [llength [$output getBTerms]]
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {$loads == 0} {
                set output NULL
                dict set place [$inst getName] "dummy clock loads"
            } else {
                dict set place [$inst getName] $side
            }
        } else {
            dict set place [$inst getName] $registers
        }
        if {$output ne "NULL" && ([dict size $clock_nets] == 0 || [dict exists $clock_nets [$output getName]])} {
            lappend pending $output $next
        }
    }
}
foreach name [dict keys $clock_nets] {
    if {![dict exists $reached $name]} {
        error "clock net $name is not reached from the clock ports"
    }
}

# Instance list for the breakdown
# Name, cell, macro or standard cell, and place in the clock network. Taps and fillers have no signal pin and
# no power, so they are left out.
set modelled {}
set instances [open $work_dir/instances.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $modelled [$master getName]]} {
        dict set modelled [$master getName] 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                dict set modelled [$master getName] 1
            }
        }
    }
    if {![dict get $modelled [$master getName]]} {
        continue
    }
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    }
    set clock_place "other logic"
    if {[dict exists $place [$inst getName]]} {
        set clock_place [dict get $place [$inst getName]]
    }
    puts $instances [join [list [$inst getName] [$master getName] $kind $clock_place] "\t"]
}
close $instances

# Cell models
# Yosys derives every cell but the clock gate from the Liberty, and the clock gate has a model of its own.
set models $work_dir/cells.v
set script {}
foreach vt $vt_all {
    foreach lib $libs(TT,$vt) {
        append script "read_liberty -ignore_miss_func $lib; "
    }
}
append script "write_verilog -noattr $models"
exec yosys -q -p $script 2>@1

# Simulator
# The testbench runs on the netlist inside a wrapper that dumps a window of its activity.
set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} {
    set design_json $::env(DESIGN_JSON)
}
set bench_files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['bench'\]\['files'\]))" $design_json]
set sim_dir $work_dir/sim
exec verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j $num_threads \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    --top-module power_dump --Mdir $sim_dir -o power_sim \
    {*}$bench_files scripts/power_dump.sv scripts/clock_gate_models.v $models \
    {*}[glob rtl/macros/*.v] $netlist > $work_dir/verilator.log 2>@1
set sim $sim_dir/power_sim

# Runs
# Each run is first played whole, and it must pass. The idle run's window is its quiet period, as the testbench prints
# it, cut to at most 2 us. The two loaded runs are measured over one window that holds the same input blocks on the
# same cycles in both, with input and output flowing throughout and no drain in either (scripts/power_window.py).
set report [open $work_dir/power.txt w]
set cells [get_cells *]
foreach run {workload partial idle} {
    set log [exec $sim +test=$run +period_ns=$period_ns 2>@1]
    set file [open $work_dir/$run.whole.log w]
    puts $file $log
    close $file
    set lines [lsearch -all -inline -not -regexp [split [string trim $log] "\n"] {^- }]
    if {[lindex $lines end] ne "BENCH PASS"} {
        error "run $run does not pass on $netlist"
    }
}
set file [open $work_dir/idle.whole.log]
set log [read $file]
close $file
if {![regexp {idle from (\d+) ns} $log -> from] || ![regexp {idle (?:from \d+ ns )?to (\d+) ns} $log -> to]} {
    error "run idle prints no window for 'idle'"
}
set window(idle) [list $from [expr {min($to, $from + 2000)}]]
if {[lindex $window(idle) 1] - [lindex $window(idle) 0] < 500} {
    error "run idle has a window of [expr {[lindex $window(idle) 1] - [lindex $window(idle) 0]}] ns only"
}
lassign [exec python3 scripts/power_window.py $period_ns $work_dir/workload.whole.log $work_dir/partial.whole.log] \
    start end first_block last_block
set window(workload) [list $start $end]
set window(partial) [list $start $end]

foreach run {workload partial idle} {
    lassign $window($run) start end
    set vcd $work_dir/$run.vcd
    exec $sim +test=$run +period_ns=$period_ns +vcd=$vcd +from_ns=$start +to_ns=$end > $work_dir/$run.log 2>@1
    read_vcd -scope power_dump/tb/dut $vcd
    report_activity_annotation > $work_dir/$run.annotation.txt
    file delete $vcd
    report_power > $work_dir/$run.power.txt
    report_power -format json -digits 6 > $work_dir/$run.power.json
    report_power -instances $cells -format json -digits 6 > $work_dir/$run.instances.json

    set file [open $work_dir/$run.power.json]
    set json [read $file]
    close $file
    foreach group {Total Macro} {
        set pattern [format {"%s"\s*:\s*\{[^\}]*"total"\s*:\s*([-0-9.eE+]+)} $group]
        if {![regexp $pattern $json -> watts($group)]} {
            error "no $group power for run $run"
        }
    }

    # The targets are on standard-cell power, so the macros are left out of the ratios.
    set power($run) [expr {($watts(Total) - $watts(Macro)) * 1e3}]
    puts $report [format "%-9s cells %8.3f mW, macros %8.3f mW, window %d to %d ns" \
        $run $power($run) [expr {$watts(Macro) * 1e3}] $start $end]
}

# Ratios
puts $report "workload and partial windows hold input blocks $first_block to $last_block of both runs"
set idle_ratio [expr {$power(idle) / $power(workload)}]
set partial_ratio [expr {$power(partial) / $power(workload)}]
puts $report [format "idle    %5.1f%% of full load (limit 15%%)" [expr {100 * $idle_ratio}]]
puts $report [format "partial %5.1f%% of full load (limit 60%%)" [expr {100 * $partial_ratio}]]

# Breakdown by unit and by clock network
puts $report ""
puts $report [exec python3 scripts/power_breakdown.py $work_dir workload partial idle 2>@1]
close $report

# The report goes to the log line by line, because OpenROAD garbles a single write of more than 4 kB there.
set file [open $work_dir/power.txt]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
    puts $line
}
close $file
if {$idle_ratio > 0.15 || $partial_ratio > 0.60} {
    puts "POWER FAIL"
    exit 1
}
puts "POWER PASS"
