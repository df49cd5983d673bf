# Abstract of a level: one timing view a session (RLX_CORNER), and the LEF
# with the placed SS view. RLX_ABSTRACT_FROM=cts gives views with the built
# clock tree, and RLX_ABSTRACT_FROM=final those of the routed level on its
# extracted parasitics, each in a folder of its own.

source flow/setup.tcl
set corner $::env(RLX_CORNER)
set view_source [expr {[info exists ::env(RLX_ABSTRACT_FROM)] ? $::env(RLX_ABSTRACT_FROM) : "place"}]
set database [dict get {place 3_place.odb cts 4_cts.odb final final.odb} $view_source]
set abstract $build/[dict get {place abstract cts views_cts final views} $view_source]
read_db $build/$database
set block [ord::get_db_block]
read_libraries $corner

# write_timing_model leaves the SDC's derates out, counts a driving cell
# into every arc, takes an ideal transition at every port and gives each
# output its latest clock-to-output only. The views are therefore
# characterized here over the clock and data transitions, with their checks
# found with the derates on, since the top derates no check. The tree flag
# stays off while the SDC is read, so that no port delay takes a reference
# pin and the port delays can be replaced; the clocks are propagated here.
set ::clock_tree_built 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_parasitics
if {$view_source eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
if {$view_source ne "place"} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Port transitions in ps. The kit's tables end at 320, and some tile pins
# in the engine see over 400.
set transitions {5 10 20 40 80 160 320 640}
set count [llength $transitions]
set clock_ports {}
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set data_ports [delete_from_list [all_inputs] $clock_ports]

# A written view's lines, its tables by pin, arc and table, and the clock of
# each pin's arcs
proc view_tables {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set tables {}
  set related {}
  set pin ""
  set arc -1
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc -1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      incr arc
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock_pin]} {
      dict set related $pin $clock_pin
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*values\((.*)\);} $line -> values]} {
      dict set tables [list $pin $arc $table] $values
    }
  }
  return [list $lines $tables $related]
}

# Views at each transition, the same at every input and clock
file mkdir $abstract
set view [dict get {SS slow TT typ FF fast} $corner]
set library ${design}_$view
set views {}
foreach transition $transitions {
  set_input_transition $transition [concat $clock_ports $data_ports]
  set file $abstract/$library.$transition.lib
  write_timing_model -library_name $library -cell_name $design $file
  lappend views [view_tables $file]
  file delete $file
}
lassign [lindex $views 0] base_lines base_tables related
foreach one $views {
  if {[lsort [dict keys [lindex $one 1]]] ne [lsort [dict keys $base_tables]]} {
    error "abstract: the views at $transitions ps differ in their arcs"
  }
}

# Ports against the clock of their arcs, without uncertainty: an input with
# an input delay of 0 and an output with an output delay of 0
set_clock_uncertainty 0 [all_clocks]
unset_output_delay [all_outputs]
set inputs {}
set outputs {}
dict for {pin clock_pin} $related {
  if {![dict exists $clock_of_port $clock_pin] || $pin in [dict keys $clock_of_port]} continue
  set port [get_ports $pin]
  set clock [dict get $clock_of_port $clock_pin]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    dict set inputs $pin $clock
  } else {
    set_output_delay 0 -clock $clock $port
    dict set outputs $pin $clock
  }
}

# Checks with the derates on, since the top derates none: the period less
# the input's setup slack, and its negative hold slack
set margins {}
foreach clock_transition $transitions {
  set_input_transition $clock_transition $clock_ports
  foreach data_transition $transitions {
    set_input_transition $data_transition $data_ports
    dict for {pin clock} $inputs {
      set port [get_ports $pin]
      set period [get_property [get_clocks $clock] period]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[string is double -strict $setup]} {
          dict lappend margins [list $pin setup_rising $edge] [expr {$period - $setup}]
        }
        if {[string is double -strict $hold]} {
          dict lappend margins [list $pin hold_rising $edge] [expr {-$hold}]
        }
      }
    }
  }
}

# Liberty holds one delay an arc, and the top derates that delay early for
# hold. The fast view, which serves hold, therefore gives each output its
# earliest clock-to-output: the latest less the spread between the output's
# latest and earliest arrival without derates (the period less its setup
# slack, less its hold slack). The spread comes from the kit's minimum and
# maximum pin capacitances, about 9 ps at FF on the routed tile's register
# outputs and 17 ps at SS, where the slow view keeps the latest for setup.
set earliest [expr {$corner eq "FF"}]
set spreads {}
if {$earliest} {
  unset_timing_derate
  unset_input_delay $data_ports
  foreach transition $transitions {
    set_input_transition $transition $clock_ports
    dict for {pin clock} $outputs {
      set port [get_ports $pin]
      set period [get_property [get_clocks $clock] period]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[string is double -strict $setup] && [string is double -strict $hold]} {
          dict lappend spreads [list $pin $edge] [expr {$period - $setup - $hold}]
        }
      }
    }
  }
}

# The view: delay tables over the clock pin's transition and the load,
# checks over the data and clock transitions. Data inputs get the kit's
# transition limit, which every cell input behind them has, so that the
# top judges the slew it brings to the tile's pins as flat timing does.
set input_max_transition 320
proc row {values} {
  return "\"[join [lmap value $values { format %.5f $value }] {, }]\""
}
set quoted_transitions [row $transitions]
set lines {}
set pin ""
set arc -1
set type ""
foreach line $base_lines {
  regexp {^(\s*)} $line -> indent
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set arc -1
  } elseif {[regexp {^\s*direction : input;} $line] && ![dict exists $clock_of_port $pin]} {
    lappend lines $line "${indent}max_transition : $input_max_transition;"
    continue
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    incr arc
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    set template_indent $indent
  } elseif {[info exists template_indent] && [regexp {^\s*index_1\((.*)\);} $line -> loads]} {
  } elseif {[info exists template_indent] && [regexp {^\s*\}} $line]} {
    lappend lines $line
    set indent $template_indent
    if {![info exists check_template]} {
      set check_template check_transitions
      lappend lines "${indent}lu_table_template($check_template) \{" \
        "$indent  variable_1 : constrained_pin_transition;" \
        "$indent  variable_2 : related_pin_transition;" \
        "$indent  index_1($quoted_transitions);" \
        "$indent  index_2($quoted_transitions);" \
        "$indent\}"
    }
    lappend lines "${indent}lu_table_template(${template}_transition) \{" \
      "$indent  variable_1 : input_net_transition;" \
      "$indent  variable_2 : total_output_net_capacitance;" \
      "$indent  index_1($quoted_transitions);" \
      "$indent  index_2($loads);" \
      "$indent\}"
    unset template_indent
    continue
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((template_\d+)\)\s*\{} $line -> table template]} {
    lappend lines "${indent}${table}(${template}_transition) \{"
    set gate [list $pin $arc $table]
    continue
  } elseif {[info exists gate] && [regexp {^\s*index_1\((.*)\);} $line -> loads]} {
    lappend lines "${indent}index_1($quoted_transitions);" "${indent}index_2($loads);"
    continue
  } elseif {[info exists gate] && [regexp {^\s*values\(} $line]} {
    set latest [lmap one $views { dict get [lindex $one 1] $gate }]
    if {$earliest && $type eq "rising_edge" && [regexp {^cell_(rise|fall)$} [lindex $gate 2] -> edge]} {
      set key [list $pin $edge]
      if {![dict exists $spreads $key] || [llength [dict get $spreads $key]] != $count} {
        error "abstract: no earliest clock-to-output of $pin for a $edge at every transition"
      }
      set rows {}
      foreach values $latest spread [dict get $spreads $key] {
        lappend rows [row [lmap value [split [string trim $values \"] ,] { expr {$value - $spread} }]]
      }
      lappend lines "${indent}values([join $rows {, }]);"
    } else {
      lappend lines "${indent}values([join $latest {, }]);"
    }
    unset gate
    continue
  } elseif {$type in {setup_rising hold_rising} && [regexp {^\s*(rise|fall)_constraint\(scalar\)\s*\{} $line -> edge]} {
    set key [list $pin $type $edge]
    if {![dict exists $margins $key] || [llength [dict get $margins $key]] != $count * $count} {
      error "abstract: no $type margin of $pin for a $edge at every transition"
    }
    set values [dict get $margins $key]
    set rows {}
    for {set data 0} {$data < $count} {incr data} {
      set cells {}
      for {set clock 0} {$clock < $count} {incr clock} {
        lappend cells [lindex $values [expr {$clock * $count + $data}]]
      }
      lappend rows [row $cells]
    }
    lappend lines "${indent}${edge}_constraint($check_template) \{" \
      "$indent  index_1($quoted_transitions);" "$indent  index_2($quoted_transitions);" \
      "$indent  values([join $rows {, }]);"
    set scalar 1
    continue
  } elseif {[info exists scalar] && [regexp {^\s*values\(} $line]} {
    unset scalar
    continue
  }
  lappend lines $line
}
set file [open $abstract/$library.lib w]
puts -nonewline $file [join $lines \n]
close $file
puts "wrote $abstract/$library.lib"

if {$corner ne "SS" || $view_source ne "place"} {
  exit 0
}

# The placed level has no signal wires yet. The LEF blocks what its own
# routing will take: M1 to M5 whole, but for a strip at the pin edges, and
# M6 except the bands left to the top.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set pin_strip [microns 0.3]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer $pin_layer_side] \
  [expr {[$die xMin] + $pin_strip}] [$die yMin] [expr {[$die xMax] - $pin_strip}] [$die yMax]
odb::dbObstruction_create $block [$tech findLayer $pin_layer_north] \
  [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $pin_strip}]
set band_low [expr {$m6_strap_offset + ($m6_strap_width + $m6_strap_pitch / 2.0) / 2.0 - $m6_band_height / 2.0}]
set blocked_low 0.0
set top [ord::dbu_to_microns [$die yMax]]
while {$blocked_low < $top} {
  set blocked_high [expr {$band_low + $m6_band_height <= $top ? $band_low : $top}]
  if {$blocked_high > $blocked_low} {
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [microns $blocked_low] [$die xMax] [microns $blocked_high]
  }
  set blocked_low [expr {$band_low + $m6_band_height}]
  set band_low [expr {$band_low + $m6_strap_pitch / 2.0}]
}
write_abstract_lef $abstract/$design.lef
puts "wrote $abstract/$design.lef"

# The obstructions are clipped to the outline, since the supply via
# stacks at the edges stand up to 23 nm beyond it. In the pin strips, the
# pin layers keep no obstruction: when the tile's M5 straps ran to the north
# edge, 48 nm from some pins and closer than the wide-metal spacing, the
# top's router found no access to those pins at all (DRT-0073). The straps
# now end with the rows, a row below the edge, and the strips stay open so
# that the top reaches each pin on its own track. The engine's DRC run
# judges the real shapes.
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set strip [ord::dbu_to_microns $pin_strip]
set file [open $abstract/$design.lef]
set lines [split [read $file] "\n"]
close $file
set clipped {}
set in_obstruction 0
set layer ""
set clip_count 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$in_obstruction && [regexp {^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> head x1 y1 x2 y2]} {
    set cx1 [expr {max($x1, 0.0)}]
    set cy1 [expr {max($y1, 0.0)}]
    set cx2 [expr {min($x2, $width)}]
    set cy2 [expr {min($y2, $height)}]
    if {$layer eq $pin_layer_north} {
      set cy2 [expr {min($cy2, $height - $strip)}]
    }
    if {$layer eq $pin_layer_side} {
      set cx1 [expr {max($cx1, $strip)}]
      set cx2 [expr {min($cx2, $width - $strip)}]
    }
    if {$cx1 != $x1 || $cy1 != $y1 || $cx2 != $x2 || $cy2 != $y2} {
      incr clip_count
    }
    if {$cx2 <= $cx1 || $cy2 <= $cy1} {
      continue
    }
    set line [format "%s%.3f %.3f %.3f %.3f ;" $head $cx1 $cy1 $cx2 $cy2]
  }
  lappend clipped $line
}
set file [open $abstract/$design.lef w]
puts -nonewline $file [join $clipped "\n"]
close $file
puts "abstract: $clip_count obstruction shapes clipped"
