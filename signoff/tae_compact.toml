# Release 1.3: the compact derivative of release 1.1, synthesized and laid out anew in a smaller outline.
# The feed points come from one file for each offset of the chip's bump checkerboard, chosen with
# -D bumps=centred, x or y.
include = ["signoff/tae_compact.limits.toml", "compact/bumps_$bumps.toml"]
design = "compact/design.json"

[vars]
bumps = "centred"

[files]
synth = "build/tae_compact/results/1_synth.v"
def = "build/tae_compact/results/final.def"
gds = "build/tae_compact/results/final.gds"

[[mode]]
name = "func"
sdc = ["compact/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["compact/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["compact/constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and clock-gate test enables are put in after the floorplan"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_dec_n"]
reason = "each reset enters both clocks through its own reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx/write_gray*", "u_link_rx/read_gray*", "u_link_tx/write_gray*", "u_link_tx/read_gray*"]
reason = "Gray pointers of the link queues"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset/phase*", "u_reset/acknowledge*", "u_reset/closing*", "u_reset/reopening*", "u_reset/closed*"]
reason = "request, acknowledge and port handshake of the reset controller, one bit each"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx/storage*", "u_link_tx/storage*"]
reason = "queue entries, read only once their write pointer has crossed"

[[crossing]]
scheme = "static"
from = ["test_smp_pulses", "test_dec_pulses"]
reason = "pulse counts are set while shifting and held through capture"

# The derivative keeps release 1.1's ports and their order on each edge. Pin places scale with the
# smaller edges, and placement, trees and the Vt mix are its own.
[frozen]
start = "build/tae_1_1/results/final.def"
keep = ["ports", "pin_order"]
