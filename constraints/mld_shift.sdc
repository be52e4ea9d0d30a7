# Demapper scan shift mode

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan enable and the clock gates' test enable are held high, which is shift with every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]
set budget [expr {0.3 * $shift_period}]

# Core clock ports
set clk_inputs [get_ports {tone_valid tone_data[*] tone_last tone_set[*] llr_ready rst_n test_mode scan_en}]
set clk_outputs [get_ports {tone_ready llr_valid llr_data[*] llr_last}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Configuration clock ports
set cfg_inputs [get_ports {n_* s_* cfg_rst_n} -filter "direction == input"]
set cfg_outputs [get_ports {n_* s_*} -filter "direction == output"]
set_input_delay {*}$cfg_outside -max $budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan chains
# Chains 0 to 14 hold the core flops and chain 15 the configuration flops, and each chain's ports take its own clock.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set outside [expr {$chain < 15 ? $clk_outside : $cfg_outside}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
