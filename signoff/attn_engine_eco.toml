include = "signoff/attn_engine.limits.toml"
design = "designs/attn_engine.json"
patience = 4

# Round outputs
# make passes the round's folders, so that a later round is signed off from its own.
[vars]
build = "build/top-eco1"
part_build = "build/part-eco1"

# The equivalence check proves the round's netlist against the frozen synthesis netlist.
[files]
synth = "build/top/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Hardened partition
# The top keeps the base abstract that its layout was made with, because the rounds leave
# the partition's outline, pins and routing blockages as they were. Its layout and timing
# views come from the partition's round.
[[macro]]
name = "attn_part"
lef = "build/top/views/attn_part.lef"
gds = "$part_build/final.gds"
lib = { slow = "$build/views/attn_part_slow.lib", typical = "$build/views/attn_part_typical.lib", fast = "$build/views/attn_part_fast.lib" }

# Modes
# The SDC takes the revision's core period from CORE_PERIOD. Shift keeps its 10 ns.
[[mode]]
name = "func"
sdc = ["constraints/attn_engine.sdc"]
vars = { CORE_PERIOD = "943" }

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

# Revision clock
[[goal]]
figure = "period_ns"
max = 0.943

# Frozen design
# The rounds may add, resize, swap or move cells, so neither the netlist nor the placement
# is kept. Moves and every other change are held to 5% of the base's instances by
# tools/eco_count.tcl in each round's make stage. M8 and M9 and the vias onto them carry
# only the supply grid.
[frozen]
start = "build/top/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# Byte address bits
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words, so the two byte-address bits are not decoded"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.core_ack", "u_crossing.request", "u_reset.blocked", "u_reset.core_down"]
reason = "four-phase handshake levels of the register port and of the reset controller, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.sync_stage1"]
reason = "core reset pin, synchronized into clk before it reaches any other register"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_reg_rst_sync.sync_stage1"]
reason = "register-port reset pin, synchronized into reg_clk before it reaches any other register"

[[crossing]]
scheme = "reset"
from = ["u_reset.reg_in_reset"]
reason = "register-port reset state, seen by the core only through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.access_wdata", "u_crossing.access_write", "u_crossing.access_word"]
to = ["u_registers.error", "u_registers.hold", "u_registers.scratch", "u_crossing.read_hold"]
reason = "access fields held from one reg_clk cycle before the request rises until it falls; the core uses them only behind the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan inputs into the partitions' chains, untimed for setup in func because every register that they reach there samples SI with scan_en held at 0; shift times them at 10 ns"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.read_hold"]
to = ["u_crossing.reg_rdata"]
reason = "read data held in the core until the request falls; reg_rdata takes it only behind the synchronized acknowledge"

# Supply feed points
# The chip's bumps form a 40 um checkerboard on M9, VDD where column and row add up even. Each
# point lies on the M9 strap of its own net under the bump, 1.2 um east (VDD) or west (VSS)
# of the bump's center.
[power]
workload = "+test=workload +seed=1 +period_ns=0.943"
sources.VDD = [
  ["M9", 16.6, 12.1], ["M9", 96.6, 12.1], ["M9", 176.6, 12.1], ["M9", 256.6, 12.1],
  ["M9", 336.6, 12.1], ["M9", 416.6, 12.1], ["M9", 496.6, 12.1], ["M9", 56.6, 52.1],
  ["M9", 136.6, 52.1], ["M9", 216.6, 52.1], ["M9", 296.6, 52.1], ["M9", 376.6, 52.1],
  ["M9", 456.6, 52.1], ["M9", 536.6, 52.1], ["M9", 16.6, 92.1], ["M9", 96.6, 92.1],
  ["M9", 176.6, 92.1], ["M9", 256.6, 92.1], ["M9", 336.6, 92.1], ["M9", 416.6, 92.1],
  ["M9", 496.6, 92.1], ["M9", 56.6, 132.1], ["M9", 136.6, 132.1], ["M9", 216.6, 132.1],
  ["M9", 296.6, 132.1], ["M9", 376.6, 132.1], ["M9", 456.6, 132.1], ["M9", 536.6, 132.1],
  ["M9", 16.6, 172.1], ["M9", 96.6, 172.1], ["M9", 176.6, 172.1], ["M9", 256.6, 172.1],
  ["M9", 336.6, 172.1], ["M9", 416.6, 172.1], ["M9", 496.6, 172.1], ["M9", 56.6, 212.1],
  ["M9", 136.6, 212.1], ["M9", 216.6, 212.1], ["M9", 296.6, 212.1], ["M9", 376.6, 212.1],
  ["M9", 456.6, 212.1], ["M9", 536.6, 212.1], ["M9", 16.6, 252.1], ["M9", 96.6, 252.1],
  ["M9", 176.6, 252.1], ["M9", 256.6, 252.1], ["M9", 336.6, 252.1], ["M9", 416.6, 252.1],
  ["M9", 496.6, 252.1], ["M9", 56.6, 292.1], ["M9", 136.6, 292.1], ["M9", 216.6, 292.1],
  ["M9", 296.6, 292.1], ["M9", 376.6, 292.1], ["M9", 456.6, 292.1], ["M9", 536.6, 292.1],
  ["M9", 16.6, 332.1], ["M9", 96.6, 332.1], ["M9", 176.6, 332.1], ["M9", 256.6, 332.1],
  ["M9", 336.6, 332.1], ["M9", 416.6, 332.1], ["M9", 496.6, 332.1],
]
sources.VSS = [
  ["M9", 54.2, 12.1], ["M9", 134.2, 12.1], ["M9", 214.2, 12.1], ["M9", 294.2, 12.1],
  ["M9", 374.2, 12.1], ["M9", 454.2, 12.1], ["M9", 534.2, 12.1], ["M9", 14.2, 52.1],
  ["M9", 94.2, 52.1], ["M9", 174.2, 52.1], ["M9", 254.2, 52.1], ["M9", 334.2, 52.1],
  ["M9", 414.2, 52.1], ["M9", 494.2, 52.1], ["M9", 54.2, 92.1], ["M9", 134.2, 92.1],
  ["M9", 214.2, 92.1], ["M9", 294.2, 92.1], ["M9", 374.2, 92.1], ["M9", 454.2, 92.1],
  ["M9", 534.2, 92.1], ["M9", 14.2, 132.1], ["M9", 94.2, 132.1], ["M9", 174.2, 132.1],
  ["M9", 254.2, 132.1], ["M9", 334.2, 132.1], ["M9", 414.2, 132.1], ["M9", 494.2, 132.1],
  ["M9", 54.2, 172.1], ["M9", 134.2, 172.1], ["M9", 214.2, 172.1], ["M9", 294.2, 172.1],
  ["M9", 374.2, 172.1], ["M9", 454.2, 172.1], ["M9", 534.2, 172.1], ["M9", 14.2, 212.1],
  ["M9", 94.2, 212.1], ["M9", 174.2, 212.1], ["M9", 254.2, 212.1], ["M9", 334.2, 212.1],
  ["M9", 414.2, 212.1], ["M9", 494.2, 212.1], ["M9", 54.2, 252.1], ["M9", 134.2, 252.1],
  ["M9", 214.2, 252.1], ["M9", 294.2, 252.1], ["M9", 374.2, 252.1], ["M9", 454.2, 252.1],
  ["M9", 534.2, 252.1], ["M9", 14.2, 292.1], ["M9", 94.2, 292.1], ["M9", 174.2, 292.1],
  ["M9", 254.2, 292.1], ["M9", 334.2, 292.1], ["M9", 414.2, 292.1], ["M9", 494.2, 292.1],
  ["M9", 54.2, 332.1], ["M9", 134.2, 332.1], ["M9", 214.2, 332.1], ["M9", 294.2, 332.1],
  ["M9", 374.2, 332.1], ["M9", 454.2, 332.1], ["M9", 534.2, 332.1],
]
