# LODEN-LSW

LODEN-LSW is the eight-port lane-bonding packet switch of an FPGA cluster
interconnect chip, in ASAP7 at 1.35 GHz. Eight boards attach over bonded Aurora
64B/66B channels of one to eight lanes at 25.78125 Gb/s, and every frame is
switched whole from its input port to one output port by a fixed route table,
through plain FIFOs, so frames between one input and one output keep their
order. The block is built as eight hardened port partitions (`lsw_port`) in four
mirrored pairs around a spine, under the top `loden_lsw`, with 64 register-file
macros.

![Top placement by unit, run T10](runs/loden_lsw_place.png)

The RTL was frozen at commit `7210e4f`; one step changed it since, for reasons
from sign-off and the new reset runs (commit `b46374a`, `doc/plan.rst`, "RTL
freeze"). The layouts that the scripts of commit `b46374a` and the constraint
commits after it build are P7 (partition) and T10 (top). The partition's whole
sign-off on P7, S8, gave SIGNOFF PASS; the top's whole sign-off on T10 has not
been run yet, so the top is not signed off. Only SIGNOFF PASS from the sign-off command counts as
signed off. Each figure names its run (`runs/runs.rst`, `runs/signoff.csv`, the
records in `runs/`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | +34.6 ps, +15.7 ps | S8 |
| top setup and hold in sign-off, every mode and corner | >= 0 at 1.35 GHz | not run on T10 (S5 on T8: +13.0 ps, +10.4 ps) | S5 |
| setup and hold in the flow, SS and FF | >= 0 | partition +26.47 ps, +16.22 ps; top +24.56 ps, +9.65 ps | P7, T10 (`make flow-gate`) |
| flat timing with parasitics over both levels, func and shift, SS and FF | met | setup +24.56 ps, hold +9.65 ps | `make flat-timing` on P7 and T10 |
| core clock insertion delay over both levels | <= 650 ps | 556.7 to 591.4 ps at SS (mean 573.1) | `make flat-timing` on P7 and T10 |
| core clock skew over both levels | <= 120 ps | 34.7 ps at SS, 32.3 ps at FF over 104,376 registers | `make flat-timing` on P7 and T10 |
| router violations | 0 | 0 at both levels | P7, T10 |
| static IR drop, partition | <= 0.5% | 0.41% on VDD, 0.39% on VSS | S8 |
| static IR drop, top, fed at its bumps | <= 2.5% | 2.14% on VDD, 1.98% on VSS on T8's netlist with the T10 grid; T10 itself not yet | `--only ir` trial (`runs/e_top_ir.rst`) |
| clock pin slew at TT | <= 60 ps | 35.5 ps (partition) | S8 |
| idle standard-cell power | <= 18% of full load | 15.98% (partition alone 16.64%) | `make idle-power` on P7 and T10 |
| payload per port, workload | >= 190 Gb/s | 197.84 Gb/s (partition); top 197.53 Gb/s in S5 | S8, S5 |
| ingress SRAM read to egress write | <= 8 cycles | 6 | `make latency-sim` |
| NFC pause decoded to masked pop | <= 5 cycles | 4 | `make latency-sim` |
| credit check and grant | one cycle | 1 | `make latency-sim` |
| core flops behind clock gates | >= 95% | 99.27% | `make gated-share`, and on the final netlists |
| SLVT share of cells | <= 28% | 0% at both levels | `make vt-share`, and on the final netlists |
| partition outline | <= 22,100 um2 at 62% starting utilization | 120.96 x 181.44 um (21,947 um2), 62.3% | `make check-floorplan` on P7 |
| die | <= 280,000 um2 | 349.92 x 793.8 um (277,767 um2) | T10 |
| channels between partitions | <= 12 um | 9.98 um | `make check-floorplan` on T10 |
| scan chains shift end to end | every chain, in order | partition 5 of 5, top 17 of 17, each top chain with its four partition chains in order | `make scan-shift` on P7 and T10 |
| coverage of lines and branches | >= 90% | partition 99.2%, 97.8% (top 98.6%, 97.6% in S5) | S8 |
| mutants caught, all and control | 85%, 70% | partition 26 of 30, 18 of 20 (top 26 of 30, 16 of 20 in S5) | S8 |
| equivalence of RTL, synthesized and final netlists | proved | both levels | `make eqcheck-LEVEL` on P7 and T10 |
| top gate-level runs from random and all-ones starts | every run | 24 of 24 on T9's netlists with the RTL step | `--only gatesim` (`runs/a_top_gatesim.rst`) |

## Status

Closed: the specification (`doc/interface.rst`, now with the bring-up bound and
the transmit loss of a lane reset), the plan with measured sizes and a cell
table by unit (`doc/plan.rst`), the review table (`doc/design_review.rst`), the
protocol models (`make model`), the RTL at `WORD_BITS` = 256, both benches with
link-up waits and reset-alone runs, both levels to GDS and hand-off views,
flat timing from its own SDC, the clock tree limits over both levels, the idle
power ratio, scan shift with the chain order checked, the pin table and its
alignment check, equivalence from the RTL to the final netlists, the top's
gate-level runs from arbitrary starts, and the top's IR drop in the sign-off
command (on a trial of the final grid).

Open:

- The top's whole sign-off on T10 (next whole run). Its timing audit (clocks,
  constrained, exceptions, sdc) has not finished in any run so far: it ran past
  60 minutes at patience 3 twice (`runs/b_top_audit.rst`); patience is now 9.
  Rows in `signoff/pending`.
- The partition's global route still overflows (1,722 tracks on P7, 2,898 on
  P5); detailed routing clears it (`runs/d_routability.rst`). The top's global
  route overflows by 429 tracks on T10 at the spine's crossbar.
- Release 1.0 (`signoff run ... --release` at both levels, the hand-off
  manifest of the release build, release notes) waits for the top's PASS.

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
| `make formal-fifo` | the row FIFOs' reset ordering, proved with each synchronizer resolving in two or three edges |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, with a manifest |
| `make eqcheck-LEVEL` | equivalence of the RTL and the level's synthesized netlist, and of that and the final netlist |
| `make idle-power` | the idle power ratio over both levels' final netlists (outside CI) |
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
