==============================================================
L21, T41 and T42: Release 1.3, Hand-off SDCs That Stand Alone
==============================================================

The budget SDCs of both levels take every port budget's reference from ``at_mean_arrival``, after a
``source`` of the sign-off installation's helper. Release 1.2's hand-off copied them unchanged, so that
read without that installation they stopped at the ``source`` and set no budget. This record covers the
hand-off step that writes standalone copies, and the clean build of commit c502566 on the current host
that release 1.3 names (L21, T42). The build's inputs are those of release 1.2: c502566 changes only
documents against 374ce01. Every figure below names its run.

1. Change
=========

Commit e9f7e54 adds a hand-off step for each level and mode. ``scripts/handoff_sdc.tcl`` reads the level's
final database and SPEF in OpenROAD with the Liberty views that sign-off reads at SS, TT and FF (at the top
the lane's late SS and TT views and its early FF view), sources the mode's SDC as sign-off does, and writes
the register that ``at_mean_arrival`` returned for each budget variable. With the three corners loaded
together, the helper picks the register nearest the mean at every corner. A second session at each corner
alone writes that register's offset from the corner's mean and the corner's own choice.
``scripts/handoff_sdc.py`` then writes the copy: the shared files inline, the ``source`` of the helper
dropped, and each ``[at_mean_arrival CLOCK]`` replaced by ``-clock CLOCK -reference_pin`` with the
register. It stops on any other ``source``, helper call or ``info script``, and on a budget variable
without a resolved register. The SDCs that the flow and sign-off read are unchanged, so sign-off was not
run again for the change.

The shift mode holds ``scan_en`` and ``test_mode`` at 1, and OpenSTA passes no rising clock edge through
an ``ICGx1`` with ``SE`` held at 1. The first trial of the step on L21 therefore took, in shift mode, the
mean over the ungated registers alone and picked ``hit_offsets[82]_reg``, 6.64 ps from that mean at SS,
where sign-off picked ``u_beat_fifo.fill[2]_reg``. The case analysis of flat timing, which sets such a
constant on the port's other loads and leaves the gate enables free, moved to
``scripts/clock_gate_case.tcl`` and is read by both. With it the shift copies take the func mode's
registers, and every corner's own choice equals sign-off's.

2. What Ran
===========

The build ran on a new host, an AMD EPYC processor with 15 cores and 47 GiB, under kernel 7.3.0, with
OpenROAD 26Q2, Yosys 0.69 and ``signoff`` 1.6d (``build/host.txt`` of the clone). The clone had its own
build folder outside the work folder, an empty HOME and only PATH, ``PYTHON_EXE``, ``FLOW_HOME`` and
``PDK_ROOT`` in its environment. Times are UTC, on 26 December.

==================================================  ===========  ===========  ==============================
Step                                                Start        End          Result
==================================================  ===========  ===========  ==============================
Clean clone of c502566: ``host-record``, lane L21   19:00        19:45        0 route violations
to GDS and views (``lane-handoff``)
Same: ``make signoff-lane`` (``SIGNOFF_JOBS=4``)    19:45        20:22        SIGNOFF PASS, 27 checks
Same: top T41 to GDS (``top-final``)                19:45        20:42        0 route violations
Same: flat timing, check-targets, scan-shift on     20:42        20:51        PASS, PASS, PASS
T41
Same: ``make signoff-top`` on T41                   20:42        20:53        stopped, see below
Same: lane views again (``lane-views``)             20:53        20:56        views from L21's final
                                                                              database
Same: top T42 to GDS (``top-final``)                20:56        21:56        T41's databases, byte for
                                                                              byte
Same: flat timing, check-targets, scan-shift on     21:56        22:05        PASS, PASS, PASS
T42
Same: ``make signoff-top`` (``SIGNOFF_JOBS=8``)     21:56        22:26        OPEN, ``ir`` only
Same: ``make ir-spread``                            22:26        22:34        PASS
Same, pulled to e9f7e54: ``make handoff``           22:06        22:43        every check PASS
``HANDOFF_LANE_RUN=L21 HANDOFF_TOP_RUN=T42``
``.ci/run``, clean clone of e9f7e54, empty HOME     21:01        21:16        11 passed, 0 failed
``.ci/run``, clean clone of 0581991, empty HOME     22:49        23:03        11 passed, 0 failed
``signoff run --release``, lane L21, work folder    22:49        23:31        SIGNOFF PASS, 29 checks
==================================================  ===========  ===========  ==============================

At 20:48 a trial of the hand-off step was started from the work folder with its build folder pointed at
the clone's. Its command line lacked ``LANE_VIEW_STAGE=6_final``, so make took the lane's view stage as
changed, wrote the views again from the placed lane, and ran the top's floorplan, power grid and placement again on those views before its tree stage
stopped (RSZ-0060). T41's final stages were not touched, and its flat timing, check-targets and scan-shift
had read only final netlists, parasitics and databases. T41's sign-off run, which reads the lane's views,
was stopped. The lane's views were written again from its final database, and the top was built again from
its floorplan as T42. Every database of T42 from the tree stage to the final one, its netlist and its DEF
equal T41's byte for byte (``cmp``), its SPEFs do but for their ``*DATE`` line, and its GDS does but for
the date records. Flat timing, check-targets and scan-shift gave T41's figures on T42. The release names
T42. No copy of L20 or T40 was kept on this host, so the layouts were not compared with release 1.2's
byte for byte. L21's sign-off run wrote every one of its 45 figures as L20's run had, and T42's sign-off
and flow reports give T40's figures (section 4).

3. Hand-off SDCs
================

The copies of release 1.3 name these registers, resolved on L21 and T42 (``build/handoff_sdc``). Offsets
are the register's clock arrival, midway between early and late, less the corner's mean, in ps.

==========  =======  ==================================  ======  ======  ======
Level       Clock    Register (func and shift)           SS      TT      FF
==========  =======  ==================================  ======  ======  ======
pme_lane    clk      ``cand_data[11]_reg``               +0.51   -0.67   -0.33
pme_top     clk      ``u_ingress.second_beat[154]_reg``  +0.11   +0.20   -0.17
pme_top     reg_clk  ``req_wdata[15]_reg``               -5.64   -2.93   -1.26
==========  =======  ==================================  ======  ======  ======

The table sets each corner's mean and its own choice, from the sessions with that corner alone, against
the registers that sign-off's timing sessions recorded as nearest (``timing/MODE/CORNER/sta.tsv`` of the
sign-off runs L21 and T42).

==========  =======  ======  =========  =============================================  ============
Level       Clock    Corner  Mean (ps)  Own choice (offset, ps)                        Sign-off's
==========  =======  ======  =========  =============================================  ============
pme_lane    clk      SS      281.96     ``u_beat_fifo.fill[2]_reg`` (-0.02)             the same
pme_lane    clk      TT      207.31     ``cand_word[6]_reg`` (+0.21)                    the same
pme_lane    clk      FF      165.62     ``in_flow[10]_reg`` (-0.04)                     the same
pme_top     clk      SS      473.11     ``u_reg_block.ops_sent[26]_reg`` (+0.02)        the same
pme_top     clk      TT      351.62     ``u_port0.gen_slot[0].entry_data[22]_reg``      the same
                                        (0.00)
pme_top     clk      FF      282.69     ``u_passing_bus.pbuf_north[380]_reg`` (0.00)    the same
pme_top     reg_clk  all     --         ``req_wdata[15]_reg``                          the same
==========  =======  ======  =========  =============================================  ============

The shift mode gives the same registers, and sign-off recorded the same for it. The copies' registers
therefore lie within 0.88 ps of each corner's own choice (the lane at TT) and within 0.53 ps at SS and
FF. The ``reg_clk`` register is every corner's own choice: of the 85 ``reg_clk`` registers none is nearer
the mean.

Each copy was read once with its level's final database, SPEF and SS views in an OpenROAD session in a
private mount namespace with a memory file system over the sign-off installation, so that the helper was
absent. The worst port paths against those of the same session with the project's SDC and the helper:

==================================  ===================  ===================
Worst slack, func, SS (ps)          Project SDC, helper  Copy, no helper
==================================  ===================  ===================
Lane inputs, setup and hold         +127.99, +9.96       +128.19, +9.57
Lane outputs, setup and hold        +127.80, +38.92      +127.60, +39.31
Top ``clk`` inputs, setup and hold  +209.83, +3.75       +209.26, +2.85
Top ``clk`` outputs, setup and      +34.41, +39.86       +34.98, +40.77
hold
Top ``reg_clk`` ports               unchanged            unchanged
==================================  ===================  ===================

The differences are the reference offsets above, taken early for hold and late for setup. The lane's and
the top's func copies, read the same way in OpenSTA from the Verilog netlists with ``read_sdc``, gave the
same slacks. ``check_setup`` was silent at the lane, and at the top named only ``rst_n`` and ``reg_rst_n``
as inputs without an input delay and their synchronizers' first stages as unconstrained endpoints: both
resets are bounded by ``set_max_delay -ignore_clock_latency`` in the common SDC. ``check_setup`` was not
run with the project's SDC in OpenSTA. The shift copies read without error in
OpenSTA, but with the kit's clock-gate Liberty the case analysis stops the clock at every gate, and
2,865 endpoints at the lane and 5,061 at the top are unconstrained. The integration notes, section 1,
say so. These reads were made on T41's final database for the top, which equals T42's, and on the first
trial's copies, whose registers and offsets equal the hand-off's.

The generator was seen to stop on two bad inputs: a copy of the top's common SDC with an added
``source /opt/other/extra.tcl`` (``line 'source /opt/other/extra.tcl' needs a file or helper outside the
copy``), and a result file without the ``reg_clk`` register (``no resolved reference for host on
reg_clk``).

4. Sign-off and Own Checks
==========================

The lane's sign-off run on L21 and the top's on T42 ran with ``--record``:

::

    SIGNOFF PASS pme_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pme_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    pme_top (report.json): power_mw 226.92, setup_slack_ns 0.034785, hold_slack_ns 0.005068, cell_area_um2 2856.73

``lock`` is not applicable in a clone outside the work folder. Neither run changed runs/signoff.csv: every
figure that they record equals L20's and T40's. In the work folder, with its build folder linked to the
clone's, ``signoff run --release`` on L21 gave SIGNOFF PASS with 29 checks, ``lock`` and ``record`` (47
of 47 items) among them. The top's release bars admit no open item, so it was not run there. The top's run read setup +34.8 ps at SS and hold +5.1 ps
at FF, and its ``ir`` check, tried again, read 4.3869% on VDD and 4.3101% on VSS at ``u_lane0`` with each
lane's whole current at one node, so the ``tool:`` row stays. Both levels' slack notes say that paths
through the macros are estimates, since their timing views are typical only.

==========================================  ==========================================  ========
Check                                       Figures                                     Result
==========================================  ==========================================  ========
``make flat-timing``                        setup +9.5 ps at SS, hold +5.1 ps at FF;    PASS
                                            skew 82.9 and 61.2 ps, insertion 552.7 and
                                            338.5 ps; every lane port budget met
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

``make handoff`` ran flat timing again, with the case analysis in its new file: its summary equals the
runs on T41 and T42 but for the elapsed times. It wrote the top's views, the standalone SDCs of both levels
(each copy equal to the trial's of section 3 but for its run and commit lines) and the manifest, which
names commit e9f7e54 "(clean)" and gives every check a pass.

5. Not Done
===========

- L21 and T42 were not compared with L20 and T40 byte for byte, since no copy of release 1.2's build was
  kept on this host. Their sign-off figures are the same.
- The shift copies cannot be timed in OpenSTA with the kit's clock-gate Liberty as it stands (section 3).
  The hand-off carries no Liberty copy that passes the clock through a held-open gate.
- ``pme_top:ir`` stays a ``tool:`` row; the own check ``make ir-spread`` stands in.
- The weaknesses of release 1.2 that this build does not touch remain: the ``clk`` input net is held by
  no rule, every lane branch takes one balance cell, the rounds' reference pin offset (0.2 to 5.6 ps) is
  not compensated, the lane's output hold budgets may leave the output net's wire out, and there is no
  early view at TT.
