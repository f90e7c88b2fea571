# Pachanga-PME

Pachanga-PME is the split-signature matching engine of an intrusion-prevention processor. It takes
reassembled TCP segment beats on a 128-bit valid/ready bus, looks every 4-byte piece of each stream up in
a piece table, joins the hits of one signature at a consistent stream offset, and passes each completed
match to the verifier as a 64-bit candidate. It is built in ASAP7 for 1.125 GHz as two levels: `pme_top`,
a spine with the ingress, dispatch, candidate queue, register port and the two-stage passing bus, and four
mirrored copies of the hardened partition `pme_lane`, each scanning four byte offsets a cycle with its own
four table macros and a two-way offset join.

<img src="doc/images/top_place.png" alt="Placed top level: four lanes around the spine" width="260">

*Placed top level (run T01): the four lanes, the spine with the passing-bus stages fenced at both ends,
and the candidate queue near the south edge.*

## Status

The RTL is frozen (doc/plan.rst, section 9): lane outline 104.004 x 177.390 um, die outline
238.248 x 361.260 um, 86,069.5 um2. The lane is routed and streamed to GDS with its views written from the
routed database one corner a session (run L08), and its whole sign-off run passed 25 checks and is
open on routing, which finds the detailed router's last violations. The top has a balanced clock tree and a
global routing without overflow (run T10); its detailed routing stopped on pin access at the passing-bus
pin rows (run T11), so the top has no routed database, GDS, flat timing or layout sign-off yet. The
design is **not signed off**. Every miss and every check that has not run on a routed database stands
in `signoff/pending`.

The lane figures come from run L08 and its whole sign-off run, the top's from run T10, both on the flow
scripts of the commit that holds this README, and the function figures from run F01 on the RTL and
testbench of commit 155f299, which have not changed since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 0.888 ns at SS, 5% OCV, 25 ps uncertainty | +17.5 ps setup at SS, extracted (sign-off timing, passed) | L08 |
| Hold, lane | no violation at SS and FF | +6.0 ps worst at FF, extracted (sign-off timing, passed) | L08 |
| Core clock and hold, top | as above | +16.4 ps setup at SS, +7.3 ps hold at SS and +5.0 ps at FF, global routing parasitics | T10 |
| Throughput | at least 144 Gb/s | 144.14 Gb/s | F01 |
| Candidate latency without contention | at most 21 cycles | 18 cycles | F01 |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | F01 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 85% | F01 |
| Lane size | nearest 24,000 cells with 3 to 5 offsets | 19,208 after synthesis, 24,331 routed, 4 offsets | L08 |
| Hold buffers | under 10% of cell area | lane 7.52% routed, top 6.82% at global routing | L08, T10 |
| SLVT share | at most 25% of cells | lane 13.49%, top 9.51% | L08, T01 |
| Lane utilization | 54% | 54.80% routed | L08 |
| Plain channels | at most 12 um | 2.136 to 2.202 um, no cell in them | T01 |
| Scan chains | at most 1,300 flops, no mixed clocks | lane 1,148 to 1,149, spine 1,277 to 1,279 and 85 | L05, T01 |
| Scan shift | a pattern through every chain | 20 of 20 chains pass, routed lane netlist inside the top's tree-stage netlist (`make scan-shift`) | L05, T01 |
| Skew and insertion | 100 ps and 600 ps over both levels | 79 ps over 420 to 498 ps after the tree, 91 ps on global routing parasitics, both estimated from the lane's routed view; flat timing not run | T10 |
| Lane DRC and LVS | no class of error beyond a stock block's | DRC deck and LVS passed; routing check finds the router's last violations | L08 |
| Static IR drop | 1% lane, 2% top | not run on a routed database | |
| Sign-off | SIGNOFF PASS flat and per partition | lane: whole run, 25 checks passed, open on routing, and `record` failed since the run was not recorded; top not routed | L08 |

## Tools

The machine's `signoff` command (version 1.6d) is the project's sign-off and is required. The flow needs
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. No package outside the machine is installed.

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
SS and FF with extracted parasitics: skew, insertion, lane latency and port budgets in every placement)
and `make scan-shift` (a pattern through all 20 chains of the final netlists in Icarus). It takes hours
and runs outside CI.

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
