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

The RTL was frozen at commit `7210e4f`; two steps changed it since, for reasons
from sign-off and bench runs (commits `b46374a` and `8b85bb2`, `doc/plan.rst`,
"RTL freeze"). Both levels are signed off at this commit: the partition's whole
run S17 on P8 and the top's whole run S18 on T11 each gave SIGNOFF PASS. Only
SIGNOFF PASS from the sign-off command counts as signed off. The targets table
gives the figures of these runs and layouts, which come from commit `8b85bb2`
and the bench commits after it (`3d2853a`, `78b3983`).

## Since release 1.0

After the release, every surviving mutant of S15 and S16 was answered
(`runs/h_after_release.rst`). The partition's bench now catches 25 in its
`lane_reset` run, and the top's `errors` run catches control mutant 93, with a
far-end model that puts idle blocks inside frames. Working through the root
clock gate found an RTL fault: a frame cut by a loss of lock soon after the link
returned to an idle port was not counted. The reframer now keeps the gate open
while the link changes (`8b85bb2`), and the partition's `sleep` run checks it.
Both layouts were built again (P8, T11) and both levels signed off again (S17,
S18). The release bars and a clean-clone `make signoff` have not been run at
this commit; `VERSION` and `doc/handoff_manifest.txt` still describe release 1.0.
Continuous integration (`bash .ci/run` in a fresh clone with an empty home
folder) passed 22 of 22 steps at `7b89138` in 1,599 s and built both layouts
again with the flow figures of P8 and T11. The commits after it record that,
change documents, and make the global-route summary (`make congestion`, not a
CI step) read the DEF with the floorplan check's parser, with the same output.

## Release 1.0

Release 1.0 is commit `a3154e0`, with its records up to `1c438c1`. At that commit `make -j3 signoff`
ran in a fresh clone with `build/` empty and built the layouts P7 and T10 again
with the same flow figures; its partition run S12 and top run S14 gave SIGNOFF PASS
with every figure of S9 and S10, its own checks gave every figure of the release's
targets table, and the command ended with status 0 after 15,279 s. The
commits from `a3154e0` to `1c438c1` change run records, documents, the formal
proofs of `make formal-reframer` and `make formal-crc`, and when make runs
synthesis and the views again (on their inputs' content instead of their dates,
`5f8d08b` and `51757f6`); none changes a layout's or a sign-off check's inputs, and CI at
`51757f6` built both layouts again with the flow figures of P7 and T10. On layouts
built again at `fd2f0a6`, with the same flow figures, the partition's whole
run S15 and the top's release run S16 gave SIGNOFF PASS with every recorded
figure held, and kept S16's report. Each figure
names its run (`runs/runs.rst`, the records in `runs/`, and
`runs/g_release.rst` for the release). `VERSION` holds 1.0,
`doc/release_notes.rst` gives the contents, how to rebuild, the known
weaknesses and the open items, and `doc/handoff_manifest.txt` lists every
hand-off view that `make handoff` built from P7 and T10, with its size, SHA-256
sum and the commit it was built at.

Signed off at the release:

- `lsw_port`: S9, SIGNOFF PASS, 28 checks, repeated from a clean clone by S12
  (28 checks, the lock check included) and on a layout built again by S15
  (29 checks, its record check holding 24 of 24 figures).
- `loden_lsw`: S10, SIGNOFF PASS, 29 checks, the levels check reading S9,
  repeated from a clean clone by S14 (29 checks, the levels check reading S12).
- Release bars: S11 (`loden_lsw`, 30 checks, on T10) and S13 (`lsw_port`, 29
  checks, on the layout of S12), each SIGNOFF PASS with every recorded figure
  held; S16 repeated the top's (30 checks, the levels check reading S15, the
  partition's whole run on the same rebuilt layout).

Open at this commit:

- The release bars and a clean-clone `make signoff` on P8 and T11, which have
  not been run (the release's ran on P7 and T10).
- Survivors of the mutant draws in S17 and S18, each answered in
  `runs/h_after_release.rst`: partition 14, 18, 26 and the controls 94 and
  111; top 4, 13, 15, 22 and the controls 100, 105 and 107. 26 and 111 are
  proved equivalent by `make formal-reframer`, and 107 by `make formal-crc`;
  the others are not proved. The other known weaknesses are in the release
  notes.
- Global route overflows at both levels against the capacity less the 25% that
  the platform's settings hold back for detailed routing: 1,374 tracks in the
  partition's main route and 1,150 into detailed routing, 414 and 1,399 at the
  top (`make congestion` on P8 and T11). Every overflowing gcell edge still has
  free tracks, and detailed routing ends with 0 violations
  (`runs/d_routability.rst`).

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
| continuous integration from a fresh clone, empty HOME | pass | 22 of 22 steps, 1,599 s, flow figures of P8 and T11 | `bash .ci/run` at `7b89138` (earlier at `a3154e0` to `1e27989`) |
| release bars | SIGNOFF PASS | partition 29 checks, top 30 checks, at release 1.0 on P7 and T10; not run on P8 and T11 | S13; S11, repeated by S16 |

## Using the repository

The tools are the machine's synthesis, layout, simulation and equivalence tools,
named only in `tools/` (see `tools/README.rst`), the OpenROAD flow scripts at
`$FLOW_HOME`, Verilator, and the sign-off command `signoff`, which is the
project's sign-off. The protocol models need the `rumur` package.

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
| `make handoff` | every hand-off view of both levels into `build/handoff/`, with a manifest |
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
