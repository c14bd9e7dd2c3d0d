include = "signoff/smem.limits.toml"
design = "design.json"

[files]
synth = "build/smem/synth.v"
odb = "build/smem/final.odb"
gds = "build/smem/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter through their own four-flop synchronisers"
