# Copy of a final database without fill cells, with one deliberate fault if asked

set database $::env(RLX_CHECK_DB)
set copy $::env(RLX_CHECK_COPY)
set fault [expr {[info exists ::env(RLX_CHECK_FAULT)] ? $::env(RLX_CHECK_FAULT) : "none"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Without fill, which scripts/check_floorplan.tcl would count into utilization
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "removed $fill fill cells"

proc cells_of_flavor {flavor} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match *_ASAP7_75t_$flavor [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

switch $fault {
  none {}
  vt {
    # RVT cells to their SLVT twins until SLVT is 26% of the cells
    set total 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![$master isBlock]} {
        incr total
      }
    }
    set wanted [expr {int(ceil(0.26 * $total)) - [llength [cells_of_flavor SL]]}]
    set swapped 0
    foreach inst [cells_of_flavor R] {
      if {$swapped >= $wanted} {
        break
      }
      set twin [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "fault vt: $swapped RVT cells swapped to SLVT, $wanted wanted"
  }
  outline {
    # A netlist grown by 2,000 large flops, and a die 30% taller than placed
    set flop [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_R]
    set core [$block getCoreArea]
    for {set index 0} {$index < 2000} {incr index} {
      set inst [odb::dbInst_create $block $flop fault_grown_$index]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(1.3 * [$die dy])}]]
    puts "fault outline: 2000 DFFHQNx3 added, die height 1.3 times"
  }
  channel {
    # The eastmost tile of the lower row 1 um further east
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq {tile[3].u_tile}} {
        set tile $inst
      }
    }
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
    $tile setPlacementStatus FIRM
    puts "fault channel: [$tile getName] moved 1 um east"
  }
  m6band {
    # A 10 um supply wire on M6 across the middle of the lowest band, which
    # the tile's database holds as an M6 obstruction
    set lowest ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M6" && ($lowest eq "" || [$box yMin] < [$lowest yMin])} {
        set lowest $box
      }
    }
    set y [expr {([$lowest yMin] + [$lowest yMax]) / 2}]
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $wire [$tech findLayer M6] [ord::microns_to_dbu 20.0] [expr {$y - 72}] [ord::microns_to_dbu 30.0] [expr {$y + 72}] STRIPE
    puts "fault m6band: M6 VSS wire from 20 to 30 um at y [ord::dbu_to_microns $y] um"
  }
  clock {
    # The clock buffer with the most register clock pins becomes a delay cell
    set leaf ""
    set most 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set sinks 0
      foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [string match BUF* $master_name]} {
          set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master_name]} {
          incr sinks
        }
      }
      if {$driver ne "" && $sinks > $most} {
        set leaf $driver
        set most $sinks
      }
    }
    set from [[$leaf getMaster] getName]
    $leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
    puts "fault clock: [$leaf getName] ($from, $most register clock pins) is now [[$leaf getMaster] getName]"
  }
  unscanned {
    # Two flops that the reset synchronizer exception must not let through,
    # a flop with clear outside the synchronizers and a plain flop inside
    # them, and one flop with clear inside them that it must let through
    set core [$block getCoreArea]
    foreach {master_name inst_name} {
      DFFASRHQNx1_ASAP7_75t_R fault_cleared_flop
      DFFHQNx1_ASAP7_75t_R u_reset_sync/fault_plain_stage
      DFFASRHQNx1_ASAP7_75t_R u_reset_sync/fault_cleared_stage
    } {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
      puts "fault unscanned: $inst_name ($master_name) added"
    }
  }
  default {
    puts "unknown fault $fault"
    exit 1
  }
}

write_db $copy
puts "wrote $copy"
