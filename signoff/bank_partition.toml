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
sdc = ["constraints/bank_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_partition_shift.sdc"]

# Scan is added by the flow after synthesis: flops are swapped to SDFH and
# stitched by location, and the clock gates' test enable is scan_en.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en low"
