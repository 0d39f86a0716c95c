include = "signoff/waxwing.limits.toml"
design = "design.json"

# axi_clk is clk's source divided by two, so every axi_clk edge is a clk edge and the two are timed together.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/waxwing/synth/1_synth.v"
odb = "build/waxwing/final/6_final.odb"
gds = "build/waxwing/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# An AXI4-Lite reset swept over every cycle of one write and one read, with a master that forgets its
# access at the reset (tests/bench/waxwing_axi_reset_tb.sv). The testbench in tb/ offers its access again
# after an AXI reset, so a response left over from before the reset looks like the answer to it there.
[[extra_bench]]
top = "waxwing_axi_reset_tb"
files = ["tests/bench/waxwing_axi_reset_tb.sv"]
plusargs = ["+test=axi_reset"]

# The AXI reset leaves write_request as it was. The bench above then sees a write response after the
# reset, which make check-axi-reset runs alone.
[[fault]]
patch = "tests/faults/axi_write_request_reset.patch"
command = "make check-axi-reset"
says = "AXI write response with no write outstanding"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the synthesized netlist has the ports unconnected"

# Ports that the specification's limits leave out: the clock and reset pins in every mode, and the functional
# ports in shift, where the tester drives and strobes them like the scan ports.
[[timing.port]]
name = "clk"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_clk"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its own two-flop synchronizer, which synchronizes assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, and the tester holds the resets inactive for the whole shift"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of both responses is always 0"

# No [power] macro_mw: the fakeregfile's Liberty charges 1.345 pJ for each edge on rclk and wclk, and with
# the port clocks gated by the enables it gives each macro about 2.1 mW on the workload. That is above the
# 2 mW we take for a 128x64 register file at this clock, which make check-macro-floor holds for each macro.
# sign-off adds macro_mw on top of Liberty and refuses 0, so the entry is left out rather than zeroed.
