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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and scan_mode low"
