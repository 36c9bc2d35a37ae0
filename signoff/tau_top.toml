# Sign-off of the top level, with the four bank partitions as hardened blocks
include = "signoff/tau_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tau_top/synth.v"
odb = "build/tau_top/final.odb"
gds = "build/tau_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "bank_partition"
lef = "build/bank_partition/views/bank_partition.lef"
gds = "build/bank_partition/final.gds"
lib = { slow = "build/bank_partition/views/bank_partition_ss.lib", fast = "build/bank_partition/views/bank_partition_ff.lib", typical = "build/bank_partition/views/bank_partition_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_top_shift.sdc"]

# Ports that the specification gives no budget: the fabric reset is released
# synchronously to fab_clk and timed like an AHB input; the scan ports take
# half of the core period in functional mode, where scan_en holds them idle.
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

# Shift mode runs both clocks at 10 ns; every port keeps at least the
# tightest functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and scan_mode low"
