# Pachanga-PME

Pachanga-PME is the split-signature matching engine of an intrusion-prevention processor. It takes
reassembled TCP segment beats on a 128-bit valid/ready bus, looks every 4-byte piece of each stream up in
a piece table, joins the hits of one signature at a consistent stream offset, and passes each completed
match to the verifier as a 64-bit candidate. It is built in ASAP7 for 1.125 GHz as two levels: `pme_top`,
a spine with the ingress, dispatch, candidate queue, register port and the two-stage passing bus, and four
mirrored copies of the hardened partition `pme_lane`, each scanning four byte offsets a cycle with its own
four table macros and a two-way offset join.

<img src="doc/images/top_route.png" alt="Routed top level: four lanes around the spine" width="300">

*Routed top level (run T31), written by `make top-route-image` from
the final database: the four lane outlines under the top's M7 straps, and the spine's routing on M2 to M7
with the passing-bus fences at both ends.*

## Status

The RTL is frozen (doc/plan.rst, section 9) with one change after freeze: the join orders the two records
of a set by stamps of that set alone (doc/interface.rst, section 3.4), since a lane-wide count evicted the
newer record once it wrapped. The floorplans take the frozen outlines as fixed values: lane
104.004 x 177.390 um, die 238.248 x 361.260 um (86,069.5 um2).

The lane is **signed off at its level** (run L14, SIGNOFF PASS, 28 checks; its sign-off run was repeated
before the top's, with the same figures). The top was built again from its floorplan on L14's views (runs T30 and
T31, runs/r16_port_views.rst) with three changes:

- An output whose driver stood more than 40 um from its port gets a buffer at the port, since the top's
  Liberty view lost most of such a wire's delay. The scan outputs' edge at the port had been 417 ps.
- The lane's views are written at the clock and data edges that the top gives its pins in the session's
  corner, since their setup and hold arcs are scalars.
- A stage after the last ECO round mends that round's route violations and slew misses on its
  extraction: T30's round had left 14 shorts inside the passing bus's south fence and four pins up to
  5.1 ps over the slew limit.

The top (run T31) gave SIGNOFF OPEN with 28 checks passed and only `ir` open, on its `tool:` row:
setup +14.8 ps, hold +2.1 ps, electrical, DRC, LVS, clocks, gate-level simulation and mutants passed.
Flat timing of both levels passes every check at SS and FF in both modes: setup +10.2 ps, hold +2.1 ps,
skew 80.8 ps, insertion 569.8 ps, each lane's latency within 0.8 ps of the lane alone, and every lane port
budget met. The Liberty check now passes both levels' views at SS and FF, within 4.9 ps of flat
timing. `make check-targets` and `make scan-shift` pass at both levels. Static IR drop at the top stays
open on the `tool:` row: `signoff` 1.6d, tried again, still puts each lane's current at one node (4.3869%
on VDD), and `make ir-spread`, which spreads it along the lane's straps, reads 0.983% on VDD and 0.866%
on VSS on T31's power, under the 2% limit.

Release 1.0 has not been made. `make signoff` from a clean checkout of the previous commit (0ef478c)
rebuilt the lane identical to L14, byte for byte, but gave a top that differs from T29 from its
placement's legalization on (runs/r16_port_views.rst, section 5); it was stopped during the top's
sign-off run. `make signoff` and `make handoff` have not run from a clean checkout of this commit, so
the figures below come from this machine's build folder. Every open item stands in `signoff/pending`
with its figures and cause.

All figures below come from the scripts of this commit: the lane's from run L14 (the lane's tree stage
onward, on the placement of L12, whose synthesis and placement scripts are unchanged, rebuilt identical
from a clean checkout of 0ef478c), the top's from run T31, the function figures from L14's and T31's
sign-off runs, and the flat figures from `make flat-timing` on L14 and T31. Surviving mutants: one of 20
control mutants at the lane (`pme_lane_lookup.sv`, the skid's load enable, which is redundant, since the
table output cannot change while the skid is valid); none at the top.

Weaknesses known from the runs: the ECO rounds legalize new hold cells outside the passing bus's fence
groups, and the third round's slew repair after hold stops with RSZ-0074, so the top needs the stage that
follows them; T31's hold margin at FF is 2.1 ps; the top from a clean checkout did not repeat T29; the
Liberty views carry only the late clock-to-output, which is up to 21.6 ps later than flat timing's early
arrival, and the lane's views are exact only at the pin edges of this top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 0.888 ns at SS, 5% OCV, 25 ps uncertainty | +8.6 ps setup at SS, extracted (sign-off slack, passed) | L14 |
| Hold, lane | no violation at SS and FF | +8.4 ps worst at FF, extracted (sign-off slack, passed) | L14 |
| Core clock, top | as above | +14.8 ps at SS (sign-off slack, passed), +10.2 ps flat | T31 |
| Hold, top | no violation at SS and FF | +2.1 ps at FF (sign-off slack, passed), +2.1 ps flat | T31 |
| Throughput | at least 144 Gb/s | 144.14 Gb/s | L14, T31 |
| Candidate latency without contention | at most 21 cycles | 18 cycles | L14, T31 |
| Coverage | 90% of lines and branches | lane 99.7% and 99.4%, top 99.8% and 99.6% | L14, T31 |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 95%, top 100% and 100% | L14, T31 |
| Lane size | nearest 24,000 cells with 3 to 5 offsets | 19,404 after synthesis, 24,515 routed, 4 offsets | L14 |
| Hold buffers | under 10% of cell area | lane 7.32%, top 8.15% (`make check-targets`) | L14, T31 |
| SLVT share | at most 25% of cells | lane 16.18%, top 9.37%, routed | L14, T31 |
| Lane utilization | 54% | 54.85% routed (9,983.3 of 18,202.1 um2) | L14 |
| Plain channels | at most 12 um | 2.136 to 2.202 um, no cell in them | T31 |
| Scan chains | at most 1,300 flops, no mixed clocks | lane 1,147 in each of 4; spine 1,277 to 1,279 and 85 | L14, T31 |
| Scan shift | a pattern through every chain | 20 of 20 chains, 1,379 shift cycles (`make scan-shift`) | L14, T31 |
| Skew and insertion | 100 ps and 600 ps over both levels | flat: 80.8 ps and 569.8 ps at SS, 58.8 ps and 346.8 ps at FF over 22,221 sinks | L14, T31 |
| Lane latency and port budgets in every placement | latency within 5 ps of the lane alone; ports within their lane SDC budgets | latency +0.7 to +0.8 ps at SS and FF; every budget met in func and shift mode | L14, T31 |
| Slew | 320 ps signal, 60 ps clock | passed at both levels (electrical) | L14, T31 |
| DRC and LVS | no class of error beyond a stock block's | DRC deck, LVS and routing passed at both levels | L14, T31 |
| Static IR drop | 1% lane, 2% top | lane 0.42% (passed); top: tool row (4.3869% with each lane lumped at one node), own check 0.983% VDD and 0.866% VSS (`make ir-spread`, passed) | L14, T31 |
| Sign-off | SIGNOFF PASS flat and per partition | lane SIGNOFF PASS (28 checks); top SIGNOFF OPEN (28 passed, `ir` open on its `tool:` row) | L14, T31 |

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
into `build/handoff/` with a manifest; it ran end to end on L14 and T29 from this machine's build folder.
On T31 its checks ran on their own (`make flat-timing`, `make budget-report`, `make liberty-check`) and
its last step (`make handoff-collect HANDOFF_LANE_RUN=L14 HANDOFF_TOP_RUN=T31`) then wrote the folder,
with every check's verdict a pass. `make signoff`
runs the own checks beside the two sign-off runs, and the IR spread after the top's.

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
