include = "signoff/pfs.limits.toml"
design = "eco/design_eco.json"
related_clocks = [["clk", "aclk"]]
patience = 3

# the late change's database, written by the physical ECO on the frozen final database
[files]
synth = "build/pfs_eco/1_synth.v"
odb = "build/pfs_eco/6_final.odb"
gds = "build/pfs_eco/6_final.gds"

# outline, pins and every placed cell of the frozen design stay, the memories among them. fill gives way to the
# cells that the change adds, and a cell may change only within its footprint.
[frozen]
start = "build/pfs/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement"]
# generated except list
except = ["FILLER_*"]
# end of generated except list
reason = "fill cells are removed where the change places its cells, and the cells that the change leaves without a load are removed; the list between the markers is written by make eco-frozen (scripts/frozen_except.py) from the start and ECO netlists"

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
# The feed points are generated from the frozen floorplan database by `make power-sources`
# (scripts/power_sources.tcl), which writes the same block here and into signoff/pfs.toml; the ECO keeps the
# frozen grid. Do not edit them by hand.

[power]
mode = "func"
# generated power sources
# VDD: 22 bumps, 59 points
sources.VDD = [["M9", 66.660, 10.855], ["M9", 60.660, 10.855], ["M9", 54.660, 10.855], ["M9", 144.660, 10.855], ["M9", 138.660, 10.855], ["M9", 132.660, 10.855], ["M9", 222.660, 10.855], ["M9", 216.660, 10.855], ["M9", 306.660, 10.855], ["M9", 300.660, 10.855], ["M9", 294.660, 10.855], ["M9", 24.660, 50.855], ["M9", 18.660, 50.855], ["M9", 12.660, 50.855], ["M9", 102.660, 50.855], ["M9", 96.660, 50.855], ["M9", 186.660, 50.855], ["M9", 180.660, 50.855], ["M9", 174.660, 50.855], ["M9", 264.660, 50.855], ["M9", 258.660, 50.855], ["M9", 252.660, 50.855], ["M9", 342.660, 50.855], ["M9", 336.660, 50.855], ["M9", 66.660, 90.855], ["M9", 60.660, 90.855], ["M9", 54.660, 90.855], ["M9", 144.660, 90.855], ["M9", 138.660, 90.855], ["M9", 132.660, 90.855], ["M9", 222.660, 90.855], ["M9", 216.660, 90.855], ["M9", 306.660, 90.855], ["M9", 300.660, 90.855], ["M9", 294.660, 90.855], ["M9", 24.660, 130.855], ["M9", 18.660, 130.855], ["M9", 12.660, 130.855], ["M9", 102.660, 130.855], ["M9", 96.660, 130.855], ["M9", 186.660, 130.855], ["M9", 180.660, 130.855], ["M9", 174.660, 130.855], ["M9", 264.660, 130.855], ["M9", 258.660, 130.855], ["M9", 252.660, 130.855], ["M9", 342.660, 130.855], ["M9", 336.660, 130.855], ["M9", 66.660, 170.855], ["M9", 60.660, 170.855], ["M9", 54.660, 170.855], ["M9", 144.660, 170.855], ["M9", 138.660, 170.855], ["M9", 132.660, 170.855], ["M9", 222.660, 170.855], ["M9", 216.660, 170.855], ["M9", 306.660, 170.855], ["M9", 300.660, 170.855], ["M9", 294.660, 170.855]]
# VSS: 23 bumps, 61 points
sources.VSS = [["M9", 21.660, 10.855], ["M9", 15.660, 10.855], ["M9", 105.660, 10.855], ["M9", 99.660, 10.855], ["M9", 93.660, 10.855], ["M9", 183.660, 10.855], ["M9", 177.660, 10.855], ["M9", 171.660, 10.855], ["M9", 261.660, 10.855], ["M9", 255.660, 10.855], ["M9", 345.660, 10.855], ["M9", 339.660, 10.855], ["M9", 333.660, 10.855], ["M9", 63.660, 50.855], ["M9", 57.660, 50.855], ["M9", 51.660, 50.855], ["M9", 141.660, 50.855], ["M9", 135.660, 50.855], ["M9", 225.660, 50.855], ["M9", 219.660, 50.855], ["M9", 213.660, 50.855], ["M9", 303.660, 50.855], ["M9", 297.660, 50.855], ["M9", 291.660, 50.855], ["M9", 21.660, 90.855], ["M9", 15.660, 90.855], ["M9", 105.660, 90.855], ["M9", 99.660, 90.855], ["M9", 93.660, 90.855], ["M9", 183.660, 90.855], ["M9", 177.660, 90.855], ["M9", 171.660, 90.855], ["M9", 261.660, 90.855], ["M9", 255.660, 90.855], ["M9", 345.660, 90.855], ["M9", 339.660, 90.855], ["M9", 333.660, 90.855], ["M9", 63.660, 130.855], ["M9", 57.660, 130.855], ["M9", 51.660, 130.855], ["M9", 141.660, 130.855], ["M9", 135.660, 130.855], ["M9", 225.660, 130.855], ["M9", 219.660, 130.855], ["M9", 213.660, 130.855], ["M9", 303.660, 130.855], ["M9", 297.660, 130.855], ["M9", 291.660, 130.855], ["M9", 21.660, 170.855], ["M9", 15.660, 170.855], ["M9", 105.660, 170.855], ["M9", 99.660, 170.855], ["M9", 93.660, 170.855], ["M9", 183.660, 170.855], ["M9", 177.660, 170.855], ["M9", 171.660, 170.855], ["M9", 261.660, 170.855], ["M9", 255.660, 170.855], ["M9", 345.660, 170.855], ["M9", 339.660, 170.855], ["M9", 333.660, 170.855]]
# end of generated power sources
