# ------------------------------------------------------------------
# platform.tcl   ASAP7 kit files and cell lists
# ------------------------------------------------------------------

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

# ------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------

# Flops take the first flavour, abc may use all three.
set vt_list   {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set flop_vt   LVT

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set site_name   asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set track_file  $platform_dir/openRoad/make_tracks.tcl
set layer_rc    $platform_dir/setRC.tcl
set layer_map   $platform_dir/KLayout/asap7.lyt

# ------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------

set liberty {}
foreach corner {SS TT FF} {
    foreach vt $vt_list {
        foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            dict lappend liberty $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
        }
    }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib

# ------------------------------------------------------------------
# Cells kept out of mapping and repair
# ------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. Repair may
# size the scan flops, which only the scan swap creates.
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set repair_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set tie_high  {TIEHIx1_ASAP7_75t_R H}
set tie_low   {TIELOx1_ASAP7_75t_R L}
set port_driver BUFx4_ASAP7_75t_R
