include = "signoff/rxe.limits.toml"
design = "design.json"
patience = 4

# The flow's folder; a trial run passes its own with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The kit ships only an empty stub for this one.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# COVERAGE
[[coverage.exclude]]
module = "rxe_pipe"
text = ["word[49] = stage4_tag_request ? tag_complete : read_complete;"]
reason = "a pass ends where a header ends and DATAL is at least 1, so the pass that completes an H2CData header never also ends its data"

[[coverage.exclude]]
module = "rxe_staging"
text = ["end else if (!opened_second[read_line]) begin"]
reason = "a line opened by chunk 1 is queued behind the line of chunk 0, so it is never read in the cycle after it opens"

[[coverage.exclude]]
module = "rxe_staging"
text = ["spare_next[j][0] = allocated[j] == 2'd0 ? spare_line[0] : spare_line[1];"]
reason = "one spare line needs 61 lines in use, and staging_room admits a beat only with 32 free lines, of which passes already accepted can use 26"

[[coverage.exclude]]
module = "rxe_staging"
text = ["if (|free_map) begin"]
reason = "an empty free map needs every line in use, which staging_room prevents for the same reason"

# RESETS
# Each domain reset is asynchronous at the pin and enters only its own
# synchronizer; assertion and release are retimed by two plain flops.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "div2_rst_n", "div4_rst_n"]
modes = ["func"]
reason = "asynchronous domain resets from the chip, each into rxe_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "div2_rst_n", "div4_rst_n"]
modes = ["shift"]
reason = "resets are held inactive by the tester during scan shift"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["dma_addr[0]", "dma_addr[1]", "dma_addr[2]", "dma_addr[3]", "dma_addr[4]", "dma_addr[5]", "dma_addr[6]", "evt_data[3]"]
reason = "host lines are 128-byte aligned, so address bits 6 to 0 are 0; event codes run from 1 to 6, so bit 3 of the code is 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the registers are 32 bits wide, and the AXI4-Lite slave ignores byte address bits 1 to 0"

# SCAN
# The RTL has the scan ports; the chains are stitched after the floorplan.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; scan enable and test mode act only in scan shift"

# In functional mode the scan ports carry nothing and are timed with a nominal 50 ps budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

# HAND-OFF VIEWS
# What the top receives, committed under views/ by make views. make handoff builds them again
# from the final database, and each must come out as committed.
[[rebuilt]]
committed = "views/rxe.lef"
built = "$flow/handoff/rxe.lef"

[[rebuilt]]
committed = "views/rxe_*.lib"
built = "$flow/handoff/rxe_*.lib"

[[rebuilt]]
committed = "views/rxe_*.sdc"
built = "$flow/handoff/rxe_*.sdc"

[[rebuilt]]
committed = "views/rxe_clock_report.txt"
built = "$flow/handoff/rxe_clock_report.txt"
