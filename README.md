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
P11 and T14 are the released databases with scripted edits, made by `make eco-layout` with the
scripts of commit `05e23d8`. Every flop of P11 and T14 is on a scan chain but the two stages of
each reset synchronizer. The earlier rounds' layouts are superseded and are made again by
`make eco-layout` at the commits of their scripts: P9 at `90b184e`, T12 at `08e794f`, P10 and
T13 at `5621b06`. Both levels are signed off under the run names `lsw_port-eco` and
`loden_lsw-eco`: S27 on P11, SIGNOFF PASS (29 checks), and S28 on T14, SIGNOFF PASS (30 checks,
its levels check reading S27).
`signoff/pending` is empty. Only SIGNOFF PASS from the sign-off command counts as signed off.
The ECO's figures in the targets table come from S27, S28, P11 and T14 and from the commands
named there, run at `05e23d8` to `b19e28d` on those layouts; figures of P8 and T11 are marked so.

`make signoff`, `make release`, `make handoff` and CI still build and judge the released RTL
and layouts (P8, T11). `make eco-handoff` writes the hand-off views of P11 and T14 into
`build/eco-handoff`, whose manifest is `doc/handoff_manifest_eco.txt`. Continuous integration passed 22 of 22 steps from a fresh clone with an empty home folder at `5da9011` in about 2,066 s; the commits after it change only this README, `doc/` and `runs/`, which no CI step reads.

Open (details and the known weaknesses in `doc/release_notes.rst`):

- By the top's own bench alone, without the ECO's extra runs, S28's mutants figure is 83.3%
  (the sign-off command counts only that at a release); no release run of the ECO was made.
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
| partition setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +36.0 ps, +11.0 ps (register-file paths estimated: typical model, 10% derate) | S27 on P11 |
| top setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +21.2 ps, +10.1 ps (register-file paths estimated: typical model, 10% derate) | S28 on T14 |
| setup and hold in the flow, SS and FF | >= 0 | partition +28.06 ps, +11.72 ps; top +16.69 ps, +9.45 ps (register-file paths estimated) | P11, T14 (`make flow-gate-LEVEL` on each final database) |
| flat timing with parasitics over both levels, func and shift, SS and FF | met | setup +16.69 ps (func/SS), hold +9.45 ps (FF); across partition pins at least +23.77 ps and +44.01 ps (register-file paths estimated). P8 and T11: setup +16.72 ps | `make eco-flat-timing` (`bf0f928`); `make flat-timing` on P8 and T11 |
| core clock insertion delay over both levels | <= 650 ps | 565.7 to 613.9 ps at SS (mean 577.1) on P11 and T14, the same on P8 and T11 | `make eco-flat-timing`, `make flat-timing` |
| core clock skew over both levels | <= 120 ps | 48.2 ps at SS, 43.4 ps at FF over 104,386 registers on P11 and T14 (P8 and T11: 48.2, 43.5 over 104,376) | `make eco-flat-timing`, `make flat-timing` |
| router violations and drc | 0 | 0 at both levels | P11, T14, S27, S28 |
| static IR drop, partition | <= 0.5% | 0.41% on VDD, 0.39% on VSS | S27 |
| static IR drop, top, fed at its bumps | <= 2.5% | 2.17% on VDD, 2.01% on VSS | S28 |
| clock pin slew at TT | <= 60 ps | partition 28.1 ps, top 35.6 ps | S27, S28 |
| idle standard-cell power | <= 18% of full load | 15.83% on P11 and T14 (partition alone 16.46%); 15.82% on P8 and T11 | `make eco-idle-power` (`bf0f928`); `make idle-power` on P8 and T11 |
| payload per port, workload | >= 190 Gb/s | partition 197.84 Gb/s, top 197.53 Gb/s | S27, S28 |
| ingress SRAM read to egress write | <= 8 cycles | 6 | `make latency-sim` (released RTL) |
| NFC pause decoded to masked pop | <= 5 cycles | 4 | `make latency-sim` (released RTL) |
| credit check and grant | one cycle | 1 | `make latency-sim` (released RTL) |
| core flops behind clock gates | >= 95% | 99.27% | `make gated-share` (released RTL) |
| SLVT share of cells | <= 28% | 0% at both levels | `make vt-share` (released RTL); the ECO adds no SLVT cell |
| partition outline | <= 22,100 um2 at 62% starting utilization | 120.96 x 181.44 um (21,947 um2), 63.2% starting utilization at P8 | S27 (goal), `make check-floorplan` |
| die | <= 280,000 um2 | 349.92 x 793.8 um (277,766 um2) | S28 (goal) |
| channels between partitions | <= 12 um | 9.98 um | `make check-floorplan` on T11 |
| scan chains shift end to end | every chain, in order, every flop but the reset synchronizer stages | partition 5 of 5, top 17 of 17, each top chain with its four partition chains in order; 4 flops without scan at each level, all listed as reset synchronizer stages; on P11 and T14 and on P8 and T11 | `make eco-scan-shift` (`bf0f928`), `make scan-shift` on P8 and T11 |
| coverage of lines and branches | >= 90% | partition 99.2%, 97.8%; top 99.3%, 98.4% (99.1% and 98.2% by the top's own bench alone) | S27, S28 |
| mutants caught, all and control | 85%, 70% | partition 27 of 30, 18 of 20; top 26 of 30 (86.7%; 83.3% by the top's own bench alone), 17 of 20 | S27, S28 |
| gate-level runs from random and all-ones starts | every run | 24 of 24 at the partition, 24 of 24 at the top | S27, S28 |
| equivalence of RTL, synthesized and final netlists | proved | both levels | S27 and S28 (equiv and rtl checks); `make eco-eqcheck-LEVEL` on P11 and T14 (`bf0f928`), `make eqcheck-LEVEL` on P8 and T11 |
| ECO edits against the mended RTL's synthesis | every register, macro input and output equal | partition 52 endpoints differing before, 0 after; top 30 and 0; over 16 x 64 random states (a comparison, not a proof) | `make eco-layout` (`scripts/eco_patch.py`) |
| timing paths from a reset pin to an output port | none | 0 (T11 had 2, from `hresetn`) | `make eco-reset-paths` on T14 |
| timing audit of the top (clocks, constrained, exceptions, sdc) | pass | pass at patience 9, ended 5,004 s into the run | S28 |
| continuous integration from a fresh clone, empty HOME | pass | 22 of 22 steps, about 2,066 s, flow figures of P8 and T11 | `bash .ci/run` at `5da9011` (earlier at `3e2a69d`, `1cb37a6`) |
| release bars of release 1.1 | SIGNOFF PASS | partition 29 checks, top 30 checks, every recorded figure held, on P8 and T11 | S19, S20 |
| hand-off SDCs read with only the hand-off views | same figures as the project's constraints | 8 of 8 sessions at SS and FF, path for path, on P11 and T14 and on P8 and T11 | `make eco-handoff-timing` (`b19e28d` with S27 and S28), `make handoff-timing` |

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
| `make scan-chains` | every chain of both levels traced in the final netlists against the chain plans in `tests/scan`, which also list the only flops allowed without scan |
| `make pin-table`, `make pin-check` | the partition's pin table in the integration notes, and the pins of the mirrored pairs and lane ports held level at the top |
| `make unit-cells` | each level's synthesized cells by unit, into the plan |
| `make pictures` | placement by unit, global-route congestion and signal routing of each level, into `runs/` |
| `make congestion` | each level's global-route overflow after every route of the route stage, where it lies, and the cell density there |
| `make formal-fifo` | the row FIFOs' reset ordering, proved with each synchronizer resolving in two or three edges |
| `make formal-reframer` | the partition's surviving mutants 26 and 111 proved equivalent at the reframer's outputs, each with a control that must fail |
| `make formal-crc` | the top's control survivor 107 proved equivalent at the transmit CRC unit's outputs, with a control that must fail |
| `make -j4 eco-run` | every patch of `eco/` applied to a copy of `rtl/` and `tb/`, both benches and the top at 128 bits built, and every ECO run for seeds 1 to 4 (`ECO_RTL=released` for the bench patches alone) |
| `make eco-signoff-src` | the copy that the ECO's sign-off reads: the RTL patches and the bench patches but the two internal probes |
| `make eco-layout` | the ECO on the released layouts: synthesis of the mended RTL, the edits found and compared by `scripts/eco_patch.py`, the layout round, final views (outside CI) |
| `make eco-reset-paths` | no timing path from a reset pin to an output port of the ECO's top |
| `make eco-signoff` | the whole sign-off of each level after the ECO (`signoff/LEVEL_eco.toml`, with `--record`), into `build/eco-signoff/LEVEL` |
| `make eco-handoff`, `make eco-handoff-timing`, `make eco-handoff-manifest` | the hand-off rules on P11 and T14, into `build/eco-handoff`, set against the ECO's sign-off runs; the manifest of a clean tree into `doc/handoff_manifest_eco.txt` |
| `make eco-flat-timing` | flat timing over P11 and T14, into `build/eco-flat` |
| `make eco-scan-shift` | every scan chain of P11 and T14 flushed in their final netlists, into `build/eco-scan` (outside CI) |
| `make eco-idle-power` | the idle power ratio over P11's and T14's final netlists (outside CI) |
| `make eco-eqcheck-LEVEL` | the ECO's copy of the RTL proved equal to its synthesis and to the level's final netlist after the ECO, into `build/eco-eqcheck` (outside CI) |
| `make eco-pictures` | each level's final layout after the ECO with the added cells marked, into `runs/eco_LEVEL.png` |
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
