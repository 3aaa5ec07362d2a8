# Release 1.6: release 1.5 with parity error injection at address 0x11 and REVISION at 0x0003, made
# as a metal-only ECO on the 1.5 layout with its spare cells. The feed points are 1.3's, chosen with
# -D bumps=centred, x or y, and -D layout names another DEF of the change, such as the trial's.
include = ["signoff/tae_compact.limits.toml", "compact/bumps_$bumps.toml"]
design = "eco/parity/design.json"

[vars]
bumps = "centred"
layout = "build/tae_1_6/results/final"

[files]
synth = "build/tae_1_6/results/1_synth.v"
def = "$layout.def"
gds = "build/tae_1_6/results/final.gds"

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

# A chip that takes 1.5 keeps its base-layer masks: every cell, fill and tie cell included, stays
# where 1.5 placed it. The change's wires lie on M2 to M6, and its vias on V1 to V5 down to the pins
# on M1, so M7 to M9 and V6 to V8 stay as they are.
[frozen]
start = "build/tae_1_5/results/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a metal-only change of release 1.5, whose base layers, pins and grid a chip reuses"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
