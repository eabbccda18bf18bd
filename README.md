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

This is release 1.1 (`VERSION`): commit `a1aee68`, with its hand-off manifest in `632cc39` and its run records in the commits after it. Continuous integration passed 22 of 22 steps from a fresh clone with an empty home folder at `93eb1d4` in 1,519 s (and at `43589ff` before the review commit); only this sentence changed after it. Both levels are signed off on the layouts P8
and T11, built from the RTL of commit `8b85bb2` and the benches of `3d2853a`
and `78b3983`: the partition's whole run S17 and the top's S18 each gave
SIGNOFF PASS, and the release bars S19 and S20 repeated them with every
recorded figure held. Only SIGNOFF PASS from the sign-off command counts as
signed off. The targets table gives the figures of these runs and layouts. The
RTL and the testbenches are frozen; a change of function is made as an ECO
patch on the released layout. The hand-off views, with plain SDC files that
need no other file, are built by `make handoff` and listed in
`doc/handoff_manifest.txt`.

Open at this release (details and the known weaknesses in
`doc/release_notes.rst`):

- Global route overflows at both levels into the 25% of capacity held back for
  detailed routing (P8 1,150 tracks, T11 1,399), which detailed routing clears
  with 0 violations (`runs/d_routability.rst`).
- Mutants that the benches do not catch and that no proof answers: partition
  14, 18 and control 94; top 4, 13, 15, 22 and controls 100 and 105
  (`runs/h_after_release.rst`).
- The clean-clone `make -j3 signoff` of the release commit has not been run
  (at `7ff1b22` it ended with status 0 in 7,454 s with every figure; the
  release adds the hand-off SDC writer, the flat report's register skew, the
  ECO bench patches and documents, and changes no layout input). The hand-off SDCs' shift
  figures and the top's output setup at FF are not reconciled with sign-off's
  (`runs/j_release_1_1.rst`).

The two receive weaknesses that came from reading the RTL were given directed
runs (`make -j4 eco-run`, `runs/i_receive_probes.rst`); neither fails on the
released RTL, so no ECO was made.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +40.5 ps, +15.7 ps | S17 |
| top setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +21.2 ps, +10.1 ps | S18 |
| setup and hold in the flow, SS and FF | >= 0 | partition +34.39 ps, +15.93 ps; top +16.72 ps, +9.45 ps | P8, T11 (`make flow-gate`) |
| flat timing with parasitics over both levels, func and shift, SS and FF | met | setup +16.72 ps, hold +9.45 ps; across partition pins at least +23.83 ps and +44.00 ps | `make flat-timing` on P8 and T11 |
| core clock insertion delay over both levels | <= 650 ps | 565.7 to 613.9 ps at SS (mean 577.0) | `make flat-timing` on P8 and T11 |
| core clock skew over both levels | <= 120 ps | 48.2 ps at SS, 43.5 ps at FF over 104,376 registers | `make flat-timing` on P8 and T11 |
| router violations and drc | 0 | 0 at both levels | P8, T11, S17, S18 |
| static IR drop, partition | <= 0.5% | 0.41% on VDD, 0.39% on VSS | S17 |
| static IR drop, top, fed at its bumps | <= 2.5% | 2.17% on VDD, 2.01% on VSS | S18 |
| clock pin slew at TT | <= 60 ps | partition 28.1 ps, top 35.6 ps | S17, S18 |
| idle standard-cell power | <= 18% of full load | 15.82% (partition alone 16.45%) | `make idle-power` on P8 and T11 |
| payload per port, workload | >= 190 Gb/s | partition 197.84 Gb/s, top 197.53 Gb/s | S17, S18 |
| ingress SRAM read to egress write | <= 8 cycles | 6 | `make latency-sim` |
| NFC pause decoded to masked pop | <= 5 cycles | 4 | `make latency-sim` |
| credit check and grant | one cycle | 1 | `make latency-sim` |
| core flops behind clock gates | >= 95% | 99.27% | `make gated-share` |
| SLVT share of cells | <= 28% | 0% at both levels | `make vt-share` |
| partition outline | <= 22,100 um2 at 62% starting utilization | 120.96 x 181.44 um (21,947 um2), 63.2% starting utilization at P8 | S17 (goal), `make check-floorplan` |
| die | <= 280,000 um2 | 349.92 x 793.8 um (277,766 um2) | S18 (goal) |
| channels between partitions | <= 12 um | 9.98 um | `make check-floorplan` on T11 |
| scan chains shift end to end | every chain, in order | partition 5 of 5, top 17 of 17, each top chain with its four partition chains in order | `make scan-shift` on P8 and T11 |
| coverage of lines and branches | >= 90% | partition 99.2%, 97.8%; top 99.1%, 98.2% | S17, S18 |
| mutants caught, all and control | 85%, 70% | partition 27 of 30, 18 of 20; top 26 of 30, 17 of 20 | S17, S18 |
| gate-level runs from random and all-ones starts | every run | 24 of 24 at each level | S17, S18 |
| equivalence of RTL, synthesized and final netlists | proved | both levels | `make eqcheck-LEVEL` on P8 and T11 |
| timing audit of the top (clocks, constrained, exceptions, sdc) | pass | pass at patience 9, ended 5,398 s into the run | S18 (`runs/b_top_audit.rst`) |
| continuous integration from a fresh clone, empty HOME | pass | 22 of 22 steps, 1,519 s, flow figures of P8 and T11 | `bash .ci/run` at `93eb1d4` (earlier at `43589ff`, `7b89138`) |
| release bars | SIGNOFF PASS | partition 29 checks, every recorded figure held; top 30 checks, every recorded figure held, on P8 and T11 | S19, S20 |
| hand-off SDCs read with only the hand-off views | same figures as the project's constraints | 8 of 8 sessions at SS and FF, path for path | `make handoff-timing` on P8 and T11 |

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
| `make -j4 eco-run` | the bench patches of `eco/` and any RTL patches in `ECO_RTL_PATCHES` applied to a copy of `rtl/` and `tb/`, and the partition bench's `link_return` and `xoff_reset` runs for seeds 1 to 4 (`runs/i_receive_probes.rst`) |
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
