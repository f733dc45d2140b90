=========================================
Run record: partition clock tree to GDS
=========================================

1 Runs
======

The partition ran through make final-channel and views-channel, then the whole
sign-off run (signoff run signoff/ssu_channel.toml, five runs in all). The fifth run
left only the record check open, because runs/signoff.csv had no row yet. A run with
--record wrote that row, and the next whole run on the same layout gave SIGNOFF PASS.
Its verdict lines are the following.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    2 of 2 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 135 s
   PASS  corners      11 of 11 items passed, 137 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  macros       7 of 7 items passed, 167 s
   PASS  rtl          6 of 6 items passed, 407 s
   PASS  bench        15 of 15 items passed, 427 s
   PASS  exceptions   3 of 3 items passed, 700 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  clocks       10 of 10 items passed, 701 s
   PASS  sdc          20 of 20 items passed, 701 s
   PASS  coverage     3 of 3 items passed, 779 s
   PASS  routing      6 of 6 items passed, 798 s
   PASS  drc          3 of 3 items passed, 802 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  power        3 of 3 items passed, 827 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 1007 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_ingest_per_kcycle=3933 synth_cells=26598 die_area_um2=9602.4 core_area_um2=9429.8 cell_area_um2
   SIGNOFF PASS ssu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults


2 Register file pin access
==========================

The first detailed route found no access to the 420 M4 pins of the two data register
files (DRT-0073). Their origins lay off the 0.048 um M4 track grid. The floorplan now
places the register files on a 2.16 um origin grid, which fits both the rows and the
M4 tracks, and the router then reached every pin.

3 IR drop
=========

The first whole run read 1.04% static drop against the partition's share of 1%,
at a data register file fed by one M5 strap. The register files now get their own
M5 straps at a 1.08 um pitch and no halo in the grid, and the drop fell to 0.27%.

4 Timing by stage
=================

The following table gives the worst slack in ps after each stage. The flow's own
reports read more pessimistically than the sign-off run.

===============================  ==========  =========  ==========  =========
Stage                            SS setup    SS hold    FF setup    FF hold
===============================  ==========  =========  ==========  =========
Placement, ideal clock           +78.0       not read   not read    not read
Clock tree, before repair        +20.3       -70.9      +273.6      -65.7
Clock tree, after repair         +2.6        +28.0      +237.0      +8.3
Global route                     -15.8       +17.6      +234.5      +3.1
Global route, after repair       +27.0       +18.7      +264.2      +10.0
Final, extracted                 +38.8       +30.0      +269.2      +10.1
Sign-off run                     +151.9      +39.7      +362.1      +14.1
===============================  ==========  =========  ==========  =========

The global route TNS was -612 ps before its repair, and 0 everywhere else. Shift mode
read +5.3 ns of setup slack and +14.1 ps of hold at sign-off.

5 Other figures
===============

The following table gives the other figures of the last run.

=========================  ==============================================================
Item                       Result
=========================  ==============================================================
Clock tree                 456 buffers, 271 to 287 ps latency at SS, 15.6 ps skew
Clock slew at TT           26.9 ps (limit 60)
Port skew at SS            48.6 ps (limit 58.8), set by the egress valid register
Hold buffers               4,245 at the clock tree, about 620 at global route
Routing                    overflow 0, 0 router and 0 antenna violations, M2 to M6
DRC and LVS                0 judged markers, 22,013 in rules that stock blocks break; clean
Cells                      35,425 cells, 5,211 um2, 64.6% utilization, SLVT 0%
Power and IR drop          34.5 mW at TT on the workload, 0.27% drop
=========================  ==============================================================

6 Unchecked
===========

Under a loaded machine one rebuild of the layout gave a different placement (placed
WNS 55 to 78 ps between builds), so the figures above belong to the layout of the
last run. The flow's route-clean and rows-filled checks were each seen to fail in a
scratch copy only.
