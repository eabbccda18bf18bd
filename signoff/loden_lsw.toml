include = ["signoff/loden_lsw.limits.toml", "signoff/loden_lsw.bumps.toml"]
design = "designs/loden_lsw.json"

[vars]
build = "build"
patience = 3

[files]
synth = "$build/loden_lsw/synth/1_2_yosys.v"
def = "$build/loden_lsw/final/6_final.def"
gds = "$build/loden_lsw/results/asap7/loden_lsw/base/6_final.gds"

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

[[macro]]
name = "lsw_port"
lef = "$build/lsw_port/views/lsw_port.lef"
gds = "$build/lsw_port/results/asap7/lsw_port/base/6_final.gds"
lib = { slow = "$build/lsw_port/views/lsw_port_slow.lib", typical = "$build/lsw_port/views/lsw_port_typ.lib", fast = "$build/lsw_port/views/lsw_port_fast.lib" }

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
