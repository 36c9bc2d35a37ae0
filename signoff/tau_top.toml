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
# The top is placed and routed with the partition's abstract, which blocks M1 to M4 over the whole partition
# (the top's own routing obstruction blocks M5 there), a superset of the routed partition's own obstructions;
# its pins are the routed view's (the clock-tree stage stops if they differ). It is the LEF that the layout was
# made with.
lef = "build/tau_top/abstract/bank_partition.lef"
gds = "build/bank_partition/final.gds"
lib = { slow = "build/bank_partition/views/bank_partition_ss.lib", fast = "build/bank_partition/views/bank_partition_ff.lib", typical = "build/bank_partition/views/bank_partition_tt.lib" }

# Supply bumps: a 50 um array for each net, VSS offset from VDD by 25 um in x and y, so that each net's bumps
# stand 50 um apart. A bump is a 16 um pad on the M9 mesh: it feeds every strap of its net whose centre lies
# within 8 um of the bump's centre, at the bump's centre and 6 um above and below it. VDD straps are centred at
# x = 8.1 + 10.8 k um, VSS straps at 2.7 + 10.8 k um (flow/top/pdn.tcl); VDD bumps at x = 25, 75 ... 225 and
# y = 33.4, 83.4 ... 183.4 um, VSS bumps at x = 50, 100 ... 250 and y = 8.4, 58.4 ... 208.4 um.
[power]
sources.VDD = [["M9", 18.9, 27.4], ["M9", 18.9, 33.4], ["M9", 18.9, 39.4], ["M9", 29.7, 27.4], ["M9", 29.7, 33.4], ["M9", 29.7, 39.4], ["M9", 18.9, 77.4], ["M9", 18.9, 83.4], ["M9", 18.9, 89.4], ["M9", 29.7, 77.4], ["M9", 29.7, 83.4], ["M9", 29.7, 89.4], ["M9", 18.9, 127.4], ["M9", 18.9, 133.4], ["M9", 18.9, 139.4], ["M9", 29.7, 127.4], ["M9", 29.7, 133.4], ["M9", 29.7, 139.4], ["M9", 18.9, 177.4], ["M9", 18.9, 183.4], ["M9", 18.9, 189.4], ["M9", 29.7, 177.4], ["M9", 29.7, 183.4], ["M9", 29.7, 189.4], ["M9", 72.9, 27.4], ["M9", 72.9, 33.4], ["M9", 72.9, 39.4], ["M9", 72.9, 77.4], ["M9", 72.9, 83.4], ["M9", 72.9, 89.4], ["M9", 72.9, 127.4], ["M9", 72.9, 133.4], ["M9", 72.9, 139.4], ["M9", 72.9, 177.4], ["M9", 72.9, 183.4], ["M9", 72.9, 189.4], ["M9", 126.9, 27.4], ["M9", 126.9, 33.4], ["M9", 126.9, 39.4], ["M9", 126.9, 77.4], ["M9", 126.9, 83.4], ["M9", 126.9, 89.4], ["M9", 126.9, 127.4], ["M9", 126.9, 133.4], ["M9", 126.9, 139.4], ["M9", 126.9, 177.4], ["M9", 126.9, 183.4], ["M9", 126.9, 189.4], ["M9", 170.1, 27.4], ["M9", 170.1, 33.4], ["M9", 170.1, 39.4], ["M9", 180.9, 27.4], ["M9", 180.9, 33.4], ["M9", 180.9, 39.4], ["M9", 170.1, 77.4], ["M9", 170.1, 83.4], ["M9", 170.1, 89.4], ["M9", 180.9, 77.4], ["M9", 180.9, 83.4], ["M9", 180.9, 89.4], ["M9", 170.1, 127.4], ["M9", 170.1, 133.4], ["M9", 170.1, 139.4], ["M9", 180.9, 127.4], ["M9", 180.9, 133.4], ["M9", 180.9, 139.4], ["M9", 170.1, 177.4], ["M9", 170.1, 183.4], ["M9", 170.1, 189.4], ["M9", 180.9, 177.4], ["M9", 180.9, 183.4], ["M9", 180.9, 189.4], ["M9", 224.1, 27.4], ["M9", 224.1, 33.4], ["M9", 224.1, 39.4], ["M9", 224.1, 77.4], ["M9", 224.1, 83.4], ["M9", 224.1, 89.4], ["M9", 224.1, 127.4], ["M9", 224.1, 133.4], ["M9", 224.1, 139.4], ["M9", 224.1, 177.4], ["M9", 224.1, 183.4], ["M9", 224.1, 189.4]]
sources.VSS = [["M9", 45.9, 2.4], ["M9", 45.9, 8.4], ["M9", 45.9, 14.4], ["M9", 56.7, 2.4], ["M9", 56.7, 8.4], ["M9", 56.7, 14.4], ["M9", 45.9, 52.4], ["M9", 45.9, 58.4], ["M9", 45.9, 64.4], ["M9", 56.7, 52.4], ["M9", 56.7, 58.4], ["M9", 56.7, 64.4], ["M9", 45.9, 102.4], ["M9", 45.9, 108.4], ["M9", 45.9, 114.4], ["M9", 56.7, 102.4], ["M9", 56.7, 108.4], ["M9", 56.7, 114.4], ["M9", 45.9, 152.4], ["M9", 45.9, 158.4], ["M9", 45.9, 164.4], ["M9", 56.7, 152.4], ["M9", 56.7, 158.4], ["M9", 56.7, 164.4], ["M9", 45.9, 202.4], ["M9", 45.9, 208.4], ["M9", 45.9, 214.4], ["M9", 56.7, 202.4], ["M9", 56.7, 208.4], ["M9", 56.7, 214.4], ["M9", 99.9, 2.4], ["M9", 99.9, 8.4], ["M9", 99.9, 14.4], ["M9", 99.9, 52.4], ["M9", 99.9, 58.4], ["M9", 99.9, 64.4], ["M9", 99.9, 102.4], ["M9", 99.9, 108.4], ["M9", 99.9, 114.4], ["M9", 99.9, 152.4], ["M9", 99.9, 158.4], ["M9", 99.9, 164.4], ["M9", 99.9, 202.4], ["M9", 99.9, 208.4], ["M9", 99.9, 214.4], ["M9", 143.1, 2.4], ["M9", 143.1, 8.4], ["M9", 143.1, 14.4], ["M9", 153.9, 2.4], ["M9", 153.9, 8.4], ["M9", 153.9, 14.4], ["M9", 143.1, 52.4], ["M9", 143.1, 58.4], ["M9", 143.1, 64.4], ["M9", 153.9, 52.4], ["M9", 153.9, 58.4], ["M9", 153.9, 64.4], ["M9", 143.1, 102.4], ["M9", 143.1, 108.4], ["M9", 143.1, 114.4], ["M9", 153.9, 102.4], ["M9", 153.9, 108.4], ["M9", 153.9, 114.4], ["M9", 143.1, 152.4], ["M9", 143.1, 158.4], ["M9", 143.1, 164.4], ["M9", 153.9, 152.4], ["M9", 153.9, 158.4], ["M9", 153.9, 164.4], ["M9", 143.1, 202.4], ["M9", 143.1, 208.4], ["M9", 143.1, 214.4], ["M9", 153.9, 202.4], ["M9", 153.9, 208.4], ["M9", 153.9, 214.4], ["M9", 197.1, 2.4], ["M9", 197.1, 8.4], ["M9", 197.1, 14.4], ["M9", 207.9, 2.4], ["M9", 207.9, 8.4], ["M9", 207.9, 14.4], ["M9", 197.1, 52.4], ["M9", 197.1, 58.4], ["M9", 197.1, 64.4], ["M9", 207.9, 52.4], ["M9", 207.9, 58.4], ["M9", 207.9, 64.4], ["M9", 197.1, 102.4], ["M9", 197.1, 108.4], ["M9", 197.1, 114.4], ["M9", 207.9, 102.4], ["M9", 207.9, 108.4], ["M9", 207.9, 114.4], ["M9", 197.1, 152.4], ["M9", 197.1, 158.4], ["M9", 197.1, 164.4], ["M9", 207.9, 152.4], ["M9", 207.9, 158.4], ["M9", 207.9, 164.4], ["M9", 197.1, 202.4], ["M9", 197.1, 208.4], ["M9", 197.1, 214.4], ["M9", 207.9, 202.4], ["M9", 207.9, 208.4], ["M9", 207.9, 214.4], ["M9", 251.1, 2.4], ["M9", 251.1, 8.4], ["M9", 251.1, 14.4], ["M9", 251.1, 52.4], ["M9", 251.1, 58.4], ["M9", 251.1, 64.4], ["M9", 251.1, 102.4], ["M9", 251.1, 108.4], ["M9", 251.1, 114.4], ["M9", 251.1, 152.4], ["M9", 251.1, 158.4], ["M9", 251.1, 164.4], ["M9", 251.1, 202.4], ["M9", 251.1, 208.4], ["M9", 251.1, 214.4]]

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
