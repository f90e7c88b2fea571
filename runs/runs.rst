=================
Pachanga-PME Runs
=================

Each run that decided something is listed below with the stage it reached and its figures. Slack is at SS
with 5% OCV and 25 ps setup uncertainty. Runs before C01 are before the clock tree (ideal clocks and
placement parasitics), and hold there is not a sign-off figure. From L01 on, hold is at FF, L01 and L03
are at global routing parasitics, L05, L07 to L09, L11 to L21, T17 to T25, T27, T29 to T34, T36, T37 and T40 to T42 are extracted against the functional SDC (T27
after its third ECO round, with no GDS), T01 is after the tree with placement parasitics, and T07, T10, T16, T28, T35, T38 and T39 are at
global routing parasitics (T28 was stopped in its ECO rounds once L14 replaced its lane, T35 after its detailed routing, T38 in its
third ECO round, and T39 after its global routing). Overflow is
in gcell edges, and DRC is the detailed router's count (L01 was stopped at 4,710 violations, and T11, T12
and L10 stopped with pin access errors). L10's figures are at global routing, and T24's are before its
second ECO round's repair, which left 183 violations. T14 and T15 were judged by global routing probes and are described in
their record only.

=====  ========  ==========  ========  ========  ==========  ==========  =====  =========  ========================
Run    Level     Stage       WNS (ps)  TNS (ps)  Hold (ps)   Overflow    DRC    Area um2   Record
=====  ========  ==========  ========  ========  ==========  ==========  =====  =========  ========================
R01    pme_lane  placement   n/r       n/r       n/r         8,437       --     n/r        r01_lane_trial.rst
R02    pme_lane  placement   +6.8      0         +19.6       0           --     9,514      r01_lane_trial.rst
R03    pme_top   placement   +55.5     0         -9.1        n/r         --     n/r        r02_top_trial.rst
R04    pme_top   placement   -1,123.8  -489,978  -1,248.3    n/r         --     2,694      r02_top_trial.rst
R05    pme_top   placement   +25.5     0         -98.9       n/r         --     2,646      r02_top_trial.rst
C01    pme_lane  clock tree  -2.4      -2.4      +10.0       n/r         --     3,605      r04_lane_cts.rst
F01    pme_top   function    --        --        --          --          --     --         r03_function.rst
L01    pme_lane  routing     -0.9      -1.7      +9.6        0           4,710  n/r        r05_lane_route.rst
L03    pme_lane  global rte  -48.6     -1,274.6  +10.0       0           --     n/r        r05_lane_route.rst
L04    pme_lane  global rte  n/r       n/r       n/r         4,643       --     n/r        r05_lane_route.rst
L05    pme_lane  GDS         -8.3      -8.3      +1.6        0           1      3,684      r05_lane_route.rst
T01    pme_top   global rte  +9.5      0         +4.3        stopped     --     2,776      r06_top_tree.rst
L07    pme_lane  GDS         +17.5     0         +6.0        0           1      3,706      r08_lane_eco.rst
L08    pme_lane  GDS         +17.5     0         +6.0        0           11     3,707      r08_lane_eco.rst
T07    pme_top   global rte  -33.1     -117.6    +4.1        0           --     2,874      r09_top_tree_balance.rst
T10    pme_top   global rte  +16.4     0         +5.0        0           --     2,773      r09_top_tree_balance.rst
T11    pme_top   detail rte  n/r       n/r       n/r         0           stop   n/r        r09_top_tree_balance.rst
L09    pme_lane  GDS         +17.5     0         +2.9        0           0      3,707      r10_top_pins.rst
T12    pme_top   detail rte  n/r       n/r       n/r         0           stop   n/r        r10_top_pins.rst
T13    pme_top   global rte  n/r       n/r       n/r         stopped     --     n/r        r10_top_pins.rst
T16    pme_top   global rte  +40.7     0         +3.1        0           --     2,767      r10_top_pins.rst
T17    pme_top   GDS         +27.1     0         -6.0        0           0      2,765      r10_top_pins.rst
T18    pme_top   GDS         +22.9     0         +1.9        0           0      2,779      r10_top_pins.rst
T19    pme_top   GDS         -21.7     -31.8     -12.0       --          0      2,801      r11_top_closure.rst
T20    pme_top   GDS         -16.7     -16.7     +4.4        0           0      2,810      r11_top_closure.rst
T21    pme_top   GDS         +32.0     0         +2.9        0           0      2,807      r11_top_closure.rst
F02    both      function    --        --        --          --          --     --         r12_function.rst
F03    both      function    --        --        --          --          --     --         r12_function.rst
L10    pme_lane  ECO stop    +2.2      0         -37.0       0           stop   n/r        r13_closure.rst
L11    pme_lane  GDS         +9.1      0         +8.0        0           0      3,743      r13_closure.rst
T22    pme_top   GDS         +27.7     0         +3.1        0           0      2,812      r13_closure.rst
T23    pme_top   GDS         -1.6      -2.0      +2.2        0           13     2,843      r13_closure.rst
T24    pme_top   ECO stop    -33.5     n/r       -12.0       0           183    n/r        r13_closure.rst
L12    pme_lane  GDS         +9.1      0         +8.0        0           0      3,743      r14_rebuild.rst
T25    pme_top   GDS         +19.3     0         +3.8        0           0      2,839      r14_rebuild.rst
T27    pme_top   final db    +19.3     0         +3.8        0           0      n/r        r15_entry_slew.rst
L13    pme_lane  GDS         +14.6     0         +7.0        0           0      3,714      r15_entry_slew.rst
T28    pme_top   ECO stop    +38.1     0         +2.1        0           n/r    n/r        r15_entry_slew.rst
L14    pme_lane  GDS         +8.6      0         +8.4        0           0      3,715      r15_entry_slew.rst
T29    pme_top   GDS         +12.6     0         +5.0        0           0      2,843      r15_entry_slew.rst
T30    pme_top   GDS         +12.5     0         +2.0        0           0      2,852      r16_port_views.rst
T31    pme_top   GDS         +16.1     0         +2.1        0           0      2,854      r16_port_views.rst
L15    pme_lane  GDS         +8.0      0         +8.5        0           0      3,716      r17_release.rst
T32    pme_top   GDS         -0.2      -0.2      +5.0        0           0      2,869      r17_release.rst
T33    pme_top   GDS         +11.2     0         +5.0        0           0      2,869      r17_release.rst
L16    pme_lane  GDS         +8.0      0         +8.5        0           0      3,716      r18_release_1_1.rst
L17    pme_lane  GDS         +8.0      0         +8.5        0           0      3,716      r18_release_1_1.rst
T35    pme_top   global rte  +33.1     0         +4.9        0           --     n/r        r18_release_1_1.rst
T34    pme_top   GDS         +12.4     0         +5.0        0           0      2,861      r18_release_1_1.rst
L18    pme_lane  GDS         +8.0      0         +8.5        0           0      3,716      r19_release_1_1_build.rst
L19    pme_lane  GDS         +8.0      0         +8.5        0           0      3,716      r19_release_1_1_build.rst
T36    pme_top   GDS         +24.9     0         +5.0        0           0      2,850      r19_release_1_1_build.rst
T37    pme_top   GDS         +24.9     0         +5.0        0           0      2,850      r19_release_1_1_build.rst
T38    pme_top   global rte  +15.4     0         -4.8        0           --     2,767      r20_release_1_2.rst
T39    pme_top   global rte  +15.4     0         -4.8        0           --     2,767      r20_release_1_2.rst
L20    pme_lane  GDS         +8.0      0         +8.5        0           0      3,716      r20_release_1_2.rst
T40    pme_top   GDS         +32.2     0         +5.1        0           0      2,857      r20_release_1_2.rst
L21    pme_lane  GDS         +8.0      0         +8.5        0           0      3,716      r21_release_1_3.rst
T41    pme_top   GDS         +32.2     0         +5.1        0           0      2,857      r21_release_1_3.rst
T42    pme_top   GDS         +32.2     0         +5.1        0           0      2,857      r21_release_1_3.rst
=====  ========  ==========  ========  ========  ==========  ==========  =====  =========  ========================

Area is the standard-cell area without macros, and n/r marks a figure that was not recorded.
