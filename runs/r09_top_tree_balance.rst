=============================================
T02 to T11: Top Tree Balance and Bus Fan-in
=============================================

Run T01 left the top unrouted: its spine flops spread over 84 ps, the fast-corner hold repair added
1,413 buffers, and global routing had not converged after 31 congestion passes. The runs below judged
each change at the tree stage or at global routing. Arrivals are late, rising, at SS; the tree stage
uses placement parasitics with the clock estimated as M5 wire.

A map of the spine's leaf nets (T01) showed the cause of the spread. The builder gave the gated
registers BUFx12 leaves at 418 to 425 ps, and the free-running ones BUFx4 leaves behind a deeper tree at
460 to 490 ps, some of them with sinks 130 um apart. A probe of T02's global routing, with ten congestion
passes, left 776 overflowing gcell edges, all at the north and south edges where the passing bus, pinned
on every second M7 track over 70 um, turned onto M6 over the lanes to reach the spine:

::

    ('Horizontal', 100, 350) 95   ('Horizontal', 130, 350) 97
    ('Vertical', 110, 350) 118    ('Vertical', 120, 350) 98

==========  ==================================================  ======================  ==============
Run         Change                                              Spine flops (ps)        Core sinks
==========  ==================================================  ======================  ==============
T01         stock tree, means of the two levels balanced        417.8 to 501.9          88 ps
T02         late leaves sized up, early ones delayed, median    408.9 to 458.3          82 ps
T03         bus on every M7 track, HB hold cells                409.0 to 536.5          158 ps
T04         delay only, towards the 90th percentile             446.6 to 518.8          100 ps
T05         stronger driver one level up for late leaves        408.7 to 488.0          109 ps
T06         slow leaf buffers sized up to BUFx8                 408.7 to 474.2          96 ps
T07         far sinks moved to a nearer leaf of the same gate   408.7 to 452.3          83 ps
T10         range middles balanced, lane views of L07           435.1 to 478.7          79 ps
==========  ==================================================  ======================  ==============

In T03 the five leaves that T02 had sized up shared one driver, whose load made them 40 ps later still,
so late leaves now get a stronger driver one level up unless their own buffer is slow. T04 chased its own
target as the percentile rose, and was stopped after 874 delay buffers. T07's six moved sinks each join
the nearest leaf with the same clock root, so that a gated flop stays behind its gate.

Global routing of T07 converged with no overflow in four passes, with the bus on every M7 track and the
M6 and M7 derate at 0.10. It showed two more faults. Three HB4xp67 cells on one bus input took 400 ps of
its 371 ps at SS (setup -33.1 ps), and the lane branch came out 13 ps faster and the spine 18 ps slower on
routed parasitics than the estimate (T08), which put the core sinks 123 ps apart. Hold repair at the top
now takes only HB1xp67 and HB2xp67, the tree routes on M4 to M7, and global routing balances the levels
again on its own parasitics. With the means balanced, the spine's late tail lay outside the lanes' range
(T09: 97.5 ps), so the balance sets the middle of the spine's range on that of the lanes.

==========================  ==========  ==========  ==========
Global routing              T07         T08         T10
==========================  ==========  ==========  ==========
Overflow                    0           0           0
Setup WNS, SS               -33.1 ps    +16.8 ps    +16.4 ps
Hold WNS, SS and FF         +18.8, +4.1 +9.5, +5.0  +7.3, +5.0
Core sinks spread           136.5 ps    123.0 ps    91.3 ps
Hold buffer area            10.13%      6.81%       6.82%
==========================  ==========  ==========  ==========

T11 took T10's settings with the views of lane run L08 from the tree towards GDS. Its tree and global
routing repeated T10's, and detailed routing stopped in its first iteration at the north and south pin
rows:

::

    [ERROR DRT-0255] Maze Route cannot find path of net pbuf_in[533] in worker of routeBox
                     ( 135660 359100 ) ( 139650 361260 ).

Ten such errors name passing-bus bits on both edges. Pins on every M7 track leave the router no access
between neighbours, so the bus pin rows must be spread again without the fan-in over the lanes that
overflowed at two tracks, for example by sharing the bus between M7 and a second vertical layer within
the spine's width. The top has no routed database in this pass. Figures are from
``build/pme_top/reports/5_cts_tree.txt`` and ``5_1_grt.txt``. Skew on global routing parasitics is an
estimate; the limit is judged by flat timing on extracted parasitics, which has not run.
