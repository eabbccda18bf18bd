[[mode]]
name = "func"
sdc = ["constraints/loden_lsw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loden_lsw_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Crossings of the spine and at the partitions' pins. The partitions' own crossings are
# judged in their sign-off.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_spine.u_core_reset.stage1_n", "u_spine.u_core_reset.stage2_n"]
modes = ["func"]
reason = "the core reset pin asserts the spine's reset synchronizer asynchronously"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_spine.u_hclk_reset.stage1_n", "u_spine.u_hclk_reset.stage2_n"]
modes = ["func"]
reason = "the bus reset pin asserts its synchronizer asynchronously"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
to = ["u_spine.*", "u_port*.core_rst_n"]
modes = ["func"]
reason = "each reset's assertion through its synchronizer's asynchronous clear onto the spine's registers of its domain and the ready-bit synchronizers into the other, and the core reset straight to each partition's core_rst_n pin, where the partition's own synchronizer takes it; every release is synchronous"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
to = ["u_port*.lane_rst_n"]
modes = ["func"]
reason = "each lane reset goes straight to its partition's lane_rst_n pin, where the partition's own reset synchronizer takes it"

[[crossing]]
scheme = "reset"
from = ["u_spine.core_ready_delay[4]", "u_spine.hclk_ready"]
reason = "each domain's reset-done bit reaches the other domain only through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.stat_aligned", "u_port*.stat_lock", "u_spine.u_ahb_regs.count_request", "u_spine.u_config_cross.toggle", "u_spine.u_counters.acknowledge"]
reason = "the partitions' lock and alignment levels, each bit on its own, and the request and acknowledge toggles of the counter and configuration handshakes, each from one register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ahb_regs.address", "u_spine.u_ahb_regs.write", "u_spine.u_ahb_regs.count_wdata", "u_spine.u_config_cross.hold", "u_spine.u_counters.read_data"]
reason = "the counter request's address, direction and write data, the held configuration and the counter read data, each held until the toggle that releases it has crossed through its synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan data into the partitions' chains, used only in shift mode; in functional mode scan_en keeps every scan flop on its functional input"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = 'the AHB-Lite slave serves a burst as single transfers and ignores protection, and it takes NONSEQ and SEQ alike, so these inputs are not read (interface specification, "Registers")'

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets beyond the locked ones: the same lane and bus budgets in shift mode, the
# scan ports, and the drive and load of the clock and reset pins.
[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
