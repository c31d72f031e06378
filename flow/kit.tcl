set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# FLAVOURS
# The first flavour gives the flops, clock cells, ties and buffers.
set vt_logic {LVT SLVT}
set vt_abc {LVT}
array set vt_suffix {LVT L SLVT SL RVT R}

# LIBERTY
array set lib_date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc liberty_files {corner vts {groups {AO INVBUF OA SIMPLE SEQ}}} {
  global lib_dir lib_date
  set files {}
  foreach vt $vts {
    foreach group $groups {
      set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$lib_date($group).lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      lappend files $name
    }
  }
  return $files
}

# MACROS
# The SRAM has a typical view only, which serves both corners.
set macro_masters {fakeram7_64x256}
set macro_liberty [list $lib_dir/fakeram7_64x256.lib]
set macro_lef [list $platform/lef/fakeram7_64x256.lef]

# LEF
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef {}
foreach vt $vt_logic {
  lappend cell_lef $platform/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
}

# CELLS NOT USED
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the
# scan swap and the clock gate wrapper.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
