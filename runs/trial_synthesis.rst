=====================================
Run record: trial synthesis and depth
=====================================

1 Purpose
=========

The first synthesis of both levels counted cells, so that WINDOW_DEPTH could be set
and the partition sized. Both levels were synthesized at the slow corner against
1,176 ps with RVT and LVT cells, the register files as macros and the partition as a
black box at the top (make synth-channel and make synth-top, commit 3461c86 and its
successors).

2 Depth sweep
=============

The partition was synthesized at several depths. The following table gives the
counts that synthesis reported.

============  ======  =======  ===========================
Depth         Cells   Flops    Cell area (um2, no macros)
============  ======  =======  ===========================
8             10,764  3,432    2,571
12            13,455  4,004    2,979
16            16,726  4,639    not recorded
20            20,674  5,339    not recorded
22            23,726  5,713    not recorded
23            24,683  5,906    not recorded
24            26,627  6,103    3,944
============  ======  =======  ===========================

Depth 24 comes nearest the planned 26,000 cells per partition, so WINDOW_DEPTH was
set to 24 (commit 4efea28). Synthesis estimated the clock met
with 7 ps to spare.

3 Top level
===========

The top counted 35,685 cells, 9,437 of them flops, against the plan's 16,000 and the
specification's ceiling of 32,000. The sign-off size check allows 1.5 times the
ceiling (48,000). The excess is the per-entry bank credit lookup of the 48 input
buffer entries and the 128 bank credit counters, which the plan's estimate left out.
Nothing was cut or padded. The later timing changes of the crossbar raised the count
to 38,151 (run record top_placement.rst).

4 Unchecked
===========

Scan flops are swapped in by the layout flow, so these counts are of plain flops.
The SLVT share was 0% at both levels, because synthesis was given no SLVT cells.
