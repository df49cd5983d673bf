# Slack of a synthesized netlist at the slow corner, ideal clocks and no wires
# Run by OpenSTA from the repository root: sta -exit scripts/synth_timing.tcl
# with SYNTH_NETLIST, SYNTH_TOP, SYNTH_SDC and SYNTH_LIBS in the environment.

# Output pins with timing groups in the kit's SIMPLE libraries
suppress_msg 1212

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(SYNTH_TOP)
read_sdc $::env(SYNTH_SDC)

# Setup and hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout}
check_setup -verbose
