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

# Port budgets beyond the specification's
# Ready outputs leave half the period to the sequencer's logic; scan ports take a tenth of
# their clock's period; the streams keep their functional budgets in shift.
[[timing.port]]
name = ["aln_valid", "aln_data*"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["bias_valid", "bias_data*"]
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["reg_ack", "reg_rdata*", "aln_ready", "bias_ready"]
output_pct = [0, 50]

[[timing.port]]
name = ["res_ready"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 10]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 10]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2
