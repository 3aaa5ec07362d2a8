# Release 1.8: the release 1.7 sources with sector starts held back by a reset placed by their age,
# REVISION 0x0005, synthesized and laid out anew in release 1.3's outline, floorplan, pins and grid,
# with spare cells added by the flow, as 1.7 was. The feed points are 1.3's, chosen with
# -D bumps=centred, x or y.
include = ["signoff/tae_compact.limits.toml", "compact/bumps_$bumps.toml"]
design = "eco/backlog/design.json"

[vars]
bumps = "centred"

[files]
synth = "build/tae_1_8/results/1_synth.v"
def = "build/tae_1_8/results/final.def"
gds = "build/tae_1_8/results/final.gds"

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

# A chip takes 1.3 to 1.8 at the same pins: ports, pin shapes, their order on each edge and the
# outline stay those of the 1.3 layout, which 1.7 kept. Placement, trees and the Vt mix are 1.8's own.
[frozen]
start = "build/tae_1_7/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
