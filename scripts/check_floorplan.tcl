# Placed level against its floorplan and scan plan; exits 1 on any miss

source flow/setup.tcl
set database [expr {[info exists ::env(RLX_CHECK_DB)] ? $::env(RLX_CHECK_DB) : "$build/3_place.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {ok item message} {
  global failures
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Utilization and aspect
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
lassign $check_utilization low high
# B0 holds A0's cells on a core narrowed to die_width_fraction of A0's
# width, so its limits are A0's over that fraction
if {[info exists die_width_fraction]} {
  set low [format %.1f [expr {$low / $die_width_fraction}]]
  set high [format %.1f [expr {$high / $die_width_fraction}]]
}
result [expr {$utilization >= $low && $utilization <= $high}] utilization [format "%.1f%% (limits %s to %s%%)" $utilization $low $high]
set aspect [expr {$die_width / $die_height}]
lassign $check_aspect_ratio low high
result [expr {$aspect >= $low && $aspect <= $high}] aspect [format "%.3f x %.3f um, %.2f:1 (limits %s to %s)" $die_width $die_height $aspect $low $high]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Macros: inside the die, planned orientation, clear of the B0 strip, halo kept
set strip_edge [expr {[info exists b0_strip_fraction] ? $die_width * (1.0 - $b0_strip_fraction) : $die_width}]
result [expr {[llength $macros] > 0}] macros "[llength $macros] macros"
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  result $inside macro/$name/inside [format "at %.3f %.3f" [um [$box xMin]] [um [$box yMin]]]
  set planned ""
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern $name]} {
      set planned $orientation
      break
    }
  }
  result [expr {$planned eq [$inst getOrient]}] macro/$name/orientation "[$inst getOrient], planned [expr {$planned eq {} ? {none} : $planned}]"
  set reach [expr {min([um [$die xMax]], [um [$box xMax]] + $macro_halo)}]
  if {[info exists b0_strip_fraction]} {
    result [expr {$reach <= $strip_edge + 1e-6}] macro/$name/b0_strip [format "east edge with halo %.3f, strip from %.3f" $reach $strip_edge]
  }

  # A hard blockage covers the halo, and no cell sits in it
  set want [list [expr {max([$die xMin], [$box xMin] - [microns $macro_halo])}] [expr {max([$die yMin], [$box yMin] - [microns $macro_halo])}] \
    [expr {min([$die xMax], [$box xMax] + [microns $macro_halo])}] [expr {min([$die yMax], [$box yMax] + [microns $macro_halo])}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] && [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
      set covered 1
    }
  }
  result $covered macro/$name/halo "[format %.2f $macro_halo] um keep-out blockage"
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [lindex $want 0] && [$cell_box xMin] < [lindex $want 2] && [$cell_box yMax] > [lindex $want 1] && [$cell_box yMin] < [lindex $want 3]} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] macro/$name/keepout "$intruders cells in the halo"
}

# Pins on their planned sides, none of the north ones in the B0 strip
proc planned_side {name} {
  global north_groups west_ports east_ports south_ports
  foreach group $north_groups {
    foreach pattern $group {
      if {[string match $pattern $name]} {
        return north
      }
    }
  }
  foreach {side patterns} [list west $west_ports east $east_ports south [expr {[info exists south_ports] ? $south_ports : {}}]] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}
set misplaced {}
set in_strip {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {$side ne [planned_side $name]} {
    lappend misplaced "$name ($side, planned [planned_side $name])"
  }
  if {$side eq "north" && [um [$box xMax]] > $strip_edge} {
    lappend in_strip $name
  }
}
result [expr {$signal_pins > 0 && $misplaced eq {}}] pins/sides "$signal_pins pins, [llength $misplaced] off their side [lrange $misplaced 0 4]"
if {[info exists b0_strip_fraction]} {
  result [expr {$in_strip eq {}}] pins/b0_strip "[llength $in_strip] north pins east of [format %.3f $strip_edge] um [lrange $in_strip 0 4]"
}

# Routing layers: the flow's setting against the specification's limit
set limits [open signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limit_text -> top_layer]} {
  result 0 routing/top_layer "no top_layer in signoff/$level.limits.toml"
} else {
  result [expr {$max_routing_layer eq $top_layer}] routing/top_layer "flow $max_routing_layer, limit $top_layer"
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  result [expr {$high_pins eq {}}] routing/pins "[llength $high_pins] signal pins above $top_layer"
}

# M6 bands kept for the top: obstructions present, no strap inside
if {[info exists m6_band_height]} {
  set band_rows {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] == [$die dx]} {
      lappend band_rows [list [$box yMin] [$box yMax]]
    }
  }
  set free 0.0
  foreach band $band_rows {
    set free [expr {$free + [um [expr {[lindex $band 1] - [lindex $band 0]}]]}]
  }
  set fraction [expr {$free / $die_height}]
  lassign $check_m6_free_fraction low high
  result [expr {$fraction >= $low && $fraction <= $high}] m6_bands [format "%d bands, %.1f%% of the M6 tracks kept for the top" [llength $band_rows] [expr {100 * $fraction}]]
  set crossing 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach band $band_rows {
          if {[$wire yMax] > [lindex $band 0] && [$wire yMin] < [lindex $band 1]} {
            incr crossing
          }
        }
      }
    }
  }
  result [expr {$crossing == 0}] m6_bands/straps "$crossing M6 supply shapes inside the bands"
}

# Hardened tiles: every M6 supply row under an M8 strap of its own net
set tile_rows 0
set tile_rows_fed 0
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] ne "rlx_tile"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
          lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
        }
      }
    }
    set rows {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6" && [$shape getDX] == [$master getWidth]} {
          lappend rows [list [$shape yMin] [$shape yMax]]
        }
      }
    }
    foreach row [lsort -unique $rows] {
      lassign $row low high
      if {[$inst getOrient] eq "MX"} {
        set low_y [expr {[$box yMax] - $high}]
        set high_y [expr {[$box yMax] - $low}]
      } else {
        set low_y [expr {[$box yMin] + $low}]
        set high_y [expr {[$box yMin] + $high}]
      }
      incr tile_rows
      foreach strap $straps {
        lassign $strap strap_low strap_high strap_west strap_east
        if {$strap_low <= $low_y && $strap_high >= $high_y && $strap_west <= [$box xMin] && $strap_east >= [$box xMax]} {
          incr tile_rows_fed
          break
        }
      }
    }
  }
}

# Channels between neighbouring tiles of a row
if {[info exists check_max_channel]} {
  set rows [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rlx_tile"} {
      dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set widest 0.0
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set gap [um [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  result [expr {[dict size $rows] == 2 && $widest <= $check_max_channel}] channels \
    [format "%d rows of tiles, widest channel %.3f um (limit %s)" [dict size $rows] $widest $check_max_channel]
}

if {$tile_rows > 0} {
  result [expr {$tile_rows == $tile_rows_fed}] grid/tile_rows "$tile_rows_fed of $tile_rows tile M6 supply rows under an M8 strap of their net"
}

# Scan chains: traced from scan_in through SI, port buffers and repair
# buffers included, one clock each
source flow/scan.tcl
proc chain_step {net} {
  # Breadth-first through buffers and inverters: repair can hang the SI pin
  # behind a buffer that also drives functional loads, or beside one. Three
  # rounds of hold repair strung more than eight hold buffers on some tile
  # stitches, so the search goes 32 deep.
  set frontier [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 32 && $frontier ne {}} {incr depth} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getId]]} {
        continue
      }
      dict set seen [$current getId] 1
      foreach iterm [$current getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
          return [list flop [$iterm getInst] $current]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm $current]
        }
      }
      foreach iterm [$current getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master_name]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}
set chained {}
foreach {chain clock} $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ends_at_port 0
  while {$net ne "NULL"} {
    lassign [chain_step $net] kind object
    if {$kind eq "flop"} {
      incr length
      dict set clocks [clock_root [$object findITerm CLK]] 1
      lappend chained [$object getName]
      set last [$object getName]
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      set ends_at_port [expr {[$object getName] eq "scan_out\[$chain\]"}]
      break
    } else {
      break
    }
  }
  result [expr {$length > 0 && $ends_at_port}] scan/chain$chain "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  result [expr {[dict keys $clocks] eq [list $clock]}] scan/chain$chain/clock "clocks [dict keys $clocks], planned $clock"
  result [expr {$last ne "" && ![string match $sync_first_stage_pattern $last]}] scan/chain$chain/end "ends on $last"
}

# The reset synchronizers' flops with clear have no scan twin and are the
# only flops allowed outside the chains
set scan_flops 0
set plain_flops {}
set reset_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[string match DFFASRHQNx1_* $master_name] && [string match *reset_sync* [$inst getName]]} {
    lappend reset_flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
result [expr {$scan_flops == [llength $chained] && [llength [lsort -unique $chained]] == $scan_flops}] scan/coverage \
  "[llength $chained] of $scan_flops scan flops in chains"
result [expr {$plain_flops eq {}}] scan/plain \
  "[llength $plain_flops] flops without scan, besides [llength $reset_flops] reset synchronizer flops with clear"
if {$plain_flops ne {}} {
  puts "flops without scan: [lrange $plain_flops 0 9]"
}
puts "reset synchronizer flops with clear: $reset_flops"

if {$failures > 0} {
  puts "CHECK FAIL: $failures items on $database"
  exit 1
}
puts "CHECK PASS: $database"
