# Pachanga-PME

Pachanga-PME is the split-signature matching engine of an intrusion-prevention processor. It takes
reassembled TCP segment beats on a 128-bit valid/ready bus, looks every 4-byte piece of each stream up in
a piece table, joins the hits of one signature at a consistent stream offset, and passes each completed
match to the verifier as a 64-bit candidate. It is built in ASAP7 for 1.125 GHz as two levels: `pme_top`,
a spine with the ingress, dispatch, candidate queue, register port and the two-stage passing bus, and four
mirrored copies of the hardened partition `pme_lane`, each scanning four byte offsets a cycle with its own
four table macros and a two-way offset join.

<img src="doc/images/top_route.png" alt="Routed top level: four lanes around the spine" width="300">

*Routed top level (run T21), written by `make top-route-image` from the final database: the four lane
outlines under the top's M7 straps, and the spine's routing on M2 to M7 with the passing-bus fences at
both ends.*

## Status

The RTL is frozen (doc/plan.rst, section 9): lane outline 104.004 x 177.390 um, die outline
238.248 x 361.260 um, 86,069.5 um2. Both levels are routed and streamed to GDS. The lane (run L09) is
**signed off at its level** (SIGNOFF PASS). The top (run T21) ends SIGNOFF OPEN: it meets setup (+35.1 ps), hold
(+2.9 ps), slew, clock slew, port buffers, DRC, LVS and the function checks at sign-off. Its one open sign-off item is static IR drop: the command's solver gives each lane its
whole current at one node on the lane's centre row and reads 4.4%, which this project lists as a tool
limitation (`tool:` row in `signoff/pending`); the own check `make ir-spread`, with each lane's current
spread along its supply straps, stands in for it and reads 0.971% on VDD and 0.853% on VSS. Flat timing of both levels meets setup, hold, skew,
insertion and the lanes' latency in every placement, and misses the lane port budgets on the lanes' scan
ports and on 17 status outputs of one lane at FF (by up to 2.2 ps). The design is **not signed off**; every
miss stands in `signoff/pending` with its figure.

The figures come from runs L09 and T21 and their sign-off runs, on the flow scripts of the commit that
holds this README, except the function figures, which come from run F01 on the RTL of commit 155f299,
which has not changed since. The testbench gained directed cases since F01, and the mutant figures come
from the sign-off runs of L09 and T21.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 0.888 ns at SS, 5% OCV, 25 ps uncertainty | +17.5 ps setup at SS, extracted (sign-off slack, passed) | L09 |
| Hold, lane | no violation at SS and FF | +2.8 ps worst at FF, extracted (sign-off slack, passed) | L09 |
| Core clock, top | as above | +35.1 ps setup at SS, extracted (sign-off slack, passed); flat +8.9 ps | T21 |
| Hold, top | no violation at SS and FF | +2.9 ps at FF (sign-off slack, passed); flat +2.9 ps | T21 |
| Throughput | at least 144 Gb/s | 144.14 Gb/s | F01 |
| Candidate latency without contention | at most 21 cycles | 18 cycles | F01 |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | F01 |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 95%, top 100% and 95%; one control survivor at each level, whose only difference the specification leaves free | L09, T21 |
| Lane size | nearest 24,000 cells with 3 to 5 offsets | 19,202 after synthesis, 24,330 routed, 4 offsets | L09 |
| Hold buffers | under 10% of cell area | lane 7.51%, top 6.81%, routed (`make check-targets`) | L09, T21 |
| SLVT share | at most 25% of cells | lane 13.49%, top 9.73%, routed | L09, T21 |
| Lane utilization | 54% | 54.80% routed | L09 |
| Plain channels | at most 12 um | 2.136 to 2.202 um, no cell in them, routed | T21 |
| Scan chains | at most 1,300 flops, no mixed clocks | lane 1,148 to 1,149, spine 1,277 to 1,279 and 85 | L09, T21 |
| Scan shift | a pattern through every chain | 20 of 20 chains pass on both final netlists (`make scan-shift`) | L09, T21 |
| Skew and insertion | 100 ps and 600 ps over both levels | flat, extracted: 84.2 ps and 520.4 ps at SS, 64.1 ps and 322.0 ps at FF (`make flat-timing`) | T21 |
| Lane latency and port budgets in every placement | latency within 5 ps of the lane alone, ports within 444 ps | latency off by -4.2 to -2.9 ps at SS and 3.9 to 4.3 ps at FF (passed); scan ports up to 571.7 ps at SS, every other port at most 193.7 ps; minima down to -2.2 ps on u_lane3's stat_data at FF (failed) | T21 |
| Slew | 320 ps signal, 60 ps clock | lane and top passed | L09, T21 |
| DRC and LVS | no class of error beyond a stock block's | lane: DRC deck, LVS and routing passed; top: DRC deck (178 of 888 windows), LVS and routing passed | L09, T21 |
| Static IR drop | 1% lane, 2% top | lane passed; top: the command reads 4.39% VDD and 4.31% VSS with each lane's current at one node (tool row); own check with the lanes' current along their straps 0.971% VDD and 0.853% VSS (`make ir-spread`, passed) | L09, T21 |
| Sign-off | SIGNOFF PASS flat and per partition | lane SIGNOFF PASS (27 checks); top SIGNOFF OPEN, 28 checks passed, open: IR drop (`tool:` row) | L09, T21 |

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
takes hours and runs outside CI.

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
