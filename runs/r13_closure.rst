=====================================================================
L10, L11, T22 and T23: Per-Set Stamps, Frozen Outlines, Lane Budgets
=====================================================================

Both levels were rebuilt from synthesis on the RTL with per-set join stamps (run F02), with the frozen
outlines taken as fixed values. L10 and L11 are the lane, T22 and T23 the top on L11's views. The lane
runs decided the scan ports' share of the period and the lane's ECO, and the top runs decided the queue's
clock, the lane clock pin's driver and hold repair at the lane outputs.

1. Lane: Scan Port Share and the ECO
====================================

L10 gave the lane's scan ports 20% of the period (the chip's scan ports take 40% and the top's wire was
first given 40%). With 5% OCV on both the lane's mean clock arrival, from which the budget counts, and the
chain head's own clock, that left the chain heads 26.5 ps between setup and hold at SS. Hold repair picks
one delay cell, the one with the most delay for its area, and rejects any endpoint whose setup slack is
below that cell's delay, so the four chain heads stayed short of hold through every stage:

::

    [DEBUG RSZ-repair_hold]  input2987/Y hold_slack=-35.903/-45.324 setup_slack=71.792/73.077 fanouts=1
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    5_1_grt   setup +2.2 ps SS, hold -39.1 ps SS, -37.0 ps FF (scan_in[0..3] to the chain heads' SI)

Its incremental ECO route then stopped on a scan flop that the ECO had not touched:

::

    [ERROR DRT-1231] Pin u_beat_fifo.slot\[1\].word\[42\]_reg/SE does not have access point

L11 gives the lane's scan ports 30% (the top's wire keeps 30%, which covers the 216 ps that T21 used), and
hold repair takes the smallest delay cell for what the first cell leaves. Its global route met hold at FF
(+10.0 ps). The incremental ECO route stopped the same way on another SE pin
(``u_beat_fifo.read_select[5]_reg/SE``), so the lane's first ECO round now routes every signal net again
(setup margin 10 ps, hold margin 8 ps). That gave setup +8.8 ps and hold +8.0 ps, but the lane's sign-off
run found 8 pins on three macro output nets over the 320 ps slew limit at SS, up to 330.7 ps: the repair
had judged them on the wires before the full route. A slew margin of 20% in the first round left the
global route of 24,000 nets in FastRoute's maze routing after 40 minutes, and the run was stopped. A second,
incremental round on the first round's extraction (``5_4_eco``) buffered the three nets and routed six nets
with no violation. Its detailed route now also frees the nets of a flop that has no access point and tries
again, up to three times. L11's final database is that second round's.

2. Top: Skew, Lane Clock Pin and the Lane Budgets
=================================================

T22 was the top on L11's first final database. The flow's own report gave setup +27.7 ps at SS and hold
+3.1 ps at FF. Flat timing of both levels (``make flat-timing``) found three faults.

Skew over all core sinks read 102.9 ps at SS against 100 ps. The earliest sinks were the candidate queue's
clock pins at 462.6 ps, 31 ps before the spine mean and 15 ps before the lanes' earliest sink. The ECO moved
them onto a copy of their leaf buffer, which drives two pins only and so switches early. The copy now takes
the buffer size whose arrival at the pins lies nearest the spine mean.

Each lane's latency in place differed from the lane alone by -4.5 to -5.7 ps at SS and +3.3 to +4.5 ps at
FF, against 5 ps. The lane is timed with a BUFx4 on its clock pin and an ideal edge at that buffer's input,
and the top drove the pin with a BUFx12f fed over the hub's wire. A BUFx4 now stands at each lane clock pin,
fed by the BUFx12f beside it.

The lane output budget's minimum of 0 failed on ``u_lane3``'s ``stat_data`` (down to -12.2 ps at FF and
-6.6 ps at SS) and ``u_lane1``'s ``cand_valid`` (-12.7 ps at FF). The status registers of ``u_lane3`` were
clocked 28 ps later than those of the other lanes (``stat_value[113]_reg`` at 324.4 ps, the others at 296 to
298 ps at FF), and their wires from the lane pins were short. Hold was met, because the lane's own outputs
change 70 to 150 ps after its mean clock arrival, but the top's side relied on that. The top's ECO now repairs
hold at the lane outputs with each clock-to-output arc of the lane view shortened by the output's hold
slack against its budget, which the lane's view session writes beside the view (``pme_lane_*.budget``). The
same flat run showed the lane views' hold arcs 3.4 to 9.8 ps optimistic at FF against flat timing
(``make liberty-check``), because the views SDC's driving cell on the data inputs was folded into every
arc. The views now take an input transition instead.

3. Top: T23 and T24
===================

T23 took all three changes. Flat timing of its first final database (``make flat-timing``) met skew
(93.2 ps at SS, 58.4 ps at FF), insertion (578.2 ps) and every lane port budget in func and shift mode,
including the scan ports at the 30% split and the minima at the lane outputs (at least 16.3 ps at FF). The
BUFx4 at the lane pins made things worse, however: it was legalized into the spine rows and its wire made
each lane's tree 18.0 ps slower in place than alone at SS and 13.2 ps at FF. Flat setup read -23.3 ps at
SS on ``in_valid`` into the ingress clock gates, where the flow's own report read -1.6 ps. The difference
is the flat session's budget reference: the top SDC's ``at_mean_arrival`` there counts the lanes' flops
too, which places the chip ports' budgets about 50 ps later than the top's sign-off does. T23's second ECO
round left 13 route violations after a pin-access retry.

T24 removed the BUFx4 and added a third incremental ECO round. Its second round, with 197 nets touched,
left 183 route violations, and the third round stopped in ``repair_design`` on the global route of a slew
buffer's net:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew3021/Y' and net 'net3021'
    at grid (115995, 25935): found route to 1 pins, expected 24

The top therefore has no clean routed database on the current RTL and scripts, and it was not signed off
again.

4. Figures
==========

The figures of each run are listed below.

=============================  ================  ================  ================  ================
Figure                         L10 / T22         L11 / T23         T24               Target
=============================  ================  ================  ================  ================
Lane setup, hold (ps)          +2.2, -37.0 GRT   +9.1, +8.0        --                >= 0
Lane sign-off                  --                SIGNOFF PASS, 28  --                PASS
Top setup, hold, flow (ps)     +27.7, +3.1       -1.6, +2.2        -33.5, -12.0      >= 0
Top route violations           0                 13                183               0
Flat skew at SS (ps)           102.9             93.2              not run           <= 100
Flat lane latency, SS (ps)     -5.7 to -4.5      +17.9 to +18.0    not run           within 5
Flat lane output minimum (ps)  -12.7 at FF       +16.3 at FF       not run           >= 0
Flat setup at SS (ps)          +2.2              -23.3             not run           >= 0
Hold buffers, top              6.98%             7.99%             --                < 10%
=============================  ================  ================  ================  ================

5. Not Run or Open
==================

The top's sign-off run, ``make check-targets`` on the top, ``make scan-shift`` and ``make ir-spread`` were
not run on the current RTL. The lane's utilization reads 55.0003% (10,011.3 of 18,202.1 um2) after the second
ECO round's three slew buffers, 0.15 um2 over the 55% bound of ``make check-targets``. The lane's views pass
``make liberty-check`` at SS and FF. The top's views were checked only on T22's layout. ``make handoff`` was
not run end to end. The lane-latency mismatch of T22 (the lane timed with an ideal edge into a BUFx4,
placed on a BUFx12f fed over the hub's wire) has no fix yet, and the flat session's chip-port reference
is a weakness of the own check.
