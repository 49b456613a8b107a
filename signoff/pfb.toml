include = "signoff/pfb.limits.toml"
design = "design.json"

[files]
synth = "build/pfb/synth/pfb.v"
def = "build/pfb/final/pfb.def"
gds = "build/pfb/final/pfb.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port's reset is synchronous to reg_clk and reaches only that domain"
