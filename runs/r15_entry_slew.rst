=============================================================
L13, L14 and T27 to T29: Lane Clock Entry, Slew Drivers, Skew
=============================================================

These runs took the three failures that T25 had left in flat timing and sign-off: the lane clock latency
at FF, the six ``beat_data`` slew pins, and the lane's utilization. Each cause was found from the paths
before a run was started. Every figure below names its run; the scripts are those of the commit that
carries this record.

1. IR Row Tried Again
=====================

``signoff run signoff/pme_top.toml --only ir`` with version 1.6d on T25 (``build/signoff/ir_retry``):

::

    fail drop/VDD: 4.3859 % (at most 2), 30.7 mV at u_lane0 (54.288, 270.425) [open: tool: ...]
    fail drop/VSS: 4.3091 % (at most 2), 30.2 mV at u_lane0 (54.48, 270.416) [open: tool: ...]

The worst node is still the single node at ``u_lane0``'s centre row where the solver puts the lane's
whole current, so the ``tool:`` row stays and ``make ir-spread`` stands in.

2. Six Slew Pins at the Top
===========================

2.1 Cause
---------

A session on T25's final database with its extraction loaded at SS and FF (the ECO's set-up) lists the
same six pins as sign-off, at the same slews:

::

    beat_data[502]_reg/D                  320.00  365.06  -45.06 (VIOLATED)
    beat_data[374]_reg/D                  320.00  363.58  -43.58 (VIOLATED)
    ...
    beat_data[376]_reg/D                  320.00  335.84  -15.84 (VIOLATED)

Each pair hangs on one net of about 40 fF and 4.1 kohm (``net5951``: 39.6 fF, 38 resistor segments,
4,097 ohm in all) from a BUFx2 wire buffer of the first round's repair (``wire5955``, ``wire5959``,
``wire5969``); the extraction that sign-off makes gives the same net the same figures. After ``global_route
-start_incremental`` the same session's ``repair_design`` reported ``Found 4 slew violations`` and
``Inserted 2 buffers in 4 nets``, and the six pins kept their slews. So the ECO did see the pins (run
record "L12 and T25", section 4, had guessed that it did not), and its repair put its buffers elsewhere.

2.2 Fix
-------

An ECO round now first sizes up, on the extraction, each buffer or inverter that drives a pin over its
limit, one drive step at a time on the same wires, until every load of its net is under the limit less
``ECO_SLEW_DRIVER_MARGIN`` (10%, 288 ps) (``flow/common/eco.tcl``, FLW-0121). The resized cells are then
legalized and rerouted with the round's other changes. On T25's final database:

::

    [INFO FLW-0121] wire5955 sized from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, worst load slew 277.0 ps (target 288.0 ps)
    [INFO FLW-0121] wire5969 sized from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, worst load slew 267.8 ps (target 288.0 ps)
    [INFO FLW-0121] wire5959 sized from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, worst load slew 285.6 ps (target 288.0 ps)

2.3 T27
-------

T27 ran the top's third ECO round again from T25's second (``5_4_eco``) with the new step, in a build
folder of its own with L12's views, and then the finishing stage. The round sized the same three drivers,
rerouted 31 nets and ended with no route violation. On its final extraction, in the same kind of session,
``report_check_types -max_slew -max_capacitance -violators`` lists no pin, with setup +19.3 ps at SS and
hold +3.8 ps at FF (functional SDC). T27 was not signed off: it stands on L12, which section 3 replaces.

3. Lane Clock Latency in Place
==============================

3.1 Cause
---------

The hold path into ``u_lane0/u_beat_fifo.slot[7].word[24]_reg`` at FF, flat (T25 on L12) and alone (L12),
shows where the 7 ps come from:

::

    flat   108.6  clklane_u_lane03202/A (BUFx12f)   slew 38.7
           124.0  clklane_u_lane03202/Y             delay 15.4
           133.3  u_lane0/clkbuf_0_clk/A            wire 9.2, slew 29.6
    alone   16.1  clk (in), BUFx4 driving cell      slew 26.6
            16.1  clkbuf_0_clk/A                    wire 0.0, slew 37.0

The lane's port net ``clk`` ran 45 um from the pin to the tree's root buffer (``clkbuf_0_clk`` at x =
45.3 um, the pin at x = 0.1 um). Timed alone, the wire from an input port with a driving cell gets no
delay, only a slower edge; in place the same wire is driven by a cell and takes 9.2 ps at FF. The lane's
own timing, its views and its budgets therefore left out a delay that every placement has.

3.2 Fix
-------

- Lane: once the tree is built, the loads of the port net (the root ``clkbuf_0_clk`` and the first delay
  buffer of the register branch, ``delaybuf_6_clk``) move beside the pin (``flow/common/cts.tcl``,
  FLW-0116), so that the port net is a few um long and the long wire lies behind a buffer, where both
  levels time it.
- Top: each lane pin is driven by the cell that the lane's SDC names as the driving cell of ``clk``
  (BUFx4_ASAP7_75t_R, read from ``constraints/pme_lane_common.sdc``), beside the pin, and a BUFx12f a few
  um away feeds it with a sharp edge (``flow/top/cts.tcl``, FLW-0123). Delay buffers that balance the four
  lane pins go ahead of the BUFx12f (``flow/top/clock_sinks.tcl``).

3.3 L13
-------

L13 is the lane from its tree stage with the new clock entry (the placement of L12 kept). Its second ECO
round, with nothing left to repair, stopped in its second slew repair with:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_27903_/Y' and net '_13264_' at grid (76095, 8835): found route to 1 pins, expected 10

That repair is meant for new hold buffers, and now runs only when the hold repair added cells. The first
round's database and extraction were kept, since the change does not reach a round without that repair,
and the second round ran again. L13 routed clean and passed sign-off:

::

    SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power_mw=50.855 cell_area_um2=3714.2 setup_slack_ns=0.015581 hold_slack_ns=0.007002

Alone at FF the clock now enters with 3.4 ps (the driving cell and the few um to the two buffers), against
12.1 ps in L12. ``make check-targets`` on L13: utilization 54.84%, hold buffers 7.30%, SLVT 16.10% (all
passed); no slew buffer was needed in the second round.

L13's sinks alone spread over 103.1 ps at SS (235.7 to 338.8 ps), against 85.2 ps in L12. The early end is
the clock pin of ``u_lookup.table_copy[1]``, 35 ps before the earliest flop:

::

    235.7    209.5  u_lookup.table_copy[1].u_table.u_macro/clk
    291.5    259.1  u_lookup.table_copy[3].u_table.u_macro/clk

Its macro buffer had been moved to the net ``clk_regs``, the best within reach of its first choice, which
the new entry had made earlier. In L12 the same pin was already the earliest sink (277.6 ps). The top on
L13 (T28) read a core skew of 107.8 ps at global routing.

3.4 Where the in-place latency counts from
------------------------------------------

Flat timing of T28 at its routed stage (before the ECO rounds, netlist written from ``5_2_route``) on L13
first read each lane 17.0 ps slower than alone at FF and 31.8 ps at SS. The check counted the in-place
latency from the input of the top cell that drives the lane pin, standing for the driving cell of the
lane's SDC. OpenSTA adds to a port only the driving cell's load-dependent delay, which was 3.4 ps for
BUFx4_ASAP7_75t_R at FF on L13's port net, while the same cell in place took 19.7 ps:

::

    alone   2.9 fF   clk (in)                    3.4 ps   slew 10.6
    flat    3.7 fF   clkpin_u_lane03202 (BUFx4)  19.7 ps  slew 11.2

The two figures thus never compared the same thing: the in-place side counted a whole cell that the
lane alone counts only in part. Both sides now count from the edge as it leaves the pin's driver: alone,
the arrival at the port net's first load (the port's own net gets no wire delay); in place, the output of
the top cell that drives the pin, so that the wire from there to the lane's first loads is counted
(``scripts/flat_timing.tcl``, ``clock_entry``). The entry column now gives the driving cell's delay alone,
and the wire in place.

With the new origin, on the same netlists (``/tmp`` runs, not kept):

=====================================  =================  =================
Lane latency off the lane alone (ps)   SS                 FF
=====================================  =================  =================
T25 on L12, origin at the cell input   +1.5 to +2.7       +6.9 to +7.8
T25 on L12, origin at the cell output  -2.3 to -1.8       +3.8 to +4.3
T28 (routed stage) on L13, output      +0.7 to +0.8       +0.7
=====================================  =================  =================

On L12 the wire from the pin to the lane's root buffer took 5.5 to 5.9 ps in place (the entry column),
which the lane alone did not see. On L13 it takes 0.4 to 0.6 ps. The check still fails on a wrong input:
T28's flat run at FF given L13's SS figures as the lane alone reads every lane 122.3 ps off (FAIL
``latency_u_lane0`` to ``latency_u_lane3``).

4. Early Macro Clock Pin: L14
=============================

Each macro's clock buffer is fed from the tree net whose arrival, with the buffer and an estimated wire
delay, comes nearest the flops' mean, and is then moved to the best net within reach of that first
choice. In L13 that left ``u_lookup.table_copy[1]`` 68.5 ps before the mean. A macro buffer whose pins
still come more than 40 ps before the mean (``MACRO_EARLY_WINDOW_PS``) now gets BUFx2 delay buffers
ahead of its input, one at a time (``flow/common/cts.tcl``, FLW-0124). The window is wide because these
arrivals rest on placement parasitics: ``table_copy[2]`` and ``[3]`` read 37.7 ps early at that step and
only 12 ps routed. A first try with a 20 ps window gave those two tables two delay buffers each as well,
and was stopped at the tree stage, since each delay buffer costs hold buffers at the macro's inputs.

::

    [INFO FLW-0124] clkmacro_23492: 2 delay buffers, pins 30.2 ps before the flops' mean 296.6 ps
    [INFO FLW-0062] tree at SS: flops 256.9 to 328.6 ps, mean 296.6 ps, macro pins 308.9 309.0 303.9 304.1 293.7 266.4 258.9 259.1 ps

L14's first ECO round did not finish twice. The first try was stopped after 45 minutes; its buffered log
ended in the setup repair's first pass, on one endpoint at +7.7 ps against the 10 ps margin. The second
try, with a 5 ps margin, spent over 30 minutes in the global route of every signal net that follows the
repair, where gdb showed ``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``; L13's
whole round had taken 21 minutes. The round now routes only the nets that it touches (an incremental
route that ends with violations still routes every net again, FLW-0115), with the 5 ps setup margin, and
ended in 10 minutes: 2 slew buffers, 9 hold buffers, 22 nets rerouted, no route violation. The second
round found nothing to repair.

L14's flow report and own checks:

::

    setup_wns_SS_ps       8.6
    hold_wns_FF_ps        8.4
    hold_buffer_area      7.32 %   (2664 buffers, 271.8 of 3715.3 um2)   PASS
    slvt_cells           16.18 %   (3967 of 24515 cells)                 PASS
    lane_utilization     54.85 %   (9983.3 of 18202.1 um2)               PASS

Alone at SS its sinks spread over 75.1 ps (268.3 to 343.4 ps from the ideal edge), with
``table_copy[1]`` at 268.8 ps, against 103.1 ps in L13 and 85.2 ps in L12.

5. T28: the Top on L13
======================

T28 is the top from its floorplan on L13's views with the new lane clock drivers. Its first ECO round
stopped at once with a Tcl error in the new driver sizing (``not enough arguments to math function
"max"``): a violating pin whose net had no other load gave an empty load list. The violating pins
themselves now count as loads, top-level ports among them, and the net of a port pin is found through
OpenSTA. On T28's routed database the step then sized 33 inverters and buffers and left the other
drivers (flops and gates) to ``repair_design`` with a warning (FLW-0120).

At global routing T28 read a core skew of 107.8 ps, from L13's early table pin. Flat timing of its routed
stage (before the ECO rounds) on L13 gave the lane latency figures of section 3.4, a core skew of 113.3 ps
at SS, and the ``scan_in[3]`` inputs of all four lanes 42 to 44 ps (SS) and 22 to 24 ps (FF) earlier
than their minimum budget. T28's ECO rounds were run in a build folder of their own and stopped after
the third round's start once L14 was ready; T28 was not judged further.

L14's sign-off run (``make signoff-lane``):

::

    SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power_mw=50.861 cell_area_um2=3715.3 setup_slack_ns=0.008606 hold_slack_ns=0.008379

6. T29: the Top on L14
======================

T29 is the top from its floorplan on L14's views, with the scripts of this record. At the tree stage the
lane pins are driven by BUFx4_ASAP7_75t_R (FLW-0123); global routing balanced the four lane pins to 1.9 ps
with four delay buffers and read a core skew of 85.4 ps. The first ECO round sized 33 inverters and
buffers on the extraction and routed every signal net (17,755), the second rerouted 147 nets after sizing
2 drivers, and the third stopped, on its first try, in the slew repair after hold with the same RSZ-0074
as L13 (``load_slew3021/Y``, "found route to 1 pins, expected 24"). That repair now goes on without the
step when it stops (FLW-0125); the stages that had ended were kept (their files' dates were brought
forward, since the change does not reach a round that ran to its end), and the third round ran again,
rerouting 28 nets. Every round ended with no route violation. The final database's report:

::

    setup_wns_SS_ps      12.6
    hold_wns_FF_ps        5.0
    core_skew_ps         85.8
    cells 17545, hold_buffers 3134, cell_area_um2 2843.1, hold_buffer_share_pct 8.04

The flow's final electrical report lists no pin over a limit.

Flat timing of both levels (``make flat-timing``, inside ``make handoff``) passed every check at SS and FF
in both modes (``FLAT TIMING PASS``):

::

    func SS   setup WNS 10.2 ps, hold 7.1 ps; skew 86.5 ps, insertion 567.7 ps over 22,221 sinks
    func SS   latency off the lane alone +0.7 to +1.0 ps (limit 5.0), every lane port budget met
    func FF   setup 184.1 ps, hold WNS 5.0 ps; skew 59.9 ps, insertion 345.1 ps
    func FF   latency off the lane alone +0.7 to +0.9 ps, every lane port budget met
    shift     every scan budget and path met at SS and FF

The ``scan_in`` minimum budgets that T28's routed stage had missed are met with 41.6 ps or more at FF:
L14's lane range no longer pulls the top's balance, and T29's ECO rounds ran. ``make check-targets`` on
L14 and T29: lane utilization 54.85%, hold buffers 7.32% (lane) and 8.04% (top), SLVT 16.18% and 9.37%,
channels 2.136 to 2.202 um with no cell in them (all passed). ``make scan-shift``: SCAN PASS, 20 chains,
1,379 shift cycles.

=============================  ================  ================  ================
Figure                         T25 on L12        T29 on L14        Target
=============================  ================  ================  ================
Top setup, hold, flow (ps)     +19.3, +3.8       +12.6, +5.0       >= 0
Top slew pins over 320 ps      6                 0                 0
Flat setup SS, hold FF (ps)    +13.1, +3.8       +10.2, +5.0       >= 0
Flat skew SS, FF (ps)          91.7, 63.6        86.5, 59.9        <= 100
Flat insertion SS (ps)         547.9             567.7             <= 600
Lane latency SS, FF (ps)       +2.7, +7.8 [1]    +1.0, +0.9        within 5
Lane utilization               55.0003%          54.85%            51 to 55%
Hold buffers, lane and top     8.08%, 7.95%      7.32%, 8.04%      < 10%
=============================  ================  ================  ================

[1] Counted from the input of the pin's driver; from its output, as now, T25 reads -2.3 and +4.3 ps.

T29's sign-off run (``make signoff-top``, after L14's):

::

    SIGNOFF OPEN pme_top (not signed off): 28 passed; open: ir
    fail drop/VDD: 4.3869 % (at most 2), 30.7 mV at u_lane0 (54.288, 270.425) [open: tool: ...]
    setup_slack_ns=0.012725 hold_slack_ns=0.005005 power_mw=226.99 cell_area_um2=2843.1

Electrical, DRC (3,282 s), LVS, routing, clocks (16 of 16), gate-level simulation, coverage (99.8% of
lines, 99.6% of branches) and mutants (30 of 30, 20 of 20 in control) passed. ``make ir-spread`` on its
power: VDD 0.974%, VSS 0.856% (321.4 mA), IR SPREAD PASS.

7. Hand-off and Liberty Check
=============================

``make handoff HANDOFF_LANE_RUN=L14 HANDOFF_TOP_RUN=T29`` ran end to end for the first time: the top's
views, flat timing, the budget report, the Liberty check (the four runs side by side, about 45 minutes) and the
collection into ``build/handoff/`` with its manifest. The Liberty check passed the lane's views at SS and
FF, and failed the top's:

::

    SS   clock_to_output_late  -17.36 to -0.16 ps   setup 0.00 to 6.66   hold -8.97 to 0.01   FAIL 88 arcs
    FF   clock_to_output_late  -15.36 to -0.17 ps   setup 0.00 to 5.48   hold -6.39 to 0.01   FAIL 74 arcs
    scan_out[8] clk clock_to_output_late fall: view 452.83, flat 468.19, off by -15.36   (FF)

Of the 40 arcs each report lists, all are scan ports but ``reg_rdata[19]`` at FF (-6.45 ps). T25's views
had failed the same way (-14.5 ps at SS), so the lane's new clock entry was not the cause. The cause was
not found in this session.

8. Not Run or Open
==================

- ``make signoff`` and ``make handoff`` were not run from a clean checkout. L14 ran from the lane's tree
  stage on L12's placement, and T29 from its floorplan, in this machine's build folder; T29's third ECO
  round ran again after FLW-0125 was added, with the earlier stages' file dates brought forward.
- Release 1.0 was not made.
- The ``pme_top:ir`` row stays: signoff 1.6d still lumps each lane's current at one node.
- The top's Liberty views fail the Liberty check on the scan ports (section 7).
- T27 and T28 were not signed off; T28's ECO rounds were stopped.
