[[mode]]
name = "func"
sdc = ["constraints/lsw_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsw_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Partition port budgets (integration notes): the lane pins keep the chip's 1.0 ns, the
# spine-side pins face a station register and get 0.4 ns of the core period outside.
[[timing.port]]
name = "phy*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["lanes_core", "u_rx_core.xoff_request", "u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray", "u_rx_fifo.read_held", "u_tx_fifo.read_held", "link_up_held"]
reason = "Gray-coded FIFO pointers, each FIFO's read-side reset level, the lane count held while the port is disabled, the XOFF request and the link level, each from one register into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset.stage1_n", "u_lane_reset.stage2_n"]
modes = ["func"]
reason = "the lane reset pin asserts its synchronizer asynchronously"

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
to = ["u_lane_to_core.stage1*", "u_tx_fifo.*", "u_rx_fifo.*", "u_lane_side.*", "link_up_*", "u_core_to_lane.stage1", "u_core_to_lane.stage2"]
modes = ["func"]
reason = "the lane reset's assertion through its synchronizer's asynchronous clear: into the core's ready-bit synchronizer, onto the lane side, its core-to-lane synchronizers and the link registers, and onto the lane-side pointers and pointer synchronizers of both row FIFOs, which the synchronized reset clears; the release is synchronous"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n"]
modes = ["func"]
reason = "the core reset pin asserts its synchronizer asynchronously"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_n", "u_lane_reset.stage2_n"]
reason = "each domain's synchronized reset reaches the other domain only as a ready bit through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_row[*].data", "u_tx_fifo.g_row[*].data"]
reason = "row FIFO words, read only once the write pointer that releases them has crossed through its synchronizer"
