# Scan insertion by odb: flop swap before the floorplan, chains after global placement

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Every DFFHQN becomes the SDFH of the same drive and Vt. Both have an
# inverting QN, so D, CLK and QN keep their nets.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Flops that synthesis left without a scan twin stop the flow. The reset
  # synchronizers' flops with asynchronous clear are the exception: the kit
  # has no scan flop with a clear, so they keep their cell and no chain
  # takes them.
  set plain {}
  set cleared {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQNx1_ASAP7_75t_} $name] && [string match *reset_sync* [$inst getName]]} {
      lappend cleared [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      lappend plain "[$inst getName] ($name)"
    }
  }
  if {$plain ne {}} {
    error "flops without a scan twin: [lrange $plain 0 9]"
  }
  if {$cleared ne {}} {
    puts "scan: [llength $cleared] reset synchronizer flops left out of the chains: $cleared"
  }

  # Clock gates take their test enable from scan_en
  set gates 0
  set rehooked 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      connect_pin $inst SE $scan_enable
      incr rehooked
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gates, $rehooked hooked to scan_en"
}

# Clock port that reaches a clock pin, through gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm ""
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
          break
        }
      }
      if {$iterm eq ""} {
        return ""
      }
    }
  }
  return ""
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: down the west half in bands, then up the east half,
# so both chain ends lie near the north edge where the scan pins are
proc serpentine {insts band} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set keyed {}
  foreach inst $insts {
    lassign [location_of $inst] x y
    set west [expr {$x < $middle}]
    set row [expr {int($y / $band)}]
    if {$west} {
      set major [expr {-$row}]
      set minor [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list 0 $major $minor $inst]
    } else {
      set major $row
      set minor [expr {($row % 2) ? $x : -$x}]
      lappend keyed [list 1 $major $minor $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -real $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc scan_stitch_chains {chains first_stage_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [ord::microns_to_dbu 5.4]
  set scan_enable [port_net scan_en]

  # Flops by clock port
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }
  set chained 0

  foreach {chain clock} $chains {
    if {![dict exists $by_clock $clock]} {
      error "no flop on $clock for chain $chain"
    }
    set flops [serpentine [dict get $by_clock $clock] $band]
    dict unset by_clock $clock

    # The last flop drives scan_out: it must not be a synchronizer's first stage
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $first_stage_pattern [[lindex $flops $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set keep [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend flops $keep
    }

    set previous [port_net "scan_in\[$chain\]"]
    set count 0
    foreach flop $flops {
      connect_pin $flop SI $previous
      if {[[$flop findITerm SE] getNet] ne $scan_enable} {
        connect_pin $flop SE $scan_enable
      }
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[incr count]"]
        $output connect $previous
      }
    }

    # SDFH shifts through QN, so each stage inverts. An odd chain gets one
    # inverter at its end, so scan_out repeats scan_in.
    if {[llength $flops] % 2} {
      set flavor [lindex [split [[[lindex $flops end] getMaster] getName] _] end]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] "scan_out_inverter_$chain"]
      lassign [location_of [lindex $flops end]] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_inverted_$chain"]
      [$inverter findITerm Y] connect $previous
    }

    # The port loses its tie-off and takes the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
      $port disconnect
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $port connect $previous
    puts "scan: chain $chain on $clock, [llength $flops] flops, ends on [[lindex $flops end] getName]"
    incr chained [llength $flops]
  }

  if {[dict size $by_clock] > 0} {
    error "flops on clocks without a chain: [dict keys $by_clock]"
  }
  puts "scan: $chained flops in [expr {[llength $chains] / 2}] chains"
}
