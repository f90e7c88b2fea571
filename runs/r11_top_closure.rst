=====================================================
T19 to T21: Slew, Port Buffers, Clock Leaves, Grid
=====================================================

T18's whole sign-off run failed on slew at SS (32 signal pins), clock slew at TT (10 pins), port buffers
(56 ports), static IR drop (4.39%) and the scan test of the final netlist's gate simulation. T19 to T21
take each of these on. T19 is an ECO on T18's routed database, T20 is a new top run from the grid on, with
the lane views of L09 unchanged, and T21 repeats T20's second ECO round with two more edits.

1. Causes
=========

The ECO of T18 repaired slew on parasitics from before its full route, and 32 pins came out over the
limit once the new wires were extracted, most of them scan hops (``QN`` to the next ``SI``) across the
passing-bus fences. The ten clock pins over 60 ps at TT sat behind four leaf buffers whose sinks spread
over 35 to 79 um, for example nine ``reg_clk`` request registers in a column 79 um tall behind one
BUFx12. At SS the same pins read 75 to 97 ps, so TT is 0.85 to 0.96 of SS there.

The 56 ports that met logic were input nets that hold repair had split between a delay cell and logic
(``in_flow``, ``in_offset``), single inputs into a gate or a synchronizer (``in_valid``, ``reg_req``,
``rst_n``), the lanes' scan ports, which run straight from a chip port to a lane pin, and four scan outputs
driven by a flop that also drives logic.

The scan test failure was in the testbench. The test commits a table entry with ``scan_en`` high, which
shifts every flop of the register port, and the bench's per-access check still judged the reply's timing
there (``reg_ack 1 reg_clk edges after request 005, too early to be its reply``). The architecture defines
only the macros' enables while ``scan_en`` is high, and the bench's monitor is already off in that phase,
so the check now follows the same switch (``reg_checks``). The table check of that phase is unchanged.

The IR figure has two parts. An own solve of the network that the sign-off command's solver builds
(``write_pg_spice``), with the same instance power and feed points, put 17.4 mV of the 30.7 mV on the 2.6 um
of 0.12 um M5 strap between the lane's centre row and the nearest M6 via: the solver gives each lane its
whole current (72.7 mA) at one node, joined to the nearest point of each of its 19 strap pins on that row.
With the lane's current spread along its straps, the top reads at most 2.3 mV over the lanes. The second
part is real: the spine's M5 strap count took whole pitches over the row width, which left the east 6.2 um
of the spine rows without a strap, and a row of clock leaf buffers there dropped 15.3 mV on the rails.

::

    lane0 centre row   ITermNode 30.73 mV   M5 row nodes 30.72   nearest M6 13.27   M9 6.13
    spine (130, 336)   M1 rails 15.33 mV    no M5 or M6 node within 3 um

2. Changes
==========

=========================  =======================================================================
Change                     Where
=========================  =======================================================================
Slew margin of 20%         ECO ``repair_design`` (``ECO_SLEW_MARGIN``)
Clock leaf split           ECO, top: a leaf with a sink over 55 ps at SS is cut into groups of equal
                           count along its longer side, one a 30 um span and at least two, each
                           further group on a copy of the leaf buffer on the same input net
Port buffers               ECO, top: a buffer of its own on each port whose net meets logic, at its
                           loads (input) or driver (output)
Clock wires kept           ECO full route: clock nets that the repair left alone keep their wires
ECO margins                setup 10 ps (was 2), hold 5 ps (was 3)
Spine strap count          grid: the last M5 strap pair stands inside the rows' east edge (5 pairs)
Bench                      early-reply check of a register access only with ``reg_checks`` on
=========================  =======================================================================

3. Runs
=======

T19 ran the ECO on T18's routed database with the slew margin, the leaf split and the port buffers. The
port buffers, placed at the ports, found no site within 20 um in the full spine rows there, and the ECO now
legalizes again within 100 um when that fails. After its full route T19 read setup -21.7 ps and hold
-21.3 ps at SS: the route had moved the tree's arrivals by up to 10 ps (a scan hop from ``stat_addr[14]_reg``
to ``u_port1.port_data[10]_reg`` with 88 ps of skew), and ``in_valid``'s port buffer, legalized far from
the port, took 20 ps from the path into the ingress clock gate. The ECO now keeps the untouched clock nets'
wires, places port buffers by their loads or driver, and repairs with the margins above. T19 was not taken
further.

T20 built the grid with five spine strap pairs and ran from placement to GDS. Its first ECO round (the
edits, the slew repair, and setup and hold repair before the full route) came out at setup -76.6 ps at
SS: hold repair had put an HB2xp67 (136 ps at SS) on ``in_flow[6]`` ahead of its port buffer, judged on a
new net that had no parasitics yet. The flow now runs a second round on the first round's extraction
(``5_4_eco``), which repairs setup and hold and routes only the nets it touches. Its incremental route
ended clean, with no DRT-1231.

::

    5_1_grt   setup +44.5 ps SS, hold +8.5 ps SS and +4.4 ps FF, overflow 0
              lane clock pins spread 31.0 ps, 6.5 ps after 4 delay buffers
    5_2_route 5,669 -> 868 -> 585 -> 21 -> 2 -> 2 -> 0 violations, 1,762 s
    5_3_eco   before: setup -6.0 ps SS, hold -0.5 ps FF; 4 leaves split (5 copies), 54 port buffers,
              374 slew buffers in 221 nets, 78 hold buffers; 17,291 nets rerouted, clock nets kept:
              7,090 -> 652 -> 352 -> 17 -> 1 -> 1 -> 0 violations
    5_4_eco   before: setup -76.6 ps SS, hold -10.5 ps FF; 5 slew buffers, 10 cells resized,
              99 hold buffers; 214 nets rerouted: 670 -> 16 -> 8 -> 0 violations
    6_final   setup -16.7 ps SS (one endpoint), hold +9.5 ps SS and +4.4 ps FF, extracted
              core sinks 424.6 to 503.5 ps (79.0 ps), hold buffers 6.92% of cell area

The one setup miss runs from ``in_valid`` into the enable of the ingress head clock gate, whose clock
arrives at 265.7 ps. Its port buffer stands by its loads, so the port itself drives 98 ps of wire. The
flow's extracted report also shows two hold buffers of the second round over the slew limit (352.0 ps
and 336.0 ps), and the candidate queue's read and write clock pins (25 fF each) at 124.4 ps at SS: they
hang with seven leaf buffers on one BUFx12 net, 25 um from the macro, which the leaf split left on the
far group.

T21 ran T20's second round again from the same first-round database, with two edits ahead of the repair:
the queue's clock pins move to a copy of their net's driver placed beside them, on the same input net,
and a port buffer whose output has negative setup slack moves to its port (``in_valid``'s, at -32.8 ps).
A slew repair now also follows the hold repair. The figures from T21's reports:

::

    5_4_eco   56 hold buffers, 5 slew buffers, 10 cells resized; 133 nets rerouted:
              491 -> 9 -> 1 -> 0 violations
    6_final   setup +32.0 ps SS, hold +9.5 ps SS and +2.9 ps FF, no slew miss, extracted
              queue clock pins 436.2 ps, core sinks 424.5 to 503.5 ps (79.0 ps)
              hold buffers 6.81% of cell area

The worst clock pin slew at SS in T21 is 54.7 ps (``ingress_flow[2]_reg``), and the queue's pins are no
longer among those over 50 ps.

4. Not run or left open
=======================

T19's and T20's databases were not signed off. T20's whole sign-off run was stopped in its DRC deck once
T21 had routed; its other checks had ended as the flow's report said (slack and electrical open on the
misses above; port buffers, gate simulation with the corrected bench, bench, coverage and mutants
passed). A first whole run on T21 was stopped as well: it ran beside the lane's sign-off run, which
empties the lane's folder first, so it counted each lane at 0 mW in power and drop (its IR check passed at
0.92% without the lanes' current). The run that stands started once the lane's run had ended.

The sign-off command's drop figure still reads each lane at one node, which the own check
(``make ir-spread``) stands in for. The own check was seen to fail on T18's grid, with the spine's east
rows without a strap:

::

    FAIL VDD   2.296 % (limit 2.0), 16.07 mV at ITermNode_M1_130518_336150, 321.3 mA
    PASS VSS   1.999 % (limit 2.0), 13.99 mV at ITermNode_M1_130518_336420, 321.3 mA
    IR SPREAD FAIL

On T21, with the power of its sign-off run:

::

    PASS VDD   0.971 % (limit 2.0), 6.80 mV at ITermNode_M1_110538_26190, 321.6 mA
    PASS VSS   0.853 % (limit 2.0), 5.97 mV at ITermNode_M1_110889_26460, 321.6 mA
    IR SPREAD PASS

5. Sign-off
===========

T21's whole sign-off run (``build/signoff/pme_top``, recorded), after the lane's own run on the new
testbench (SIGNOFF PASS, 27 checks, mutants 30 of 30 and 19 of 20 in control):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed      setup +35.1 ps, hold +2.9 ps
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed        30 of 30, control 19 of 20
    PASS  drc          3 of 3 items passed        (the deck ran on 178 of the die's 888 windows)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.39 % (at most 2), 30.7 mV at u_lane0 (54.288, 270.425) [open: tool: ...]
    SIGNOFF OPEN pme_top (not signed off): 28 passed; open: ir

Flat timing of both levels on T21 and L09 (``make flat-timing``): setup +8.9 ps at SS and hold +2.9 ps at
FF, skew 84.2 ps and insertion 520.4 ps at SS, every lane's latency within 4.3 ps of the lane alone. The
port budgets are missed only on the lanes' scan ports, which in func mode carry the chip scan ports' 40%
delays plus the top's wire (up to 571.7 ps), and on 17 ``stat_data`` outputs of ``u_lane3`` at FF (down to
-2.2 ps).
