source /opt/signoff/sdc.tcl

# CLOCKS
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]

set reg_clk_period 8000
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
# The timing view leaves the driving cell out, which write_timing_model would
# count into every arc.
if {![info exists top_mode] || $top_mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The tile's view gives each output one clock-to-output arc, built on its
# latest clock path (round 15's tile at FF: 162 ps from the clock pin,
# against 118 ps to its earliest flop), so a path from an early flop is
# shorter than the view says. Round 14 met hold at FF with the views, and
# missed it by 38.3 ps in flat timing, from a tile's last scan flop into
# the lockup latch after it; on its database and views this derate gave
# -16.4 ps there at 0.85 and -26.4 ps at 0.80. The flow takes 20% off the
# tile's data arcs on early paths, so that its hold repair covers them;
# sign-off's modes keep the common derate.
set_timing_derate -early 0.80 -cell_delay -data [get_cells -filter "ref_name == adt_tile" *]

# EVENT INPUT AND RESULT OUTPUT
set clk_edge [at_mean_arrival clk]
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$clk_edge -max 425 $event_inputs
set_input_delay {*}$clk_edge -min 0 $event_inputs
set_output_delay {*}$clk_edge -max 425 [get_ports ev_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports ev_ready]

set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_edge -max 380 $result_outputs
set_output_delay {*}$clk_edge -min 0 $result_outputs

# SCAN PORTS
# At the core period, so that the chains are repaired for hold, with the
# event ports' budget that the func, capture and bist modes give the idle
# scan ports (round 14's sign-off, after the threshold ECO, missed setup by
# 9.3 ps from scan_in[5] in func, where the flow had timed it with no
# outside delay). The tester's 3 ns budget at the 10 ns shift period is in
# adt_top_shift.sdc.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$clk_edge -max 425 $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -max 425 $scan_outputs
set_output_delay {*}$clk_edge -min 0 $scan_outputs

# REGISTER PORT
set reg_clk_edge [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_edge -max 4000 $register_inputs
set_input_delay {*}$reg_clk_edge -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_edge -max 4000 $register_outputs
set_output_delay {*}$reg_clk_edge -min 0 $register_outputs

# TAP
set tck_edge [at_mean_arrival tck]
set_input_delay {*}$tck_edge -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]

# The TAP launches tdo on the falling edge of tck and the tester strobes it
# one period later, so its 20 ns count from the falling edge.
set_output_delay {*}$tck_edge -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$tck_edge -clock_fall -min 0 [get_ports tdo]

# RESETS
# Each reset pin is asynchronous and enters its domain through a reset
# synchronizer, which also drops ev_ready and reg_ack at once. One period of
# the domain's clock bounds the pin's paths, with no hold check. The input
# delays only give each pin an arrival.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]

set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] ;# bound on the asynchronous reset pin
set_false_path -hold -from [get_ports rst_n] ;# no hold check on an asynchronous pin

# ev_ready falls at once with the core reset, through a gate on the
# synchronizer's output. When the synchronizer releases the reset at a clock
# edge, the ready register is cleared at that same edge, so ev_ready stays
# low: its path from the synchronizer's register is false
# (tests/formal/ev_ready_reset.sby proves the ready output low in the cycle
# after every edge that finds the reset asserted). As in the func and bist
# modes.
set_false_path -from [get_cells {u_control/u_core_reset/hold_n*}] -to [get_ports ev_ready] ;# proved: ev_ready cannot change when the core reset releases

# The path from rst_n to ev_ready crosses the die, from the south edge to
# the west edge, on long wires. Round 17's global route estimated it at
# 464 ps at SS (51.6 ps met, the setup margin's 50 ps); routed, sign-off's
# capture mode read 546 ps (-30.4 ps). The flow alone times it 100 ps short
# of the bound, so that its repair leaves room for the route; sign-off's
# modes and the timing view keep the bound above.
if {![info exists top_mode] || $top_mode ne "view"} {
  set_max_delay [expr {$clk_period - 100}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports ev_ready] ;# flow margin on the reset pin's bound, see above
}

set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n] ;# bound on the asynchronous reset pin
set_false_path -hold -from [get_ports reg_rst_n] ;# no hold check on an asynchronous pin

set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n] ;# bound on the asynchronous reset pin
set_false_path -hold -from [get_ports trst_n] ;# no hold check on an asynchronous pin

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that shift paths are
# repaired with the functional ones. The tester changes them only while the
# clocks are stopped, so they are bounded to settle within half a shift
# period, with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}] ;# static during capture and shift

# CLOCK CROSSINGS
# The register port and the TAP reach the core through handshake
# synchronizers with their data held stable. One core period bounds the data
# and handshake paths each way, with no hold check between the TAP and the
# core. Between reg_clk and clk the hold check stays: in shift the tester
# drives both in phase from one clock (constraints/adt_top_shift.sdc), and
# the timer checks these paths at the clocks' common edge here too, so the
# flow's hold repair covers them (round 14 routed: -61.8 ps in shift, from
# the register port's held write data into the register file).
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] ;# one core period across the handshake synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] ;# one core period across the handshake synchronizers
# The flow repairs hold from reg_clk to clk with 25 ps more uncertainty than
# elsewhere. Repaired to the flow's 10 ps margin, these paths (the register
# port's held write data into the register file) missed hold at FF in shift
# after routing in every round since: -14.3 ps (round 15), -17.0 ps (round
# 17) and -17.9 ps (round 19), on 49 to 74 endpoints, while the rest of the
# design held its margin to within a few picoseconds. Sign-off's modes and
# the timing view keep the common 8 ps.
if {![info exists top_mode] || $top_mode ne "view"} {
  set_clock_uncertainty -hold 33 -from [get_clocks reg_clk] -to [get_clocks clk]
}
# Chains that start on a register-port register make each scan input a
# crossing from clk to reg_clk, captured only in shift, at the tester's
# 10 ns period (adt_top_shift.sdc times it so). Under the core period the
# input delay, which counts clk's latency at its reference register, left
# round 17's global route at -202 ps on setup there, and its hold repair
# left -33.3 ps on the same paths, likely held back by that setup miss; so
# such a path takes reg_clk's period, as in the func, capture and bist
# modes.
set_max_delay $reg_clk_period -ignore_clock_latency -from $scan_inputs -to [get_clocks reg_clk] ;# scan inputs into register-port registers, captured only in shift

set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] ;# one core period across the handshake synchronizers
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk] ;# no hold check between asynchronous clocks

set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] ;# one core period across the handshake synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck] ;# no hold check between asynchronous clocks
