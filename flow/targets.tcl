# Floorplan and scan targets, read by the flow and by scripts/check_floorplan.tcl

set target_utilization 0.52
set south_strip 12.0
set west_column_fraction 0.68
set macro_master fakeregfile_128x64
set macro_rows 5

# Process and thermal monitor keep-out at the die's northeast corner (width, height)
set keepout_size {20.0 25.0}
set keepout_blocked_layers {M1 M2 M3}

set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Macro columns, north to south
set west_column {data_slice_0 data_slice_1 data_slice_2 data_slice_3 header_0}
set east_column {data_slice_4 data_slice_5 data_slice_6 data_slice_7 header_1}

# Pin edges by port pattern
set pin_edges {
  west  {req_* rsp_*}
  east  {egr_* ack_*}
  south {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}
}
set pin_layers {west {M4 M6} east {M4 M6} south {M5 M7}}

# Flops that stay plain: the two stages of each reset synchronizer
set non_scan_flops_per_domain 2

# Nets kept whole for the metal-only respin
set respin_nets {forward_s same_source_s hold_s fence_in_s scoreboard_full status_write_strobe status_bit7_read_select}
# STATUS bit 7 reads 0 in A0, so its read select has no load until the respin connects it.
set respin_nets_unused_in_a0 {status_bit7_read_select}

# Spare groups on a grid no coarser than this (um)
set spare_pitch 17.0
