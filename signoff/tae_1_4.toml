# Release 1.4: release 1.3 with the reset controller corrected and REVISION at 0x0002, made as an
# ECO on the 1.3 layout with spare cells added. The feed points are 1.3's, chosen with
# -D bumps=centred, x or y.
include = ["signoff/tae_compact.limits.toml", "compact/bumps_$bumps.toml"]
design = "eco/reset/design.json"

[vars]
bumps = "centred"

[files]
synth = "build/tae_1_4/results/1_synth.v"
def = "build/tae_1_4/results/final.def"
gds = "build/tae_1_4/results/final.gds"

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

# The change starts from the 1.3 database after post-route repair, before fill, which the change
# stage writes out as DEF. The reset controller's and REVISION's new cells and the spare cells are
# placed in free sites, and the changed flip-flops keep their places, so no start cell is moved or
# removed and the table needs no exception: the check refuses one that matches no change.
[frozen]
start = "build/tae_1_4/results/10_start.def"
keep = ["ports", "pin_order", "outline", "placement"]

# The change's own figures (runs/eco-1.4.rst): 33 cells of the fix and 1,100 spare cells, no old cell
# removed, resized or moved; the nets routed again, as sign-off counts them on the first layout
# (344), with a tenth more allowed
[[goal]]
figure = "cells_added"
max = 1140

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 380
