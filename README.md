# LODEN-LSW

LODEN-LSW is the eight-port lane-bonding packet switch of an FPGA cluster
interconnect chip, in ASAP7 at 1.35 GHz. Eight boards attach over bonded Aurora
64B/66B channels of one to eight lanes at 25.78125 Gb/s, and every frame is
switched whole from its input port to one output port by a fixed route table,
through plain FIFOs, so frames between one input and one output keep their
order. The block is built as eight hardened port partitions (`lsw_port`) in four
mirrored pairs around a spine, under the top `loden_lsw`, with 64 register-file
macros.

![Top routed, run T8](runs/loden_lsw_route.png)

The RTL is frozen (commit `7210e4f`, `doc/plan.rst`, "RTL freeze"). The
partition is signed off: its whole run S4 gave SIGNOFF PASS. The top is
not: its whole run S5 gave SIGNOFF FAIL, with the items below open. Only SIGNOFF PASS from the sign-off command counts as signed off.
The figures below come from the layouts that the scripts of commit `b022053`
build (partition P5, top T8); later commits changed no flow script or
constraint. Each figure names its run (`runs/runs.rst`, `runs/signoff.csv`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +31.2 ps, +17.3 ps | S4 |
| top setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +13.0 ps, +10.4 ps (the partitions by their views) | S5 |
| setup and hold in the flow, SS and FF | >= 0 | partition +22.38 ps, +14.26 ps; top +14.74 ps, +9.53 ps | P5, T8 (`make flow-gate`) |
| flat timing with parasitics over both levels, func and shift, SS and FF | met | setup +14.74 ps, hold +10.55 ps | `make flat-timing` on P5 and T8 |
| core clock insertion delay over both levels | <= 650 ps | 555 to 595 ps at SS (mean 573) | `make flat-timing` on P5 and T8 |
| core clock skew over both levels | <= 120 ps | 39.6 ps at SS, 40.4 ps at FF over 104,352 registers | `make flat-timing` on P5 and T8 |
| router violations | 0 | 0 at both levels | P5, T8 |
| static IR drop, partition | <= 0.5% | 0.41% on VDD, 0.39% on VSS | S4 |
| static IR drop, top, fed at its bumps | <= 2.5% | 1.57% on VDD, 1.49% on VSS (own check, see below) | `make top-ir` on T8 |
| clock pin slew at TT | <= 60 ps | 31.9 ps (partition) | S4 |
| idle standard-cell power | <= 18% of full load | 16.30% (partition alone 17.15%) | `make idle-power` on P5 and T8 |
| payload per port, workload | >= 190 Gb/s | 197.53 Gb/s (top, lowest port), 197.84 Gb/s (partition) | bench check in S4 and S5 |
| ingress SRAM read to egress write | <= 8 cycles | 6 | `make latency-sim` |
| NFC pause decoded to masked pop | <= 5 cycles | 4 | `make latency-sim` |
| credit check and grant | one cycle | 1 | `make latency-sim` |
| core flops behind clock gates | >= 95% | 99.28% | `make gated-share` |
| SLVT share of cells | <= 28% | 0% at both levels | `make vt-share`, and on the final netlists |
| partition starting utilization | 62% | 62.3% | `make check-floorplan` on P5 |
| channels between partitions | <= 12 um | 9.98 um | `make check-floorplan` on T8 |
| scan chains shift end to end | every chain | partition 5 of 5, top 17 of 17 at their stitched lengths | `make scan-shift` on P5 and T8 |
| coverage of lines and branches | >= 90% | partition 99.2%, 97.8%; top 98.6%, 97.6% | S4, S5 |
| mutants caught, all and control | 85%, 70% | partition 26 of 30, 17 of 20; top 26 of 30, 16 of 20 | S4, S5 |
| equivalence of RTL, synthesized and final netlists | proved | both levels | `make eqcheck-LEVEL` |

The partition outline is 120.96 x 181.44 um (21,947 um2) and the die 349.92 x
793.8 um (277,767 um2), both sized for 62% starting utilization.

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table with a bench run for every case (`doc/design_review.rst`), the
protocol models (`make model`), the RTL at `WORD_BITS` = 256 (frozen), both
benches, both levels to GDS and hand-off views, the partition's whole sign-off
(SIGNOFF PASS), flat timing, the clock tree limits over both levels, the IR
drop of both levels (the top's by our own check), the idle power ratio, scan shift at both levels, and
equivalence from the RTL to the final netlists.

Open:

- The top's gate-level runs in the sign-off command (0 of 24, row
  `loden_lsw:gatesim:*`). From random power-up states the lanes lock about
  2,700 ns later, and three runs overrun the bench's 6,000 ns watchdog; from
  random and all-ones starts an RTL assertion in `lsw_ingress` fires at time 0,
  before reset has acted. From a zero start the command's own build passes, and
  `tools/gate_bench.sh` passes all twelve runs on both netlists. The fixes (the
  watchdogs, and the assertion held until reset) change the bench and the
  frozen RTL, and are not made yet.
- The sign-off command refuses the top's power and IR drop analysis: the locked
  `[power]` table names the register files, which lie inside the partitions,
  and the command stops on them at the top. The rows `loden_lsw:power:run` and
  `loden_lsw:ir:run` in `signoff/pending` keep them open ("tool:"), and
  `make top-ir` (the layout tool's drop analysis, fed at the bumps) and
  `make idle-power` (power of both levels' final netlists) stand in.
- The top's timing audit did not finish within the command's time-out (60
  minutes), so its clocks, constrained, exceptions and sdc checks are not
  judged (rows in `signoff/pending`). Its slack, electrical and crossings
  checks passed.
- The locked planned sizes are twice the statement of work's estimates
  (`limits/lsw_port/cells`, `limits/loden_lsw/cells` in `signoff/pending`).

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
| `make eqcheck-LEVEL` | equivalence of the RTL and the level's synthesized netlist, and of that and the final netlist |
| `make idle-power`, `make top-ir` | the idle power ratio, and the top's IR drop at its bumps (outside CI) |
| `make signoff` | both levels to GDS, the whole sign-off of each (with `--record`) and every own check |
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
