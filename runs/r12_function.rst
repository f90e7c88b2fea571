============================================
F02: Function Sign-off of the Per-Set Stamps
============================================

The join's victim rule now orders the two records of a set by stamps of that set alone (Pachanga-PME
Interface Specification, section 3.4). A new record takes the other way's stamp plus one, modulo 64, and of
two valid records the victim is the one whose stamp plus one equals the other's. The lane-wide 6-bit
allocation count is gone. F02 is the function sign-off of both levels on the changed RTL, with the bench
and cases described below. F03 (section 6) repeated it on the same RTL after two orders of the
specification were fixed, and closed two of the three control survivors.

1. Failure on the Frozen RTL
============================

The directed case ``victimorder`` opens three records A, B and C of one set, with 98 allocations of other
sets between A and B and 28 between B and C, and then closes B and A. With the lane-wide count A is
stamped 0 and B 35 (allocation 99). C comes at allocation 128, where the count reads 0 again, so B looks
older and C replaces it. The new cases were played on the RTL of commit 976211b
(``make sim SIM_TESTS=directed``):

::

    t=43334.400 ns cycle 48800: case victimorder loaded: 20 beats, 4 candidates
    BENCH FAIL t=314212.584 ns cycle 353843: case victimorder: 4 expected candidates never arrived
    t=314212.584 ns cycle 353843: lane 0 waits for a2888c1683984880 (anchor a2888c flow 168 sig 230 lane 0 off 18 count 1 seq 0) (beat 364)
    t=314212.584 ns cycle 353843: lane 1 waits for 09b418eb125d4880 (anchor 09b418 flow eb1 sig 151 lane 1 off 18 count 1 seq 0) (beat 365)
    t=314212.584 ns cycle 353843: lane 2 waits for 8ad47edd2e3e4880 (anchor 8ad47e flow dd2 sig 911 lane 2 off 18 count 1 seq 0) (beat 366)
    t=314212.584 ns cycle 353843: lane 3 waits for 9ff6f76c974f4880 (anchor 9ff6f7 flow 6c9 sig 467 lane 3 off 18 count 1 seq 0) (beat 367)
    BENCH FAIL t=314493.217 ns cycle 354159: case victimorder: read of 103 gave 00000000, expected 00000001 (mask ffffffff)
    BENCH FAIL t=314553.217 ns cycle 354227: case victimorder: read of 104 gave 00000012, expected 00000010 (mask ffffffff)
    BENCH FAIL t=314853.217 ns cycle 354564: case victimorder: read of 113 gave 00000000, expected 00000001 (mask ffffffff)
    BENCH FAIL directed: stopped after 20 errors

The ``eviction`` case failed in the same run, in the scenario now named ``spaced``. There 8 and 56
allocations of other sets between the openings wrapped the old count, so B became the victim instead of A,
and A and C completed:

::

    t=12014.640 ns cycle 13530: case eviction loaded: 20 beats, 4 candidates
    BENCH FAIL t=16308.120 ns cycle 18365: unexpected candidate 29ecda8d2992b080 (anchor 29ecda flow 8d2 sig 612 lane 2 off 44 count 1 seq 0)
    BENCH FAIL t=16309.896 ns cycle 18367: unexpected candidate 29ecfc8d295a5881 (anchor 29ecfc flow 8d2 sig 598 lane 2 off 22 count 1 seq 1)
    BENCH FAIL t=17313.217 ns cycle 19497: case eviction: read of 123 gave 00000002, expected 00000000 (mask ffffffff)
    BENCH FAIL t=17373.217 ns cycle 19564: case eviction: read of 124 gave 00000001, expected 00000004 (mask ffffffff)

2. Cases and Model
==================

The model follows the new rule, and its unit checks gained a set whose stamps pass 63 to 0. A new directed
case ``stampwrap`` opens 65 records of one set on every lane, each under its own flow. Opening 62 is
stamped 63 and opening 63 is stamped 0, so opening 64 must replace opening 62. The closings run newest
first, and only openings 64 and 63 complete. Both rules give this outcome, because no other set
allocates. A copy of the join, built outside the repository, that judges age by the larger stamp failed
only in this case:

::

    BENCH FAIL t=50404.656 ns cycle 56762: candidate mismatch on lane 0 (beat 636): expected fbfe14746ee02081 (anchor fbfe14 flow 746 sig 952 lane 0 off 8 count 1 seq 1) seen 8f7365536ee02081 (anchor 8f7365 flow 536 sig 952 lane 0 off 8 count 1 seq 1)
    BENCH FAIL directed: 4 errors

The same change in a copy of the model failed the new unit check
(``[(8026, 63), (8228, 0)] != [(8155, 0), (8228, 1)]``) and the generator's own check of the case.

The eviction counts that the cases read back are listed below, per lane in lane order. The frozen figures
come from the reference model of commit 976211b on the same cases, which the frozen RTL matched (lane 0
of ``victimorder`` read 0x12 above). ``stampwrap`` was not played on the frozen RTL. The changed RTL read
back the new figures in the runs of section 3.

=============  ==================================  ===============  ===============  ==========
Case           Scenarios by lane                   Frozen RTL       Changed RTL      Candidates
=============  ==================================  ===============  ===============  ==========
eviction       forward, reverse, spaced, spaced64  4, 1, 1, 1       4, 1, 4, 1       6 to 4
eviction1      reverse, spaced, spaced64, aged     1, 1, 1, 1       1, 4, 1, 1       8 to 6
eviction2      spaced, spaced64, aged, forward     3, 1, 1, 4       6, 1, 1, 4       6 to 4
eviction3      spaced64, aged, forward, reverse    1, 1, 4, 1       1, 1, 4, 1       6 to 6
eviction4      aged, forward, reverse, spaced      1, 4, 1, 3       1, 4, 1, 6       6 to 4
victimorder    one scenario                        18, 7, 19, 12    16, 5, 17, 10    0 to 4
stampwrap      one scenario                        63 each          63 each          8 to 8
=============  ==================================  ===============  ===============  ==========

3. Bench on the Changed RTL
===========================

``make model-test`` passed its 17 unit checks, and a fresh run of the generator matched the committed
cases. ``make xcheck`` passed. ``make sim`` passed all nine runs (latency, tables and backpressure are
left out below):

::

    workload      PASS   0.16 s  FIGURE throughput_gbps 144.14 ... FIGURE candidates_received 1065
    directed      PASS   0.43 s  FIGURE cycles 83614 FIGURE candidates_received 573
    reset_core    PASS   4.92 s  FIGURE init_cycles 278 FIGURE cycles 954868
    reset_reg     PASS   0.27 s  FIGURE cycles 48146
    reset_both    PASS   1.11 s  FIGURE cycles 216929
    scan          PASS   0.21 s  FIGURE cycles 38008
    total 7.367 s of processor time

The scan run's check that a commit with ``scan_en`` high does not write the table could not fail before.
Both resets and the table clear followed the commit, so the bucket read zero whatever the commit had
done. The bucket now holds a known word first, and ``test_mode`` rises before ``scan_en`` falls and stays
high through both resets and the clear, which then writes no macro (Pachanga-PME Interface
Specification, section 10). The read-back must return the known word. A copy of the RTL with ``scan_en``
removed from the lane's macro hold passed the old scan run and fails the new one in all 16 copies:

::

    BENCH FAIL t=1483.217 ns cycle 1670: bucket 10 of lane 0 copy 0 went from ffffffff358dedba340defbf1d0dffff to 4e1084d052911af68081f73ec06881cc
    BENCH FAIL t=6133.217 ns cycle 6907: bucket 10 of lane 3 copy 3 went from ffffffff358dedba340defbf1d0dffff to 4e1084d052911af68081f73ec06881cc
    BENCH FAIL scan: 16 errors

The word written is not the staging word, because the open clock gates let the staging and dispatch
registers load on every edge while ``scan_en`` is high. With ``test_mode`` removed from the hold instead, the
clear zeroes the bucket and the run fails the same way (``went from ffffffff... to 0000...``).

The reset sweeps of ``reset_core`` and ``reset_both`` ended two ``clk`` cycles after the bench saw
``reg_ack``, but a transfer ends only when the register side has seen both returned levels low, up to three
``reg_clk`` edges later. Both sweeps now run 34 ``clk`` cycles further, and the ``reset_reg`` sweep one
``reg_clk`` cycle further. The idle commit now spans 384 cycles (was 350), the back-pressured COMMIT 171
(136), the COMMIT under both resets 92 (58) and the back-pressured table read 24 ``reg_clk`` cycles (23).

4. Sign-off
===========

The function checks of both levels were run one after the other on four threads, each into an output
folder of its own outside the repository:

::

    signoff run signoff/pme_lane.toml --only bench,coverage,mutants -j 4 --out FOLDER/lane
    PASS  bench        12 of 12 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 454 s

    signoff run signoff/pme_top.toml --only bench,coverage,mutants -j 4 --out FOLDER/top
    PASS  bench        13 of 13 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 463 s

The figures of both runs are listed below.

======================  =============================  =============================
Figure                  pme_lane                       pme_top
======================  =============================  =============================
Throughput              144.14 Gb/s                    144.14 Gb/s
Latency, worst          18 cycles                      18 cycles
Lines                   99.719% (355 of 356)           99.832% (596 of 597)
Branches                99.387% (162 of 163)           99.631% (270 of 271)
Mutants, all            30 of 30, 1 proved equivalent  30 of 30, 2 proved equivalent
Mutants, control        18 of 20                       19 of 20
======================  =============================  =============================

The line and branch not reached at either level is the default arm of the lane's status word select
(``pme_lane_counters.sv``, line 131), because the spine never selects words 6 or 12 to 15. The three
control survivors are listed below.

==========  =========================================  ===================================================
Level       Mutant                                     Disposition
==========  =========================================  ===================================================
pme_lane    100, ``pme_lane.sv:322``, ``~join_busy``   A counter clear can act while the join still holds
            stuck at 1 in ``drained``                  the last hit of an earlier beat, whose candidate or
                                                       eviction then counts after the clear. Section 7 of
                                                       the specification left this order free and named
                                                       both outcomes.
pme_lane    109, ``pme_lane_lookup.sv:190``, the skid  The skid offsets load every cycle. While the skid is
            load condition stuck                       valid the scan is held and no table copy is read,
                                                       so the macro's output and the offsets stay as they
                                                       were. No input reaches a difference; the proof
                                                       fails because it cuts the macro out.
pme_top     96, ``pme_reg_block.sv:84``,               A write to RDATA0 to RDATA3 or to a counter runs a
            ``~req_write`` stuck at 0 in               status read, is acknowledged a few cycles later and
            ``start_stat``                             returns that word on ``reg_rdata``. Section 6.1
                                                       stated that ``reg_rdata`` of a write could be zero
                                                       or the word a read would return.
==========  =========================================  ===================================================

5. Not Run
==========

Gate simulation was not run at either level, because both netlists are being rebuilt on the changed RTL.
The scan run's new sequence has therefore not been simulated on a netlist with scan chains. The lock and
design checks and every physical check were outside F02.


6. F03: Clear Order and Write Replies
=====================================

Two points of the Pachanga-PME Interface Specification now state the one outcome that the RTL gives, and
the bench holds the design to them. The RTL is the one of F02.

A counter clear waits at its place in the beat order until every hit of earlier beats has left the join,
so the candidates and evictions of earlier beats are cleared with the other counts (section 7). The lane's
``drained`` term has always included the join's busy bit. After its case, the backpressure run holds
``cand_ready`` low through a 40-beat flood of one lane with a one-piece signature on every fourth
position, until the candidate queue and the lane's hit queue are full. A COUNT_CLEAR of that lane then
reaches the scan behind every beat while hits still wait for the join. ``cand_ready`` is released 200
cycles after the request, the acknowledge must come after the release, and all six counters must read
zero. This runs on every lane. A probe in a copy of the bench saw lane 1 at the request with 15 hits in
its hit queue and 4 of its 8 beat credits free, so no beat was left in the ingress to pass the clear. A
copy of the RTL without ``~join_busy`` in ``drained`` (mutant 100) counts the last candidate after the
clear:

::

    BENCH FAIL t=4443.217 ns cycle 5004: lane 0 counter 3 after a clear behind held hits: read of 103 gave 00000001, expected 00000000 (mask ffffffff)
    BENCH FAIL t=6963.217 ns cycle 7841: lane 3 counter 3 after a clear behind held hits: read of 133 gave 00000001, expected 00000000 (mask ffffffff)
    BENCH FAIL backpressure: 4 errors

The model gained a unit check that a clear between two beats zeroes all six counts and that the later
beat counts again. A copy of the model whose clear kept the candidate count failed it
(``[0, 0, 0, 4, 0, 0] != [0, 0, 0, 0, 0, 0]``) and the replay of the registers case.

``reg_rdata`` is zero in the acknowledge cycle of a write (section 6.1). The bench checks this on every
write outside shift mode, and the registers case now writes to one counter of every lane while the
counters hold counts. A copy of the RTL without ``~req_write`` in ``start_stat`` (mutant 96) fails the
tables run:

::

    BENCH FAIL t=28503.217 ns cycle 32098: write to 100 acknowledged with reg_rdata 00000002, expected zero
    BENCH FAIL t=35223.217 ns cycle 39666: write to 00c acknowledged with reg_rdata d5df4000, expected zero
    BENCH FAIL tables: 5 errors

That mutant also acknowledges such a write about five ``clk`` cycles later. The specification fixes no
access time, so the bench does not judge it.

Mutant 109 stays a survivor, and it is equivalent. The skid offsets are read only at a hit advance with
the skid valid. The skid becomes valid at an edge where the scan is held, so no table copy is enabled at
that edge, and the macro model keeps its read data while its chip enable is low. The skid stays valid
only while the hold lasts, and the first edge without it both empties the skid and is the first that can
read a copy again. The table clear runs only after a core reset, which empties the skid. The table
outputs, and with them the compare offsets, therefore do not change while the skid is valid, and the
mutant reloads the value that the skid already holds. The proof cannot show this because it cuts the
macro out and treats its output as a free input.

``make model-test`` passed its 18 unit checks, and a fresh run of the generator matched the committed
cases. ``make xcheck`` passed. ``make sim`` passed all nine runs in 9.33 s of processor time:

::

    tables        PASS   0.28 s  FIGURE cycles 43592 FIGURE candidates_received 48
    backpressure  PASS   0.05 s  FIGURE cycles 7977 FIGURE candidates_received 904

The function checks of both levels ran one after the other on four threads:

::

    signoff run signoff/pme_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out FOLDER/lane
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        12 of 12 items passed, 313 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  mutants      2 of 2 items passed, 482 s
            note: survivor 109 (control): rtl/lane/pme_lane_lookup.sv:190: u_lookup.skid_valid stuck at 0 ...

    signoff run signoff/pme_top.toml --only lock,design,bench,coverage,mutants -j 4 --out FOLDER/top
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        13 of 13 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 455 s

The backpressure run caught mutant 100 and the tables run caught mutant 96. The figures of F02 and F03
are compared below. Throughput (144.14 Gb/s) and worst latency (18 cycles) did not change.

==================  ================  ================  ================  ================
Figure              pme_lane, F02     pme_lane, F03     pme_top, F02      pme_top, F03
==================  ================  ================  ================  ================
Lines               355 of 356        355 of 356        596 of 597        596 of 597
Branches            162 of 163        162 of 163        270 of 271        270 of 271
Mutants, all        30 of 30          30 of 30          30 of 30          30 of 30
Mutants, control    18 of 20          19 of 20          19 of 20          20 of 20
Survivors           100, 109          109               96                none
==================  ================  ================  ================  ================

Gate simulation was again not run, and the physical checks were outside F03.
