include = ["signoff/lsw_port.limits.toml", "signoff/lsw_port.common.toml"]
design = "designs/lsw_port.json"

[vars]
build = "build"

[files]
synth = "$build/lsw_port/synth/1_2_yosys.v"
def = "$build/lsw_port/final/6_final.def"
gds = "$build/lsw_port/results/asap7/lsw_port/base/6_final.gds"
