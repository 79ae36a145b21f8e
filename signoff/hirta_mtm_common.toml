# Hirta-MTM sign-off settings shared by both revisions

design = "design.json"
patience = 3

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
