# Floorplan of one level: outline, rows, tracks, macros, pins and taps

source flow/setup.tcl
read_lefs
read_libraries SS
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Scan flops go in first, so the outline counts them
source flow/scan.tcl
scan_swap_flops

# Outline from cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
if {[info procs level_outline] ne ""} {
  lassign [level_outline] width height
} else {
  set core_area [expr {($cell_area * (1.0 + $repair_growth) + $macro_area) / $target_utilization}]
  set width [expr {sqrt($core_area * $aspect_ratio)}]
  set height [expr {$core_area / $width}]
}
# Width on whole sites, height on a whole number of row pairs
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / (2 * $row_height)) * 2 * $row_height}]
# A narrower revision cuts its die on the east side, down to a whole site,
# and the level's plan is still drawn on the full width
set plan_width $width
if {[info exists die_width_fraction]} {
  set width [expr {floor($plan_width * $die_width_fraction / $site_width + 1e-6) * $site_width}]
  puts [format "outline: die cut to %.3f um of the planned %.3f um" $width $plan_width]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $width $height]

# Rows stop one row short of the south and north die edges: a rail on the
# die edge loses its vias to the grid generator (PDN-0195) and is cut off
if {![info exists core_margin]} {
  set core_margin 0.0
}
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Pins on legal tracks of one side, spread evenly over a span
proc place_side_pins {side layer size names from to} {
  global width height
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side eq "north" || $side eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set pitch [ord::dbu_to_microns $step]
  set offset [ord::dbu_to_microns $origin]
  set tracks {}
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $offset) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    set position [expr {$offset + $track * $pitch}]
    if {![pin_position_free $side $layer $position]} {
      continue
    }
    lappend tracks $position
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$side: [llength $tracks] free tracks on $layer between $from and $to for $count pins"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach name $names {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $side {
      north {set location [list $position $height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# A pin must not land on a supply strap of its own layer
proc pin_position_free {side layer position} {
  global strap_keepouts
  foreach {strap_layer offset pitch span} $strap_keepouts {
    if {$strap_layer ne $layer} {
      continue
    }
    set phase [expr {fmod($position - $offset + 0.1, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    if {$phase < $span + 0.2} {
      return 0
    }
  }
  return 1
}

# Port names of a pattern list, bus bits in order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Orientation from the level's plan, matched on the name without escapes
proc planned_orientation {inst} {
  global macro_orientations
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern $name]} {
      return $orientation
    }
  }
  error "no planned orientation for $name"
}

proc place_block {inst x y} {
  $inst setOrient [planned_orientation $inst]
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
}

# Hard placement blockage around a macro, except where it meets the die edge
proc add_halo {inst halo} {
  global width height
  set box [$inst getBBox]
  set x0 [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $halo)}]
  set y0 [expr {max(0.0, [ord::dbu_to_microns [$box yMin]] - $halo)}]
  set x1 [expr {min($width, [ord::dbu_to_microns [$box xMax]] + $halo)}]
  set y1 [expr {min($height, [ord::dbu_to_microns [$box yMax]] + $halo)}]
  odb::dbBlockage_create [ord::get_db_block] [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

# Macros and pins by the level's plan
source flow/$level/floorplan.tcl

# Taps: rows beside macros are cut at the halo and get a tap at each end
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
stage_done $build/1_floorplan.odb
