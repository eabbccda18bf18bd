# The partition after the ECO on release 1.1: the RTL and benches are the copies in
# build/eco/signoff/src that make eco-signoff-src patches, the layout is make eco-layout's.
name = "lsw_port-eco"
include = ["signoff/lsw_port.limits.toml", "signoff/lsw_port.common.toml"]
design = "designs/lsw_port_eco.json"

[vars]
build = "build"

[files]
synth = "$build/eco-layout/lsw_port/synth/1_2_yosys.v"
def = "$build/eco-layout/lsw_port/final/6_final.def"
gds = "$build/eco-layout/lsw_port/results/asap7/lsw_port/base/6_final.gds"

# The bench runs of the ECO, beside the twelve of the partition's bench.
[[extra_bench]]
top = "lsw_port_tb"
files = ["build/eco/signoff/src/tb/lsw_tb_pkg.sv", "build/eco/signoff/src/tb/lsw_lane_model.sv", "build/eco/signoff/src/tb/lsw_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=separator_ready +seed=1"]

# Nothing of the released layout moves: the ECO adds cells and wires, and removes only the
# inverter that the link level's gate replaces and the gate that fed the lane-side link
# register, whose input cone is copied new (scripts/eco_patch.py's log, lines 'remove').
[frozen]
start = "$build/lsw_port/final/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_070253_", "_088789_"]
reason = "the ECO on release 1.1 replaces the inverter after the link level's synchronizer with a gate that also takes the row FIFO's state, and gives the lane-side link register a new input cone"
