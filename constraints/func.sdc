# Waxwing-OE functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# axi_clk is clk's source divided by two outside the block, so both are declared with edges at 0 and the
# crossing between them is timed as synchronous.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Crossing between clk and axi_clk
# The chip balances its two clock pins to a common edge within 20 ps either way, so paths between the
# clocks carry that skew on top of their own uncertainty, in both directions.
set pin_skew 20
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {35 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {10 + $pin_skew}]
}

# Mode
# The chip's test controller holds both scan controls low outside test, so the scan mux and the reset bypass
# are fixed to their functional inputs.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

# Port electricals
# The chip's clock tree drives both clock pins with the same 30 ps edge into the same driving cell. The
# layout gives each pin the same single load (a BUFx12 beside it), so the driver's delay is the same at both
# pins and the two trees are balanced from the pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 30 -input_transition_fall 30 \
  [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
  [get_ports -filter "direction == input" {req_* rsp_* egr_* ack_* s_axi_* rst_n axi_rst_n}]
set_load 10 [get_ports -filter "direction == output" {req_* rsp_* egr_* ack_* s_axi_*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has a typical view only, so it carries a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# West edge: request in, forward response out
set outside [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
set west_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$outside -max 470 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 470 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East edge: egress out, acknowledgment in
set east_inputs [get_ports -filter "direction == input" {egr_* ack_*}]
set east_outputs [get_ports -filter "direction == output" {egr_* ack_*}]
set_input_delay {*}$outside -max 590 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 590 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South edge: AXI4-Lite
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 1060 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1060 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# South edge: resets
# rst_n and axi_rst_n are asynchronous at the pins and only reach the first stage of their own two-flop
# synchronizer here, because scan_mode is 0. The bound keeps the wire from the south pins short, and hold is
# left out because the synchronizer tolerates any arrival.
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# South edge: scan
# In this mode scan_enable is 0, so scan_in reaches no register through the scan muxes, and scan_out reads 0,
# because each chain's output is ANDed with scan_mode. The ports still get a budget, so that every port has
# one; 200 ps is what the south pins need for their own wiring, since the 1060 ps tester budget
# belongs to the shift mode.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_load 10 $scan_outputs
set_input_delay {*}$outside -max 200 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 200 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
