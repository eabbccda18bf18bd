include = ["signoff/loden_lsw.limits.toml", "signoff/loden_lsw.bumps.toml", "signoff/loden_lsw.common.toml"]
design = "designs/loden_lsw.json"
# The timing audit of the top ran past 60 minutes at 3 (runs S5 and the audit run on T8),
# mostly in its per-port census of the 8,695 port bits.
patience = 9

[vars]
build = "build"

[files]
synth = "$build/loden_lsw/synth/1_2_yosys.v"
def = "$build/loden_lsw/final/6_final.def"
gds = "$build/loden_lsw/results/asap7/loden_lsw/base/6_final.gds"

[[macro]]
name = "lsw_port"
lef = "$build/lsw_port/views/lsw_port.lef"
gds = "$build/lsw_port/results/asap7/lsw_port/base/6_final.gds"
lib = { slow = "$build/lsw_port/views/lsw_port_slow.lib", typical = "$build/lsw_port/views/lsw_port_typ.lib", fast = "$build/lsw_port/views/lsw_port_fast.lib" }
