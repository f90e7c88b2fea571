# Pachanga-PME

Pachanga-PME is the split-signature matching engine of an intrusion-prevention processor. It takes
reassembled TCP segment beats on a 128-bit valid/ready bus, looks every 4-byte piece of each stream up in
a piece table, joins the hits of one signature at a consistent stream offset, and passes each completed
match to the verifier as a 64-bit candidate. It is built in ASAP7 for 1.125 GHz as two levels: `pme_top`,
a spine with the ingress, dispatch, candidate queue, register port and the two-stage passing bus, and four
mirrored copies of the hardened partition `pme_lane`, each scanning four byte offsets a cycle with its own
four table macros and a two-way offset join.

<img src="doc/images/top_route.png" alt="Routed top level: four lanes around the spine" width="300">

*Routed top level (run T29), written by `make top-route-image` from
the final database: the four lane outlines under the top's M7 straps, and the spine's routing on M2 to M7
with the passing-bus fences at both ends.*

## Status

The RTL is frozen (doc/plan.rst, section 9) with one change after freeze: the join orders the two records
of a set by stamps of that set alone (doc/interface.rst, section 3.4), since a lane-wide count evicted the
newer record once it wrapped. The floorplans take the frozen outlines as fixed values: lane
104.004 x 177.390 um, die 238.248 x 361.260 um (86,069.5 um2).

The lane and the top were built again on the scripts of this commit (runs/r15_entry_slew.rst): the
lane's clock entry stands beside its `clk` pin and the top drives each lane pin with the lane SDC's
driving cell, so that a lane's clock latency is the same alone and in place; an ECO round first sizes up
the drivers of pins over the slew limit on the extraction, which cleared run T25's six `beat_data` slew
pins; and a macro clock buffer more than 40 ps before the flops' mean gets delay buffers, which took the
lane's own clock spread from 103.1 ps (L13) to 75.1 ps (L14). Flat timing counts a lane's in-place
latency from the output of the cell that drives its pin, since OpenSTA gives the lane alone only its
driving cell's load-dependent delay.

The lane is **signed off at its level** (run L14, SIGNOFF PASS, 28 checks). The top on L14's views (run
T29) gave SIGNOFF OPEN with 28 checks passed and only `ir` open, on its `tool:` row: setup +12.7 ps, hold +5.0 ps, electrical (the slew pins of T25 are gone), DRC, LVS, clocks, gate-level simulation and mutants all passed. Flat timing of both levels passes every check at SS and FF in both modes: setup
+10.2 ps, hold +5.0 ps, skew 86.5 ps, insertion 567.7 ps, each lane's latency within 1.0 ps of the lane
alone, and every lane port budget met. `make check-targets` and `make scan-shift` pass at both levels.
Static IR drop at the top stays open on the `tool:` row: `signoff` 1.6d still puts each lane's current at one node (4.3869% on VDD), and `make ir-spread`, which spreads it along the lane's straps, reads 0.974% on VDD and 0.856% on VSS on T29's power, under the 2% limit. `make handoff HANDOFF_LANE_RUN=L14 HANDOFF_TOP_RUN=T29` ran end to end and wrote `build/handoff/` with its manifest; its Liberty check passes the lane's views and fails the top's at SS and FF on the scan ports, whose late clock-to-output in the view is up to 17.4 ps earlier than flat timing (open, cause not found). Every open item stands in `signoff/pending` with its figures and cause. Release
1.0 has not been made: the figures come from runs on this machine's build folder, not from `make
signoff` on a clean checkout.

All figures below come from the scripts of commit 89f6a80 and the final Makefile and ECO scripts of this
commit: the lane's from run L14 (the lane's tree stage onward, on the placement of L12, whose synthesis
and placement scripts are unchanged), the top's from run T29, the function figures from L14's and T29's
sign-off runs, and the flat figures from `make flat-timing` on L14 and T29. Surviving mutants: one of 20
control mutants at the lane (`pme_lane_lookup.sv`, the skid's load enable, which is redundant, since the
table output cannot change while the skid is valid); none at the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 0.888 ns at SS, 5% OCV, 25 ps uncertainty | +8.6 ps setup at SS, extracted (sign-off slack, passed) | L14 |
| Hold, lane | no violation at SS and FF | +8.4 ps worst at FF, extracted (sign-off slack, passed) | L14 |
| Core clock, top | as above | +12.7 ps at SS (sign-off slack, passed), +10.2 ps flat | T29 |
| Hold, top | no violation at SS and FF | +5.0 ps at FF (sign-off slack, passed), +5.0 ps flat | T29 |
| Throughput | at least 144 Gb/s | 144.14 Gb/s | L14, T29 |
| Candidate latency without contention | at most 21 cycles | 18 cycles | L14, T29 |
| Coverage | 90% of lines and branches | lane 99.7% and 99.4%, top 99.8% and 99.6% | L14, T29 |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 95%, top 100% and 100% | L14, T29 |
| Lane size | nearest 24,000 cells with 3 to 5 offsets | 19,404 after synthesis, 24,515 routed, 4 offsets | L14 |
| Hold buffers | under 10% of cell area | lane 7.32%, top 8.04% (`make check-targets`) | L14, T29 |
| SLVT share | at most 25% of cells | lane 16.18%, top 9.37%, routed | L14, T29 |
| Lane utilization | 54% | 54.85% routed (9,983.3 of 18,202.1 um2) | L14 |
| Plain channels | at most 12 um | 2.136 to 2.202 um, no cell in them | T29 |
| Scan chains | at most 1,300 flops, no mixed clocks | lane 1,147 in each of 4; spine 1,277 to 1,279 and 85 | L14, T29 |
| Scan shift | a pattern through every chain | 20 of 20 chains, 1,379 shift cycles (`make scan-shift`) | L14, T29 |
| Skew and insertion | 100 ps and 600 ps over both levels | flat: 86.5 ps and 567.7 ps at SS, 59.9 ps and 345.1 ps at FF over 22,221 sinks | L14, T29 |
| Lane latency and port budgets in every placement | latency within 5 ps of the lane alone; ports within their lane SDC budgets | latency +0.7 to +1.0 ps at SS and FF; every budget met in func and shift mode | L14, T29 |
| Slew | 320 ps signal, 60 ps clock | passed at both levels (electrical) | L14, T29 |
| DRC and LVS | no class of error beyond a stock block's | DRC deck, LVS and routing passed at both levels | L14, T29 |
| Static IR drop | 1% lane, 2% top | lane 0.42% (passed); top: tool row (4.3869% with each lane lumped at one node), own check 0.974% VDD and 0.856% VSS (`make ir-spread`, passed) | L14, T29 |
| Sign-off | SIGNOFF PASS flat and per partition | lane SIGNOFF PASS (28 checks); top SIGNOFF OPEN (28 passed, `ir` open on its `tool:` row) | L14, T29 |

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
