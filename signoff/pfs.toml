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

# resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchroniser in their own clock domain"
