set design vdp
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/vdp"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set macros {fakeregfile_128x64 fakeregfile_32x46}

# LVT comes first, so flops, clock gates and clock buffers are LVT; SLVT is for critical logic only
set vt_flavours {L SL}
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macros {
    lappend macro_lefs $platform_dir/lef/$macro.lef
}

# libraries by corner
# the macros have a typical view only, which every corner reads
set corners {slow fast}
array set corner_tag {slow SS typical TT fast FF}
foreach corner {slow typical fast} {
    set libs($corner) {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libs($corner) {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_$corner_tag($corner)_nldm_*.lib*]
        }
    }
    foreach macro $macros {
        lappend libs($corner) $lib_dir/$macro.lib
    }
}

# synthesis
set clock_period_ps 1250
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# DFFHQx4 has no scan twin; scan flops and clock gates come only from the flow's own scripts, and the
# asynchronous-reset flop only from the reset synchronisers
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
}

# floorplan
# the outline fixed at RTL freeze, width and height of the bounding box in um
set frozen_outline {236.52 157.68}

# placement
set place_density 0.60

# signal routing; M1 holds only cell pins and rails, M8 and M9 carry power only
set signal_layers {M2 M7}
set clock_layers {M6 M7}

# parasitic estimates before extraction, the platform's setRC values in kohm/um and fF/um
set layer_rc {
    M1 {7.04175E-02 1e-10}
    M2 {4.62311E-02 1.84542E-01}
    M3 {3.63251E-02 1.53955E-01}
    M4 {2.03083E-02 1.89434E-01}
    M5 {1.93005E-02 1.71593E-01}
    M6 {1.18619E-02 1.76146E-01}
    M7 {1.25311E-02 1.47030E-01}
}
set via_resistance {
    V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03
}
set signal_wire_rc {3.23151E-02 1.73323E-01}
set clock_wire_rc {5.13971E-02 1.44549E-01}
