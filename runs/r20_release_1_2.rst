========================================================================
T38 to T40 and L20: Release 1.2, the Top's Upper Clock Nets on M6 and M7
========================================================================

Release 1.1's build (runs L18 and T36) met the specification's clock limits but exceeded two of the plan's
own clock budgets, because the global router laid the top's trunk from the root buffer to the lane hub on
M5 (run record "L18, T36, L19 and T37", section 4). This record covers the two flow changes that followed,
the trials that judged them, and the clean build of commit 374ce01 that release 1.2 names (L20, T40).
Every figure below names its run.

1. Cause and Changes
====================

The flow gave the top's clock nets the layers M4 to M7 (``set_routing_layers -clock``). The record of
release 1.1's build took that range to apply to every clock net, and found no command for a range of one
net. That was wrong: OpenROAD's global router gives the clock range only to clock nets that reach no
register clock pin, and routes the leaf nets, which do, on the signal range. Raising the clock range
therefore moves only the upper nets of the tree: at the top, the net from the ``clk`` pin to the root
buffer, the trunk from the root buffer ``wire3211`` to the lane hub ``clklane_hub3210``, the hub's net and
the spine tree's upper levels. The nets from the buffers beside the lane pins to the pins are leaf nets,
since the lane views time ``clk`` as a register clock. At global routing, the 224 clock nets of the top
that reach only buffers and inverters had 4,212 um of guides on M6 and M7 and 3,177 um on M1 to M5, most
of the latter the stacks down to their pins, against 596 um and 6,139 um in T36 (T40, read from the
global routing database).

Two changes were made, each judged at global routing on the tree of T36:

- Commit 84de38b sets the top's clock range to M6 and M7 (``MIN_CLOCK_LAYER=M6`` in ``mk/flow_top.mk``).
  The tree is built as before: the tree stage's database differs from T36's in one byte, the stored
  clock layer. The leaf nets' guides stayed on M1 to M5 (6,793 um on M3 against 6,826 um in T36, 75 um
  on M5 against 31 um, over 439 leaf nets).
- Commit 374ce01 makes the delay cells that balance the four lane pins at global routing SLVT
  ``BUFx2`` cells, where they were LVT. The balance puts one such cell ahead of each lane's branch in
  T36, T38 and T39, so that its delay is on every lane pin: 25.5 ps in place of 31.6 ps, with the pins
  3.2 ps apart afterwards against 3.4 ps.

2. Trials
=========

T38 and T39 were built in copies of T36's build folder, from its placement, on lane run L18's views, and
neither is a release run.

==============================================  =================  =================  =================
Figure                                          T36 (91d6ac3)      T38 (84de38b)      T39 (374ce01)
==============================================  =================  =================  =================
Net ``wire3211`` to hub, guides (um)            M5 88.4, M7 25.1,  M7 112.3, M6 14.8  as T38
                                                M4 13.7
Lane ``clk`` pins at global routing, SS (ps)    218.4 to 223.0     203.9 to 205.1     197.2 to 198.4
Lane pins spread before, after balance (ps)     31.2, 4.5          24.7, 3.4          24.7, 3.2
Setup at SS, hold at FF, global routing (ps)    +36.1, +4.7        +15.4, -4.8        +15.4, -4.8
Net ``wire3211`` to hub, routed (um)            M5 87.2, M7 24.5   M7 111.0, M6 16.0  --
Lane ``clk`` pins, detailed route (ps)          246.3 to 249.6     232.4 to 234.6     --
Lane ``clk`` pins after the first ECO round     240.5 to 244.1     218.0 to 220.0     --
(ps)
==============================================  =================  =================  =================

Arrivals are OpenSTA's at SS on the stage's database with one corner loaded, from global routing
parasitics or the stage's SPEF, read afterwards from T36's saved stages and during T38. T38's pins after
detailed routing are those of ``u_lane0`` and ``u_lane3`` alone; T36's final pins are 240.2 to 243.8 ps
in flat timing. T38's
first ECO round routes every signal net again, which took the ``clk`` input net from 43.3 ps to 32.5 ps at
``wire3211/A``. T38's second round took 73 minutes against 13 in T36: its legalization within 20 um failed
(DPL-0036) and passed within 100 um, a pin without access point had its instance's nets routed again, and
20 violations were left after 20 iterations. T38 was stopped in its third round to free the cores for
the clean build. T39 ran with 4 threads, and its global routing database equals T40's, built with 6, byte
for byte.

The setup and hold figures at global routing fell with the tree. The worst setup paths start at the
input ``cand_ready``, whose budget is counted from the mean arrival at the port registers, and the worst
hold paths are shift paths between ``pbuf_out`` registers; the ECO rounds repair both on extracted
parasitics.

3. What Ran
===========

The release build ran on the host of the earlier builds, an Intel Xeon processor at 2.00 GHz with 15
cores and 47 GiB, under kernel 7.3.0, with OpenROAD 26Q2, Yosys 0.69 and ``signoff`` 1.6d
(``build/host.txt`` of the clone). The clone had its own build folder outside the work folder, an empty
HOME and only PATH, ``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT`` in its environment. Times are UTC, on
26 December.

==================================================  ===========  ===========  ==============================
Step                                                Start        End          Result
==================================================  ===========  ===========  ==============================
``signoff run --only ir`` on T36's build, work      05:08        05:14        4.3869%, as before
folder
T38 from T36's placement, 6 threads                 05:06        07:27        stopped in its third round
T39 from T38's tree to global routing, 4 threads    05:44        05:51        lane pins 197.2 to 198.4 ps
Clean clone of 84de38b, lane to GDS                 05:17        05:53        stopped, replaced by 374ce01
Clean clone of 374ce01: ``host-record``, lane L20   05:53        06:59        L18's layout, byte for byte
to GDS and views (``lane-handoff``)
Same: top T40 to GDS (``top-final``)                06:59        08:33        0 route violations
Same: ``make signoff-lane`` (``SIGNOFF_JOBS=4``)    06:59        07:46        SIGNOFF PASS, 27 checks
Same: flat timing, check-targets, scan-shift        08:34        08:45        PASS, PASS, PASS
Same: ``make signoff-top`` (``SIGNOFF_JOBS=8``)     08:34        09:12        OPEN, ``ir`` only
Same: ``make ir-spread``                            09:12        09:24        PASS
Same: ``make handoff HANDOFF_LANE_RUN=L20``         08:45        09:23        every check PASS
``HANDOFF_TOP_RUN=T40``
``.ci/run``, clean clone of 374ce01, empty HOME     08:12        08:28        11 passed, 0 failed
``signoff run --release``, lane L20, work folder    08:51        09:32        SIGNOFF PASS, 29 checks
==================================================  ===========  ===========  ==============================

``make signoff`` runs ``host-record``, then ``signoff-build`` (the lane to GDS with its views, then the
top to GDS), then the sign-off runs, the lane's first, the top's, ``ir-spread``, and beside them
``flat-timing``, ``check-targets`` and ``scan-shift``. Here each ran as its own ``make`` target in that
order, so that the lane's sign-off run could go beside the top's build; no file of the clone changed
between them except runs/signoff.csv, which the sign-off runs' ``--record`` writes. ``make handoff``
started once the lane's run and flat timing had ended, beside the top's sign-off run, which it does not
read. The clone of 84de38b was stopped when commit 374ce01 replaced it, in the lane's detailed routing;
nothing of it is used.

Every lane database, netlist, Liberty view, early view and LEF of L20 equals L18's byte for byte (``cmp``),
as do the top's synthesis netlist, floorplan and placement against T36's: neither change reaches them.
T40's tree stage equals T38's, and its global routing database T39's, byte for byte. Once the release
build had ended, its global and detailed routing stages were run again from T40's tree stage, in a
checkout of 374ce01 with a build folder of its own and 6 threads (09:34 to 09:58): both databases equal
T40's byte for byte.

4. The Top's ECO Rounds
=======================

The rounds of ``flow/common/eco.tcl`` reported the following in T40 (``reports/5_3_eco.txt`` to
``5_5_eco.txt``, and ``5_6_fix.txt`` and ``5_7_fix.txt`` for the fix passes):

============================================  ============  ============  ============
Figure                                        First round   Second round  Third round
============================================  ============  ============  ============
Setup at SS, hold at FF before the round      -4.7, -3.7    -31.0, -11.5  +32.2, +3.2
(ps)
Hold cells added                              730           48            11
Resized to their shortfall                    509           42            11
Placed in their fence                         13            13            10
Nets of the slew repair after hold            --            108           22
Route violations left                         0             0             0
Reference pin offset (ps)                     0.2           5.6           5.6
============================================  ============  ============  ============

After the third round the flow read setup +32.2 ps at SS and hold +13.3 ps at SS and +5.1 ps at FF, with
no route violation, and both fix passes passed it on unchanged. The first and second rounds' legalization
within 20 um failed once each (DPL-0036) and passed within 100 um, as the round allows. No round stopped
on DRT-1231. The first round added 730 hold cells against T36's 435. At global routing T40 read hold at
-4.8 ps at FF, on shift paths between ``pbuf_out`` registers, where T36 read +4.7 ps; the cause of that
difference was not traced. The top's hold cells take 8.33% of its cell area (``make check-targets``),
against 8.10% in T36.

5. The Clock Tree Against Its Budgets
=====================================

Flat timing of both levels (``make flat-timing``, T40 on L20) reads, at SS with the functional SDC:

==========================================  ====================  ====================  ==========
Figure                                      Budget or limit       T36                   T40
==========================================  ====================  ====================  ==========
Lane ``clk`` pins (ps)                      210 +/- 15            240.2 to 243.8        209.0 to
                                                                                        210.2
Insertion delay, latest core sink (ps)      580 (limit 600)       586.0                 552.7
Core sink spread, SS and FF (ps)            100                   88.3, 69.4            82.9, 61.2
Lane latency against the lane alone (ps)    +/- 5                 +0.7 to +0.8          +0.6 to +1.1
Insertion delay at FF (ps)                  --                    362.3                 338.5
==========================================  ====================  ====================  ==========

Timed at SS on T40's final database and SPEF, one corner loaded, the path to ``u_lane0`` reads 31.8 ps at
``wire3211/A``, 82.0 ps at the hub's input (slew 78.6 ps, against 109.5 ps in T36), 120.6 ps at its output
and 210.6 ps at the pin. The trunk runs 111.0 um on M7 and 16.0 um on M6 in the final database. The
flow's own final report gives the spine's flip-flops at 481.1 to 544.8 ps and the lanes' inner paths
235.6 to 325.9 ps, so the core sinks span 99.8 ps in its estimate from the lanes' views; flat timing,
with every lane flip-flop in place, reads 82.9 ps.

The net from the ``clk`` pin to the root buffer held the same wires in T40's detailed route and in its
final database, 67.5 um on M7, but 16.5 fF against 10.7 fF in the SPEF: the first round's route of every
signal net changed its neighbours. The root buffer's input arrival moved from 43.3 ps to 31.8 ps with it,
and the lane pins from 225.5 to 227.4 ps after detailed routing to 209.9 to 212.0 ps after the first
round. Every budget is met in the final layout, but that net is not held by any rule, and the plan's
segment budget of +/- 15 ps is about the size of its swing.

6. Sign-off and Own Checks
==========================

The lane's sign-off run on L20 and the top's on T40 ran with ``--record``:

::

    SIGNOFF PASS pme_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pme_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    pme_top (report.json): power_mw 226.92, setup_slack_ns 0.034785, hold_slack_ns 0.005068, cell_area_um2 2856.73

``lock`` is not applicable in a clone outside the work folder, which has no lock to compare. In the work folder,
with its build folder linked to the clone's and runs/signoff.csv as the two runs wrote it, ``signoff run
--release`` on L20 gave SIGNOFF PASS with 29 checks, ``lock`` and ``record`` among them. The top's release
bars admit no open item, and ``ir`` is open on its ``tool:`` row, so it was not run there.
The lane's run gave every figure of L18, so runs/signoff.csv kept its lane rows. The top's run read setup +34.8 ps at SS and hold +5.1 ps at FF, 226.92 mW
and 2,856.7 um² over 17,784 placed cells, coverage of 99.8% of lines and 99.6% of branches, 30 of 30
mutants and 20 of 20 control mutants, and passed electrical (worst slew 315.2 ps at SS on
``pbuf_out[502]_reg/D``), clocks (16 of 16 items; skew 88.4 ps, port skew 64.3 ps), slack, DRC, LVS,
routing and gate-level simulation. Its ``ir`` check read 4.3869% on VDD and 4.3101% on VSS at
``u_lane0``, with each lane's whole current at one node, as on T36, so the ``tool:`` row stays.

The own checks:

==========================================  ==========================================  ========
Check                                       Figures                                     Result
==========================================  ==========================================  ========
``make flat-timing``                        setup +9.5 ps at SS, hold +5.1 ps at FF;    PASS
                                            skew 82.9 and 61.2 ps, insertion 552.7 and
                                            338.5 ps; lane latency +0.6 to +1.1 ps;
                                            every lane port budget met
``make check-targets``                      hold buffers 7.30% and 8.33%, SLVT 16.20%   PASS
                                            and 11.94%, lane utilization 54.85%,
                                            channels 2.136 to 2.202 um
``make scan-shift``                         20 chains, 1,379 shift cycles               PASS
``make ir-spread``                          1.038% on VDD, 0.893% on VSS (321.3 mA)     PASS
Liberty check, late and early views         both levels at SS and FF; top worst         PASS
                                            4.65 ps (late, ``pbuf_out[117]``, FF),
                                            setup and hold within 2.54 ps; lane
                                            within 0.39 ps
==========================================  ==========================================  ========

``make handoff HANDOFF_LANE_RUN=L20 HANDOFF_TOP_RUN=T40`` wrote the top's LEF, its late views at SS, TT
and FF and its early views at SS and FF (the early entries 5.07 to 22.32 ps below the late ones at SS and
2.75 to 10.66 ps at FF, each view's self-check within 0.001 ps), ran the budget report and the Liberty
check of both levels' late and early views, and collected everything into build/handoff with a manifest,
every check in it a pass. The manifest names commit 374ce01 "with uncommitted changes": the one change in
the clone was runs/signoff.csv, which the sign-off runs' ``--record`` had written.

The own IR check reads 1.038% on VDD against 0.957% in T36, on nearly the same current (321.3 against
321.4 mA); why the drop rose was not traced. The top's worst Liberty arc, the
late clock to output of ``pbuf_out[117]`` at FF, is 4.65 ps earlier in the view than in flat timing,
within the 5 ps tolerance but nearer it than T36's worst (2.77 ps).

7. Release 1.2 Against Release 1.1
==================================

The table sets release 1.2's build (L20, T40) against release 1.1's (L18, T36), as run record "L18, T36,
L19 and T37" gives it.

=============================================  ====================  ====================
Figure                                         L18, T36 (91d6ac3)    L20, T40 (374ce01)
=============================================  ====================  ====================
Lane sign-off setup at SS, hold at FF (ps)     +8.0, +8.5            +8.0, +8.5
Lane power (mW), cell area (um2)               50.862, 3,715.6       50.862, 3,715.6
Top sign-off setup at SS, hold at FF (ps)      +27.0, +5.0           +34.8, +5.1
Top power (mW), cell area (um2)                226.98, 2,850.4       226.92, 2,856.7
Top cells routed                               17,651                17,784
Top hold buffers, SLVT share                   8.10%, 11.45%         8.33%, 11.94%
Top worst signal slew at SS (ps)               319.8                 315.2
Flat insertion at SS (ps), skew at SS, FF      586.0, 88.3, 69.4     552.7, 82.9, 61.2
(ps)
Flat setup at SS, hold at FF (ps)              +9.6, +5.0            +9.5, +5.1
Lane ``clk`` pins at SS, flat (ps)             240.2 to 243.8        209.0 to 210.2
Mean arrival at the ``clk`` port registers,    485.9, 292.4          473.1, 282.7
SS and FF (ps)
IR spread, VDD and VSS                         0.957%, 0.839%        1.038%, 0.893%
Latency beats checked, latest (cycles)         19, 18                19, 18
=============================================  ====================  ====================

The lane is one layout in both. The top's tree is 33 ps shorter at SS, and its sign-off setup 7.8 ps
better, with 133 more cells and 3,322 hold buffers against 3,186 (``make check-targets``). Flat setup
is the lane's internal path in both (``u_laneN/hit_bits[4]_reg`` to the hit queue in T40).

8. Not Done
===========

- The top of release 1.2 was built in one clean clone. Its tree, global routing and detailed routing
  stages were repeated byte for byte (section 3), but its ECO rounds and final stages were not built a
  second time, so their repeatability rests on release 1.1's two clones and on the rounds' unchanged
  order.
- The net from the ``clk`` pin to the root buffer is held by no rule, and its neighbours moved the lane
  pins by about 15 ps between detailed routing and the first round (section 5).
- The lane pins' balance gives every lane branch one delay cell; a balance that sizes the cells to each
  pin's shortfall, or none where every lane would take one, was not tried.
- ``pme_top:ir`` stays a ``tool:`` row; the own check ``make ir-spread`` stands in.
- The weaknesses of release 1.1 that this build does not touch remain: the rounds' reference pin offset
  (0.2 to 5.6 ps here) is reported and not compensated, the lane's output hold budgets may leave the
  output net's wire out, and there is no early view at TT.
