==================================================================
L15, T32 and T33: Make Signoff from a Clean Checkout, Release 1.0
==================================================================

This record covers the run from a clean checkout that release 1.0 rests on. ``make signoff`` first ran
from a clean clone of commit baf9e47 and gave the lane L15 and the top T32. T32 missed setup by 1.7 ps
in sign-off. The top's fix stage was changed (commit a51bff3), and ``make signoff`` and then
``make handoff`` ran again in the same clone, updated to that commit, where ``make`` rebuilt the top
from the changed stage on (run T33). Every figure below names its run.

1. What Ran
===========

The clone had its own build folder outside this machine's work folder, an empty HOME, and only PATH,
``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT`` in its environment (``env -i``). ``signoff``'s ``lock``
check is not applicable there, since the locked limits are compared only in the work folder. The lane's
``signoff run --release`` on L14 in the work folder gave SIGNOFF PASS with 29 checks, ``lock`` among them.

==============================================  ===========  ===========  ================================
Step                                            Start (UTC)  End (UTC)    Result
==============================================  ===========  ===========  ================================
``make signoff``, clone of baf9e47: lane L15    07:57        08:52        GDS and views
Same: top T32                                   08:55        10:27        flow setup -0.2 ps at SS
Same: lane sign-off, flat timing, own checks    10:27        10:51        PASS (lane, flat, targets, scan)
Same: top sign-off run                          10:51        11:09        stopped, SS setup -1.7 ps read
Fix stage on a copy of T32's third round        10:46        11:00        setup +11.2 ps, hold +5.0 ps
``make signoff``, clone updated to a51bff3      11:09        12:46        lane PASS, top OPEN (ir row)
``make handoff``, runs L15 and T33              11:49        12:33        every check PASS
==============================================  ===========  ===========  ================================

``make handoff`` started once ``make signoff``'s lane sign-off run and flat timing had ended, beside
the top's sign-off run, with ``LIBERTY_CHECK_THREADS=2`` so that the two together kept to the machine's
15 cores. It reads only the routed databases, which the top's sign-off run does not change.

2. The Lane Did Not Repeat
==========================

L15 is not identical to L14, although the lane's scripts are unchanged since L12's placement and a clean
checkout of 0ef478c had rebuilt L14 byte for byte (run record "T30 and T31", section 5). The logs of
synthesis (but for a line on ABC's cache), floorplan, power grid and placement are identical but for
times, and the placed databases differ in two cells alone:

======================================  ==================  ==================
Cell                                    L14 (from L12)      L15
======================================  ==================  ==================
``u_hit_queue.slot[14].word[47]_reg``   R180                MX
``u_hit_queue.slot[4].word[47]_reg``    R0                  MY
======================================  ==================  ==================

Both stand at the same place in both runs, mirrored about the y axis, which in this flow only
``optimize_mirroring`` at the end of placement does (``flow/common/place.tcl``). Its log lines are the
same in both runs, so the same number of cells was mirrored with the same wire length, and two cells of
equal gain took each other's place. The tree builder then clustered differently (average sink wire
26.67 against 26.65 um), and every later stage differs: 727 hold buffers after the tree against 728.
The flow therefore does not repeat exactly from a clean checkout. The cause inside the tool was not
traced, and the flow was not changed for it.

L15's figures against L14's:

==========================================  ================  ================
Figure                                      L14               L15
==========================================  ================  ================
Sign-off setup at SS, hold at FF (ps)       +8.6, +8.4        +8.0, +8.5
Power (mW)                                  50.861            50.862
Cells routed, cell area (um2)               24,515, 3,715.3   24,515, 3,715.6
Hold buffers, SLVT share                    7.32%, 16.18%     7.30%, 16.20%
Utilization                                 54.85%            54.85%
Clock sinks alone at SS, late (ps)          261.7 to 336.8    266.3 to 347.8
==========================================  ================  ================

The lane's sign-off run on L15 gave SIGNOFF PASS with 27 checks (``lock`` not applicable) in both
``make signoff`` runs of this record, with coverage of 99.7% of lines and 99.4% of branches, 30 of 30
mutants and 19 of 20 control mutants caught, and 0.42% of static IR drop.

3. T32: Setup After the Last Hold Repair
========================================

T32 rebuilt the top from synthesis on L15's views. Its rounds ran as T31's did, and the flow's final
report read setup -0.2 ps at SS and hold +5.0 ps at FF. The top's sign-off run was stopped once its
timing step had written its reports, which read -1.7 ps at SS on the same path, so T32 would have
failed its ``slack`` check. Flat timing of T32 passed with +1.2 ps, since it reads the lanes' netlists rather than
their views.

The path runs from the input port ``pbuf_in[405]`` through four hold cells (HB2xp67) to
``u_passing_bus.pbuf_north[405]_reg``:

======================================  =================  =================  =================
Database and extraction                 Hold cells         Hold at FF (ps)    Setup at SS (ps)
======================================  =================  =================  =================
Second round (``5_4_eco``)              3                  +4.2               n/r
Third round (``5_5_eco``)               4                  +66.4              +0.1
Final after the fix stage (T32)         4                  +66.8              -0.2
======================================  =================  =================  =================

The third round's hold repair put ``hold7109`` at the port for a shortfall of 0.8 ps against its 5 ps
margin, and the path's hold slack at FF rose from +4.2 to +66.4 ps. That repair keeps setup above zero
on its own estimate of the new cell's net and takes no setup margin (``flow/common/hold.tcl``);
extracted, the path's setup slack at SS was +0.1 ps, and the fix stage's slew repair took 0.3 ps more.
The round's setup repair runs before its hold repair, and nothing timed setup on the extraction after
it.

The fix stage (``flow/top/route_fix.tcl``) now repairs setup after its slew repair, on the round's
extraction, to a 5 ps margin and without removing buffers, so that no hold cell goes; a hold repair
with a 2 ps margin follows, for any path that the setup repair took below it. On T32's third round the
setup repair swapped the threshold voltage of two cells and inserted none, and the hold repair found
nothing to do:

::

    setup_wns_before_ps        0.1
    hold_wns_before_ps         5.0
    setup_wns_estimate_ps      11.4
    hold_wns_estimate_ps       5.0
    cells_changed              22
    nets_rerouted              38
    drc_violations             0

The cause of the overshoot, a whole HB2xp67 for less than a picosecond, lies in the rounds' hold repair,
which was not changed.

4. T33
======

``git pull`` brought the clone to a51bff3, and ``make signoff`` rebuilt the top's fix stage, its final
database, GDS and reports (T33); every earlier stage of both levels was up to date. The lane and the
top's stages up to the third round are therefore L15 and T32, built from scratch from baf9e47, whose
scripts for them are those of a51bff3.

==========================================  ================  ================  ================
Figure                                      T31               T32               T33
==========================================  ================  ================  ================
Flow final setup at SS, hold at FF (ps)     +16.1, +2.1       -0.2, +5.0        +11.2, +5.0
Sign-off setup at SS, hold at FF (ps)       +14.8, +2.1       -1.7 (SS)         +9.7, +4.3
Flat setup at SS, hold at FF (ps)           +10.2, +2.1       +1.2, +4.3        +9.6, +4.3
Flat skew at SS, FF (ps)                    80.8, 58.8        85.8, 72.7        85.8, 72.7
Flat insertion at SS, FF (ps)               569.8, 346.8      552.4, 349.3      552.4, 349.3
Cells, flow cell area (um2)                 17,688, 2,853.5   17,896, 2,868.6   17,896, 2,868.6
Hold buffers, SLVT share                    8.15%, 9.37%      8.64%, 9.27%      8.64%, 9.28%
==========================================  ================  ================  ================

5. Sign-off and Own Checks of L15 and T33
=========================================

``make signoff`` at a51bff3 ran both sign-off runs with ``--record``, the lane's first, and wrote
runs/signoff.csv:

::

    SIGNOFF PASS pme_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pme_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    pme_top: power_mw=227.05 setup_slack_ns=0.009684 hold_slack_ns=0.004314 cell_area_um2=2868.6

The top's run read coverage of 99.8% of lines and 99.6% of branches, caught 30 of 30 mutants and 20 of 20
control mutants, and passed electrical (worst slew 289.8 ps at SS), clocks (16 of 16 items, the ``clk``
port registers within 22.9 ps of their mean at SS), DRC, LVS and gate-level simulation. The own checks:

==========================================  ==========================================  ========
Check                                       Figures                                     Result
==========================================  ==========================================  ========
``make flat-timing``                        setup +9.6 ps at SS, hold +4.3 ps at FF;    PASS
                                            skew 85.8 and 72.7 ps, insertion 552.4 and
                                            349.3 ps; lane latency +0.6 to +0.7 ps;
                                            every lane port budget met
``make check-targets``                      hold buffers 7.30% and 8.64%, SLVT 16.20%   PASS
                                            and 9.28%, lane utilization 54.85%,
                                            channels 2.136 to 2.202 um
``make scan-shift``                         20 chains, 1,379 shift cycles               PASS
``make ir-spread``                          1.083% on VDD, 0.945% on VSS (321.5 mA)     PASS
==========================================  ==========================================  ========

6. Hand-off
===========

``make handoff HANDOFF_LANE_RUN=L15 HANDOFF_TOP_RUN=T33`` wrote the top's LEF and its Liberty views at
SS, TT and FF (one session a corner), ran flat timing again, the budget report and the Liberty check, and
collected both levels' views and reports into build/handoff with a manifest. The manifest names commit
a51bff3 "with uncommitted changes": the one change in the clone was runs/signoff.csv, which the sign-off
runs' ``--record`` had written, and which this release commits. Its checks:

::

    reports/flat_summary.txt               FLAT TIMING PASS
    reports/flat_timing_func_ss.txt        FLAT TIMING pme_top func SS PASS
    reports/flat_timing_func_ff.txt        FLAT TIMING pme_top func FF PASS
    reports/flat_timing_shift_ss.txt       FLAT TIMING pme_top shift SS PASS
    reports/flat_timing_shift_ff.txt       FLAT TIMING pme_top shift FF PASS
    reports/liberty_check_pme_lane_SS.txt  LIBERTY CHECK pme_lane SS PASS
    reports/liberty_check_pme_lane_FF.txt  LIBERTY CHECK pme_lane FF PASS
    reports/liberty_check_pme_top_SS.txt   LIBERTY CHECK pme_top SS PASS
    reports/liberty_check_pme_top_FF.txt   LIBERTY CHECK pme_top FF PASS

The Liberty check, view less flat timing (ps):

==========================================  ====================  ====================
Arc, worst of its kind                      T31 on L14            T33 on L15
==========================================  ====================  ====================
Top, late clock to output, FF               -4.88                 -4.72
                                            ``pbuf_out[537]``     ``pbuf_out[463]``
Top, setup and hold, SS and FF              within 2.72           within 2.22
Lane, late clock to output, SS and FF       within 0.39           within 0.39
Top, early clock to output, SS (not         +21.64                +21.11
judged)                                     ``cand_data[1]``      ``scan_out[1]``
==========================================  ====================  ====================

The budget report gives the mean arrival at the top's 3,835 ``clk`` port registers as 466.3 ps at SS and
279.9 ps at FF (T31: 486.0 and 290.8 ps), and each lane's clock pin at 205.8 to 210.1 ps at SS (T31:
226.9 to 232.6 ps).

7. IR Row Tried Again
=====================

T33's sign-off run, with ``signoff`` 1.6d, read the same figures as T31's:

::

    fail drop/VDD: 4.3869 % (at most 2), 30.7 mV at u_lane0 (54.288, 270.425) [open: tool: ...]
    fail drop/VSS: 4.3101 % (at most 2), 30.2 mV at u_lane0 (54.48, 270.416) [open: tool: ...]

The worst node is still the one node where the solver puts each lane's whole current (72.7 mA from the
lane run's 50.862 mW), so the ``tool:`` row stays, and ``make ir-spread`` on T33's power stands in
(section 5).

8. Not Done
===========

- The flow does not repeat exactly (section 2). A second clean build may give figures other than
  L15's and T33's; the margins of section 5 are what such a build has to absorb.
- T33 is not a build of a51bff3 from scratch: its stages before the fix stage come from the clean build
  of baf9e47 (section 4).
- The rounds' hold repair still overshoots by up to a whole delay cell, and their setup repair does not
  see its hold cells' extracted delay; the fix stage makes up for both.
- T33's hold margin at FF is 4.3 ps in sign-off and flat timing, below the rounds' 5 ps margin, which
  the flow's own final report read as 5.0 ps. The worst path runs from the input ``pbuf_in[17]``
  through two hold cells to ``u_passing_bus.pbuf_north[17]_reg``. Sign-off and flat timing count its
  budget from ``u_port2.port_data[62]_reg``, which a session with the lanes' registers in the mean picks
  (budget report, section 2), and the flow's session, with the lane views, from a register of its own;
  whether that accounts for the whole 0.7 ps was not traced.
- ``signoff run --release`` was run on the lane alone (L14, section 1). At the top it admits no open
  item, and ``ir`` is open on its ``tool:`` row, so it was not run there.
