include = "signoff/hirta_mtm.limits.toml"
design = "design.json"
patience = 3

[vars]
final = "build/layout/5_final"

[files]
synth = "build/synth/hirta_mtm.v"
def = "$final.def"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hirta_mtm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hirta_mtm_shift.sdc"]

# Scan ports are timed in functional mode too, with the shift budget against
# their chain's clock, so that a stitched chain leaves no port untimed.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Reserved fields of the stub and track words, and the byte offset of the
# word-aligned APB address, are ignored by the specification.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "stub_data[33]", "stub_data[34]", "stub_data[35]", "stub_data[36]", "stub_data[37]", "stub_data[38]", "stub_data[39]", "stub_data[40]", "stub_data[41]", "stub_data[42]", "stub_data[43]", "stub_data[44]", "stub_data[45]", "stub_data[46]", "stub_data[47]", "stub_data[48]", "stub_data[49]", "stub_data[50]", "stub_data[51]", "stub_data[52]", "stub_data[53]", "stub_data[54]", "stub_data[55]", "stub_data[56]", "stub_data[57]", "stub_data[58]", "stub_data[59]", "stub_data[60]", "stub_data[61]", "stub_data[62]", "track_data[58]", "track_data[59]", "track_data[60]", "track_data[61]", "track_data[62]", "track_data[122]", "track_data[123]", "track_data[124]", "track_data[125]", "track_data[126]"]
reason = "reserved bits of the stub word (33 to 62) and of both track words (58 to 62), and apb_paddr[1:0] of word-aligned registers, are ignored as the interface specifies"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode passes each reset pin around its synchronizer, and the tester drives the pins in step with the 10 ns shift clocks, so they are timed as inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is synchronized for assertion and release in its own domain by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.run", "u_apb_cdc.req", "u_apb_cdc.ack", "u_run_control.idle", "u_run_control.errors", "u_run_control.clk_in_reset"]
reason = "levels and handshake signals, each into a two-flop sync_cell of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.payload_address", "u_apb_cdc.payload_write", "u_apb_cdc.payload_wdata"]
to = ["u_apb_cdc.command_address", "u_apb_cdc.command_write", "u_apb_cdc.command_wdata"]
reason = "request payload, held while req is high and loaded in clk under the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.answer_rdata", "u_apb_cdc.answer_error"]
to = ["u_apb_cdc.response_rdata", "u_apb_cdc.response_error"]
reason = "response, held while ack is high and loaded in pclk under the synchronized ack"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the 16 chains are stitched by location after global placement"

# Bump sites at a 50 um pitch for each rail, VDD at (25 + 50i, 25 + 50j) um and
# VSS at (50 + 50i, 50 + 50j) um, so the two rails interleave. Each bump is a
# 16 um pad, fed here at three points along every M9 strap of its net that
# the pad covers. The points follow the outline of 272.592 x 183.6 um and
# must be moved with it.
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 18.16, 19.0], ["M9", 18.16, 25.0], ["M9", 18.16, 31.0], ["M9", 28.96, 19.0], ["M9", 28.96, 25.0], ["M9", 28.96, 31.0], ["M9", 18.16, 69.0], ["M9", 18.16, 75.0], ["M9", 18.16, 81.0], ["M9", 28.96, 69.0], ["M9", 28.96, 75.0], ["M9", 28.96, 81.0], ["M9", 18.16, 119.0], ["M9", 18.16, 125.0], ["M9", 18.16, 131.0], ["M9", 28.96, 119.0], ["M9", 28.96, 125.0], ["M9", 28.96, 131.0], ["M9", 18.16, 169.0], ["M9", 18.16, 175.0], ["M9", 18.16, 181.0], ["M9", 28.96, 169.0], ["M9", 28.96, 175.0], ["M9", 28.96, 181.0], ["M9", 72.16, 19.0], ["M9", 72.16, 25.0], ["M9", 72.16, 31.0], ["M9", 82.96, 19.0], ["M9", 82.96, 25.0], ["M9", 82.96, 31.0], ["M9", 72.16, 69.0], ["M9", 72.16, 75.0], ["M9", 72.16, 81.0], ["M9", 82.96, 69.0], ["M9", 82.96, 75.0], ["M9", 82.96, 81.0], ["M9", 72.16, 119.0], ["M9", 72.16, 125.0], ["M9", 72.16, 131.0], ["M9", 82.96, 119.0], ["M9", 82.96, 125.0], ["M9", 82.96, 131.0], ["M9", 72.16, 169.0], ["M9", 72.16, 175.0], ["M9", 72.16, 181.0], ["M9", 82.96, 169.0], ["M9", 82.96, 175.0], ["M9", 82.96, 181.0], ["M9", 126.16, 19.0], ["M9", 126.16, 25.0], ["M9", 126.16, 31.0], ["M9", 126.16, 69.0], ["M9", 126.16, 75.0], ["M9", 126.16, 81.0], ["M9", 126.16, 119.0], ["M9", 126.16, 125.0], ["M9", 126.16, 131.0], ["M9", 126.16, 169.0], ["M9", 126.16, 175.0], ["M9", 126.16, 181.0], ["M9", 169.36, 19.0], ["M9", 169.36, 25.0], ["M9", 169.36, 31.0], ["M9", 180.16, 19.0], ["M9", 180.16, 25.0], ["M9", 180.16, 31.0], ["M9", 169.36, 69.0], ["M9", 169.36, 75.0], ["M9", 169.36, 81.0], ["M9", 180.16, 69.0], ["M9", 180.16, 75.0], ["M9", 180.16, 81.0], ["M9", 169.36, 119.0], ["M9", 169.36, 125.0], ["M9", 169.36, 131.0], ["M9", 180.16, 119.0], ["M9", 180.16, 125.0], ["M9", 180.16, 131.0], ["M9", 169.36, 169.0], ["M9", 169.36, 175.0], ["M9", 169.36, 181.0], ["M9", 180.16, 169.0], ["M9", 180.16, 175.0], ["M9", 180.16, 181.0], ["M9", 223.36, 19.0], ["M9", 223.36, 25.0], ["M9", 223.36, 31.0], ["M9", 223.36, 69.0], ["M9", 223.36, 75.0], ["M9", 223.36, 81.0], ["M9", 223.36, 119.0], ["M9", 223.36, 125.0], ["M9", 223.36, 131.0], ["M9", 223.36, 169.0], ["M9", 223.36, 175.0], ["M9", 223.36, 181.0]]
sources.VSS = [["M9", 47.36, 44.0], ["M9", 47.36, 50.0], ["M9", 47.36, 56.0], ["M9", 47.36, 94.0], ["M9", 47.36, 100.0], ["M9", 47.36, 106.0], ["M9", 47.36, 144.0], ["M9", 47.36, 150.0], ["M9", 47.36, 156.0], ["M9", 101.36, 44.0], ["M9", 101.36, 50.0], ["M9", 101.36, 56.0], ["M9", 101.36, 94.0], ["M9", 101.36, 100.0], ["M9", 101.36, 106.0], ["M9", 101.36, 144.0], ["M9", 101.36, 150.0], ["M9", 101.36, 156.0], ["M9", 144.56, 44.0], ["M9", 144.56, 50.0], ["M9", 144.56, 56.0], ["M9", 155.36, 44.0], ["M9", 155.36, 50.0], ["M9", 155.36, 56.0], ["M9", 144.56, 94.0], ["M9", 144.56, 100.0], ["M9", 144.56, 106.0], ["M9", 155.36, 94.0], ["M9", 155.36, 100.0], ["M9", 155.36, 106.0], ["M9", 144.56, 144.0], ["M9", 144.56, 150.0], ["M9", 144.56, 156.0], ["M9", 155.36, 144.0], ["M9", 155.36, 150.0], ["M9", 155.36, 156.0], ["M9", 198.56, 44.0], ["M9", 198.56, 50.0], ["M9", 198.56, 56.0], ["M9", 198.56, 94.0], ["M9", 198.56, 100.0], ["M9", 198.56, 106.0], ["M9", 198.56, 144.0], ["M9", 198.56, 150.0], ["M9", 198.56, 156.0], ["M9", 252.56, 44.0], ["M9", 252.56, 50.0], ["M9", 252.56, 56.0], ["M9", 252.56, 94.0], ["M9", 252.56, 100.0], ["M9", 252.56, 106.0], ["M9", 252.56, 144.0], ["M9", 252.56, 150.0], ["M9", 252.56, 156.0]]
