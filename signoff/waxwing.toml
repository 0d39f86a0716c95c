include = "signoff/waxwing.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the synthesized netlist has the ports unconnected"
