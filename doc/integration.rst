===============================
Pachanga-PME Integration Notes
===============================

Pachanga-PME is delivered as one hard block, ``pme_top``, with an outline of 238.248 x 361.260 um
(86,069.5 um²) that holds the spine and four placements of the hardened lane partition ``pme_lane``
(104.004 x 177.390 um). It sits behind the TCP reassembly stage, takes segment beats at its north edge and
hands candidates to the verifier at its south edge, and the chip's packet-buffer read bus passes through it
from north to south. Its behaviour at the ports is specified in the Pachanga-PME Interface Specification,
and its floorplan and clocking in the Pachanga-PME Plan.


1. Views
========

``make handoff`` builds every view from the checkout into ``build/handoff/``. The views handed over are
listed below.

=========  ============================  ===========================================================
View       Files                         Content
=========  ============================  ===========================================================
GDS        ``6_final.gds``, both levels  Layout of each level, the top with the lanes and macros
                                         merged
LEF        ``pme_top.lef``,              Outline, pins and routing blockage, for the top M1 to M7
           ``pme_lane.lef``              with its M8 and M9 supply pins, for the lane M1 to M5
Liberty    ``pme_top_{ss,tt,ff}.lib``,   Late timing model of each level at SS (0.63 V, 100 C), TT
           ``pme_lane_{ss,tt,ff}.lib``   (0.70 V, 25 C) and FF (0.77 V, 0 C), for setup
Liberty,   ``pme_top_{ss,ff}_early``,    Early timing model of each level at SS and FF, for hold,
early      ``pme_lane_{ss,ff}_early``    with each output's earliest clock to output and the other
           (``.lib``)                    arcs of the late model
Netlist    ``6_final.v``, both levels    Final Verilog netlist of each level, with the scan chains
SPEF       One file a level and corner   Extracted parasitics of both levels at SS, TT and FF
SDC        One file a level and mode     Clocks, port budgets, case analysis and exceptions of the
                                         ``func`` and ``shift`` modes, each reading on its own
Reports    Flat timing, budgets,         Clock skew and insertion of both levels flat at SS and FF,
           Liberty check                 the port budgets with the measured clock arrivals, and
                                         each view's port arcs against flat timing
Manifest   One file                      Size, checksum, run and commit of every file above
=========  ============================  ===========================================================

Each SDC view stands alone with its level's netlist, Liberty views and parasitics. The project's own
constraints take the reference of every port budget from the sign-off tool's ``at_mean_arrival``, which
picks the register whose clock arrival is nearest the mean over the level's registers. ``make handoff``
resolves that register on the released layout with the SS, TT and FF views loaded together, writes it
into the copy as the ``-reference_pin`` of each budget, and holds the shared constraint files inline.
The copy's header lists, at each corner, the register's offset from the mean and the register that the
corner alone gives. In release 1.3 the clock arrival at each copy's register lies within 0.9 ps of the
arrival at every corner's own choice. In a larger netlist the reference pin takes the block's instance path as a prefix.

The kit's ``ICGx1`` Liberty passes no rising clock edge in OpenSTA while ``SE`` or ``ENA`` is held at 1,
so the shift mode's case analysis stops the clock at every clock gate and leaves the gated registers
untimed. The engine's own flat timing and the hand-off set such a constant on the port's other loads
and leave the gate enables free. An STA run of the shift mode needs the same treatment, or a Liberty
copy without the condition on the gate's falling-only arc.


2. Clocks and Resets
====================

``clk`` enters at the north edge at the spine and runs at 1.125 GHz. Flat timing of both levels with
extracted parasitics (run T40 on lane run L20) puts every one of the 22,221 core flip-flops and macro
clock pins at most 552.7 ps after the pin at SS, all within 82.9 ps, and at most 338.5 ps after it at FF,
within 61.2 ps. The limits are 600 ps of insertion delay and 100 ps of skew. The mean clock arrival at the
engine's 3,835 ``clk`` port registers is 473.1 ps at SS and 282.7 ps at FF, and at its 85 ``reg_clk``
registers 299.7 ps and 174.2 ps (``make budget-report``, run T40).

The port budgets of section 3 count from that mean arrival. The chip's tree must therefore drive the
``clk`` pin like one sink whose insertion delay is the engine's mean port register arrival, so that the
chip's registers on the far side of each port are clocked together with the engine's own. A tree that
balances the pin as a plain sink clocks the chip's registers over 400 ps early at SS, which no budget of
section 3 allows. The Liberty views carry the internal latency in every arc.

``reg_clk`` enters at the south edge, runs at 100 MHz and needs no phase relation to ``clk``. Its budgets
count from the mean arrival at the ``reg_clk`` port registers in the same way. In shift mode both pins are
driven at 100 MHz.

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released at any time. The engine
synchronizes each in its own domain. Their minimum lengths, 8 ``clk`` cycles and 4 ``reg_clk`` cycles, and
their effects are given in the Pachanga-PME Interface Specification, section 8. In test mode the
synchronizers are bypassed, so the tester controls reset timing directly.


3. Port Budgets
===============

The budgets below are the external delays at the ``pme_top`` pins in functional mode, counted from the
mean clock arrival at the engine's port registers on the same clock. Each applies to inputs and to outputs
alike, and every minimum is 0.

=================  ====================================================  ==========  =========
Interface          Ports                                                 Clock       Budget
=================  ====================================================  ==========  =========
Segment ingress    ``in_*``                                              clk         400 ps
Passing bus        ``pbuf_in``, ``pbuf_out``                             clk         445 ps
Candidates         ``cand_valid``, ``cand_ready``, ``cand_data``         clk         355 ps
Scan data          ``scan_in[18:0]``, ``scan_out[18:0]``                 clk         355.2 ps
Register port      ``reg_*``                                             reg_clk     4 ns
Scan data          ``scan_in[19]``, ``scan_out[19]``                     reg_clk     4 ns
=================  ====================================================  ==========  =========

The scan data ports keep in functional mode the 40% of the period that they have in shift mode. In shift
mode every port, scan ports included, has 40% of the 10 ns period on each side. Every input is assumed
driven by a ``BUFx4_ASAP7_75t_R`` and every output to carry 4 fF. ``rst_n``, ``reg_rst_n``, ``scan_en``
and ``test_mode`` have no functional budget. The resets are bounded inside the engine as the Pachanga-PME
Plan, section 6.3, states, and the test inputs are held constant in each mode.


4. Feeder, Verifier and Host
============================

The feeder must send beats as the Pachanga-PME Interface Specification, section 2, requires:

* It folds each flow to its lane as the XOR of the six 2-bit fields of the flow ID.
* It interleaves segments of the four lanes beat by beat to reach 144 Gb/s. A long segment sent alone runs
  at one lane's rate, 36 Gb/s.
* It sends the segments of one lane one after another, never interleaving two of them.
* It starts each later segment of a flow three bytes before the end of the previous one, or pieces across
  the segment edge are missed.
* It keeps the byte mask a thermometer code and the offsets of a segment contiguous.

The verifier may hold ``cand_ready`` low for as long as it needs. The back-pressure then reaches
``in_ready``, and no candidate is dropped. The host loads the tables through the register port and, after
every core reset, restores them in the order given in the Pachanga-PME Interface Specification, section 8.5.


5. Power
========

The engine's supply pins are VDD and VSS on its M9 mesh, which the chip connects to its bump array. The
static IR limit of 3% per rail covers the engine from those pins down, 1% within each lane and 2% at the
top, so the chip's own drop above the M9 pins is outside it. The macro power is taken as 4 mW per
``fakeram_256x128`` and 2 mW per ``fakeregfile_128x64``, 82 mW for the 25 macros. The logic power comes from
the activity of the sustained workload run, and the top's drop counts each lane at the power of the lane's
own sign-off run. Both are reported with the sign-off results.


6. Passing Bus
==============

``pbuf_out`` equals ``pbuf_in`` delayed by exactly two ``clk`` cycles, through one register stage near the
north edge and one near the south edge, with no reset or enable. The chip's driver may use 445 ps of the
period before ``pbuf_in``, and its receiver 445 ps after ``pbuf_out``, so a path through the engine costs
two cycles and no more of either neighbor's budget. The ``pbuf_in`` pins lie on the north edge and the
``pbuf_out`` pins on the south edge, a bit leaving below where it enters.


7. Scan
=======

The engine has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Bits 0 to 15 are the four chains
of each lane, bits 16 to 18 the spine's ``clk`` chains and bit 19 the ``reg_clk`` chain, as listed in the
Pachanga-PME Interface Specification, section 10. No chain mixes clocks, so no lockup latch is needed
between them. The limit is 1,300 flip-flops per chain. Shift runs with ``scan_en`` and ``test_mode``
high and both clocks at 100 MHz, and the exact chain lengths are read from the scan netlist.


8. Skew, Insertion and View Accuracy
====================================

``make handoff`` writes the whole skew and insertion reports of flat timing (``clock_arrival_ss.txt`` and
``clock_arrival_ff.txt``, every core sink with its late and early arrival) and the budget report. The
excerpt below is from run T40 on lane run L20 (``budget_report.txt``, section 1): the rising clock's
arrival at the 22,221 core sinks, flip-flops of both levels and macro clock pins, from the ``clk`` pin in
functional mode, in ps.

::

   corner  sinks  late min      mean       max    skew early min      mean       max
   SS      22221     469.8     506.8     552.7    82.9     406.5     440.7     484.8
   FF      22221     277.3     302.4     338.5    61.2     242.2     265.0     298.3

Each lane's latency from its ``clk`` pin is within 1.1 ps of the lane alone in all four placements at SS
and FF (``flat_timing_func_ss.txt`` and ``_ff.txt``, section 3).

Each level has a late and an early Liberty view at SS and FF, and a late view at TT. The late views give
every arc as ``write_timing_model`` writes it, with the latest clock to output, and serve setup and every
check that takes the late side. The early views differ only in the clock to output of each output, which
is the earliest arrival at that output, and serve hold. A chip's hold check at an engine output must read
an early view, since the late view's clock to output is up to 22.3 ps later at SS and 10.7 ps later at FF
(run T40). The input arcs of both views are the same, and their ``hold_rising`` arcs are the hold side.
The views carry no derate, and the chip applies its own.

======================  =====================================  ==========================================
Check at the chip       Corner                                 View
======================  =====================================  ==========================================
Setup                   SS                                     ``pme_top_ss.lib``
Hold                    FF, and SS where the chip checks it    ``pme_top_ff_early.lib``,
                                                               ``pme_top_ss_early.lib``
Typical timing, power   TT                                     ``pme_top_tt.lib``
======================  =====================================  ==========================================

The Liberty check compares every port arc of both views with flat timing of the routed levels, the early
clock to output with flat timing's earliest arrival, and fails beyond 5 ps. Both levels' late and early views pass at SS and FF (run T40 on
lane run L20). The top's worst arc is the late clock to output of ``pbuf_out[117]``, 4.65 ps early at FF,
within the 5 ps, and its setup and hold arcs are within 2.54 ps. The lane's arcs are within 0.39 ps. The lane's views
are written at the edges that the top gives its pins in each corner (22, 15 and 11 ps on ``clk`` at SS, TT
and FF), so a lane view used in another top is exact only at those edges.

The top's own sign-off reads one lane view per corner: the late SS view at the slow corner, where setup
binds, and the early FF view at the fast corner, where hold binds and setup has over 150 ps to spare.
Hold at SS on paths out of the lanes is therefore judged by flat timing, which times both levels from
their netlists and parasitics and is the evidence for hold on every path out of a lane.

The kit has one view of each macro, ``fakeram_256x128`` for the tables and ``fakeregfile_128x64`` for the
join ways and the candidate queue, characterised at 0.7 V and 25 C. The engine is timed at SS and FF from
that view with a cell derate of 0.90 early and 1.10 late, so every SS and FF figure on a path to or from a
macro is an estimate. That holds for the engine's internal setup and hold, for the setup margin at FF given
above, and for the ``cand_ready`` arcs of the top's SS and FF views, whose path reaches the read enable of
the candidate queue.
