=========================================================
L12 and T25: Rebuild from an Empty Build Folder, ECO Route
=========================================================

Both levels were built again from synthesis into an empty build folder, on a machine that had none of the
earlier runs' databases. L12 is the lane on the scripts of L11 with the ECO's new route fallback, and T25
the top on L12's routed views. The runs decided whether the committed files alone give L11's sign-off
figures, and whether a full route after a failing incremental ECO route gives the top a clean database.

1. Lane: L12
============

L12 ran ``make lane-handoff`` from synthesis. Its first ECO round stopped after its detailed route had
ended with no violation, with a Tcl error in the route step, which had just been moved into a procedure:

::

    Error: eco.tcl, 238 invalid command name "urn"

The step went back to the loop at the script's level that L11 had run, with the fallback below added, and
the round ran again from the routed database. Both ECO rounds then ended with no route violation: the first
rerouted 24,353 nets and the second 6, with the three slew buffers of L11. The routed lane gave the same
figures as L11 in the flow's report and in its sign-off run:

::

    setup_wns_SS_ps       9.1
    hold_wns_FF_ps        8.0
    SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power_mw=50.851 synth_cells=19404 cell_area_um2=3743.3 setup_slack_ns=0.009112 hold_slack_ns=0.007996

The sign-off run's 21 figures equal those that L11's run had written to runs/signoff.csv. The lane's
utilization is therefore still 55.0003%, over the 55% bound of ``make check-targets``.

The first ``make lane-handoff`` was run without ``LANE_VIEW_STAGE=6_final``, so the lane's LEF and Liberty
came from the placed lane and were newer than the final database; a later make with the routed stage took
them as up to date. They were removed and made again from the final database before T25's floorplan. The
views now write the stage that they came from (``build/pme_lane/view_stage.txt``), and make builds them
again when another stage is asked for.

2. ECO Route Fallback
=====================

T24's second ECO round, an incremental route of the nets that its repair touched, left 183 shorts after 30
iterations between its new nets and the wires around them, while the first round's full route of the same
placement had ended clean in 8 minutes. An incremental round that ends with violations now routes every
signal net again on the repaired placement (clock nets keep their wires, as in a full round), and the log
says so with FLW-0115. A round that already routes every net is left as it was.

3. Top: T25
===========

T25 is the top on L12's views with the scripts of T24 and the fallback. Its three ECO rounds all ended with
no route violation: the first routed every signal net (17,718), the second rerouted 141 nets with an
incremental route that converged (768 violations after the first pass, 0 at the end), and the third 25
nets, so the fallback did not start. The final database's report (``6_final_pme_top_flow.txt``):

::

    setup_wns_SS_ps      19.3
    hold_wns_SS_ps       12.6
    hold_wns_FF_ps        3.8
    core_skew_ps         90.4
    cells 17500, hold_buffers 3095, cell_area_um2 2839.3

``make check-targets`` on T25: hold buffers 7.95% of cell area, SLVT 9.43% of cells, every channel 2.136
to 2.202 um with no cell in it (all passed). ``make scan-shift`` on L12's and T25's netlists: SCAN PASS, 20
chains, 1,379 shift cycles. ``make flat-timing`` (``build/flat/flat_timing_*.txt``):

::

    func SS   setup WNS 13.1 ps, hold 12.6 ps; skew 91.7 ps, insertion 547.9 ps over 22,221 sinks
    func SS   latency off the lane alone +1.5 to +2.7 ps (limit 5.0), every lane port budget met
    func FF   setup 185.1 ps, hold WNS 3.8 ps; skew 63.6 ps, insertion 335.9 ps
    func FF   FAIL latency_u_lane0..3: +6.9 to +7.8 ps off the lane alone (limit 5.0)
    shift SS  setup 61.9 ps, hold 12.6 ps, every scan budget and path met

The chip ports' budget reference is now the top's own registers (check ``budget_reference_top``), and flat
setup at SS passes at +13.1 ps where T23 read -23.3 ps. The one failure is the lane clock latency at FF:
each lane's tree is 6.9 to 7.8 ps slower in place than alone, while at SS it is within 2.7 ps. The lane
is timed alone with an ideal edge into a BUFx4 at its clock pin, and in place a BUFx12f fed over the hub's
wire drives the pin; T22 gave -5.7 ps at SS and +4.5 ps at FF with the same driver, so the difference
between the corners, about 5 ps, is larger than either side's share of the 5 ps tolerance would allow
with this driver alone. No fix was run.

=============================  ================  ================  ================
Figure                         T24               T25               Target
=============================  ================  ================  ================
Top setup, hold, flow (ps)     -33.5, -12.0      +19.3, +3.8       >= 0
Top route violations           183               0                 0
Flat setup SS, hold FF (ps)    not run           +13.1, +3.8       >= 0
Flat skew SS, FF (ps)          not run           91.7, 63.6        <= 100
Flat insertion SS (ps)         not run           547.9             <= 600
Flat lane latency SS, FF (ps)  not run           +2.7, +7.8        within 5
Hold buffers, top              n/r               7.95%             < 10%
=============================  ================  ================  ================

4. Top Sign-off of T25
======================

``make signoff-top`` on T25 (lane folder from L12's sign-off run) ended:

::

    SIGNOFF FAIL pme_top (not signed off): 27 passed; failed: electrical; open: ir
    fail slew/func/SS: 6 pins over; worst beat_data[502]_reg/D 0.3651 ns (at most 0.32)
    fail drop/VDD: 4.3859 % (at most 2), 30.7 mV at u_lane0 [open: tool: ...]
    setup_slack_ns=0.015727 hold_slack_ns=0.003837 power_mw=226.93 cell_area_um2=2839.3

DRC, LVS, routing, slack at both corners, clocks (16 of 16), gate-level simulation and every other check
passed. The six pins are the D inputs of six ``beat_data`` flops; in T26's netlist ``beat_data[502]`` is driven,
with ``beat_data[373]``, by ``wire5955``, a BUFx2 wire buffer of an earlier slew repair. The flow's own final
report lists the same six pins. The IR row is the known ``tool:`` row: the solver still
lumps each lane's 72.7 mA at one node.

A fourth incremental ECO round on the third round's extraction (T26, not kept) inserted 2 slew buffers and
3 hold buffers elsewhere and left the same six pins at the same slew (365.1 ps). The ECO session therefore
did not see these pins over the limit, although it reads the third round's extraction. A likely cause, not
checked, is that after ``global_route -start_incremental`` the repair times nets on global-route parasitics
rather than the extraction; the first rounds' slew margin notes (runs L07, T18) point the same way. The
Makefile keeps the three rounds of T25, and T26's database was not judged further.

5. Not Run or Open
==================

``make handoff HANDOFF_LANE_RUN=L12 HANDOFF_TOP_RUN=T25`` ran twice: first until T26 replaced the final
netlist, then on T25's final database made again from its third ECO round (same flow figures and the same
six slew pins). It built the top's LEF and Liberty views, flat timing and the budget report (every row
within its lane budget). Its Liberty check passed the lane's views at SS and FF, and failed the top's at
SS with 45 arcs beyond the 5 ps tolerance, the view's late clock-to-output up to 14.5 ps earlier than flat
timing on the scan outputs:

::

    scan_out[11] clk clock_to_output_late fall: view 713.95, flat 728.45, off by -14.50
    LIBERTY CHECK pme_top SS FAIL

The top's FF check was stopped unfinished, and the hand-off collection was not run. ``make ir-spread`` on
T25 was stopped after 15 minutes without a result. The lane clock latency at FF fails flat timing as
above, the six slew pins fail the top's sign-off run, and the lane's utilization stays 0.15 um2 over the
55% bound.
