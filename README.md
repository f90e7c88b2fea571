# Pachanga-PME

Pachanga-PME is the split-signature matching engine of an intrusion-prevention processor. It takes
reassembled TCP segment beats on a 128-bit valid/ready bus, looks every 4-byte piece of each stream up in
a piece table, joins the hits of one signature at a consistent stream offset, and passes each completed
match to the verifier as a 64-bit candidate. It is built in ASAP7 for 1.125 GHz as two levels: `pme_top`,
a spine with the ingress, dispatch, candidate queue, register port and the two-stage passing bus, and four
mirrored copies of the hardened partition `pme_lane`, each scanning four byte offsets a cycle with its own
four table macros and a two-way offset join.

<img src="doc/images/top_route.png" alt="Routed top level: four lanes around the spine" width="300">

*Routed top level (run T34), written by `make top-route-image` from the final database: the four lane
outlines under the top's M7 straps, and the spine's routing on M2 to M7 with the passing-bus fences at
both ends.*

## Targets and results

Every figure comes from one clone (runs L16 and T34, runs/r18_release_1_1.rst). `make signoff` built the
lane and the top up to the top's third ECO round from a clean checkout of a3eb55b. The top's fix stage
then stopped on a pin without access point, and three commits that change only that stage followed in
the same clone: cffd27b (the rounds' retry on such a pin), b121960 (a second pass) and d3c6091, with which
the stage passes a round that leaves nothing to mend on unchanged, as T34's third round did. The top's
final stage, its sign-off run and every own check ran at d3c6091. The lane's figures come from a clean
build of a3eb55b, and the top's are not from a clean build of one commit.

A second clean build of a3eb55b gave the lane byte for byte (L17) and a top that was placed differently
(T35, stopped after routing), because the fences' member order follows heap addresses. At global routing
T35 read setup +33.1 ps against T34's +21.7 ps, hold at FF +4.9 against +4.8 ps and its latest core sink
548.8 against 536.2 ps, so the top's timing and tree figures below can move by about that much in
another clean build.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, lane | 0.888 ns at SS, 5% OCV, 25 ps uncertainty | +8.0 ps setup at SS, extracted (sign-off slack, passed) | L16 | a3eb55b |
| Hold, lane | no violation at SS and FF | +8.5 ps worst at FF, extracted (sign-off slack, passed) | L16 | a3eb55b |
| Core clock, top | as above | +14.9 ps at SS (sign-off slack, passed), +9.6 ps flat | T34 | a3eb55b, d3c6091 |
| Hold, top | no violation at SS and FF | +5.0 ps at FF (sign-off slack, passed), +5.0 ps flat | T34 | a3eb55b, d3c6091 |
| Throughput | at least 144 Gb/s | 144.14 Gb/s | L16, T34 | a3eb55b, d3c6091 |
| Candidate latency without contention | at most 21 cycles | 18 cycles over 19 timed beats (`+test=latency`) | L16, T34 | a3eb55b, d3c6091 |
| Coverage | 90% of lines and branches | lane 99.7% and 99.4%, top 99.8% and 99.6% | L16, T34 | a3eb55b, d3c6091 |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 95%, top 100% and 100% | L16, T34 | a3eb55b, d3c6091 |
| Lane size | nearest 24,000 cells with 3 to 5 offsets | 19,404 after synthesis, 24,515 routed, 4 offsets | L16 | a3eb55b |
| Top size | 15,000 cells planned | 9,877 after synthesis, 17,841 routed | T34 | a3eb55b, d3c6091 |
| Engine size | about 111,000 cells and 25 memories | 87,493 after synthesis, 115,901 routed; 25 memories (4 x 6 in the lanes, 1 at the top) | L16, T34 | a3eb55b, d3c6091 |
| Hold buffers | under 10% of cell area | lane 7.30%, top 8.51% (`make check-targets`) | L16, T34 | a3eb55b, d3c6091 |
| SLVT share | at most 25% of cells | lane 16.20%, top 11.96%, routed | L16, T34 | a3eb55b, d3c6091 |
| Lane utilization | 54% | 54.85% routed (9,983.5 of 18,202.1 um2) | L16 | a3eb55b |
| Plain channels | at most 12 um | 2.136 to 2.202 um, no cell in them | T34 | a3eb55b, d3c6091 |
| Scan chains | at most 1,300 flops, no mixed clocks | lane 1,147 in each of 4; spine 1,277 to 1,279 and 85 | L16, T34 | a3eb55b, d3c6091 |
| Scan shift | a pattern through every chain | 20 of 20 chains, 1,379 shift cycles (`make scan-shift`) | L16, T34 | a3eb55b, d3c6091 |
| Skew and insertion | 100 ps and 600 ps over both levels | flat: 85.6 ps and 562.6 ps at SS, 64.1 ps and 342.9 ps at FF over 22,221 sinks | L16, T34 | a3eb55b, d3c6091 |
| Lane latency and port budgets in every placement | latency within 5 ps of the lane alone; ports within their lane SDC budgets | latency +0.6 to +0.8 ps at SS and FF; every budget met in func and shift mode | L16, T34 | a3eb55b, d3c6091 |
| Liberty views | arcs within 5 ps of flat timing, late and early | late and early views of both levels pass at SS and FF; top worst 2.79 ps (early, `scan_out[16]`, FF), lane within 0.39 ps | L16, T34 | a3eb55b, d3c6091 |
| Slew | 320 ps signal, 60 ps clock | passed at both levels (electrical) | L16, T34 | a3eb55b, d3c6091 |
| DRC and LVS | no class of error beyond a stock block's | DRC deck, LVS and routing passed at both levels | L16, T34 | a3eb55b, d3c6091 |
| Static IR drop | 1% lane, 2% top | lane 0.42% (passed); top: tool row (4.3869% with each lane lumped at one node), own check 1.037% on VDD and 0.897% on VSS (`make ir-spread`, passed) | L16, T34 | a3eb55b, d3c6091 |
| Sign-off | SIGNOFF PASS flat and per partition | lane SIGNOFF PASS (27 checks); top SIGNOFF OPEN (27 passed, `ir` open on its `tool:` row) | L16, T34 | a3eb55b, d3c6091 |

The build's host is an Intel Xeon processor at 2.00 GHz (family 6, model 85) with 15 cores, and
`make signoff` writes it with the tool versions to `build/host.txt`.

## Releases

Each release is the commit that carries its figures. The hand-off folder is not committed: `make signoff`
and then `make handoff` build it from that commit.

| Release | Commit | Runs | What it changed |
|---|---|---|---|
| 1.0 | d182945 | L15, T33 | First hand-off: frozen RTL of both levels, interface specification, constraints of each mode, flow from synthesis to GDS and views, sign-off configurations with the locked limits, testbench, model and documents. Its top came partly from stages of an earlier commit's build (runs/r17_release.rst). |
| 1.1 | this commit | L16, T34 | A lane that repeats byte for byte (mirroring alone in a session of its own), the top's legalization in a session of its own, ECO rounds that size hold cells to their shortfall, keep them in their flop's fence and finish their slew repair, early Liberty views at SS and FF for both levels checked against flat timing, the top's sign-off on the lane's early view at FF, latency figures from the run that measures them, a fix stage that routes a pin without access point again and passes a clean round on unchanged, restated clock budgets and top size (runs/r18_release_1_1.rst). |

Release 1.1 is signed off as follows:

- `pme_lane` (L16): **SIGNOFF PASS**, 27 checks. `signoff run --release` on L16 in the work folder,
  with `lock`, gave SIGNOFF PASS with 29 checks, `record` among them.
- `pme_top` (T34): **SIGNOFF OPEN**, 27 checks passed and only `ir` open, on its `tool:` row. Setup
  +14.9 ps at SS, hold +5.0 ps at FF, 226.96 mW.
- Own checks on L16 and T34: flat timing, check-targets, scan-shift, ir-spread and the Liberty check of
  the late and early views all pass, and `make handoff` wrote every view with each check a pass.

## Status

Closed: the lane is built from a clean checkout to GDS and signed off, the top is built from a clean
checkout to its third ECO round and from there to GDS as described above and signed off but for `ir`, and
every own check passes. The RTL is frozen (doc/plan.rst, section 9) with one change after freeze: the
join orders the two records of a set by stamps of that set alone (doc/interface.rst, section 3.4). The
floorplans take the frozen outlines as fixed values: lane 104.004 x 177.390 um, die 238.248 x 361.260 um
(86,069.5 um2).

Open, each a row in `signoff/pending`:

- `pme_top:ir`, a `tool:` row. `signoff` 1.6d, tried again in T34's run, still puts each lane's whole
  current at one node and reads 4.3869% on VDD. `make ir-spread`, which spreads each lane's current
  along its straps, stands in and reads 1.037% on VDD and 0.897% on VSS on T34's power, under the 2% limit.

Surviving mutants: one of 20 control mutants at the lane (`pme_lane_lookup.sv`, the skid's load enable,
which is redundant, since the table output cannot change while the skid is valid); none at the top.

Weaknesses known from the runs:

- The top does not repeat exactly (above): `flow/top/floorplan.tcl` joins the passing bus's flops to
  their fences in the order of their handle strings, which hold heap addresses. Sorted by name, two fresh
  floorplans and placements came out byte for byte alike. The change came after this release's build
  and is not in it, since no clean build with it could be signed off in time.
- The lane repeats because `optimize_mirroring`, whose order follows the heap, runs alone in a session of
  its own. A step that is made to share that session again can bring the spread back.
- The top's sign-off reads the lane's late view at SS, so its hold on paths out of the lanes at SS is
  judged by flat timing only.
- The flow's own slack at the top's ports can differ from sign-off's by up to about 3.1 ps, since a
  session with both corners takes another reference register for the port budgets
  (runs/r18_release_1_1.rst, section 4). The ECO rounds repair to the flow's figure.
- The lane's output hold budgets, which the top's hold repair reads, are measured after
  `write_timing_model`, which may leave the output net's wire out (about 1.5 ps on `beat_credit` at FF).
- The Liberty views carry no derate, have no early view at TT, and the lane's views are exact only at the
  pin edges of this top.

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
`make handoff HANDOFF_RUN=NAME` then collects both levels' views (GDS, LEF, late Liberty at SS, TT and FF,
early Liberty at SS and FF, netlists, SPEF, SDC by mode, flat-timing, budget and Liberty-check reports)
into `build/handoff/` with a manifest. For release 1.1 (runs/r18_release_1_1.rst) `make signoff` ran
from a clean checkout up to the top's fix stage, the top's later stages and checks ran as their own
targets in the same clone, and `make handoff HANDOFF_LANE_RUN=L16 HANDOFF_TOP_RUN=T34` ran once the
lane's sign-off run had ended, beside the top's sign-off run, which it does not read.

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
