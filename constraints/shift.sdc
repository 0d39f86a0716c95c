# Waxwing-OE scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives the same 100 MHz clock into both clock ports during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Both clock pins carry the tester's one clock, which the chip brings to them within 20 ps either way.
set pin_skew 20
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {35 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {10 + $pin_skew}]
}

# Mode
# The tester holds scan_enable and scan_mode high for the whole shift, so every scan flop takes its scan input
# and both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

# Port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 30 -input_transition_fall 30 \
  [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
  [get_ports -filter "direction == input" {req_* rsp_* egr_* ack_* s_axi_* scan_* rst_n axi_rst_n}]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has a typical view only, so it carries a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Tester ports
# The tester drives and strobes every pin 1060 ps after the shift clock, functional ports included. Scan
# ports and functional ports share the budget, and the mode inputs are held by case analysis above.
set outside [at_mean_arrival clk]
set tester_inputs [get_ports -filter "direction == input" {scan_in* req_* rsp_* egr_* ack_* s_axi_*}]
set tester_outputs [get_ports -filter "direction == output" {scan_out* req_* rsp_* egr_* ack_* s_axi_*}]
set_input_delay {*}$outside -max 1060 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 1060 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# South edge: resets
# The resets reach every flop through the synchronizer bypass in this mode. They are asynchronous at the pins
# and held inactive by the tester through the shift, so only a bound is kept and hold is left out.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
