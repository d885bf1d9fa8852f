# Stage settings

# Set the platform's layer and via resistance
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance, which the platform leaves out and power analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, since their views are typical only
set macro_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
if { [llength $macro_cells] > 0 } {
  set_timing_derate -cell_delay -early 0.90 $macro_cells
  set_timing_derate -cell_delay -late 1.10 $macro_cells
}
