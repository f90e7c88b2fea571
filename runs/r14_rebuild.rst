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

T25 is the top on L12's views with the scripts of T24 and the fallback. Its figures are below; the second
ECO round had not ended when this record was written, and the top was not signed off.

=============================  ================  ================  ================
Figure                         T24               T25               Target
=============================  ================  ================  ================
Global route setup, SS (ps)    n/r               +39.6             --
Global route hold, FF (ps)     n/r               +4.9              --
Global route overflow          0                 0                 0
Flat-estimate core skew (ps)   n/r               91.4              <= 100
First ECO round violations     0                 0                 0
First round before, setup SS   n/r               -2.4              --
First round before, hold FF    n/r               -2.2              --
Second ECO round violations    183               running           0
=============================  ================  ================  ================

The core skew above is the flow's estimate at global routing, not flat timing.

4. Not Run or Open
==================

The top's sign-off run, ``make flat-timing``, ``make check-targets`` on the top, ``make scan-shift``, ``make
ir-spread``, ``make liberty-check`` on the top's views and ``make handoff`` were not run on T25 when this
record was written.
