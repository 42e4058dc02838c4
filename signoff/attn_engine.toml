include = "signoff/attn_engine.limits.toml"
design = "designs/attn_engine.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Hardened partition
[[macro]]
name = "attn_part"
lef = "build/top/views/attn_part.lef"
gds = "build/part/final.gds"
lib = { slow = "build/top/views/attn_part_slow.lib", typical = "build/top/views/attn_part_typical.lib", fast = "build/top/views/attn_part_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplanning; the RTL passes the partitions' chains through and ties the top's own scan_out low"
