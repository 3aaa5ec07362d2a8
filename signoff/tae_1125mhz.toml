# Release 1.2: the 1.125 GHz grade of release 1.1, synthesized and laid out anew in the 1.0 outline
include = "signoff/tae_1125mhz.limits.toml"
design = "grade/design.json"

[files]
synth = "build/tae_1125mhz/results/1_synth.v"
def = "build/tae_1125mhz/results/final.def"
gds = "build/tae_1125mhz/results/final.gds"

[[mode]]
name = "func"
sdc = ["grade/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["grade/constraints/capture.sdc"]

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

# Feed points on the M9 supply pins under the chip's bumps, as written by flow/pdn.tcl to
# reports/3_pdn_sources.toml; `make grade_power_sources` compares the two
[power]
sources.VDD = [["M9", 4.780, 20.980], ["M9", 4.780, 26.380], ["M9", 4.780, 31.780], ["M9", 4.780, 64.180], ["M9", 4.780, 69.580], ["M9", 4.780, 74.980], ["M9", 4.780, 107.380], ["M9", 4.780, 112.780], ["M9", 4.780, 118.180], ["M9", 4.780, 150.580], ["M9", 4.780, 155.980], ["M9", 4.780, 161.380], ["M9", 4.780, 193.780], ["M9", 4.780, 199.180], ["M9", 4.780, 204.580], ["M9", 10.180, 20.980], ["M9", 10.180, 26.380], ["M9", 10.180, 31.780], ["M9", 10.180, 64.180], ["M9", 10.180, 69.580], ["M9", 10.180, 74.980], ["M9", 10.180, 107.380], ["M9", 10.180, 112.780], ["M9", 10.180, 118.180], ["M9", 10.180, 150.580], ["M9", 10.180, 155.980], ["M9", 10.180, 161.380], ["M9", 10.180, 193.780], ["M9", 10.180, 199.180], ["M9", 10.180, 204.580], ["M9", 15.580, 20.980], ["M9", 15.580, 26.380], ["M9", 15.580, 31.780], ["M9", 15.580, 64.180], ["M9", 15.580, 69.580], ["M9", 15.580, 74.980], ["M9", 15.580, 107.380], ["M9", 15.580, 112.780], ["M9", 15.580, 118.180], ["M9", 15.580, 150.580], ["M9", 15.580, 155.980], ["M9", 15.580, 161.380], ["M9", 15.580, 193.780], ["M9", 15.580, 199.180], ["M9", 15.580, 204.580], ["M9", 47.980, 20.980], ["M9", 47.980, 26.380], ["M9", 47.980, 31.780], ["M9", 47.980, 64.180], ["M9", 47.980, 69.580], ["M9", 47.980, 74.980], ["M9", 47.980, 107.380], ["M9", 47.980, 112.780], ["M9", 47.980, 118.180], ["M9", 47.980, 150.580], ["M9", 47.980, 155.980], ["M9", 47.980, 161.380], ["M9", 47.980, 193.780], ["M9", 47.980, 199.180], ["M9", 47.980, 204.580], ["M9", 53.380, 20.980], ["M9", 53.380, 26.380], ["M9", 53.380, 31.780], ["M9", 53.380, 64.180], ["M9", 53.380, 69.580], ["M9", 53.380, 74.980], ["M9", 53.380, 107.380], ["M9", 53.380, 112.780], ["M9", 53.380, 118.180], ["M9", 53.380, 150.580], ["M9", 53.380, 155.980], ["M9", 53.380, 161.380], ["M9", 53.380, 193.780], ["M9", 53.380, 199.180], ["M9", 53.380, 204.580], ["M9", 58.780, 20.980], ["M9", 58.780, 26.380], ["M9", 58.780, 31.780], ["M9", 58.780, 64.180], ["M9", 58.780, 69.580], ["M9", 58.780, 74.980], ["M9", 58.780, 107.380], ["M9", 58.780, 112.780], ["M9", 58.780, 118.180], ["M9", 58.780, 150.580], ["M9", 58.780, 155.980], ["M9", 58.780, 161.380], ["M9", 58.780, 193.780], ["M9", 58.780, 199.180], ["M9", 58.780, 204.580], ["M9", 91.180, 20.980], ["M9", 91.180, 26.380], ["M9", 91.180, 31.780], ["M9", 91.180, 64.180], ["M9", 91.180, 69.580], ["M9", 91.180, 74.980], ["M9", 91.180, 107.380], ["M9", 91.180, 112.780], ["M9", 91.180, 118.180], ["M9", 91.180, 150.580], ["M9", 91.180, 155.980], ["M9", 91.180, 161.380], ["M9", 91.180, 193.780], ["M9", 91.180, 199.180], ["M9", 91.180, 204.580], ["M9", 96.580, 20.980], ["M9", 96.580, 26.380], ["M9", 96.580, 31.780], ["M9", 96.580, 64.180], ["M9", 96.580, 69.580], ["M9", 96.580, 74.980], ["M9", 96.580, 107.380], ["M9", 96.580, 112.780], ["M9", 96.580, 118.180], ["M9", 96.580, 150.580], ["M9", 96.580, 155.980], ["M9", 96.580, 161.380], ["M9", 96.580, 193.780], ["M9", 96.580, 199.180], ["M9", 96.580, 204.580], ["M9", 101.980, 20.980], ["M9", 101.980, 26.380], ["M9", 101.980, 31.780], ["M9", 101.980, 64.180], ["M9", 101.980, 69.580], ["M9", 101.980, 74.980], ["M9", 101.980, 107.380], ["M9", 101.980, 112.780], ["M9", 101.980, 118.180], ["M9", 101.980, 150.580], ["M9", 101.980, 155.980], ["M9", 101.980, 161.380], ["M9", 101.980, 193.780], ["M9", 101.980, 199.180], ["M9", 101.980, 204.580]]
sources.VSS = [["M9", 23.680, 2.080], ["M9", 23.680, 7.480], ["M9", 23.680, 12.880], ["M9", 23.680, 45.280], ["M9", 23.680, 50.680], ["M9", 23.680, 56.080], ["M9", 23.680, 88.480], ["M9", 23.680, 93.880], ["M9", 23.680, 99.280], ["M9", 23.680, 131.680], ["M9", 23.680, 137.080], ["M9", 23.680, 142.480], ["M9", 23.680, 174.880], ["M9", 23.680, 180.280], ["M9", 23.680, 185.680], ["M9", 29.080, 2.080], ["M9", 29.080, 7.480], ["M9", 29.080, 12.880], ["M9", 29.080, 45.280], ["M9", 29.080, 50.680], ["M9", 29.080, 56.080], ["M9", 29.080, 88.480], ["M9", 29.080, 93.880], ["M9", 29.080, 99.280], ["M9", 29.080, 131.680], ["M9", 29.080, 137.080], ["M9", 29.080, 142.480], ["M9", 29.080, 174.880], ["M9", 29.080, 180.280], ["M9", 29.080, 185.680], ["M9", 34.480, 2.080], ["M9", 34.480, 7.480], ["M9", 34.480, 12.880], ["M9", 34.480, 45.280], ["M9", 34.480, 50.680], ["M9", 34.480, 56.080], ["M9", 34.480, 88.480], ["M9", 34.480, 93.880], ["M9", 34.480, 99.280], ["M9", 34.480, 131.680], ["M9", 34.480, 137.080], ["M9", 34.480, 142.480], ["M9", 34.480, 174.880], ["M9", 34.480, 180.280], ["M9", 34.480, 185.680], ["M9", 66.880, 2.080], ["M9", 66.880, 7.480], ["M9", 66.880, 12.880], ["M9", 66.880, 45.280], ["M9", 66.880, 50.680], ["M9", 66.880, 56.080], ["M9", 66.880, 88.480], ["M9", 66.880, 93.880], ["M9", 66.880, 99.280], ["M9", 66.880, 131.680], ["M9", 66.880, 137.080], ["M9", 66.880, 142.480], ["M9", 66.880, 174.880], ["M9", 66.880, 180.280], ["M9", 66.880, 185.680], ["M9", 72.280, 2.080], ["M9", 72.280, 7.480], ["M9", 72.280, 12.880], ["M9", 72.280, 45.280], ["M9", 72.280, 50.680], ["M9", 72.280, 56.080], ["M9", 72.280, 88.480], ["M9", 72.280, 93.880], ["M9", 72.280, 99.280], ["M9", 72.280, 131.680], ["M9", 72.280, 137.080], ["M9", 72.280, 142.480], ["M9", 72.280, 174.880], ["M9", 72.280, 180.280], ["M9", 72.280, 185.680], ["M9", 77.680, 2.080], ["M9", 77.680, 7.480], ["M9", 77.680, 12.880], ["M9", 77.680, 45.280], ["M9", 77.680, 50.680], ["M9", 77.680, 56.080], ["M9", 77.680, 88.480], ["M9", 77.680, 93.880], ["M9", 77.680, 99.280], ["M9", 77.680, 131.680], ["M9", 77.680, 137.080], ["M9", 77.680, 142.480], ["M9", 77.680, 174.880], ["M9", 77.680, 180.280], ["M9", 77.680, 185.680]]

# The grade is pin-compatible with release 1.1: its final layout keeps the ports, their pins and
# their order, and the outline. Placement, trees and the Vt mix are its own.
[frozen]
start = "build/tae_1_1/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
