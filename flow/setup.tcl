# Level, paths and libraries for every physical stage

set level $::env(RLX_LEVEL)
set build [expr {[info exists ::env(RLX_BUILD)] ? $::env(RLX_BUILD) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(RLX_THREADS)] ? $::env(RLX_THREADS) : 4}]
set_thread_count $threads
file mkdir $build

# Kit views
set vt_flavors {L R SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set srams {fakeram7_256x34 fakeram7_128x64 fakeregfile_32x46 fakeregfile_128x64}

source flow/$level/settings.tcl

proc read_lefs {} {
  global tech_lef cell_lefs srams platform level_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  foreach lef $level_lefs {
    read_lef $lef
  }
}

# One corner a session: SS for setup, FF for hold. The SRAM copies in
# build/lib have one view, which serves both corners.
proc read_libraries {corner} {
  global platform srams level_libs
  set nldm $platform/lib/NLDM
  foreach flavor {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $nldm/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  foreach sram $srams {
    read_liberty build/lib/$sram.lib
  }
  foreach lib [dict get $level_libs $corner] {
    read_liberty $lib
  }
}

# Wire parasitics from the platform's correlation, clocks on M5
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

proc stage_done {path} {
  write_db $path
  puts "wrote $path"
}
