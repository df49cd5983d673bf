# Nets over a slew limit on extracted parasitics get a buffer for their far
# loads. repair_design judges a net by its placement estimate (with a SPEF
# read it falls back to wire-load models, EST-0027), and that estimate
# takes a straight wire where the route goes round a hardened block: on
# engine run 7 the SE net of tile[0]'s lane-stage clock gate and its clones
# (a BUFx12f in the south margin, three loads north and west of the tile)
# was routed to 465 ps at SS, and max_wire_length (150 um) did not catch it
# from the placement. Here each net with a load pin over the limit, as the
# extraction gives it, keeps the loads near its driver, and the loads
# nearer to the farthest load than to the driver move to a new buffer. The
# buffer stands at the far load nearest their centre, where the placer
# then finds a legal site, since the centre may lie inside a macro.
# The caller has read the extracted parasitics and freed scan_en, whose
# nets are held constant otherwise and carry no slew. Returns the number of
# buffers.
proc split_slow_nets {limit buffer_cell prefix} {
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set count 0
  foreach net [dict values $nets] {
    # The driver's place: an output pin or an input port
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      lassign [$driver getAvgXY] found dx dy
    } else {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        puts "slew_split: [$net getName] has no single driver, left"
        continue
      }
      lassign [[lindex $bterms 0] getFirstPinLocation] found dx dy
    }
    if {!$found} {
      error "slew_split: no place for the driver of [$net getName]"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "slew_split: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend loads [list $iterm $x $y]
      }
    }
    # The farthest load, and the loads nearer to it than to the driver
    set far {}
    set far_distance -1
    foreach load $loads {
      lassign $load iterm x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $x $y]
      }
    }
    lassign $far fx fy
    set group {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= abs($x - $dx) + abs($y - $dy)} {
        lappend group $load
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set cx [expr {$sx / double([llength $group])}]
    set cy [expr {$sy / double([llength $group])}]
    set best {}
    set best_distance {}
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign $best bx by
    incr count
    set name ${prefix}_$count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "slew_split: %s, %d of %d loads to %s at %.1f %.1f um, %.1f um from the driver" [$net getName] \
      [llength $group] [llength $loads] $name [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] \
      [ord::dbu_to_microns [expr {abs($bx - $dx) + abs($by - $dy)}]]]
  }
  return $count
}
