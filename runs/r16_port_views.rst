===============================================================
T30 and T31: Top Views at the Ports, Lane Views at Their Pins
===============================================================

T30 and T31 took the one own check that T29 had left failing: the Liberty check of the top's views, whose scan
ports were off flat timing by up to 17.4 ps. The cause was found in two places, one at each level, from
the timing reports of three sessions on T29. Every figure below names its run; the scripts are those of
the commit that carries this record.

1. Cause
========

1.1 Three sessions on T29
-------------------------

The same path to ``scan_out[5]`` (falling, late, at FF, views SDC, ideal output) was timed three ways:
flat (both netlists with their extractions), with the top's netlist and extraction on the lane's Liberty
view, and on the top's own Liberty view. Its last stages, flat:

::

     375.23 v portbuf475871/A (BUFx2_ASAP7_75t_L)            slew   7.22
     394.74 v portbuf475871/Y (BUFx2_ASAP7_75t_L)   45.16 fF  slew  99.42
     526.72 v scan_out[5] (out)                               slew 416.53

=========================================  ==============
Session                                    Arrival (ps)
=========================================  ==============
Flat                                       526.72
Top netlist on the lane's view             524.06
Top's own view                             511.43
=========================================  ==============

The lane's view is within 2.7 ps here. The top's view loses 12.6 ps, and all of it lies in the last
wire: ``write_timing_model`` gives an output its last cell's delay table and drops most of the 132 ps
that the 216 um wire from that cell to the port takes (the view's edge at the port is 103 ps, flat 417
ps). The port buffers of the scan outputs were placed by their drivers, the lanes' pins, 150 to 234 um
from the ports on the south edge (run T19 had moved them off the full rows at the ports), and the
``reg_rdata`` outputs' inverters stood 84 to 101 um from theirs. In T29, 50 outputs had their driver more
than 40 um from the port.

The inputs are another matter. For ``scan_in[6]`` (hold, rising, FF) the two sessions on Liberty views
agree with each other (-192.59 ps of slack) and differ from flat (-198.50 ps). The error lies in the
lane's view. Its setup and hold arcs are scalars, written at the views SDC's edges: an ideal clock edge
and 20 ps at every data input, at every corner. In place the top gives the lane's pins other edges:

=================  ==========  ==========  ==========
Lane pin edge      SS (ps)     TT (ps)     FF (ps)
=================  ==========  ==========  ==========
``clk``            22.0-22.4   14.9-15.2   11.3-11.5
``scan_in[3:0]``   13.9-20.2   10.0-14.6    8.1-12.3
=================  ==========  ==========  ==========

The first cells behind the scan inputs are hold delay cells (HB1xp67), whose delay follows the input
edge. On the lane alone at SS, ``scan_in[2]``'s hold slack moves with the two edges as follows:

==================================  ==============
Clock edge, data edge               Hold slack (ps)
==================================  ==============
0 ps, 20 ps (the views SDC)         -181.0
0 ps, 8 ps                          -185.1
11 ps, 20 ps                        -184.3
11 ps, 8 ps                         -188.3
==================================  ==============

So each edge moves the arc by 3 to 4 ps, and together by 7.3 ps, which is the size of the scan inputs'
errors in T29's check (6.7 ps of setup and 9.0 ps of hold at SS).

1.2 Fixes
---------

- Top: an output whose driver stands more than 40 um from its port gets a BUFx2 of its own at the port in
  the first ECO round (``flow/top/eco_repair.tcl``, FLW-0126, ``ECO_PORT_WIRE_UM``). The legalization
  puts it on the nearest free site, and the round's ``repair_design`` then repeats the long wire ahead of
  it where its slew calls for that. T30's first round buffered 51 outputs: ``scan_out[19:0]`` but bits
  16 to 18, ``reg_rdata[31:0]``, ``reg_ack`` and ``in_ready``.
- Lane: the views SDC gives the clock pin and the data inputs the edges that the top gives them, in the
  corner of the session (``constraints/pme_lane_views.sdc``): 22, 15 and 11 ps on ``clk`` and 20, 13 and
  10 ps on the data inputs at SS, TT and FF. The lane's database is unchanged, and only its views were
  written again. The lane's own Liberty check passes on the new views at SS and FF.

The new lane views changed the top's inputs from its floorplan on, so T30 is the top built again from
its floorplan on L14 with the new views. T31 is T30 with the stage of section 2.3 repaired once more.

2. T30
======

2.1 Rounds
----------

T30 ran the top's whole flow from its floorplan, with the same scripts as T29 but for the two fixes
above and the stage of section 2.2. Each round's figures before its repair (SS setup, FF hold, ps):

==========================  ==============  ==============
Stage                       T29             T30
==========================  ==============  ==============
Tree (placement RC, SS)     +1.7, -5.4      +4.4, +1.8
Global route                +35.0, +4.7     +42.3, +4.5
Before the first ECO        +1.1, -5.7      +13.8, -1.5
Before the second ECO       -17.7, -9.6     -22.0, -16.5
Before the third ECO        +12.6, +2.2     +18.5, +3.0
Final, flow report          +12.6, +5.0     +12.5, +2.0
==========================  ==============  ==============

The first round sized 33 slew drivers on the extraction, as T29's did (27 of them the ``reg_rdata``
inverters), and then buffered the 51 outputs. The third round's incremental route left 14
violations, and its full route of every signal net left the same 14.

2.2 Route violations
--------------------

All 14 lay on M3 at x = 108 to 114 um, y = 18 to 27 um, inside the south fence of the passing bus, on
two scan nets (``net6879`` and ``net6875``) and two nets beside them. Each scan net ran from a hold cell
(HB2xp67) at the fence's north edge to the SI pin of a ``pbuf_out`` register 18 and 23 um south of it,
as one M3 wire through the fence's full rows, where it met the rails' vias. The rounds' legalization had
kept the hold cells out of the fence, since they had not joined its group.

A stage of its own now follows the last round (``flow/top/route_fix.tcl``, ``5_6_fix``): each buffer or
delay cell that drives one load on a net in the round's violations moves beside that load and joins the
load's fence; only those cells are legalized, and only their nets and the violating nets are routed
again.

::

    [INFO FLW-0128] hold6883 moved beside its load pbuf_out\[54\]_reg, 18.2 um away
    [INFO FLW-0128] hold6879 moved beside its load pbuf_out\[195\]_reg, 23.6 um away
    [INFO FLW-0128] hold6873 moved beside its load pbuf_out\[157\]_reg, 24.1 um away
    violations_before          14
    nets_rerouted              9
    drc_violations             0

The first tries moved the cells without joining the fence, and the legalizer found no site within 20
um for two of them (DPL-0036). The cause lies in the ECO rounds, which legalize new hold cells without
the fences' groups; the stage mends the result, and the rounds themselves were not changed in T30.

2.3 Slew after the last hold repair: T31
----------------------------------------

T30's sign-off run failed ``electrical`` on four pins at SS, in ``func`` and ``shift`` mode:

::

    portend85913/A     320.00  325.06   -5.06 (VIOLATED)
    wire3147/A         320.00  322.91   -2.91 (VIOLATED)
    hold6787/Y         320.00  321.53   -1.53 (VIOLATED)
    portbuf175869/A    320.00  320.07   -0.07 (VIOLATED)

The third round had added 36 hold cells, and its slew repair after them stopped with RSZ-0074
(FLW-0125), so their nets were never repaired (``hold6787``, an HB2xp67, drives the 45 um net into the
BUFx16f ``wire3147``). The flow's own final report listed the same four pins. The stage of section 2.2 now
reads the third round's extraction (``5_5_eco.spef``, a new extraction step) and runs ``repair_design``
with a 10% slew margin before it legalizes, with every net routed, and the changed cells' nets are routed
again with the violating ones. T31 is that stage run again on T30's third round:

::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 17 buffers in 15 nets.
    cells_changed              24
    nets_rerouted              47
    drc_violations             0

T31's flow report lists no slew, capacitance or fanout violator, with setup +16.1 ps at SS and hold +2.1
ps at FF. T30's sign-off run was stopped in its DRC step once T31 was built; every check that had ended
passed but ``electrical`` (above) and ``ir`` (open on its ``tool:`` row).

3. Liberty Check
================

``make liberty-check`` on T31 and L14's views of this commit, each arc as the view less flat timing, in
ps (tolerance 5 ps):

==========================================  ================  ================
Arc class, worst                            T29               T31
==========================================  ================  ================
SS late clock to output                     -17.36            -3.50
SS setup                                    +6.66             -2.00
SS hold                                     -8.97             -2.72
SS arcs beyond 5 ps                         88                0
FF late clock to output                     -15.36            -4.88
FF setup, hold                              +5.48, -6.39      -1.43, -0.81
FF arcs beyond 5 ps                         74                0
==========================================  ================  ================

::

    LIBERTY CHECK pme_lane SS PASS
    LIBERTY CHECK pme_lane FF PASS
    LIBERTY CHECK pme_top SS PASS
    LIBERTY CHECK pme_top FF PASS

The scan outputs now read within 2.8 ps at both corners (T30, whose outputs were read from its check's
flat output arcs before that run was stopped, gave the same). The worst arc left is the late clock to
output of ``pbuf_out[537]``, 4.88 ps early at FF, within the tolerance by 0.12 ps. It is a passing-bus
output, and its cause was not examined. The
early clock to output is listed and not judged, as before: the views keep only the late one, up to 21.6
ps later than flat timing's early arrival at SS (``cand_data[1]``).

4. Sign-off and Own Checks of T31
=================================

``make signoff-top`` on T31, after the lane's run on this commit's scripts (SIGNOFF PASS, 28 checks,
with L14's figures: setup +8.6 ps, hold +8.4 ps, 50.861 mW):

::

    SIGNOFF OPEN pme_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    power_mw=227.06 setup_slack_ns=0.01484 hold_slack_ns=0.002129 cell_area_um2=2853.5
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed

The own checks on T31 and L14:

==========================================  ================  ================
Figure                                      T29               T31
==========================================  ================  ================
Sign-off setup at SS, hold at FF (ps)       +12.7, +5.0       +14.8, +2.1
Flat setup at SS, hold at FF (ps)           +10.2, +5.0       +10.2, +2.1
Flat skew at SS, FF (ps)                    86.5, 59.9        80.8, 58.8
Flat insertion at SS, FF (ps)               567.7, 345.1      569.8, 346.8
Lane latency off the lane alone (ps)        +0.7 to +1.0      +0.7 to +0.8
Mean ``clk`` port register arrival (ps)     473.7, 284.6      486.0, 290.8
Hold buffers, SLVT share (top)              8.04%, 9.37%      8.15%, 9.37%
Scan shift                                  20 chains, PASS   20 chains, PASS
IR spread, VDD and VSS                      0.974%, 0.856%    0.983%, 0.866%
==========================================  ================  ================

Every flat check passes at SS and FF in both modes, and every lane port budget is met in all four
placements. The hold margin at FF fell from 5.0 to 2.1 ps, both in sign-off and flat. Its path runs inside the
spine, from ``u_port3.gen_slot[1].entry_data[44]_reg`` to ``stat_value[121]_reg``, and the ECO rounds'
5 ps hold margin did not reach it; its cause was not examined.

5. Make Signoff from a Clean Checkout of 0ef478c
================================================

``make signoff`` ran from a clean clone of commit 0ef478c, with an empty HOME and its own build folder,
beside T30. It was stopped during the top's sign-off run, so that T31's runs had the machine, since the
design that it rebuilds is T29's and not the one of this commit. What it showed:

- The lane rebuilt from synthesis in 65 minutes to a netlist identical to L14's, byte for byte, and an
  extraction identical but for its date line. Its sign-off run gave SIGNOFF PASS with 27 checks (``lock``
  is not applicable outside this machine's work folder).
- The top rebuilt in 82 minutes, but not to T29. Synthesis, floorplan and power grid logs are identical,
  and the first difference is the placement's legalization after ``repair_design`` (total displacement
  6,404.5 um against T29's 6,407.2 um). Its final flow report read setup +28.1 ps at SS and hold +4.2 ps
  at FF, against T29's +12.6 ps and +5.0 ps. The cause was not found. T29's placement may have been made
  before a script change that reached it was committed, or the legalizer's result may not repeat; a
  second build of the same commit, which would tell the two apart, was not run.
- The top's sign-off run had passed 20 checks (among them slack, electrical, lvs, routing, crossings and
  clocks) when it was stopped in its DRC step.

The run's times, with T30 beside it on the same machine: lane 65 minutes, top 82 minutes, lane sign-off
24 minutes. ``make signoff`` now runs the own checks beside the sign-off runs (``mk/signoff.mk``).
With the top's sign-off run at about an hour and ``make handoff`` at about one more, a whole run from a
clean checkout is estimated at five and a half hours.

6. IR Row Tried Again
=====================

``signoff run signoff/pme_top.toml --only ir`` with version 1.6d on T29 (``/var/cache`` folder, not
kept):

::

    fail drop/VDD: 4.3869 % (at most 2), 30.7 mV at u_lane0 (54.288, 270.425) [open: tool: ...]
    fail drop/VSS: 4.31 % (at most 2), 30.2 mV at u_lane0 (54.48, 270.416) [open: tool: ...]

The worst node is still the single node where the solver puts each lane's whole current, so the
``tool:`` row stays and ``make ir-spread`` stands in. T30's sign-off run read the same figures.

7. Not Done
===========

- The ECO rounds still legalize new hold cells outside the fences' groups; only the stage of section 2.2
  mends the nets that the router then cannot finish.
- The third round's slew repair after hold still stops with RSZ-0074, and the stage of section 2.3 makes
  up for it.
- Release 1.0 was not made, since ``make signoff`` and ``make handoff`` did not run from a clean checkout
  of this commit. On T31 the hand-off's checks and its collection step (``make handoff-collect``) ran one
  by one in this machine's build folder, and the manifest gives every check as a pass.
