# Pachanga-PME

Pachanga-PME is the split-signature matching engine of an intrusion-prevention processor. It takes
reassembled TCP segment beats on a 128-bit valid/ready bus, looks every 4-byte piece of each stream up in
a piece table, joins the hits of one signature at a consistent stream offset, and passes each completed
match to the verifier as a 64-bit candidate. It is built in ASAP7 for 1.125 GHz as two levels: `pme_top`,
a spine with the ingress, dispatch, candidate queue, register port and the two-stage passing bus, and four
mirrored copies of the hardened partition `pme_lane`, each scanning four byte offsets a cycle with its own
four table macros and a two-way offset join.

<img src="doc/images/top_route.png" alt="Routed top level: four lanes around the spine" width="300">

*Routed top level (run T42), written by `make top-route-image` from the final database: the four lane
outlines under the top's M7 straps, and the spine's routing on M2 to M7 with the passing-bus fences at
both ends.*

## Targets and results

Every figure comes from one clean build of commit c502566 on the current host (runs L21 and T42, run
record "L21, T41 and T42"): in a fresh clone with an empty HOME, the targets that `make signoff` runs were
run as their own `make` targets in its order (`host-record`, the lane to GDS and its views, the top to
GDS, the sign-off runs of both levels, `ir-spread`, `flat-timing`, `check-targets` and `scan-shift`), and
`make handoff HANDOFF_LANE_RUN=L21 HANDOFF_TOP_RUN=T42` wrote the hand-off folder at commit e9f7e54, which
adds only the standalone hand-off SDCs to c502566's flow. The build's inputs are those of release 1.2,
since c502566 changes only documents against 374ce01, and every sign-off figure of L21 and T42 equals
L20's and T40's. The layouts were not compared with release 1.2's byte for byte, since no copy of that
build was kept on this host. The top was built twice in the clone (T41 and T42), with the same databases
byte for byte. Later commits change only documents.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, lane | 0.888 ns at SS, 5% OCV, 25 ps uncertainty | +8.0 ps setup at SS, extracted (sign-off slack, passed) | L21 | c502566 |
| Hold, lane | no violation at SS and FF | +8.5 ps worst at FF, extracted (sign-off slack, passed) | L21 | c502566 |
| Core clock, top | as above | +34.8 ps at SS (sign-off slack, passed), +9.5 ps flat | T42 | c502566 |
| Hold, top | no violation at SS and FF | +5.1 ps at FF (sign-off slack, passed), +5.1 ps flat | T42 | c502566 |
| Throughput | at least 144 Gb/s | 144.14 Gb/s | L21, T42 | c502566 |
| Candidate latency without contention | at most 21 cycles | 18 cycles over 19 timed beats (`+test=latency`) | L21, T42 | c502566 |
| Coverage | 90% of lines and branches | lane 99.7% and 99.4%, top 99.8% and 99.6% | L21, T42 | c502566 |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 95%, top 100% and 100% | L21, T42 | c502566 |
| Lane size | nearest 24,000 cells with 3 to 5 offsets | 19,404 after synthesis, 24,515 routed, 4 offsets | L21 | c502566 |
| Top size | 15,000 cells first planned | 9,877 after synthesis, 17,784 routed | T42 | c502566 |
| Engine size | about 111,000 cells and 25 memories | 87,493 after synthesis, 115,844 routed; 25 memories (4 x 6 in the lanes, 1 at the top) | L21, T42 | c502566 |
| Hold buffers | under 10% of cell area | lane 7.30%, top 8.33% (`make check-targets`) | L21, T42 | c502566 |
| SLVT share | at most 25% of cells | lane 16.20%, top 11.94%, routed | L21, T42 | c502566 |
| Lane utilization | 54% | 54.85% routed (9,983.5 of 18,202.1 um2) | L21 | c502566 |
| Plain channels | at most 12 um | 2.136 to 2.202 um, no cell in them | T42 | c502566 |
| Scan chains | at most 1,300 flops, no mixed clocks | lane 1,147 in each of 4; spine 1,277 to 1,279 and 85 | L21, T42 | c502566 |
| Scan shift | a pattern through every chain | 20 of 20 chains, 1,379 shift cycles (`make scan-shift`) | L21, T42 | c502566 |
| Skew and insertion | 100 ps and 600 ps over both levels | flat: 82.9 ps and 552.7 ps at SS, 61.2 ps and 338.5 ps at FF over 22,221 sinks (passed; within the plan's budgets of 580 ps insertion and 210 +/- 15 ps to the lane pins, which stand at 209.0 to 210.2 ps) | L21, T42 | c502566 |
| Lane latency and port budgets in every placement | latency within 5 ps of the lane alone; ports within their lane SDC budgets | latency +0.6 to +1.1 ps at SS and FF; every budget met in func and shift mode | L21, T42 | c502566 |
| Liberty views | arcs within 5 ps of flat timing, late and early | late and early views of both levels pass at SS and FF; top worst 4.65 ps (late, `pbuf_out[117]`, FF), lane within 0.39 ps | L21, T42 | c502566 |
| Slew | 320 ps signal, 60 ps clock | passed at both levels (electrical); top worst 315.2 ps at SS | L21, T42 | c502566 |
| DRC and LVS | no class of error beyond a stock block's | DRC deck, LVS and routing passed at both levels | L21, T42 | c502566 |
| Static IR drop | 1% lane, 2% top | lane 0.42% (passed); top: tool row (4.3869% with each lane lumped at one node), own check 1.038% on VDD and 0.893% on VSS (`make ir-spread`, passed) | L21, T42 | c502566 |
| Sign-off | SIGNOFF PASS flat and per partition | lane SIGNOFF PASS (27 checks); top SIGNOFF OPEN (27 passed, `ir` open on its `tool:` row) | L21, T42 | c502566 |

The setup and hold slacks of both levels and of flat timing are estimates, because they include paths to
and from the table, join and queue macros. The kit has one view of each macro (`fakeram_256x128` and
`fakeregfile_128x64`), characterised at 0.7 V and 25 C, and the flow times it at SS and FF with a cell
derate of 0.90 early and 1.10 late.

The build's host is an AMD EPYC processor with 15 cores and 47 GiB, and `make signoff` writes it with the
tool versions to `build/host.txt`.

## Releases

Each release is the commit that carries its figures. The hand-off folder is not committed: `make signoff`
and then `make handoff` build it from that commit.

| Release | Commit | Runs | What it changed |
|---|---|---|---|
| 1.0 | d182945 | L15, T33 | First hand-off: frozen RTL of both levels, interface specification, constraints of each mode, flow from synthesis to GDS and views, sign-off configurations with the locked limits, testbench, model and documents. Its top came partly from stages of an earlier commit's build (run record "L15, T32 and T33"). |
| 1.1 | 91d6ac3 | L18, T36 | A lane that repeats byte for byte (mirroring alone in a session of its own), fence members in name order at both levels so that the top repeats byte for byte too, the top's legalization in a session of its own, ECO rounds that size hold cells to their shortfall, keep them in their flop's fence and finish their slew repair, early Liberty views at SS and FF for both levels checked against flat timing, the top's sign-off on the lane's early view at FF, latency figures from the run that measures them, a fix stage that routes a pin without access point again and passes a clean round on unchanged, restated clock budgets (two of which its build exceeds) and top size. Built, signed off and handed off from one clean checkout (run record "L18, T36, L19 and T37"). Its first candidate, L16 and T34 of a3eb55b with a top finished at d3c6091, is recorded in run record "L16, T34, L17 and T35". |
| 1.2 | 374ce01 | L20, T40 | The top's upper clock nets (root, trunk, lane hub and the spine tree's upper levels) route on M6 and M7, so that the trunk no longer falls on M5, and the lane pins' balance cells are SLVT; the top's clock tree meets the plan's budgets. The lane is unchanged. Built, signed off and handed off from one clean checkout (run record "T38 to T40 and L20"). |
| 1.3 | e9f7e54 | L21, T42 | Hand-off SDC views that read on their own, with each port budget's reference register resolved on the released layout, and an interface specification that states the stall count, exact counter totals, latency contention and the reset edges as the engine behaves, with the rules it left open. Figures through a macro are marked as estimates. The build's inputs are those of release 1.2, built again on the current host from one clean checkout, with the top built twice (run record "L21, T41 and T42"). |

Release 1.3 is signed off as follows:

- `pme_lane` (L21): **SIGNOFF PASS**, 27 checks, every figure equal to L20's. `signoff run --release` on
  L21 in the work folder, with `lock`, gave SIGNOFF PASS with 29 checks, `record` among them.
- `pme_top` (T42): **SIGNOFF OPEN**, 27 checks passed and only `ir` open, on its `tool:` row, tried
  again. Setup +34.8 ps at SS and hold +5.1 ps at FF (estimates, as noted under Targets and results),
  226.92 mW.
- Own checks on L21 and T42: flat timing, check-targets, scan-shift, ir-spread and the Liberty check of
  the late and early views all pass, and `make handoff` wrote every view with each check a pass.

Releases 1.1 and 1.2 were signed off the same way; release 1.1's top exceeded two of the plan's clock
budgets.

## Status

Closed: both levels are built from one clean checkout to GDS, the lane signed off and the top signed off
but for `ir`, every own check passes, the top's clock tree meets the plan's budgets and the
specification's limits, and the hand-off's SDC views read without the sign-off installation. The RTL is
frozen (Pachanga-PME Plan, section 9) with one change after freeze: the join orders the two records of a
set by stamps of that set alone (Pachanga-PME Interface Specification, section 3.4). The floorplans take
the frozen outlines as fixed values: lane 104.004 x 177.390 um, die 238.248 x 361.260 um (86,069.5 um2).

Open, each a row in `signoff/pending`:

- `pme_top:ir`, a `tool:` row. `signoff` 1.6d, tried again in T42's run, still puts each lane's whole
  current at one node and reads 4.3869% on VDD. `make ir-spread`, which spreads each lane's current along
  its straps, stands in and reads 1.038% on VDD and 0.893% on VSS on T42's power, under the 2% limit.

Surviving mutants: one of 20 control mutants at the lane (`pme_lane_lookup.sv`, the skid's load enable,
which is redundant, since the table output cannot change while the skid is valid); none at the top.

Weaknesses known from the runs:

- The top's clock tree sits at the middle of its lane-pin budget, but the net from the `clk` pin to the
  root buffer moves with its neighbours' routing: in T40 and T42 it held 16.5 fF after detailed routing
  and 10.7 fF after the first ECO round, with the same wires, and the root buffer's input arrival moved
  by 11.5 ps. Every core sink moves with it. The lane pins' balance puts one delay cell on every lane's
  branch (run record "T38 to T40 and L20", section 2), whose delay is common to all four.
- The top's worst signal slew at SS is 315.2 ps against the 320 ps limit.
- Repeatability rests on the order of each step: the top of T41 and T42, built twice in one clone, and
  release 1.1's two clones gave the same layouts byte for byte. The lane repeats because
  `optimize_mirroring`, whose order follows the heap, runs alone in a session of its own; a step that is
  made to share that session again can bring the spread back. Whether L21 equals L20 byte for byte was
  not checked, since no copy of L20 was kept; every sign-off figure is the same.
- The top's sign-off reads the lane's late view at SS, so its hold on paths out of the lanes at SS is
  judged by flat timing only.
- The flow's own slack at the top's ports can differ from sign-off's by a few picoseconds, since a
  session with both corners takes another reference register for the port budgets (run record "L16,
  T34, L17 and T35", section 4; 0.2 to 5.6 ps in T42's rounds). The ECO rounds repair to the flow's
  figure. The hand-off SDCs name one register for every corner, within 0.9 ps of each corner's own.
- In shift mode the kit's clock-gate Liberty passes no clock in OpenSTA while the scan enable holds the
  gate open, so an STA run of a hand-off shift SDC with that Liberty leaves the gated registers untimed
  (2,865 endpoints at the lane, 5,061 at the top). Flat timing, the hand-off and sign-off read the gates
  as open (Pachanga-PME Integration Notes, section 1).
- The lane's output hold budgets, which the top's hold repair reads, are measured after
  `write_timing_model`, which may leave the output net's wire out (about 1.5 ps on `beat_credit` at FF).
- The Liberty views carry no derate, have no early view at TT, and the lane's views are exact only at the
  pin edges of this top. The top's worst arc, the late clock to output of `pbuf_out[117]` at FF, is
  4.65 ps off flat timing, near the check's 5 ps tolerance.
- The own IR check reads 1.038% on VDD in T40 and T42 against 0.957% in T36 on nearly the same current;
  the cause was not traced.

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
Liberty-check reports) into `build/handoff/` with a manifest that names the runs. Each SDC view is one
file that reads on its own: its port budgets name the reference register that the sign-off helper's
`at_mean_arrival` resolves on the released layout (`scripts/handoff_sdc.tcl`, `scripts/handoff_sdc.py`).
For release 1.3 the targets of `make signoff` ran in a clean checkout of c502566 as their own `make`
targets, in its order, and `make handoff HANDOFF_LANE_RUN=L21 HANDOFF_TOP_RUN=T42` ran in the same
checkout at e9f7e54, beside the top's sign-off run, which it does not read.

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
`make signoff`, `make handoff`, `make sim`, `make xcheck`, `make cases`, `make check-floorplan`. Each
level's final layout, netlist and parasitics are its `6_final.gds`, `6_final.v` and `6_final.spef` in
`build/LEVEL/`, and `make handoff` gathers them with the views into `build/handoff/`.
