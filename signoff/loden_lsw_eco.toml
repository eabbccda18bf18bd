# The top after the ECO on release 1.1, with the partition after its ECO: the RTL and
# benches are the copies in build/eco/signoff/src that make eco-signoff-src patches, the layouts are
# make eco-layout's.
name = "loden_lsw-eco"
include = ["signoff/loden_lsw.limits.toml", "signoff/loden_lsw.bumps.toml", "signoff/loden_lsw.common.toml"]
design = "designs/loden_lsw_eco.json"
# The timing audit of the top ran past 60 minutes at 3 (runs S5 and the audit run on T8),
# mostly in its per-port census of the 8,695 port bits.
patience = 9

[vars]
build = "build"

[files]
synth = "$build/eco-layout/loden_lsw/synth/1_2_yosys.v"
def = "$build/eco-layout/loden_lsw/final/6_final.def"
gds = "$build/eco-layout/loden_lsw/results/asap7/loden_lsw/base/6_final.gds"

[[macro]]
name = "lsw_port"
lef = "$build/eco-layout/lsw_port/views/lsw_port.lef"
gds = "$build/eco-layout/lsw_port/results/asap7/lsw_port/base/6_final.gds"
lib = { slow = "$build/eco-layout/lsw_port/views/lsw_port_slow.lib", typical = "$build/eco-layout/lsw_port/views/lsw_port_typ.lib", fast = "$build/eco-layout/lsw_port/views/lsw_port_fast.lib" }
report = "$build/eco-signoff/lsw_port/report.json"

# The bench runs of the ECO, beside the twelve of the top's bench.
[[extra_bench]]
top = "loden_lsw_tb"
files = ["build/eco/signoff/src/tb/lsw_tb_pkg.sv", "build/eco/signoff/src/tb/lsw_lane_model.sv", "build/eco/signoff/src/tb/loden_lsw_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=word_bits +seed=1", "+test=core_reset_lanes +seed=2", "+test=bus_reset_edge +seed=3", "+test=lane_reset_link +seed=4"]

[frozen]
start = "$build/loden_lsw/final/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
# The gates that scripts/eco_patch.py removes once their loads have moved to new gates, and
# the lane-count registers of the configuration, which take the names that synthesis of
# the mended RTL gives them (its log, lines 'remove' and 'rename').
except = [
  "_36531_", "_36532_", "_36533_", "_36534_", "_36538_", "_36540_",
  "_36541_", "_36542_", "_38885_", "_40032_", "_40473_", "_40474_",
  "_40475_", "_40476_", "_40477_", "_40478_", "_40479_", "_40480_",
  "_40481_", "_40482_", "_40483_", "_40484_", "_40485_", "_40486_",
  "_40487_", "_40488_", "_40489_", "_40490_", "_40491_", "_40492_",
  "_40493_", "_51720_", "_51721_", "_51722_", "_51723_", "_51724_",
  "_51725_", "_51726_", "_51727_", "_51728_", "_51729_", "_51730_",
  "_51731_", "_51732_", "_51733_", "_51734_", "_51735_", "_56447_",
  "_56448_", "_56449_", "_56450_", "_56451_", "_56452_", "_56453_",
  "_56454_", "_56455_", "_56456_", "_56457_", "_56458_", "_56459_",
  "_56460_", "_56461_", "_56462_", "_59153_", "_59154_", "_59155_",
  "input39", "input42", "input43", "input44", "input45", "input46",
  "input47", "input48", "input49", "load_slew21762", "load_slew21763", "load_slew21781",
  "load_slew21824", "load_slew21846", "load_slew24097", "load_slew24098", "load_slew24099", "load_slew24100",
  "load_slew24101", "load_slew24102", "load_slew24103", "load_slew24104", "load_slew24105", "load_slew24106",
  "load_slew24120", "load_slew24137", "load_slew24138", "load_slew24139", "load_slew24140", "load_slew24141",
  "load_slew24142", "load_slew24143", "load_slew24144", "load_slew24152", "load_slew24164", "load_slew24166",
  "load_slew24167", "load_slew24168", "load_slew24169", "load_slew24170", "load_slew24177", "load_slew24178",
  "load_slew24179", "load_slew24183", "load_slew24207", "load_slew24216", "load_slew24217", "load_slew24218",
  "load_slew24219", "load_slew24224", "load_slew24238", "load_slew24242", "load_slew24243", "load_slew24244",
  "load_slew24257", "load_slew24292", "load_slew24390", "load_slew29515", "load_slew29671", "load_slew42670",
  "load_slew42683", "rebuffer14483", "rebuffer14484", "rebuffer17704", "rebuffer19019", "rebuffer19020",
  "rebuffer19021", "rebuffer21376", "rebuffer8745", "rebuffer8746", "rebuffer8749", "rebuffer8752",
  "rebuffer8753", "rebuffer8755", "rebuffer8756", "rebuffer8758", "rebuffer8759", "rebuffer8760",
  "rebuffer8762", "rebuffer8763", "rebuffer8764", "rebuffer8765", "rebuffer8767", "rebuffer8768",
  "rebuffer8769", "rebuffer8770", "rebuffer8771", "rebuffer8773", "rebuffer8774", "rebuffer8833",
  "rebuffer8834", "rebuffer8835", "u_spine.u_config_cross.config_c[72]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[73]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[74]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[75]$_SDFFE_PP1P_",
  "u_spine.u_config_cross.config_c[76]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[77]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[78]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[79]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[80]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[81]$_SDFFE_PP1P_",
  "u_spine.u_config_cross.config_c[82]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[83]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[84]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[85]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[86]$_SDFFE_PP1P_", "u_spine.u_config_cross.config_c[87]$_SDFFE_PP1P_"
]
reason = "the ECO on release 1.1 adds cells and wires, removes only the gates whose loads it moved to new ones, and renames sixteen registers"
