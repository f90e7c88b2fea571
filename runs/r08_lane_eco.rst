==============================================
L06 to L08: Lane Tree Buffer, Margins and ECO
==============================================

Run L05 left three misses at sign-off: setup -8.3 ps at one endpoint, 328 ps of slew at the register
files' clock buffer, and one M3 short. The ECO stage that should have mended the last two had crashed in
its incremental detailed route on a net that it had not touched. The runs below took the lane from its
clock tree stage again.

The ECO crash had the same cause as the 7,667 minimum-area errors of the first layout run in S01: the
stage extracted parasitics in the session that later routed and wrote the database, and extraction drops
the detailed router's patches. Extraction now runs in a session of its own (``flow/common/extract.tcl``)
that writes only ``5_2_route.spef``. With that change the ECO's detailed route completed in both runs
below.

L06 gave the register files' clock buffer a BUFx8 and repaired setup at global routing with a margin of
10 ps, since the worst path had read 8 ps worse once extracted. It was stopped in detailed routing when
the HB delay cells were allowed for hold repair (``flow/common/hold.tcl``), so that both levels use the
same repair. L07 is that run:

::

    5_cts     hold buffers 737, skew 74.0 ps, insertion 253.9 to 327.9 ps
    5_1_grt   setup +10.2 ps SS, hold +10.0 ps FF, overflow 0
    5_2_route 8,603 -> 145 violations in 10 iterations
    5_3_eco   before repair: setup +17.5 ps SS, hold +2.9 ps FF; 40 nets rerouted, 1 violation left

Its whole sign-off run passed every check but two: six signal pins over the slew limit on extracted
parasitics (worst 380.4 ps at ``_25295_/Y``), which global routing parasitics had passed, and one M4
spacing violation beside table copy 1. L08 repeated the ECO stage on L07's routed database with
``repair_design`` ahead of the timing repair and with the nets of every violation that detailed routing
left routed again, not only those in shorts:

::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 5 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0091] 56 nets in route violations rerouted
    [INFO FLW-0090] 72 nets rerouted after repair

==========================  ===============  ===============  ===============
Figure                      L05              L07              L08
==========================  ===============  ===============  ===============
Setup, extracted, SS        -8.3 ps          +17.5 ps         +17.5 ps
Hold, extracted, FF         +1.6 ps          +6.0 ps          +6.0 ps
Slew over limit (sign-off)  3 pins           6 pins           0
Detailed route violations   1                1 after ECO      11 after ECO
Hold buffer area            6.93%            7.52%            7.52%
SLVT share                  13.02%           13.48%           13.49%
Utilization                 54.68%           54.80%           54.80%
==========================  ===============  ===============  ===============

The HB cells cut the hold buffer count (3,503 to 2,730) but not their area, because the repair prefers the
larger HB3 and HB4 cells. The ECO's detailed route of L08 ended its ten iterations at 11 violations (6
end-of-line keep-out, 2 end-of-line spacing, 2 metal spacing, 1 cut spacing), while L07's had ended at 1:
the main detailed route stops at ten iterations with 145 violations left, and the ECO inherits them. The
next lane run gives the main detailed route more iterations. Figures are from
``build/pme_lane/reports/6_final_pme_lane_func.txt``, ``5_3_eco.txt`` and ``make check-targets``.
