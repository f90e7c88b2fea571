# Pachanga-PME

Pachanga-PME is the split-signature matching engine of an intrusion-prevention processor. It takes
reassembled TCP segment beats on a 128-bit valid/ready bus, looks every 4-byte piece of each stream up in
a piece table, joins the hits of one signature at a consistent stream offset, and passes each completed
match to the verifier as a 64-bit candidate. It is built in ASAP7 for 1.125 GHz as two levels: `pme_top`,
a spine with the ingress, dispatch, candidate queue, register port and the two-stage passing bus, and four
mirrored copies of the hardened partition `pme_lane`, each scanning four byte offsets a cycle with its own
four table macros and a two-way offset join.

<img src="doc/images/top_route.png" alt="Routed top level: four lanes around the spine" width="300">

*Routed top level (run T40), written by `make top-route-image` from the final database: the four lane
outlines under the top's M7 straps, and the spine's routing on M2 to M7 with the passing-bus fences at
both ends.*

## Targets and results

Every figure comes from one clean build of commit 374ce01 (runs L20 and T40, runs/r20_release_1_2.rst):
in a fresh clone with an empty HOME, the targets that `make signoff` runs were run as their own `make`
targets in its order (`host-record`, the lane to GDS and its views, the top to GDS, the sign-off runs of
both levels, `ir-spread`, `flat-timing`, `check-targets` and `scan-shift`), the lane's sign-off run beside
the top's build, and `make handoff HANDOFF_LANE_RUN=L20 HANDOFF_TOP_RUN=T40` wrote the hand-off folder.
The lane is the layout of releases 1.0 and 1.1 byte for byte (L15, L16, L18); the top is new, since its
upper clock nets now route on M6 and M7. Later commits change only documents.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, lane | 0.888 ns at SS, 5% OCV, 25 ps uncertainty | +8.0 ps setup at SS, extracted (sign-off slack, passed) | L20 | 374ce01 |
| Hold, lane | no violation at SS and FF | +8.5 ps worst at FF, extracted (sign-off slack, passed) | L20 | 374ce01 |
| Core clock, top | as above | +34.8 ps at SS (sign-off slack, passed), +9.5 ps flat | T40 | 374ce01 |
| Hold, top | no violation at SS and FF | +5.1 ps at FF (sign-off slack, passed), +5.1 ps flat | T40 | 374ce01 |
| Throughput | at least 144 Gb/s | 144.14 Gb/s | L20, T40 | 374ce01 |
| Candidate latency without contention | at most 21 cycles | 18 cycles over 19 timed beats (`+test=latency`) | L20, T40 | 374ce01 |
| Coverage | 90% of lines and branches | lane 99.7% and 99.4%, top 99.8% and 99.6% | L20, T40 | 374ce01 |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 95%, top 100% and 100% | L20, T40 | 374ce01 |
| Lane size | nearest 24,000 cells with 3 to 5 offsets | 19,404 after synthesis, 24,515 routed, 4 offsets | L20 | 374ce01 |
| Top size | 15,000 cells first planned | 9,877 after synthesis, 17,784 routed | T40 | 374ce01 |
| Engine size | about 111,000 cells and 25 memories | 87,493 after synthesis, 115,844 routed; 25 memories (4 x 6 in the lanes, 1 at the top) | L20, T40 | 374ce01 |
| Hold buffers | under 10% of cell area | lane 7.30%, top 8.33% (`make check-targets`) | L20, T40 | 374ce01 |
| SLVT share | at most 25% of cells | lane 16.20%, top 11.94%, routed | L20, T40 | 374ce01 |
| Lane utilization | 54% | 54.85% routed (9,983.5 of 18,202.1 um2) | L20 | 374ce01 |
| Plain channels | at most 12 um | 2.136 to 2.202 um, no cell in them | T40 | 374ce01 |
| Scan chains | at most 1,300 flops, no mixed clocks | lane 1,147 in each of 4; spine 1,277 to 1,279 and 85 | L20, T40 | 374ce01 |
| Scan shift | a pattern through every chain | 20 of 20 chains, 1,379 shift cycles (`make scan-shift`) | L20, T40 | 374ce01 |
| Skew and insertion | 100 ps and 600 ps over both levels | flat: 82.9 ps and 552.7 ps at SS, 61.2 ps and 338.5 ps at FF over 22,221 sinks (passed; within the plan's budgets of 580 ps insertion and 210 +/- 15 ps to the lane pins, which stand at 209.0 to 210.2 ps) | L20, T40 | 374ce01 |
| Lane latency and port budgets in every placement | latency within 5 ps of the lane alone; ports within their lane SDC budgets | latency +0.6 to +1.1 ps at SS and FF; every budget met in func and shift mode | L20, T40 | 374ce01 |
| Liberty views | arcs within 5 ps of flat timing, late and early | late and early views of both levels pass at SS and FF; top worst 4.65 ps (late, `pbuf_out[117]`, FF), lane within 0.39 ps | L20, T40 | 374ce01 |
| Slew | 320 ps signal, 60 ps clock | passed at both levels (electrical); top worst 315.2 ps at SS | L20, T40 | 374ce01 |
| DRC and LVS | no class of error beyond a stock block's | DRC deck, LVS and routing passed at both levels | L20, T40 | 374ce01 |
| Static IR drop | 1% lane, 2% top | lane 0.42% (passed); top: tool row (4.3869% with each lane lumped at one node), own check 1.038% on VDD and 0.893% on VSS (`make ir-spread`, passed) | L20, T40 | 374ce01 |
| Sign-off | SIGNOFF PASS flat and per partition | lane SIGNOFF PASS (27 checks); top SIGNOFF OPEN (27 passed, `ir` open on its `tool:` row) | L20, T40 | 374ce01 |

The setup and hold slacks of both levels and of flat timing are estimates, because they include paths to
and from the table, join and queue macros. The kit has one view of each macro (`fakeram_256x128` and
`fakeregfile_128x64`), characterised at 0.7 V and 25 C, and the flow times it at SS and FF with a cell
derate of 0.90 early and 1.10 late.

The build's host is an Intel Xeon processor at 2.00 GHz (family 6, model 85) with 15 cores, and
`make signoff` writes it with the tool versions to `build/host.txt`.

## Releases

Each release is the commit that carries its figures. The hand-off folder is not committed: `make signoff`
and then `make handoff` build it from that commit.

| Release | Commit | Runs | What it changed |
|---|---|---|---|
| 1.0 | d182945 | L15, T33 | First hand-off: frozen RTL of both levels, interface specification, constraints of each mode, flow from synthesis to GDS and views, sign-off configurations with the locked limits, testbench, model and documents. Its top came partly from stages of an earlier commit's build (runs/r17_release.rst). |
| 1.1 | 91d6ac3 | L18, T36 | A lane that repeats byte for byte (mirroring alone in a session of its own), fence members in name order at both levels so that the top repeats byte for byte too, the top's legalization in a session of its own, ECO rounds that size hold cells to their shortfall, keep them in their flop's fence and finish their slew repair, early Liberty views at SS and FF for both levels checked against flat timing, the top's sign-off on the lane's early view at FF, latency figures from the run that measures them, a fix stage that routes a pin without access point again and passes a clean round on unchanged, restated clock budgets (two of which its build exceeds) and top size. Built, signed off and handed off from one clean checkout (runs/r19_release_1_1_build.rst). Its first candidate, L16 and T34 of a3eb55b with a top finished at d3c6091, is recorded in runs/r18_release_1_1.rst. |
| 1.2 | 374ce01 | L20, T40 | The top's upper clock nets (root, trunk, lane hub and the spine tree's upper levels) route on M6 and M7, so that the trunk no longer falls on M5, and the lane pins' balance cells are SLVT; the top's clock tree now meets the plan's budgets. The lane is unchanged. Built, signed off and handed off from one clean checkout (runs/r20_release_1_2.rst). |

Release 1.2 is signed off as follows:

- `pme_lane` (L20): **SIGNOFF PASS**, 27 checks, the layout of L18 byte for byte. `signoff run --release` on L20 in the work folder,
  with `lock`, gave SIGNOFF PASS with 29 checks, `record` among them.
- `pme_top` (T40): **SIGNOFF OPEN**, 27 checks passed and only `ir` open, on its `tool:` row. Setup
  +34.8 ps at SS and hold +5.1 ps at FF (estimates, as noted under Targets and results), 226.92 mW.
- Own checks on L20 and T40: flat timing, check-targets, scan-shift, ir-spread and the Liberty check of
  the late and early views all pass, and `make handoff` wrote every view with each check a pass.

Release 1.1 (L18, T36) was signed off the same way, with the top's clock tree over two of the plan's
budgets (runs/r19_release_1_1_build.rst).

## Status

Closed: both levels are built from one clean checkout of 374ce01 to GDS, the lane signed off and the top
signed off but for `ir`, every own check passes, and the top's clock tree meets the plan's budgets and
the specification's limits. The RTL is frozen (doc/plan.rst, section 9) with one change after freeze: the
join orders the two records of a set by stamps of that set alone (doc/interface.rst, section 3.4). The
floorplans take the frozen outlines as fixed values: lane 104.004 x 177.390 um, die 238.248 x 361.260 um
(86,069.5 um2).

Open, each a row in `signoff/pending`:

- `pme_top:ir`, a `tool:` row. `signoff` 1.6d, tried again in T40's run and alone on T36's build, still
  puts each lane's whole current at one node and reads 4.3869% on VDD. `make ir-spread`, which spreads each
  lane's current along its straps, stands in and reads 1.038% on VDD and 0.893% on VSS on T40's power,
  under the 2% limit.

Surviving mutants: one of 20 control mutants at the lane (`pme_lane_lookup.sv`, the skid's load enable,
which is redundant, since the table output cannot change while the skid is valid); none at the top.

Weaknesses known from the runs:

- The top's clock tree sits at the middle of its lane-pin budget, but the net from the `clk` pin to the
  root buffer moves with its neighbours' routing: in T40 it held 16.5 fF after detailed routing and
  10.7 fF after the first ECO round, with the same wires, and the root buffer's input arrival moved by
  11.5 ps. Every core sink moves with it. The lane pins' balance puts one delay cell on every lane's
  branch (runs/r20_release_1_2.rst, section 2), whose delay is common to all four.
- The top's worst signal slew at SS is 315.2 ps against the 320 ps limit.
- Repeatability: release 1.1's two clean clones gave the same layouts byte for byte. Release 1.2's top was
  built in one clean clone; its tree, global routing and detailed routing stages were built again and
  came out byte for byte alike, but its ECO rounds were not. The lane of release 1.2 is that of release
  1.1 byte for byte.
- The lane repeats because `optimize_mirroring`, whose order follows the heap, runs alone in a session of
  its own. A step that is made to share that session again can bring the spread back.
- The top's sign-off reads the lane's late view at SS, so its hold on paths out of the lanes at SS is
  judged by flat timing only.
- The flow's own slack at the top's ports can differ from sign-off's by a few picoseconds, since a
  session with both corners takes another reference register for the port budgets
  (runs/r18_release_1_1.rst, section 4; 0.2 to 5.6 ps in T40's rounds). The ECO rounds repair to the
  flow's figure.
- The lane's output hold budgets, which the top's hold repair reads, are measured after
  `write_timing_model`, which may leave the output net's wire out (about 1.5 ps on `beat_credit` at FF).
- The Liberty views carry no derate, have no early view at TT, and the lane's views are exact only at the
  pin edges of this top. The top's worst arc in T40, the late clock to output of `pbuf_out[117]` at FF, is
  4.65 ps off flat timing, near the check's 5 ps tolerance.
- The own IR check reads 1.038% on VDD in T40 against 0.957% in T36 on nearly the same current; the cause
  was not traced.

## Tools

The machine's `signoff` command (version 1.6d) is the project's sign-off and is required. The flow needs
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`; `make ir-spread` also needs NumPy. No package outside the machine is installed.

## Test

`.ci/run` calls the test command:

    make ci

It runs the lock comparison, the model's unit checks, the function sign-off of both levels (bench,
coverage, mutants), the Icarus four-state run, the lane flow through placement, the floorplan and scan
check, the top synthesis and the early sign-off of both levels, and ends with a line `ci: N passed, N
failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the top on the routed lane's views,
writes the host and tool versions to `build/host.txt`, runs `signoff run --record` at each level and the
project's own checks: `make check-targets` (hold-buffer and SLVT share, lane utilization, top channel
widths), `make flat-timing` (both levels flat in OpenSTA at SS and FF with extracted parasitics: skew,
insertion, lane latency and port budgets in every placement), `make scan-shift` (a pattern through all 20
chains of the final netlists in Icarus) and `make ir-spread` (the top's static drop with each lane's
current along its straps, from the top sign-off run's power). It takes hours and runs outside CI.
`make handoff HANDOFF_LANE_RUN=NAME HANDOFF_TOP_RUN=NAME` then collects both levels' views (GDS, LEF, late
Liberty at SS, TT and FF, early Liberty at SS and FF, netlists, SPEF, SDC by mode, flat-timing, budget and
Liberty-check reports) into `build/handoff/` with a manifest that names the runs. For release 1.2
(runs/r20_release_1_2.rst) the targets of `make signoff` ran in a clean checkout as their own `make`
targets, in its order, the lane's sign-off run beside the top's build, and
`make handoff HANDOFF_LANE_RUN=L20 HANDOFF_TOP_RUN=T40` ran once the lane's sign-off run and flat timing
had ended, beside the top's sign-off run, which it does not read.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Plan, interface specification, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file (`common/`, `lane/`, `spine/`, `pme_top.sv`) |
| `sim/models/` | Overwrite simulation models of both macros and a clock-gate model |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | Cases written by `model/gen_cases.py` |
| `tb/` | Self-checking top-level testbench and the four-state check |
| `constraints/` | SDC of both levels by mode, and the flow's variants |
| `flow/` | Yosys and OpenROAD stage scripts (`common/`, `lane/`, `top/`) |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |

Main targets: `make lane-place`, `make lane-cts`, `make lane-grt`, `make lane-route`, `make lane-final`,
`make lane-gds`, `make lane-handoff`, `make top-place`, `make top-cts`, `make top-grt`, `make top-final`,
`make signoff`, `make sim`, `make xcheck`, `make cases`, `make check-floorplan`. The hand-off views of a
level are its `6_final.gds`, `6_final.v`, `6_final.spef` and `6_final.sdc`, and for the lane also
`pme_lane.lef`, `pme_lane_{ss,tt,ff}.lib` and `pme_lane_{ss,ff}_early.lib`, all in `build/LEVEL/`.
