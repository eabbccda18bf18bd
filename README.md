# LODEN-LSW

LODEN-LSW is the eight-port lane-bonding packet switch of an FPGA cluster
interconnect chip, in ASAP7 at 1.35 GHz. Eight boards attach over bonded Aurora
64B/66B channels of one to eight lanes at 25.78125 Gb/s, and every frame is
switched whole from its input port to one output port by a fixed route table,
through plain FIFOs, so frames between one input and one output keep their
order. The block is built as eight hardened port partitions (`lsw_port`) in four
mirrored pairs around a spine, under the top `loden_lsw`, with 64 register-file
macros.

![Top placement by unit, run T11](runs/loden_lsw_place.png)

## Status

This is release 1.1 (`VERSION`) with ECO 1 on it. Release 1.1 is commit `a1aee68`, with its
hand-off manifest in `632cc39`: the layouts P8 and T11, built from the RTL of commit `8b85bb2`,
signed off by the whole runs S17 and S18 and the release bars S19 and S20. ECO 1 mends four
faults of that RTL (`doc/release_notes.rst`, `runs/k_eco_1_1.rst`): the RTL and bench changes
are patches under `eco/`, applied to a copy, since `rtl/` and `tb/` are frozen, and the layouts
P9 and T12 are the released databases with scripted edits. P9 is made by the scripts of commit
`90b184e` (`make eco-layout-lsw_port` there; later scripts make another partition edit) and T12
by those of `08e794f` (`make eco-layout-loden_lsw`). Both are signed off under the run names
`lsw_port-eco` and `loden_lsw-eco`: S23 on P9 at `f2d860d`, SIGNOFF PASS (29 checks), and S24 on
T12 at `da7ff17`, SIGNOFF PASS (30 checks, its levels check reading S23, mutants 26 of 30).
`signoff/pending` holds one row, the flat timing miss below. Only SIGNOFF PASS from the sign-off command counts as signed off.
The ECO is not yet accepted: flat timing over P9 and T12 misses by 0.44 ps, and P9's edit
breaks scan chain 3 of each partition (Open, below).
The ECO's figures in the targets table come from S23, S24, P9 and T12 and from the commands
named there, at the commits above or at `d8560f6` (`make eco-flat-timing`, `make eco-handoff`);
figures of P8 and T11 are marked so.

`make signoff`, `make release`, `make handoff` and CI still build and judge the released RTL
and layouts (P8, T11). `make eco-handoff` writes the hand-off views of P9 and T12 into
`build/eco-handoff`, whose manifest of commit `7c789a4` is `doc/handoff_manifest_eco.txt`. Continuous integration passed 22 of 22 steps from a fresh clone with an
empty home folder at `80d541b` in 2,144 s (earlier at `d98000c`); the commits after it change
documents and add ECO targets to `make/eco_layout.mk`, which no CI step runs.

Open (details and the known weaknesses in `doc/release_notes.rst`):

- Flat timing over P9 and T12 misses setup at SS by 0.44 ps on one path (core reset
  synchronizer to an input station's descriptor), which S24 meets by +11.4 ps: the ECO's cone
  for the lane counts loads the synchronizer's output without a buffer (`runs/k_eco_1_1.rst`).
  Mending it needs another layout round and sign-off of the top. `signoff/pending` lists it
  (`flat/setup/func/SS`, -0.44 ps), so `make eco-flat-timing` passes with it as pending.
- By the top's own bench alone, without the ECO's extra runs, S24's mutants figure is 83.3%
  (the sign-off command counts only that at a release); no release run of the ECO was made.
- Not run on P9 and T12: `make eqcheck-LEVEL`, which reads the released RTL in `rtl/` (the
  sign-off runs' equivalence and RTL checks stand for it). The hand-off SDCs'
  shift figures and the top's output setup at FF stay unreconciled with sign-off, as on P8 and
  T11.
- The ECO breaks scan chain 3 of each partition: P9's edit replaced the inverter after the
  link synchronizer, which the chain passes, with a NAND gate whose other input is the new
  `rows_held` register. `make eco-scan-shift` fails at the chain trace; the sign-off command
  traces no chains. Mending it needs a new partition edit, the top again, and both sign-offs.
- The flops that the ECO adds are on no scan chain.
- `make eco-layout-lsw_port` at `08e794f` or later makes another partition edit than P9's (the
  link register's input cone copied whole); P9 comes from the scripts of `90b184e`.
- Global route overflows at both levels into the 25% of capacity held back for detailed
  routing (P8 1,150 tracks, T11 1,399), which detailed routing clears with 0 violations
  (`runs/d_routability.rst`).
- Mutants that the benches do not catch and that no proof answers: partition 14, 18 and
  control 94; top 4, 13, 15, 22 and controls 100 and 105 (`runs/h_after_release.rst`).
- The clean-clone `make -j3 signoff` of the release commit has not been run (at `7ff1b22` it
  ended with status 0 in 7,454 s), and the hand-off SDCs' shift figures and the top's output
  setup at FF are not reconciled with sign-off's (`runs/j_release_1_1.rst`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +23.9 ps, +16.3 ps (register-file paths estimated: typical model, 10% derate) | S23 on P9 (S21 the same) |
| top setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +11.4 ps, +10.1 ps (register-file paths estimated: typical model, 10% derate) | S24 on T12 (S22 the same) |
| setup and hold in the flow, SS and FF | >= 0 | partition +16.46 ps, +15.94 ps; top +20.44 ps, +21.24 ps (register-file paths estimated) | P9, T12 (`make flow-gate` on the ECO's build) |
| flat timing with parasitics over both levels, func and shift, SS and FF | met (not met on P9 and T12: pending row `flat/setup/func/SS`) | P9 and T12: setup -0.44 ps at func/SS on one path (next +3.14 ps), hold +9.45 ps; across partition pins at least +23.75 ps and +44.00 ps (register-file paths estimated). P8 and T11: setup +16.72 ps | `make eco-flat-timing` (`d8560f6`); `make flat-timing` on P8 and T11 |
| core clock insertion delay over both levels | <= 650 ps | 565.7 to 613.9 ps at SS (mean 577.0), the same on P9 and T12 | `make flat-timing` on P8 and T11, `make eco-flat-timing` |
| core clock skew over both levels | <= 120 ps | 48.2 ps at SS, 43.4 ps at FF over 104,386 registers on P9 and T12 (P8 and T11: 48.2, 43.5 over 104,376) | `make eco-flat-timing`, `make flat-timing` |
| router violations and drc | 0 | 0 at both levels | P9, T12, S23, S24 |
| static IR drop, partition | <= 0.5% | 0.41% on VDD, 0.39% on VSS | S23 |
| static IR drop, top, fed at its bumps | <= 2.5% | 2.17% on VDD, 2.01% on VSS | S24 |
| clock pin slew at TT | <= 60 ps | partition 28.1 ps, top 35.6 ps | S23, S24 |
| idle standard-cell power | <= 18% of full load | 15.83% on P9 and T12 (partition alone 16.45%); 15.82% on P8 and T11 | `make eco-idle-power` (`a61f48e`); `make idle-power` on P8 and T11 |
| payload per port, workload | >= 190 Gb/s | partition 197.84 Gb/s, top 197.53 Gb/s | S23, S24 |
| ingress SRAM read to egress write | <= 8 cycles | 6 | `make latency-sim` (released RTL) |
| NFC pause decoded to masked pop | <= 5 cycles | 4 | `make latency-sim` (released RTL) |
| credit check and grant | one cycle | 1 | `make latency-sim` (released RTL) |
| core flops behind clock gates | >= 95% | 99.27% | `make gated-share` (released RTL) |
| SLVT share of cells | <= 28% | 0% at both levels | `make vt-share` (released RTL); the ECO adds no SLVT cell |
| partition outline | <= 22,100 um2 at 62% starting utilization | 120.96 x 181.44 um (21,947 um2), 63.2% starting utilization at P8 | S23 (goal), `make check-floorplan` |
| die | <= 280,000 um2 | 349.92 x 793.8 um (277,766 um2) | S24 (goal) |
| channels between partitions | <= 12 um | 9.98 um | `make check-floorplan` on T11 |
| scan chains shift end to end | every chain, in order | P8 and T11: partition 5 of 5, top 17 of 17, each top chain with its four partition chains in order. P9: chain 3 broken by the ECO's edit (not met) | `make scan-shift` on P8 and T11; `make eco-scan-shift` on P9 and T12 (the ECO adds flops to no chain) |
| coverage of lines and branches | >= 90% | partition 99.2%, 97.8%; top 99.3%, 98.4% (99.1% and 98.2% by the top's own bench alone) | S23, S24 |
| mutants caught, all and control | 85%, 70% | partition 27 of 30, 18 of 20; top 26 of 30 (86.7%; 83.3% by the top's own bench alone), 17 of 20 | S23, S24 (S22: top 25 of 30, below the limit) |
| gate-level runs from random and all-ones starts | every run | 24 of 24 at the partition, 24 of 24 at the top | S23, S24 |
| equivalence of RTL, synthesized and final netlists | proved | both levels | S23 and S24 (equiv and rtl checks); `make eqcheck-LEVEL` on P8 and T11 only |
| ECO edits against the mended RTL's synthesis | every register, macro input and output equal | partition 49 endpoints differing before, 0 after, over 8 x 64 random states; top 30 and 0 over 16 x 64 (a comparison, not a proof) | `make eco-layout` (`scripts/eco_patch.py`) |
| timing paths from a reset pin to an output port | none | 0 (T11 had 2, from `hresetn`) | `make eco-reset-paths` on T12 |
| timing audit of the top (clocks, constrained, exceptions, sdc) | pass | pass at patience 9, ended 4,577 s into the run | S24 |
| continuous integration from a fresh clone, empty HOME | pass | 22 of 22 steps, 2,144 s, flow figures of P8 and T11 | `bash .ci/run` at `80d541b` (earlier at `d98000c`) |
| release bars of release 1.1 | SIGNOFF PASS | partition 29 checks, top 30 checks, every recorded figure held, on P8 and T11 | S19, S20 |
| hand-off SDCs read with only the hand-off views | same figures as the project's constraints | 8 of 8 sessions at SS and FF, path for path, on P9 and T12 and on P8 and T11 | `make eco-handoff-timing` (`80d541b`), `make handoff-timing` |

## Using the repository

The tools are the machine's synthesis, layout, simulation and equivalence tools,
named only in `tools/` (see `tools/README.rst`), the OpenROAD flow scripts at
`$FLOW_HOME`, OpenROAD's STA (`sta`) for the hand-off SDCs, Verilator, and the
sign-off command `signoff`, which is the project's sign-off. The protocol models need the `rumur` package.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make LEVEL-final`, `make LEVEL-gds`, `make LEVEL-views` | flow of `lsw_port` or `loden_lsw` to routed database, GDS, and hand-off views |
| `make check-floorplan`, `make flow-gate` | floorplan and scan targets, flow faults against `signoff/pending` |
| `make flat-timing` | both levels as one netlist with parasitics, in each mode at SS and FF |
| `make scan-shift` | every chain of both levels flushed in their final netlists (outside CI, about 30 minutes) |
| `make scan-chains` | every chain of both levels traced in the final netlists against the chain plans in `tests/scan` |
| `make pin-table`, `make pin-check` | the partition's pin table in the integration notes, and the pins of the mirrored pairs and lane ports held level at the top |
| `make unit-cells` | each level's synthesized cells by unit, into the plan |
| `make pictures` | placement by unit, global-route congestion and signal routing of each level, into `runs/` |
| `make congestion` | each level's global-route overflow after every route of the route stage, where it lies, and the cell density there |
| `make formal-fifo` | the row FIFOs' reset ordering, proved with each synchronizer resolving in two or three edges |
| `make formal-reframer` | the partition's surviving mutants 26 and 111 proved equivalent at the reframer's outputs, each with a control that must fail |
| `make formal-crc` | the top's control survivor 107 proved equivalent at the transmit CRC unit's outputs, with a control that must fail |
| `make -j4 eco-run` | every patch of `eco/` applied to a copy of `rtl/` and `tb/`, both benches and the top at 128 bits built, and every ECO run for seeds 1 to 4 (`ECO_RTL=released` for the bench patches alone) |
| `make eco-signoff-src` | the copy that the ECO's sign-off reads: the RTL patches and the bench patches but the two internal probes |
| `make eco-layout` | the ECO on the released layouts: synthesis of the mended RTL, the edits found and proved by `scripts/eco_patch.py`, the layout round, final views (outside CI) |
| `make eco-reset-paths` | no timing path from a reset pin to an output port of the ECO's top |
| `make eco-signoff` | the whole sign-off of each level after the ECO (`signoff/LEVEL_eco.toml`, with `--record`), into `build/eco-signoff/LEVEL` |
| `make eco-handoff`, `make eco-handoff-timing`, `make eco-handoff-manifest` | the hand-off rules on P9 and T12, into `build/eco-handoff`, set against the ECO's sign-off runs; the manifest of a clean tree into `doc/handoff_manifest_eco.txt` |
| `make eco-flat-timing` | flat timing over P9 and T12, into `build/eco-flat` |
| `make eco-scan-shift` | every scan chain of P9 and T12 flushed in their final netlists, into `build/eco-scan` (outside CI) |
| `make eco-idle-power` | the idle power ratio over P9's and T12's final netlists (outside CI) |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, with a manifest |
| `make handoff-timing` | each hand-off SDC read with only the hand-off views in OpenROAD's STA at SS and FF, set against the sign-off runs |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF of each level's release run |
| `make eqcheck-LEVEL` | equivalence of the RTL and the level's synthesized netlist, and of that and the final netlist |
| `make idle-power` | the idle power ratio over both levels' final netlists (outside CI) |
| `make -j3 signoff` | both levels to GDS, the whole sign-off of each (with `--record`) and every own check, the top's layout beside the partition's sign-off |
| `make release` | the release bars at both levels (`--release`), each into `build/release/LEVEL` |
| `make handoff-manifest` | the hand-off manifest of a clean tree, into `doc/handoff_manifest.txt` |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of one level |

`build/` is a link to a folder outside the checkout and holds everything built.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | testbenches, reference model, far-end lane model, register-file models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and layout scripts |
| `model/` | protocol models |
| `scripts/`, `tests/` | own checks and their test inputs |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface, review, integration notes, models |
| `runs/` | table of runs, records and pictures |
