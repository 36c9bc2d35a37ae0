# Sign-off of the top level, with the four bank partitions as hardened blocks
include = ["signoff/tau_top.limits.toml", "signoff/tau_top.bumps.toml"]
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
# The top is placed and routed with the partition's abstract, which blocks M1 to M4 over the whole partition
# (the top's own routing obstruction blocks M5 there), a superset of the routed partition's own obstructions;
# its pins are the routed view's (the clock-tree stage stops if they differ). It is the LEF that the layout was
# made with.
lef = "build/tau_top/abstract/bank_partition.lef"
gds = "build/bank_partition/final.gds"
lib = { slow = "build/bank_partition/views/bank_partition_ss.lib", fast = "build/bank_partition/views/bank_partition_ff.lib", typical = "build/bank_partition/views/bank_partition_tt.lib" }

# Supply bumps (power.sources) stand in signoff/tau_top.bumps.toml, written by flow/top/bumps.tcl from the grid.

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

# Ports that the AHB-Lite slave does not use or drive (Arrowroot-TAU interface, Registers, Transfers): the
# register is the word at ahb_haddr[11:2], ahb_hsize is ignored, a transfer is taken on ahb_htrans[1] alone
# (NONSEQ and SEQ alike), the registers' writable bits are ahb_hwdata[1:0], and ahb_hresp is always OKAY.
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers ERROR: ahb_hresp is always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are words at ahb_haddr[11:2], every size writes the whole word, and NONSEQ and SEQ transfers are taken alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 1"

# Clock-domain crossings between core_clk and fab_clk, which the specification makes asynchronous. The fabric
# side sends a command by raising hs_req with hs_sel and the clear bits held; the core side acts once on its
# synchronized request, loads hs_rdata and raises hs_ack, which the fabric side synchronizes before it takes
# hs_rdata (tau_counters and tau_regs_ahb).
[[crossing]]
scheme = "synchroniser"
from = ["core_idle", "u_regs.core_reset", "u_regs.count_en", "u_regs.hs_ack", "u_regs.hs_req"]
reason = "two-flop synchronizers (sync_2ff): the idle and reset status into fab_clk, the count enable and the handshake's request into core_clk, its acknowledge into fab_clk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta_n", "u_core_reset_sync.sync_n"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_sel", "u_regs.hs_error_clear", "u_regs.hs_count_clear"]
reason = "held on the fabric side while hs_req is high; the core side acts on them once, while its synchronized request is high and hs_ack is still low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_rdata"]
reason = "loaded before hs_ack rises and held while it is high; the fabric side takes it only once its synchronized acknowledge is seen"

# The die outline, fixed at RTL freeze (the specification's outline target: width to height 1.2:1, and the
# floorplan that the partitions' views and the integration notes give).
[[goal]]
figure = "die_width_um"
min = 260.1
max = 260.3

[[goal]]
figure = "die_height_um"
min = 216.7
max = 216.9

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21
