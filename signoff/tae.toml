include = "signoff/tae.limits.toml"
design = "design.json"

[files]
synth = "build/tae/results/1_synth.v"
def = "build/tae/results/final.def"
gds = "build/tae/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

# Crossings, a draft until the crossing check has run on a final netlist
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

# Feed points on the M9 supply pins, as the power grid stage reports them
[power]
sources.VDD = [["M9", 8.280, 54.063], ["M9", 8.280, 160.047], ["M9", 29.880, 54.063], ["M9", 29.880, 160.047], ["M9", 51.480, 54.063], ["M9", 51.480, 160.047], ["M9", 73.080, 54.063], ["M9", 73.080, 160.047], ["M9", 94.680, 54.063], ["M9", 94.680, 160.047]]
sources.VSS = [["M9", 5.080, 54.063], ["M9", 5.080, 160.047], ["M9", 26.680, 54.063], ["M9", 26.680, 160.047], ["M9", 48.280, 54.063], ["M9", 48.280, 160.047], ["M9", 69.880, 54.063], ["M9", 69.880, 160.047], ["M9", 91.480, 54.063], ["M9", 91.480, 160.047]]
