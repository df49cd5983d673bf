# Power grid of one level

source flow/setup.tcl
read_lefs
read_db $build/1_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl

global_connect
stage_done $build/2_pdn.odb
