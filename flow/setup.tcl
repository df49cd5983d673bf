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

# Electrical repair with a slew and load margin in percent. A level may set
# max_wire_length (um): the placement and global-route estimates put about
# half the wire load on a long net that extraction finds (tile run 7: 21.5
# against 44.1 fF on a 121 um net), so long nets get repeaters whatever
# their estimated slew.
proc repair_electrical {margin} {
  global max_wire_length
  set options [list -slew_margin $margin -cap_margin $margin]
  if {[info exists max_wire_length]} {
    lappend options -max_wire_length $max_wire_length
  }
  repair_design {*}$options
}

# Outputs of a hardened block that have no timing arc in its view (a bit
# that the block ties to a constant) give repair no driver to judge, so
# their nets stay unbuffered however long: engine run 3 left 16 crossbar
# pins at 716 ps of slew behind the tiles' tied upd_out_data[45]. Repair
# skips such a net even behind a buffer (engine run 4's placement: a BUFx4
# at the tile pin, 310 um to its loads, 806 ps), so each gets a buffer at
# the block's pin and repeaters on the straight line to its loads' centre,
# at most half of max_wire_length apart.
proc buffer_blind_block_outputs {buffer_cell} {
  global max_wire_length
  set spacing [expr {[info exists max_wire_length] ? $max_wire_length / 2.0 : 75.0}]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] < 2} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength [get_timing_edges -to $pin]] > 0} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "buffer_blind_block_outputs: [get_full_name $pin] has no shape"
      }
      # Loads' centre, before any buffer
      set xs {}
      set ys {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] load_x load_y
          lappend xs $load_x
          lappend ys $load_y
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set to_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set to_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set distance [ord::dbu_to_microns [expr {round(abs($to_x - $x) + abs($to_y - $y))}]]
      set steps [expr {max(1, int(ceil($distance / $spacing)))}]
      # insert_buffer -net puts the buffer after the net's driver, so each
      # new one drives the loads; it crashes (signal 11 in makeNewName)
      # without a name
      set net_name [get_full_name [get_nets -of_objects $pin]]
      for {set step 0} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set at_x [ord::dbu_to_microns [expr {round($x + $fraction * ($to_x - $x))}]]
        set at_y [ord::dbu_to_microns [expr {round($y + $fraction * ($to_y - $y))}]]
        incr count
        set buffer [insert_buffer -buffer_cell $buffer_cell -net $net_name -location [list $at_x $at_y] \
          -buffer_name blind_output_$count -net_name blind_output_net_$count]
        set net_name [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      }
      puts [format "buffer_blind_block_outputs: %s, %d buffers over %.0f um" [get_full_name $pin] $steps $distance]
    }
  }
  puts "buffer_blind_block_outputs: $count buffers on block outputs without a timing arc"
  return $count
}
