include = "signoff/pfs.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]
patience = 3

[files]
synth = "build/pfs/1_synth.v"
odb = "build/pfs/6_final.odb"
gds = "build/pfs/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/pfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfs_shift.sdc"]

# memories

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and functional mode holds scan_en low"

# structure

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low bit of each response is always zero"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, so the two low address bits select nothing"

# resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchroniser in their own clock domain"

# power
# The feed points are generated from the floorplan database by
# `make power-sources` (scripts/power_sources.tcl); do not edit them by hand.

[power]
mode = "func"
# generated power sources
# VDD: 24 bumps, 60 points
sources.VDD = [["M9", 45.360, 10.855], ["M9", 38.960, 10.855], ["M9", 32.560, 10.855], ["M9", 83.760, 10.855], ["M9", 77.360, 10.855], ["M9", 122.160, 10.855], ["M9", 115.760, 10.855], ["M9", 166.960, 10.855], ["M9", 160.560, 10.855], ["M9", 154.160, 10.855], ["M9", 205.360, 10.855], ["M9", 198.960, 10.855], ["M9", 192.560, 10.855], ["M9", 243.760, 10.855], ["M9", 237.360, 10.855], ["M9", 282.160, 10.855], ["M9", 275.760, 10.855], ["M9", 326.960, 10.855], ["M9", 320.560, 10.855], ["M9", 314.160, 10.855], ["M9", 45.360, 90.855], ["M9", 38.960, 90.855], ["M9", 32.560, 90.855], ["M9", 83.760, 90.855], ["M9", 77.360, 90.855], ["M9", 122.160, 90.855], ["M9", 115.760, 90.855], ["M9", 166.960, 90.855], ["M9", 160.560, 90.855], ["M9", 154.160, 90.855], ["M9", 205.360, 90.855], ["M9", 198.960, 90.855], ["M9", 192.560, 90.855], ["M9", 243.760, 90.855], ["M9", 237.360, 90.855], ["M9", 282.160, 90.855], ["M9", 275.760, 90.855], ["M9", 326.960, 90.855], ["M9", 320.560, 90.855], ["M9", 314.160, 90.855], ["M9", 45.360, 170.855], ["M9", 38.960, 170.855], ["M9", 32.560, 170.855], ["M9", 83.760, 170.855], ["M9", 77.360, 170.855], ["M9", 122.160, 170.855], ["M9", 115.760, 170.855], ["M9", 166.960, 170.855], ["M9", 160.560, 170.855], ["M9", 154.160, 170.855], ["M9", 205.360, 170.855], ["M9", 198.960, 170.855], ["M9", 192.560, 170.855], ["M9", 243.760, 170.855], ["M9", 237.360, 170.855], ["M9", 282.160, 170.855], ["M9", 275.760, 170.855], ["M9", 326.960, 170.855], ["M9", 320.560, 170.855], ["M9", 314.160, 170.855]]
# VSS: 16 bumps, 40 points
sources.VSS = [["M9", 42.160, 50.855], ["M9", 35.760, 50.855], ["M9", 86.960, 50.855], ["M9", 80.560, 50.855], ["M9", 74.160, 50.855], ["M9", 125.360, 50.855], ["M9", 118.960, 50.855], ["M9", 112.560, 50.855], ["M9", 163.760, 50.855], ["M9", 157.360, 50.855], ["M9", 202.160, 50.855], ["M9", 195.760, 50.855], ["M9", 246.960, 50.855], ["M9", 240.560, 50.855], ["M9", 234.160, 50.855], ["M9", 285.360, 50.855], ["M9", 278.960, 50.855], ["M9", 272.560, 50.855], ["M9", 323.760, 50.855], ["M9", 317.360, 50.855], ["M9", 42.160, 130.855], ["M9", 35.760, 130.855], ["M9", 86.960, 130.855], ["M9", 80.560, 130.855], ["M9", 74.160, 130.855], ["M9", 125.360, 130.855], ["M9", 118.960, 130.855], ["M9", 112.560, 130.855], ["M9", 163.760, 130.855], ["M9", 157.360, 130.855], ["M9", 202.160, 130.855], ["M9", 195.760, 130.855], ["M9", 246.960, 130.855], ["M9", 240.560, 130.855], ["M9", 234.160, 130.855], ["M9", 285.360, 130.855], ["M9", 278.960, 130.855], ["M9", 272.560, 130.855], ["M9", 323.760, 130.855], ["M9", 317.360, 130.855]]
# end of generated power sources
