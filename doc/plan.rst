=================
Pachanga-PME Plan
=================

Pachanga-PME is the split-signature matching engine of the intrusion-prevention processor. It takes
reassembled TCP segment beats, looks up every 4-byte piece of each stream in a piece table, joins the hits of
one signature at a consistent anchor offset and passes each completed match to the verifier as a 64-bit
candidate. It is built in ASAP7 for 1.125 GHz. What is seen at its ports and registers is specified in the
Pachanga-PME Interface Specification.


1. Design
=========

The engine has two levels. The top level ``pme_top`` holds the spine and four instances of one hardened
partition, ``pme_lane``: ``u_lane0`` (north-west), ``u_lane1`` (north-east), ``u_lane2`` (south-west) and
``u_lane3`` (south-east). The spine runs north to south between them. It contains the ingress buffer, the
lane dispatch, the candidate merge and queue, the register port, the reset and test logic, and the two
register stages of the chip's packet-buffer read bus. Each lane scans the beats of the flows that fold to
it, looks their pieces up in its own copies of the piece table, and joins the hits into candidates.

The sizing parameter is ``SCAN_OFFSETS`` (P) in the package ``pme_pkg``, the number of byte positions that
a lane scans per cycle. Each position has its own copy of the table, so P sets the number of table macros
per lane. It is 4, and 3 to 5 are allowed after trial synthesis to bring each lane nearest 24,000 cells.
The effect of each value is derived below from the scan cycles of a full beat, ceil(13 / P) for the first
beat of a segment and ceil(16 / P) for later beats.

====  ===============  ===========  ============  ==============  ============
P     Tables per lane  Scan cycles  Lane rate     Engine rate     Latency
====  ===============  ===========  ============  ==============  ============
3     3                5 and 6      24 Gb/s       96 Gb/s         20 edges
4     4                4 and 4      36 Gb/s       144 Gb/s        18 edges
5     5                3 and 4      36 Gb/s       144 Gb/s        18 edges
====  ===============  ===========  ============  ==============  ============

P = 3 misses the 144 Gb/s target, and P = 5 adds a table macro for a gain on first beats only, so P = 4 is
kept unless trial synthesis puts the lane far from its cell estimate. The latency column is the candidate
edge without contention, 14 + ceil(16 / P).


2. Targets
==========

The design targets are listed below. Port budgets of the top level are given in the Pachanga-PME
Integration Notes, section 3, and the throughput and latency in the Pachanga-PME Interface Specification,
sections 2.5 and 4.3.

==========================  =================================================================================
Item                        Target
==========================  =================================================================================
Corners                     SS 0.63 V 100 C for setup and hold, FF 0.77 V 0 C for hold, 5% OCV
Core clock ``clk``          1.125 GHz (0.888 ns), setup uncertainty 25 ps, hold uncertainty 8 ps
Register clock ``reg_clk``  100 MHz, asynchronous to ``clk``
Modes                       func, and shift with both clocks at 100 MHz
Clock skew                  100 ps over all core flip-flops and SRAM clock pins, both levels together
Insertion delay             600 ps at most
Hold buffers                Under 10% of cell area
SLVT cells                  At most 25% of cells, LVT free
Lane utilization            54%
Channels                    Plain, at most 12 um
Routing layers              Lane M1 to M5, top M1 to M7, M8 and M9 for power
Static IR drop              3% per rail, 1% within a lane and 2% at the top
==========================  =================================================================================


3. Blocks and Pipeline
======================

A lane contains its input port registers, an 8-entry beat FIFO, the scan window, P piece hash units, P
copies of the piece table, the tag compare, the hit select with its skid register, a 16-entry hit queue,
the two-stage join with two way macros, a 4-entry candidate FIFO, six counters with the status bus, and its
output port registers. The spine contains a 2-entry ingress skid buffer, the lane fold and one dispatch
register per lane, one candidate port register and a 4-slot buffer per lane, the round-robin merge, a
128-entry candidate queue, the output stage, the register port, the reset pipeline and the two passing-bus
stages. The macros are listed below, 25 in all.

======================  ==============  ===============  ========  =====  =====
Macro                   Size (um)       Use              Per lane  Spine  Total
======================  ==============  ===============  ========  =====  =====
``fakeram_256x128``     16.72 x 84.0    Piece table      4         0      16
``fakeregfile_128x64``  8.36 x 33.6     Join way, queue  2         1      9
======================  ==============  ===============  ========  =====  =====

The pipeline without contention is listed below, counted in ``clk`` edges from the edge that accepts the
completing beat. Edges 5 to 8 hold the four scan groups of a full beat at P = 4, so the hit of the last
group reaches the ``cand_valid`` register at edge 18.

=======  ================================================
Edge     Stage
=======  ================================================
1        Ingress skid register
2        Spine dispatch register, beside the lane edge
3        Lane input port register
4        Beat FIFO and scan window
5 to 8   Hash register of scan groups 0 to 3
9        Piece table read
10       Tag compare and hit result register
11       Hit select and hit queue
12       Join J0, read of both ways
13       Join J1, write-back and candidate register
14       Lane candidate port register
15       Spine candidate port register
16       Merge and queue write
17       Queue read
18       ``cand_valid`` register
=======  ================================================

The table and join reads begin each cycle with the macro's 218 ps clock-to-output. The kit has one view of
each macro (``fakeram_256x128`` and ``fakeregfile_128x64``), characterised at 0.7 V and 25 C, and the flow
times it at SS and FF with a cell derate of 0.90 early and 1.10 late. That delay, and every SS or FF figure
on a path to or from a macro, is therefore an estimate. With 25 ps of setup uncertainty and about 25 ps of
flip-flop setup, about 620 ps are left for the tag compare at edge 10 and for the compare, forwarding,
bitmap merge and write-back of J1 at edge 13. J1 works from registered read data and forwards the record
written at the same edge, so the join takes one hit every cycle.


4. Cell and Area Estimates
==========================

The lane's area is derived below from about 4,300 scan flip-flops at 0.36 um² (``SDFHx1``, 1.35 x 0.27 um)
and 20,000 other cells at 0.09 um², plus 10% for the clock tree and repair. All figures are estimates until
the first placed lane.

===================================  ========  =============  ============
Item                                 Count     Unit (um²)     Area (um²)
===================================  ========  =============  ============
Scan flip-flops                      4,300     0.36           1,548
Other cells                          20,000    0.09           1,800
Clock tree and repair, 10%                                    335
Standard cells                       24,300                   3,683
Table macros, 16.72 x 84.0           4         1,404.5        5,618
Join way macros, 8.36 x 33.6         2         280.9          562
Lane total                                                    9,863
Lane core at 54% utilization                                  18,264
===================================  ========  =============  ============

The placed lane came to 23,311 cells at 52.3% utilization (run R02), and section 5.1 derives the outline
from it.

The spine's flip-flops on ``clk`` are estimated below from the widths of its registers.

===================================================  ==============
Registers                                            Flip-flops
===================================================  ==============
Passing bus, 2 x 544                                 1,088
Ingress skid buffer, 2 x 182, and control            367
Dispatch registers, 4 x 185, and beat credits        760
Candidate port registers, 4 x 65, and credits        264
Candidate slot buffers, 4 x 4 x 64, and control      1,056
Status bus registers, 4 x 36                         144
Staging, commit, table read, status and result       188
Output stage and ``cand_valid``/``cand_data``        137
Merge, queue pointers, reset pipeline, clear count   41
Total (estimate)                                     4,045
===================================================  ==============

With about 90 flip-flops on ``reg_clk`` and about 10,900 other cells, the top level was first estimated at
15,000 cells and about 2,700 um² with the 10% allowance, plus the 281 um² queue macro. Synthesis gave
9,877 cells, and the routed top holds 17,784 cells in 2,856.7 um² (run T40). Clock tree, port
and repair buffers and the hold cells of the passing bus and the ports make up the difference, so the
plan now takes the routed size. The engine's size against the specification's about 111,000 cells and
25 memories is listed below.

=====================================  ================  ================  ==========
Level                                  Cells after       Cells routed      Memories
                                       synthesis
=====================================  ================  ================  ==========
``pme_lane``, each of four             19,404            24,515            6
``pme_top`` without the lanes          9,877             17,784            1
Engine                                 87,493            115,844           25
=====================================  ================  ================  ==========

Each lane holds four table macros and two join ways, and the top holds the candidate queue. The routed
counts are of runs L20 and T40, without fill, tap and decap cells.


5. Floorplan
============

The routed lane and the routed top are shown below side by side.

.. |lane_route| image:: images/lane_route.png
   :width: 131px

.. |top_route| image:: images/top_route.png
   :width: 300px

==================================  ==================================
|lane_route|                        |top_route|
Routed lane (run L20)               Routed top (run T40)
==================================  ==================================

5.1 Lane outline
----------------

The lane outline is 104.004 x 177.390 um (18,449.3 um²), drawn here in the base orientation of ``u_lane1``
with its pins on the west edge. The width holds the row of four tables in two facing pairs, with an 18 um
logic channel inside each pair, and a margin of ten sites at the west and east edges. The pairs stand back
to back. The height holds a whole number of macro steps of eight rows (2.16 um), because a macro origin
must lie on the row grid and on the M4 track grid (0.048 um) for its pins to land on tracks. The core keeps
one row at the north and south edges, where the rails' vias to M5 would otherwise leave the die. The sizes
are derived below.

=================  ============  ===================================================================
Item               Size          Derivation
=================  ============  ===================================================================
Table row          102.924 um    4 x 16.72 um and 2 x 18 um, each pair rounded up to whole sites
Lane width         104.004 um    Table row and two margins of 0.54 um
Core height        176.850 um    655 rows of 0.27 um, with 655 + 1 rows = 82 macro steps
Lane height        177.390 um    Core and one row at the north and south edges
Table region       84.24 um      312 rows from y = 92.88 um to the north edge of the core
Logic region       92.61 um      From the south edge of the core to the tables
Core area          18,202.1 um²  102.924 x 176.850 um
Macro area         6,179.7 um²   Four tables of 1,404.5 um² and two join ways of 280.9 um²
=================  ============  ===================================================================

The row count was chosen from the placed cell area at the 54% target with a 10% allowance for the clock
tree and repair, and it has been fixed since RTL freeze (section 9). The placed lane uses 52.3% of the core
(run R02) and the routed lane 54.80%, counting cells, macros and taps (run L09).

The macros keep orientations R0 or MY, because their pins are M4 stubs on one vertical edge (west in R0)
and they block M1 to M4. Their placement in ``u_lane1`` is listed below, from west to east.

========================  ===========  ==============================================================
Macro                     Orientation  Place
========================  ===========  ==============================================================
Table copy 0              MY           North row, pins east onto the first logic channel
Table copy 1              R0           North row, pins west onto the first logic channel
Table copy 2              MY           North row, pins east onto the second logic channel
Table copy 3              R0           North row, pins west onto the second logic channel
Join way 0                MY           Logic region, beside the candidate port registers, pins east
Join way 1                R0           East of way 0, pins west, with the join logic between them
========================  ===========  ==============================================================

Each 18 um channel (1,512 um²) holds the hash, address, read data registers and tag compare of its two
copies, about 500 um² of cells (an estimate). The join ways stand one macro step above the south edge of
the core, 12 um from its west edge, and face each other across a 14 um join channel. The logic region
holds the port registers, beat FIFO and scan window at the west edge, the hit select, hit queue and join
in the middle, and the counters near the status pins. The lane has 300 pins, 185 for beats, 65 for
candidates, 36 for status, 2 credits and 12 for clock, reset and test. They are placed on M4 on the west
edge along the logic region, between 1 um above the core and 1 um below the tables' halo (89.5 um). Every
sixth track (0.288 um) carries a pin, with four empty tracks between the four groups (beats, clock, reset
and test, status, candidates), so the pins take 86.7 um.

5.2 Lane placements
-------------------

The four lanes are placed so that every lane's pins face the spine and the four logic regions meet at the
middle of the die. Their placements are listed below.

===========  ==========  ===========  =========  ===========
Instance     Position    Placement    Pin edge   Table row
===========  ==========  ===========  =========  ===========
``u_lane0``  North-west  MY           East       North
``u_lane1``  North-east  R0           West       North
``u_lane2``  South-west  R180         East       South
``u_lane3``  South-east  MX           West       South
===========  ==========  ===========  =========  ===========

In the flat view the macros of ``u_lane2`` and ``u_lane3`` appear as MX or R180, which keeps their pins on a
vertical edge. The lane abstract and its timing are the same for all four placements.

5.3 Die and spine
-----------------

The die is 238.248 x 361.260 um (86,069.5 um²). Its sizes are derived below from the lane outline, the
spine and the channels, each channel being one macro step (2.16 um) wide.

=================  =====================  ==========================================================
Item               Size                   Derivation
=================  =====================  ==========================================================
Spine width        25.92 um               The multiple of 0.432 um (8 sites, 9 M5 tracks) nearest
                                          26 um
Die width          238.248 um             Two edge channels, two lanes of 104.004 um and the spine
Die height         361.260 um             Two edge channels, two lanes of 177.390 um and the middle
                                          channel
Core               233.928 x 356.940 um   Die less one edge channel on each side
Spine rows         23.76 x 356.940 um     440 sites between halos of 1.08 um to the lanes
                                          (8,480.9 um²)
=================  =====================  ==========================================================

The spine rows hold 2,857 um² of cells (run T40) and the 281 um² queue macro, about 37% of their area, so
the spine's width is set by wiring rather than area. The north half of the spine carries about 760
vertical wires (the 544-bit passing bus, 184 ingress wires, clock, reset and test), against 540 M5 and 405
M7 tracks in 25.92 um before power. Top-level wires that do not fit run on M6 and M7 over the lanes.

The ingress registers and the first passing-bus stage lie near the north edge. The dispatch and candidate
port registers, the slot buffers and the merge lie at mid-height beside the lane pins. The queue macro
(R0, pins toward the spine's centre line), the output stage, the second passing-bus stage and the
``reg_clk`` logic lie near the south edge. Rows stand only in the spine, so every channel, between lanes
and between a lane and the die edge, is plain. The routed channels measure 2.136 to 2.202 um with no cell
in them (run T40), against the 12 um limit.

The top pins are placed by interface as listed below.

=======  ==========================================================================================  ====
Edge     Ports                                                                                       Pins
=======  ==========================================================================================  ====
North    ``in_*`` (184), ``pbuf_in``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``     752
South    ``pbuf_out``, ``cand_*`` (66), ``reg_*`` (79), ``reg_clk``, ``reg_rst_n``, ``scan_out``      711
=======  ==========================================================================================  ====

The passing bus and both clocks take every M7 track (0.064 um) that no M7 strap of the top grid covers, so
that the 545 pins of each edge span 41.0 um (x 98.6 to 139.7 um) centred on the die, and a bus bit leaves
south below where it enters north. The ports take every second M3 track (0.072 um) in the middle of the
spine (north 207 pins over 14.8 um, south 166 over 11.9 um). Global routing gets no layer but M7 in the edge
channel under the bus, and M3 only over the ports, so each bit runs on its own M7 track into the core and
goes down to its flop there (run record "T12 to T18: Top Pin Rows and the Routed Top"). Pins on M5 or M3
beside the bus let the router stack the vias of nine neighbouring bits in one gcell at the pin row, where
detailed routing found no path.

5.4 Routing layers
------------------

Lanes route on M1 to M5, and their abstract blocks M1 to M5 over the whole outline. The top routes on M1 to
M7, over the lanes on M6 and M7 only, and uses M8 and M9 for power.


6. Clocks and Timing Budgets
============================

6.1 Clock tree
--------------

The core clock tree has two levels. Each lane has its own tree from its ``clk`` pin to every flip-flop and
macro clock pin, the same in every placement. The top tree runs from the north clock pin down the spine to
the four lane clock pins with equal latency, and delays the spine registers to match the lanes. Macro clock
pins are detached before tree synthesis and joined to the register tree afterwards, so that the tree
balances the flip-flops and the macro clock pins together. The four clock pins of the two join ways
hang on one buffer, because the join's read-modify-write loop runs from the read clock of either way to
the write clock of either way in one cycle.

The lane budget was first set at 200 ps. The lane's own tree (run C01) came out at a mean of 310 ps,
because its 30 clock gates form a branch of their own that the tree builder balances with about 70 ps of
delay buffers, so the budget is set to the built tree. The top's segment was first budgeted at 170 ps and
the insertion delay at 540 ps. Each lane pin is driven by the cell that the lane's SDC names as the
driving cell of ``clk`` (``BUFx4_ASAP7_75t_R``), beside the pin, and the lane's root buffers stand beside
the pin inside the lane, so that the lane sees in place the edge it was timed with (run record "L13, L14
and T27 to T29"). That driver and the lane's entry buffers add a stage, and the released tops put the lane
pins at 205.8 to 210.1 ps (run T33) and 216.5 to 220.4 ps (run T34). The segment budget was therefore restated
at 210 ps, +/- 15 ps, and the insertion budget at 580 ps, 20 ps inside the specification's 600 ps. The
lane's own tree put its sinks at 260.0 to 341.5 ps in runs L15 to L20, centred on 301 ps, so its budget is
restated at 300 ps, +/- 45 ps. The design is built to the budgets below, at SS, and the release build
(run T40) meets each of them.

==================================  =====================  ==========================================  ==========
Segment                             Budget at SS           Measured                                    Run
==================================  =====================  ==========================================  ==========
Clock pin to each lane ``clk`` pin  210 ps, +/- 15 ps      209.0 to 210.2 ps routed, SS, flat          T40
Lane pin to lane sinks              300 ps, +/- 45 ps      260.0 to 341.5 ps alone, extracted, SS      L20
Lane sinks in each placement        Lane alone, +/- 5 ps   +0.6 to +1.1 ps at SS and FF against the    T40
                                                           lane alone, flat
All core sinks, spread              100 ps at most         82.9 ps at SS, 61.2 ps at FF, flat          T40
Insertion delay                     580 ps at most         552.7 ps at SS, 338.5 ps at FF, flat        T40
==================================  =====================  ==========================================  ==========

Release 1.1's build (run T36) exceeded two of these budgets, with its lane pins at 240.2 to 243.8 ps and
its insertion delay at 586.0 ps: the global router, which then had M4 to M7 for the tree's upper nets,
laid 87 um of the 111 um net from the root buffer ``wire3211`` to the lane hub ``clklane_hub3210`` on M5,
where T34's ran on M7 (2,435 against 1,797 ohm). The router gives the clock layer range only to clock
nets that reach no register clock pin, and the top now gives them M6 and M7, so that the trunk runs on
M7. The delay cell that balances the four lane pins, which each lane's branch takes, is now SLVT. On the
same tree the two changes took the lane pins from 218.4 to 223.0 ps to 197.2 to 198.4 ps at global
routing, and routed they stand at 209.0 to 210.2 ps (run record "T38 to T40 and L20"). The net from the
``clk`` pin to the root buffer, about 68 um on M7, still moves with its neighbours: with the same wires
it held 16.5 fF after T40's detailed route and 10.7 fF once the first ECO round had routed every signal
net again, and the root buffer's input arrival fell from 43.3 ps to 31.8 ps.

The lane's sinks spread over 81.5 ps alone (run L20), nearly the whole budget. The top therefore sets the middle
of the spine's range on that of the lanes rather than their means (runs T02 to T10), and matches the four
lane pins to within a few picoseconds, 1.2 ps routed in run T40. Flat timing of both levels with
extracted parasitics (``make flat-timing``) measures the spread over every core flip-flop and macro clock
pin of both levels, and each lane's latency in its placement against the lane alone. Its budget report
gives the mean arrival at the top's port registers, with which the chip balances its tree (Pachanga-PME
Integration Notes, section 2).

The ``reg_clk`` tree enters at the south edge and serves only the register side of the register port.

6.2 Lane port budgets
---------------------

Every lane port is budgeted against the lane's mean clock arrival at its own registers, so that the lane's
own tree cancels. The budgets are fractions of the period, the same for all four instances and in both
modes, and are listed below with their values at 1.125 GHz.

=====================================================  ======================  ======================  =====
Ports                                                  Outside the lane        Inside the lane         Min
=====================================================  ======================  ======================  =====
``beat_*``, ``cand_*``, ``stat_*``, ``rst_n``          50% (444 ps)            50% (444 ps)            0
``scan_in``, ``scan_out``                              70% (621.6 ps)          30% (266.4 ps)          0
=====================================================  ======================  ======================  =====

Both sides of a functional port are registers placed next to the edge, so each half of the period holds
only a clock-to-output or setup time and a short wire. A lane's scan chain instead runs to a chip scan port
with no register between. The chip's scan ports take 40% of the period in every mode (355.2 ps in
functional mode, 4,000 ps in shift mode), and the top's wire from a chip port to a lane pin may take up to
30%, which leaves the lane 30% for its first and last scan hops. In shift mode the same fractions apply to
the 10 ns period. A lane share of 20% was tried first (run L10). With 5% OCV on both the lane's mean clock
arrival and the chain head's own clock, it left a chain head 26.5 ps between its setup and hold limits at
SS, and hold repair found no delay cell that fitted. A minimum of 0 counts hold from the lane's mean clock arrival itself. The
spine port registers are clocked within the port window of that mean, and their clock-to-output at FF
covers the offset.

Inputs are driven by an ``SDFHx1_ASAP7_75t_R`` and the clock pin by a ``BUFx4_ASAP7_75t_R``. Outputs carry
4 fF for setup and 0.7 fF for hold, a spine cell at the halo's edge (0.5 fF of pin and 1 um of wire), which
gives the earliest output arrival.

Flat timing of run T40 on lane run L20 measures the budgets in every placement. The functional ports take
at most 218.7 ps outside the lane at SS, and their earliest arrival is 10.8 ps after the minimum at FF.
The scan inputs take up to 518.5 ps outside the lane and the scan outputs up to 515.0 ps at SS, within the
621.6 ps of the split above, and every scan pin meets its minimum with 48.3 ps or more at FF.

6.3 Crossings and exceptions
----------------------------

The timing exceptions are listed below. No other exception is planned.

+--------------------------------+----------------------------------------+----------------------------------------------+
| Paths                          | Constraint                             | Reason                                       |
+================================+========================================+==============================================+
| ``reg_clk`` to ``clk``         | ``set_max_delay                        | The level passes a two-stage synchronizer,   |
| (request level, address, data  | -ignore_clock_latency`` of 0.888 ns    | and the held words are stable for two        |
| and direction)                 | with ``set_false_path -hold``          | receiving cycles before it is seen.          |
+--------------------------------+----------------------------------------+----------------------------------------------+
| ``clk`` to ``reg_clk`` (busy   | Same                                   | Same                                         |
| and acknowledge levels, read   |                                        |                                              |
| result)                        |                                        |                                              |
+--------------------------------+----------------------------------------+----------------------------------------------+
| ``rst_n`` and ``reg_rst_n`` to | Same                                   | Asynchronous inputs, each sampled only by    |
| their synchronizers            |                                        | its own synchronizer.                        |
+--------------------------------+----------------------------------------+----------------------------------------------+

The implementation SDC of each level also leaves ``scan_en`` and ``test_mode`` free, so that placement and
repair see the shift paths, and bounds them by a ``set_max_delay`` of 6 ns. They change only in shift mode,
where the 10 ns period less the 40% port budget is left to them. Sign-off holds both by case analysis in
each mode.


7. Power
========

Each lane has M1 and M2 rails and M4 and M5 straps, with its supply pins on M5. The M5 straps cross the
table macros, which block M1 to M4, and connect their supply pins. The top drops M6 and M7 straps onto the
lane pins and the spine, under an M8 and M9 mesh fed from the chip's bump array. The 3% static IR limit per
rail is divided between the levels, because their drops add. The share of each level is listed below.

=======  =====  ================  ==============================================================
Level    Share  Drop at 0.63 V    Macro load
=======  =====  ================  ==============================================================
Lane     1%     6.3 mV            4 tables at 4 mW and 2 join ways at 2 mW, 20 mW (31.7 mA)
Top      2%     12.6 mV           Queue at 2 mW and the current of all four lanes
=======  =====  ================  ==============================================================

The macro figures are the specified values. The power of the logic is taken from the activity of the
sustained workload run of the testbench. The top's sign-off run counts each lane at the power of the lane's
own sign-off run, so the lane's run must have ended, and passed, before the top's starts. In run T21 that
came to 72.7 mA per lane, from lane run L09.

The sign-off command's drop solver gives each lane its whole current at one node, joined to the nearest
point of each of the lane's 19 M5 strap pins on its centre row, so that most of the lane's current crosses
2.6 um of one 0.12 um strap before it reaches an M6 via. The top's share is therefore also judged by
``make ir-spread``, which solves the same network with each lane's current spread evenly over the nodes of
its straps (run record "T19 to T21: Slew, Port Buffers, Clock Leaves, Grid").


8. Test
=======

Every flip-flop is on a scan chain, and no chain is longer than 1,300 flip-flops or mixes clocks. The
chains are listed below.

=========  ===========  ======  =============================  ==========================
Level      Clock        Chains  Flip-flops per chain           Scan bits
=========  ===========  ======  =============================  ==========================
Each lane  ``clk``      4       1,148 to 1,149                 4N to 4N+3 for ``u_laneN``
Spine      ``clk``      3       1,277 to 1,279                 16 to 18
Spine      ``reg_clk``  1       85                             19
=========  ===========  ======  =============================  ==========================

The counts are those of runs L09 and T21, the same as in the first placements (runs R02 and R05). The lane
has 4,594 flip-flops and leaves about 12% margin under the limit. The spine has 3,835 flip-flops on
``clk``, fewer than the estimate of section 4 because each lane's first candidate slot is its port
register, so the three ``clk`` chains are within 21 flip-flops of the limit. Any flip-flop added to the
spine at or after RTL freeze needs a fourth ``clk`` chain, which the 20 scan ports do not have, so the spine
register count must not grow. No chain ends on the first stage of a synchronizer.

Clock gates are ``ICGx1`` cells behind the ``pme_clock_gate`` wrapper, with ``SE`` driven by ``scan_en``,
and they serve only wide registers that load rarely. The passing bus has none. The macro enables and the
reset synchronizers in test modes are specified in the Pachanga-PME Interface Specification, section 10.


9. RTL Freeze
=============

The RTL was frozen after the first pass through clock trees and routing, which called for no RTL change.
The one unread lane input (``beat_last``) is kept so that every lane receives one beat format, and is
listed as allowed in the lane's sign-off configuration. A later RTL change needs a reason from a report, a
review finding or a failing test. One has followed, in the join's victim rule, where the allocation
stamps now count per set instead of from a lane-wide count (Pachanga-PME Design Review, finding S5, with
the directed case ``victimorder``). It removes the six flip-flops of that count from each lane.

The outlines of sections 5.1 and 5.3 were fixed at freeze. The flow takes them as set values
(``DIE_WIDTH_UM`` and ``DIE_HEIGHT_UM`` of each level), so an RTL change cannot move them. The lane
floorplan stops if the table row does not fill the width or the height is not a whole number of macro
steps with its two edge rows, and the top floorplan stops if the lanes, spine and channels do not fill the
die.
