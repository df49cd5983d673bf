# Yosys synthesis of one level, run by ORFS as SYNTH_SCRIPT
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Cells and macros as black boxes
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(VERILOG_TOP_PARAMS)]} {
  dict for {key value} $::env(VERILOG_TOP_PARAMS) {
    lappend slang_args -G $key=$value
  }
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)

# read_slang leaves init attributes on registers, which the kit's flops can't hold
setattr -unset init

# The reader puts every parameter, defaults included, on a black box's
# instances; their Liberty and LEF views have none.
foreach module $blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $cells]] {
    yosys setparam -unset [string range $name 11 end] t:$module
  }
}

hierarchy -check -top $top

# Unit modules keep their boundaries
keep_hierarchy =A:blackbox %n
setattr -mod -unset keep_hierarchy $top

# Generic synthesis, adders as parallel prefix unless an adder map is given
synth -top $top -flatten {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
if {[info exists ::env(ADDER_MAP_FILE)] && $::env(ADDER_MAP_FILE) ne ""} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Flops keep the names of their registers
yosys rename -wire {t:$_*DFF*}
opt -purge

# Flops from the first Vt, with the platform's and our own dont_use cells
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set flop_lib [lindex $::env($::env(CORNER)_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Gates, less the cells that RLX_ABC_DONT_USE holds back
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set constraints $::env(OBJECTS_DIR)/abc.constr
file mkdir $::env(OBJECTS_DIR)
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel
set gate_dont_use $dont_use
foreach cell [expr {[info exists ::env(RLX_ABC_DONT_USE)] ? $::env(RLX_ABC_DONT_USE) : {}}] {
  lappend gate_dont_use -dont_use $cell
}
set abc_script [expr {$::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]
set abc_args [concat -script $::env(SCRIPTS_DIR)/$abc_script $lib_args $gate_dont_use -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)]

# Cones that a late input port makes critical are mapped alone first. ABC
# sees every input at time 0 and recovers area wherever the module's
# deepest path leaves room: the tile's bound-gate enable, a 33-bit compare
# of window_bound that starts 667 ps into the cycle, came out as a chain of
# five AND gates behind the XORs (339 ps from its register at SS, 241 ps
# mapped alone). Each entry is a module and its root cells; the reader
# gives every instance's module a name of its own after a $.
set delay_cones [expr {[info exists ::env(RLX_ABC_DELAY_CONES)] ? $::env(RLX_ABC_DELAY_CONES) : {}}]
foreach {module roots} $delay_cones {
  set modules "$module\$*"
  set cone [list $modules/$roots {%ci*:-[QN]} $modules/t:\$_* %i]
  set count [tee -q -s result.string select -count {*}$cone]
  puts "delay cone: $module $roots, $count"
  if {![regexp {^[1-9]} $count]} {
    error "synth: no cells in the cone of $roots in $module"
  }
  yosys abc {*}$abc_args {*}$cone
}
abc {*}$abc_args

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $results/1_2_yosys.v
