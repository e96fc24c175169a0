# Jerez-BIS 1.25 GHz grade: synthesis to ASAP7 LVT at the slow corner (yosys -c grade/synth.tcl)
# The grade's own synthesis target. It is release 1.2's script (flow/synth.tcl, which stays as released) with the
# grade's period as the mapping target, and it reads the grade's patched copy of the sources, named by the make
# file in SYNTH_FILES.

yosys -import
source flow/settings.tcl

set top $design
set target_ps 800
set rtl_files [lsort [glob rtl/*.v]]
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
    set rtl_files $::env(SYNTH_FILES)
}
set work_dir $build_dir/synth
file mkdir $work_dir

# Liberty
# ABC reads plain text only, so the compressed kit views are unpacked into the build folder.
set map_libs {}
foreach lib $libs(SS,$vt_primary) {
    set plain $work_dir/[file tail $lib]
    if {[file extension $lib] eq ".gz"} {
        set plain [file rootname $plain]
        exec gzip -dc $lib > $plain
    } else {
        file copy -force $lib $plain
    }
    lappend map_libs $plain
}
set seq_lib [lsearch -inline $map_libs *SEQ*]
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [concat $map_libs [list $gate_lib] $macro_libs] {
    read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set map_args {}
foreach lib $map_libs {
    lappend map_args -liberty $lib
}
set stat_args $map_args
foreach lib [concat [list $gate_lib] $macro_libs] {
    lappend stat_args -liberty $lib
}

# Read
# The SRAM macros and the kit cells come from their Liberty as black boxes.
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$rtl_files
hierarchy -check -top $top

# Generic synthesis, one module at a time
# Units are mapped before flattening, so cells keep their unit in their names and equal pipeline registers of
# different lanes are not merged.
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register-group clock gates
# Their SE pins are tied low here and joined to scan_en when the chains are stitched.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flip-flops keep their register names
splitnets
yosys rename -wire t:*DFF*

# Constants across unit boundaries
# A unit output that reduces to a constant (the two zero low bits of the first FFT stage) would otherwise reach the
# unit that reads it only at flatten, after its gates are mapped. This runs after the flops are named because it
# moves unused output ports off their drivers, which would leave the registers behind them unnamed.
opt -hier

# Flip-flop mapping
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Gates
set constraints $work_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load $port_load_ff"
close $file
abc {*}$map_args {*}$dont_use_args -constr $constraints -D $target_ps
setundef -zero
opt_clean -purge

# Gate names
# Mapped gates get short public names before flattening, so every cell carries its unit's instance path.
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    set count 0
    set cells [split [string trim [tee -q -s result.string select -list "$module/c:\$*"]] "\n"]
    yosys cd $module
    foreach cell $cells {
        if {$cell eq ""} continue
        yosys rename [string range $cell [string length $module/] end] _[incr count]_
    }
    yosys cd ..
}
tee -o $work_dir/units.txt stat -top $top {*}$stat_args

# Flatten
flatten
splitnets
opt_clean -purge

# Tie cells
# One tie cell per constant pin keeps each tie next to its load. The clean step lets a tie drive an output port
# directly, so no port buffer stays behind on the tie when the scan chains take over scan_out.
hilomap -hicell {*}$tie_hi -locell {*}$tie_lo
opt_clean
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $work_dir/check.txt check -assert -mapped
tee -o $work_dir/stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
