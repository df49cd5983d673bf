# Hand-off views of a routed level: its LEF abstract (RLX_HANDOFF_VIEW=lef),
# or the SDC of one mode as sign-off reads it (func or shift)

source flow/setup.tcl
source flow/corners.tcl
set handoff $::env(RLX_HANDOFF)
set view $::env(RLX_HANDOFF_VIEW)
file mkdir $handoff
read_db $build/final.odb
set block [ord::get_db_block]

# LEF abstract from the drawn shapes. The database's own obstructions (the
# tile's M6 bands) only kept the level's router out of space left to the
# top, so they are removed first; the LEF would otherwise block that space.
if {$view eq "lef"} {
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $handoff/$design.lef
  puts "wrote $handoff/$design.lef"
  exit 0
}

# Constraints of one mode with the built tree. The port delays take the
# register nearest the mean clock arrival at every corner as their
# reference pin, so all three corners are loaded with their parasitics.
if {$view ne $::env(SIGNOFF_MODE)} {
  error "handoff: RLX_HANDOFF_VIEW is $view but SIGNOFF_MODE is $::env(SIGNOFF_MODE)"
}
set corners {SS TT FF}
read_corner_libraries $corners
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp -digits 6 $handoff/${design}_$view.sdc
puts "wrote $handoff/${design}_$view.sdc"
