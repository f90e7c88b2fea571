# Pachanga-PME

Pachanga-PME is the split-signature matching engine of an intrusion-prevention processor. It takes
reassembled TCP segment beats on a 128-bit valid/ready bus, looks every 4-byte piece of each stream up in
a piece table, joins the hits of one signature at a consistent stream offset, and passes each completed
match to the verifier as a 64-bit candidate. It is built in ASAP7 for 1.125 GHz as two levels: `pme_top`,
a spine with the ingress, dispatch, candidate queue, register port and the two-stage passing bus, and four
mirrored copies of the hardened partition `pme_lane`, each scanning four byte offsets a cycle with its own
four table macros and a two-way offset join.

<img src="doc/images/top_route.png" alt="Routed top level: four lanes around the spine" width="300">

*Routed top level (run T33), written by `make top-route-image` from
the final database: the four lane outlines under the top's M7 straps, and the spine's routing on M2 to M7
with the passing-bus fences at both ends.*

## Targets and results

Each figure names its run and the commit of the scripts that made it (runs/r17_release.rst).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, lane | 0.888 ns at SS, 5% OCV, 25 ps uncertainty | +8.0 ps setup at SS, extracted (sign-off slack, passed) | L15 | a51bff3 |
| Hold, lane | no violation at SS and FF | +8.5 ps worst at FF, extracted (sign-off slack, passed) | L15 | a51bff3 |
| Core clock, top | as above | +9.7 ps at SS (sign-off slack, passed), +9.6 ps flat | T33 | a51bff3 |
| Hold, top | no violation at SS and FF | +4.3 ps at FF (sign-off slack, passed), +4.3 ps flat | T33 | a51bff3 |
| Throughput | at least 144 Gb/s | 144.14 Gb/s | L15, T33 | a51bff3 |
| Candidate latency without contention | at most 21 cycles | 18 cycles | L15, T33 | a51bff3 |
| Coverage | 90% of lines and branches | lane 99.7% and 99.4%, top 99.8% and 99.6% | L15, T33 | a51bff3 |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 95%, top 100% and 100% | L15, T33 | a51bff3 |
| Lane size | nearest 24,000 cells with 3 to 5 offsets | 19,404 after synthesis, 24,515 routed, 4 offsets | L15 | baf9e47 |
| Hold buffers | under 10% of cell area | lane 7.30%, top 8.64% (`make check-targets`) | L15, T33 | a51bff3 |
| SLVT share | at most 25% of cells | lane 16.20%, top 9.28%, routed | L15, T33 | a51bff3 |
| Lane utilization | 54% | 54.85% routed (9,983.5 of 18,202.1 um2) | L15 | a51bff3 |
| Plain channels | at most 12 um | 2.136 to 2.202 um, no cell in them | T33 | a51bff3 |
| Scan chains | at most 1,300 flops, no mixed clocks | lane 1,147 in each of 4; spine 1,277 to 1,279 and 85 | L15, T33 | baf9e47 |
| Scan shift | a pattern through every chain | 20 of 20 chains, 1,379 shift cycles (`make scan-shift`) | L15, T33 | a51bff3 |
| Skew and insertion | 100 ps and 600 ps over both levels | flat: 85.8 ps and 552.4 ps at SS, 72.7 ps and 349.3 ps at FF over 22,221 sinks | L15, T33 | a51bff3 |
| Lane latency and port budgets in every placement | latency within 5 ps of the lane alone; ports within their lane SDC budgets | latency +0.6 to +0.7 ps at SS and FF; every budget met in func and shift mode | L15, T33 | a51bff3 |
| Slew | 320 ps signal, 60 ps clock | passed at both levels (electrical) | L15, T33 | a51bff3 |
| DRC and LVS | no class of error beyond a stock block's | DRC deck, LVS and routing passed at both levels | L15, T33 | a51bff3 |
| Static IR drop | 1% lane, 2% top | lane 0.42% (passed); top: tool row (4.3869% with each lane lumped at one node), own check 1.083% VDD and 0.945% VSS (`make ir-spread`, passed) | L15, T33 | a51bff3 |
| Sign-off | SIGNOFF PASS flat and per partition | lane SIGNOFF PASS (27 checks); top SIGNOFF OPEN (27 passed, `ir` open on its `tool:` row) | L15, T33 | a51bff3 |

Lane flow figures (size, scan chains) come from L15's build at baf9e47; every sign-off run and own check
ran at a51bff3. The previous runs on this machine's build folder (L14, T31) and their figures stand in
runs/runs.rst and runs/r16_port_views.rst.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It holds the frozen RTL of both levels, the interface
specification, the constraints of each mode, the flow scripts from synthesis to GDS and the hand-off
views, the sign-off configurations with the locked limits, the testbench, the model and its cases, and
the documents (doc/plan.rst, doc/interface.rst, doc/integration.rst, doc/design_review.rst). The
hand-off folder itself is not committed: `make signoff` and then `make handoff` build it.

Its figures come from one run from a clean checkout (runs/r17_release.rst). `make signoff` ran from a
clean clone of baf9e47 and built the lane (run L15) and a top (T32) that missed setup by 1.7 ps in
sign-off. The top's fix stage then gained a setup repair on its extraction (a51bff3), and `make signoff`
and `make handoff` ran again in the same clone at that commit, where `make` rebuilt the top from that
stage on (run T33). The commits after a51bff3 change documents only.

- `pme_lane` (L15): **SIGNOFF PASS**, 27 checks (`lock` is compared only in the work folder, where
  the lane's `signoff run --release` on L14, built by the same scripts, passed 29 checks).
- `pme_top` (T33): **SIGNOFF OPEN**, 27 checks passed and only `ir` open, on its `tool:` row. Setup
  +9.7 ps at SS, hold +4.3 ps at FF, 227.05 mW.
- Own checks on L15 and T33: flat timing, check-targets, scan-shift, ir-spread and the Liberty check
  all pass.

## Status

Closed: both levels are built from a clean checkout to GDS and signed off as above, and every own check
passes. The RTL is frozen (doc/plan.rst, section 9) with one change after freeze: the join orders the two
records of a set by stamps of that set alone (doc/interface.rst, section 3.4). The floorplans take the
frozen outlines as fixed values: lane 104.004 x 177.390 um, die 238.248 x 361.260 um (86,069.5 um2).

Open, each a row in `signoff/pending`:

- `pme_top:ir`, a `tool:` row. `signoff` 1.6d, tried again in T33's run, still puts each lane's whole
  current at one node and reads 4.3869% on VDD. `make ir-spread`, which spreads each lane's current along
  its straps, stands in and reads 1.083% on VDD and 0.945% on VSS on T33's power, under the 2% limit.

Surviving mutants: one of 20 control mutants at the lane (`pme_lane_lookup.sv`, the skid's load enable,
which is redundant, since the table output cannot change while the skid is valid); none at the top.

Weaknesses known from the runs:

- The flow does not repeat exactly. L15 differs from L14 in the mirroring of two flip-flops at the end of
  placement, with identical logs, and every later stage differs; the cause inside the tool was not traced.
  A clean build of this commit may give figures other than those below; how far they spread was not
  measured.
- T33's stages before the fix stage come from the clean build of baf9e47, not from a51bff3 from scratch.
- The ECO rounds' hold repair can put a whole delay cell on a path short by under a picosecond, and
  legalizes new hold cells outside the passing bus's fence groups; their slew repair after hold stops
  with RSZ-0074. The fix stage after them makes up for all three; the rounds were not changed.
- T33's hold margin at FF is 4.3 ps in sign-off and flat timing, below the ECO rounds' 5 ps margin.
- The Liberty views carry only the late clock-to-output, which is up to 21.1 ps later than flat timing's
  early arrival, and the lane's views are exact only at the pin edges of this top.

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
runs `signoff run --record` at each level and the project's own checks: `make check-targets` (hold-buffer
and SLVT share, lane utilization, top channel widths), `make flat-timing` (both levels flat in OpenSTA at
SS and FF with extracted parasitics: skew, insertion, lane latency and port budgets in every placement),
`make scan-shift` (a pattern through all 20 chains of the final netlists in Icarus) and `make ir-spread`
(the top's static drop with each lane's current along its straps, from the top sign-off run's power). It
takes hours and runs outside CI. `make handoff HANDOFF_RUN=NAME` then collects both levels' views (GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, flat-timing, budget and Liberty-check reports)
into `build/handoff/` with a manifest. `make signoff` runs the own checks beside the two sign-off runs,
and the IR spread after the top's. For release 1.0 both ran from a clean checkout
(runs/r17_release.rst): `make handoff HANDOFF_LANE_RUN=L15 HANDOFF_TOP_RUN=T33` started once the lane's
sign-off run and flat timing had ended, beside the top's sign-off run, which it does not read.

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
`pme_lane.lef` and `pme_lane_{ss,tt,ff}.lib`, all in `build/LEVEL/`.
