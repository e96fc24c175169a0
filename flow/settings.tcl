# Flow settings shared by synthesis and the OpenROAD stages

set design jerez_bis
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set num_threads 4
if {[info exists ::env(NUM_THREADS)]} {
    set num_threads $::env(NUM_THREADS)
}

# Constraints
set sdc_func constraints/func.sdc

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_file $platform_dir/setRC.tcl

# Macros
# Each macro has one typical view, used at every corner with a 10% derate.
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

# Liberty by corner and threshold voltage
# The corner names are the ends of the kit's file names (SS slow, TT typical, FF fast).
set corners {SS TT FF}
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
    foreach vt {L R SL} {
        set libs($corner,$vt) {}
        foreach {group date} $lib_groups {
            set name $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
            if {[file exists $name.gz]} {
                set name $name.gz
            }
            lappend libs($corner,$vt) $name
        }
    }
}

# Cell choice
# LVT carries the flops and the clock tree, RVT may sit off the critical paths, and SLVT is for the resizer only.
set vt_primary L
set vt_all {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set clock_gate_cell ICGx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set port_load_ff 3

# Routing
set signal_layers {M2 M7}
set clock_layer M5
