include = "signoff/attn_part.limits.toml"
design = "designs/attn_part.json"

[files]
synth = "build/part/synth.v"
odb = "build/part/final.odb"
gds = "build/part/final.gds"

# Bank memories
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/attn_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_part.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplanning; the RTL declares the ports and ties scan_out low"
