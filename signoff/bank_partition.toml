# Sign-off of the bank partition, one of four hardened copies in tau_top
include = "signoff/bank_partition.limits.toml"
design = "designs/bank_partition.json"
patience = 3

[files]
synth = "build/bank_partition/synth.v"
odb = "build/bank_partition/final.odb"
gds = "build/bank_partition/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bank_partition_func.sdc", "constraints/bank_partition_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_partition_shift.sdc", "constraints/bank_partition_drivers.sdc"]

# Port budgets derived at the top: the broadcast and gather stages keep 55% of
# the 909 ps period outside the partition (the specification's partition budgets).
# Inputs take at least the clock-to-output of the top's broadcast register
# (25 ps at FF with the early derate), which the top's hold check holds it to.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.025, 0.5]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.025, 0.5]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.025, 0.5]
output_ns = [0.0, 0.5]

# Shift mode runs at 10 ns; every port keeps at least its functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 0.5]
output_ns = [0.0, 0.5]

# drivers and loads of every port: a buffer of the top's broadcast tree, and
# the top's gather register with its wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan is added by the flow after synthesis: flops are swapped to SDFH and
# stitched by location, and the clock gates' test enable is scan_en.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en low"
