include = "signoff/attn_part.limits.toml"
design = "designs/attn_part.json"

# Round outputs
# make passes the round's folder, so that a later round is signed off from its own.
[vars]
build = "build/part-eco1"

# The equivalence check proves the round's netlist against the frozen synthesis netlist.
[files]
synth = "build/part/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Bank memories
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Query and gate buffers, simulated in the top's bench that tests the partition
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Modes
# The SDC takes the revision's core period from CORE_PERIOD. Shift keeps its 10 ns.
[[mode]]
name = "func"
sdc = ["constraints/attn_part.sdc"]
vars = { CORE_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_part.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplanning; the RTL declares the ports and ties scan_out low"

# Unread test input
# The port stays, so that the copies' test interface matches the top's.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's reset controller applies the test-mode reset bypass for all four copies, so no partition logic reads test_mode"

# Partition port budgets
# Every port is flop to flop with the top: inputs arrive by 40% of the 0.943 ns period and
# outputs must be ready by 40%, which leaves each side of the boundary its wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.377]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

# Workload at the revision clock
# The workload run's bench clock is given the revision's period, so that power and IR drop are
# those of 1.06 GHz.
[power]
workload = "+test=workload +seed=1 +period_ns=0.943"

# Revision clock
[[goal]]
figure = "period_ns"
max = 0.943

# Frozen design
# The rounds may add, resize, swap or move cells, so neither the netlist nor the placement
# is kept. Moves and every other change are held to 5% of the base's instances by
# tools/eco_count.tcl in each round's make stage.
[frozen]
start = "build/part/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
