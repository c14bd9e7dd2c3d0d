include = "signoff/smem.limits.toml"
design = "design.json"
# The flat netlist has about 60,000 cells, so every tool gets twice its usual time.
patience = 2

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

# PORT BUDGETS BEYOND THE LOCKED ONES
# Driver and load of every port, the ready ports added to the ring, the scan ports, and the shift
# mode, which the locked limits leave open.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "ring_out_ready"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_in_ready"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains at each change of clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter through their own four-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.weights_request", "u_ring.weights_ack", "u_ring.weights_skip", "u_ring.snapshot_request", "u_ring.snapshot_ack"]
reason = "request and acknowledges of the weights and counter handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.weights_hold", "u_ring.snapshot_hold"]
reason = "held stable while the request is high and captured on the synchronised request"
