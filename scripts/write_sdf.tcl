source flow/settings.tcl

set netlist $::env(SDF_NETLIST)
set spef    $::env(SDF_SPEF)
set corner  $::env(SDF_CORNER)
set sdf     $::env(SDF_OUT)

foreach input [list $netlist $spef] {
  if {![file exists $input]} {
    puts "SDF FAIL  missing input $input"
    exit 1
  }
}

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# The kit's own cell Liberty, which the simulator's cell models come with,
# and the memories' Liberty of the flow.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner].lib
foreach lib [lrange [set ${corner}_libs] 1 end] {
  read_liberty $lib
}

# NETLIST AND PARASITICS
read_verilog $netlist
link_design dlm
read_spef $spef

# PORTS
# Every input is driven by sg13g2_buf_4 and every output drives 20 fF, so
# the first and last stages see the slews and loads of the integration.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DELAYS
write_sdf -digits 4 $sdf
puts "SDF $corner written to $sdf"
