# A core_clk register moved behind four clock delay buffers, which the clock figures must fail on

set late_register ""
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^u_core_bank[./]} $name] || ![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
  if {$late_register eq "" || $name < $late_register} {
    set late_register $name
    set box [$inst getBBox]
  }
}

if {$late_register eq ""} {
  error "no register of u_core_bank in the database"
}

set microns [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}]]
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [get_pins $late_register/CLK] \
    -buffer_name late_register_buffer_$index -location $location
}
puts "CASE [get_full_name [get_cells -of_objects [get_pins $late_register/CLK]]] behind four clock delay buffers"
