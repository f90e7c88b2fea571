==============================================
T12 to T18: Top Pin Rows and the Routed Top
==============================================

Run T11 stopped in its first detailed routing iteration with DRT-0255 on passing-bus bits at both pin
rows. The global routing guides of the failing bits showed the cause: for a bit whose flop lies in the
first rows of its fence, global routing put the whole via stack from M7 down to M3 in the pin's own
gcell (0.57 um), and with the bus on every M7 track nine neighbours stacked there. The ports' M5 pins
in the same rows took every second M5 track as well.

::

    pbuf_out[179]   M7, M6, M5, M4, M3   112.86 0.00 113.43 0.57    (pin gcell)
                    M3                   112.86 0.00 113.43 2.85
                    M2, M1               112.86 2.28 113.43 2.85    (flop)

The runs below judged each change at global routing (overflow) or in the first detailed routing
iterations (DRT-0255). T12 to T16 used the views of lane run L08, T17 those of L09.

=====  ==========================================================  =========================================
Run    Pins and global routing                                     Result
=====  ==========================================================  =========================================
T12    bus on every M7 track, ports on every second M3 track       GRT: 0 overflow; DRT-0255 on ten bus bits
T13    bus on every second M7 track over 70 um, ports on M3        GRT: overflow, stopped after 27 extra passes
T14    all pins on the M7 tracks clear of straps, ports beside     8-pass probe: 645 overflowing edges
       the bus; M2 to M6 closed in the edge channel
T15    bus and clocks on M7, ports on M3 in the spine; M3 half     8-pass probe: 742 edges; stopped after
       open over the ports by a region adjustment                  40 extra passes
T16    as T15, M7 not derated, M3 closed outside the ports         GRT: 0 overflow; DRT 3,754 -> 773 after
                                                                   two iterations, no DRT-0255
T17    as T16, lane views of L09, lane clock pins balanced         routed with 0 violations; ECO stopped
                                                                   (DRT-1231), GDS without it
T18    T17's routed database, ECO routing every signal net again   0 violations, GDS
=====  ==========================================================  =========================================

T13 spread the fan-in over the lanes again, which had overflowed in T02. In T14 the ports' 104 bits on
each side turned onto M6 over the lanes as well, and the probe's overflow lay at the lanes' inner edges
near both pin rows; it also showed a gcell with nine pins on M7 and room for eight, since the M7 derate
of 0.10 applies under the region adjustment too. In T15 the M3 region at 0.5 over the ports raised M3's
total resource from 421,771 to 681,179, above its track count, so a region adjustment does not combine
with the layer's as expected, and only full closures (1.0) are used since. T16's global routing:

::

    [INFO FLW-0094] north pin row: x 98.624 to 139.680 um closed to all but M7, and M3 over the ports at 111.708 to 126.558 um
    Total          4166075        647192           15.53%             0 /  0 /  0

Its lane clock pins spread over 29 ps on global routing parasitics (191.6 to 220.4 ps), which put the
core sinks 104.9 ps apart, so global routing now gives a lane pin more than 8 ps early a delay buffer
ahead of its pin buffer before the levels are balanced. In T17 the pins spread 5.8 ps and took none.

T17's first ECO (on extracted parasitics: 132 slew misses, 160 buffers in 112 nets, 17 hold buffers)
stopped twice in its detailed route with DRT-1231, on a pin that it had not touched:

::

    [ERROR DRT-1231] Pin u_port1.port_data\[45\]_reg/SI does not have access point

The top's ECO now legalizes new and resized cells with a free site on both sides (``ECO_PAD_SITES``).
The third ECO stopped the same way on two other scan flops (``req_wdata[25]_reg/SI``,
``op_data[57]_reg/SI``) with that setting, so the cause is not a new cell against the flop. T17 went to GDS
without its ECO (``ECO_REPAIR=0``), and its whole sign-off run failed on the slew (278 signal pins over at
SS, worst 456.6 ps) and hold (-6.0 ps at FF, one endpoint) that the ECO would have repaired, on clock slew
at TT (10 pins, 89.4 ps), on port buffers (56 ports), on the scan test of the final netlist's gate
simulation, and on IR drop, whose feed points came from an earlier die (regenerated since by
``signoff/bump_sources.tcl``). Its DRC deck, LVS, routing, equivalence and crossings passed.

T17 to GDS, from its ``reports/5_1_grt.txt``, ``5_2_route.txt`` and ``6_final.txt``:

::

    5_1_grt   setup +44.9 ps SS, hold +7.9 ps SS and +4.7 ps FF, overflow 0
              lane clock pins 180.4 to 186.2 ps, core sinks 389.2 to 471.1 ps (81.9 ps)
    5_2_route 5,043 -> 989 -> 594 -> 7 -> 1 -> 1 -> 0 violations, antenna 0, 1,400 s
    6_final   setup +27.1 ps SS, hold +8.0 ps SS and -6.0 ps FF (one endpoint), extracted
              core sinks 415.4 to 498.4 ps (83.0 ps), hold buffers 6.70% of cell area

T18 ran the ECO on T17's routed database again, with every signal net routed anew on the repaired
placement (``ECO_REROUTE_ALL``), as a separate session on T17's ``5_2_route.odb`` and its extraction:

::

    5_3_eco   before: setup +27.1 ps SS, hold -6.0 ps FF; 132 slew misses, 160 buffers in 112 nets,
              17 hold buffers; 17,667 nets rerouted: 5,594 -> 957 -> ... -> 2 -> 0 violations
    6_final   setup +22.9 ps SS, hold +10.0 ps SS and +1.9 ps FF, extracted
              core sinks 409.9 to 491.5 ps (81.6 ps), hold buffers 6.71% of cell area

T18's whole sign-off run (``build/signoff/pme_top``, recorded):

::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 32 pins over; worst _12910_/A2 0.3786 ns (at most 0.32)
            fail port_buffers: 56 ports meet logic with no buffer or pad between
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.3899 % (at most 2), 30.7 mV at u_lane0 (54.288, 270.425)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 86.94 ps (at most 60), req_wdata[13]_reg/CLK; 10 of 3920 pins over
    FAIL  gatesim      17 of 18 items passed
            fail final/test=scan: ... reg_ack 1 reg_clk edges after request 005, too early to be its reply

    PASS  drc          3 of 3 items passed, 1772 s   (the deck ran on 178 of the die's 888 windows)
    SIGNOFF FAIL pme_top (not signed off): 25 passed; failed: gatesim, ir, clocks, electrical

Every other check passed (structure, equivalence, crossings, LVS, routing, constraints, bench, coverage,
power, mutants). The run read the open items list before the rows of these four were written, so it ended
FAIL rather than OPEN; it has not been run again. Three control mutants survive (``pme_lane_join.sv``
line 196 twice, ``pme_reg_block.sv`` line 84) while the mutant check passes its share; they need better
tests.

Flat timing of both levels on T18 and L09 (``make flat-timing``, ``build/flat/flat_summary.txt``):

::

    SS      setup_wns_ps              0.7      FF      setup_wns_ps            197.4
    SS      hold_wns_ps              10.0      FF      hold_wns_ps               2.0
    SS      core_skew_ps             83.0      FF      core_skew_ps             67.9
    SS      core_insertion_ps       509.4      FF      core_insertion_ps       319.6
    FF pme_top FAIL latency_u_lane3   mean/min/max off the lane alone by 9.2/9.2/9.2 ps (limit 5.0)
    SS pme_top FAIL budget_u_lane3_input   max 490.1 ps (limit 444.0), min -6.7 ps (limit 0)

The lanes' clocks arrive 4 to 6 ps (SS) and 8 to 9 ps (FF) off their latency alone, all four alike, which points
at the clock pin's drive at the top rather than at one placement (not examined further). The port budgets
are missed at both ends: some top paths into the lanes take more than half the period, and some hold
paths are shorter than the budget's zero; both levels still meet setup and hold flat.

The top ran with 6 threads in every stage and the lane (L08, L09) with 8 from its tree on, both now the
defaults; the lane's placement ran with 10.

Lane L09 repeated L08 from its global routing with 30 detailed routing iterations in place of 10. The
main route left 2 violations (L08: 145), and the ECO rerouted 16 nets and left none. The lane's figures
stayed those of L08 (setup +17.5 ps at SS, hold buffers 7.51%, SLVT 13.49%, utilization 54.80%) except
hold at FF, now +2.9 ps (L08: +6.0 ps); its worst hold path runs from the input ``beat_valid`` with no
input delay, which the top judges through the views. The lane's whole sign-off run on L09 passed:

::

    SIGNOFF PASS pme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
