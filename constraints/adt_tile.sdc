# MODE FILES
# Times are in ps and capacitances in fF. Each mode file sets tile_mode and
# sources this file. The flow reads it alone and leaves scan_en and test_mode
# free, so that shift paths are repaired for hold with the functional ones.
if {![info exists tile_mode]} {
  set tile_mode flow
}

# CLOCK
if {$tile_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 941
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
switch $tile_mode {
  func {
    # Functional mode: scan off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Scan shift: flops take SI, clock gates held open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # At-speed capture: functional paths under test control
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# BOUNDARY
# Every input is driven by a buffer of the top (stage B, the event bus
# pipeline, the reset pipeline, the clock tap and the scan slices), and every
# output sees the top's own cells.
set tile_inputs [all_inputs]
# A timing model counts the driver into every arc, so the view keeps none.
if {$tile_mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tile_inputs
}
set_load 5 [all_outputs]

# FANOUT
# The flow's repair splits nets of more than 32 loads. Round 15's tile
# routed one requantizer select net of fanout 98 over the slew limit at FF
# (15 pins, 0.3249 ns against 0.32), and a slew margin in the repair (round
# 16) left 21 pins over on the same net: its routed wire, not the estimate
# that the repair reads, sets its slew. The mode files do not bound fanout.
if {$tile_mode eq "flow"} {
  set_max_fanout 32 [current_design]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Both sides of every port are registers, so the top keeps half the period.
# In shift the ports take the budget of the top's scan pins.
if {$tile_mode eq "shift"} {
  set port_budget 3000
} else {
  set port_budget 470
}
set data_inputs [delete_from_list $tile_inputs [get_ports clk]]

# BROADCAST, EVENT BUS, RESET AND SCAN INPUTS
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# RESULT AND SCAN OUTPUTS
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
