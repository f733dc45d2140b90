=========================================
Run record: top power and static IR drop
=========================================

1 Corrected limits
==================

The locked limits of ssu_top gave fakeregfile_128x64 a macro power of 5 mW, and the
top's power and ir checks refused the entry, since the register files stand only
inside the partitions. The corrected limits leave the entry out: each partition copy
counts at the top with its own run's power, which includes its three register files.
They also add the outline fixed at RTL freeze as a goal on die_area_um2 at both levels
(ssu_top at most 190,096.2 um2, ssu_channel at most 9,602.4 um2). The corrected files
were taken unchanged at commit 63eb5ea, and the pending rows of the top's power, ir
and the combined drop were removed once those checks passed.

2 First run
===========

The top's power and ir checks were run alone on the run 23 layouts (run 24, signoff run
signoff/ssu_top.toml --only power,ir). Power passed at 298.0 mW, of which 276.2 mW
are the eight partitions at 34.53 mW each. The drop failed its 2% limit on both rails,
as given in the following table.

======  =======  ========  ===============================================
Rail    Drop     mV        Worst instance
======  =======  ========  ===============================================
VDD     4.08%    28.5      load_slew37819 at (580.6, 2.43), south band
VSS     5.03%    35.2      load_slew35772 at (41.8, 2.7), south band
======  =======  ========  ===============================================

3 Causes
========

The drop maps and the worst instances gave three causes.

* The 4.05 um south band below the partitions had no M5 under them, since M5 was
  closed over the whole band to keep the egress pin columns free. The band's cells
  hung on up to 40 um of M1 and M2 rail before the first M5 strap, in the channels.
* M8 and M9 straps were 1.6 um wide at 25 um for each net, at 0.401 ohm a square.
  Each partition draws about 49 mA over a small area, and its supply nodes sat at 2.4
  to 2.9% below the bumps.
* The lowest bump rows stood at y = 33.2 um (VDD) and y = 55 um (VSS), 30 to 55 um
  from the band.

4 Fixes
=======

The grid was changed in flow/ssu_top/settings.tcl and flow/ssu_top/floorplan.tcl
(commit 34a96f8).

* M8 and M9 straps are 2.0 um wide, the widest the rules allow, one for each net every
  10 um, VDD 5 um after VSS.
* Every bump sits on a crossing of its own net's M8 and M9 straps, VDD at
  (9 + 50i, 9 + 50j) um and VSS at (34 + 50i, 34 + 50j) um, 75 and 60 bumps. A bump
  is one source point. doc/integration.rst states the bump grid as an assumption for
  the base-die owner to confirm.
* M5 straps step at 5.472 um, 12 2/3 egress pin pitches, so that every third strap of
  each net under a partition stands in a gap between the M5 pin columns. Only the
  columns are closed while the grid is built. The band's rails then meet a strap of
  each net every 16.4 um.

5 Result
========

The power and ir checks were run again on a top laid out with the new grid and the
flow of commit 0ef1a16 (run 25). The drop passed on both rails, with the
partitions' supply nodes now the worst points, as given in the following table.

======  ==============  ==============  =====================================
Rail    Run 23 layout   Trial grid      Worst point in the trial
======  ==============  ==============  =====================================
VDD     4.08%           1.36% (9.6 mV)  u_chan1 supply node (125.4, 64.5)
VSS     5.03%           1.48% (10.3 mV) u_chan4 supply node (394.5, 63.9)
======  ==============  ==============  =====================================

With the partition's own 0.27%, the combined drop would be 1.63% and 1.75%, under the
3% per rail. The trial's router reported no violations and its grid check passed.
The full DRC of that layout did not finish in the time of the run (80 of 389 windows
showed no fault of the grid), and its routing, LVS and slack checks were not run.

The grid went into the flow together with the hold buffer work, whose top failed flat
timing (runs/hold_buffers.rst, section 5), and was taken back with it (commit
4f3bb54). The grid change alone was then laid out on the run 23 flow (run 28). Its
flow reported setup +3.2 ps at SS and hold +5.2 ps at FF, and flat timing at SS
left eg_ready and eg_pre of six partitions up to 29.8 ps over their 600 ps budget,
so it did not land either. The landed layouts are those of run 23, so the top's drop
stays at 5.03% and ssu_top:ir and combined_ir stay in signoff/pending.

6 Landed
========

The grid of section 4 landed in commit e8fffbc with the flow of runs/closure.rst, and
the top's drop was measured again on the layouts of run 33 (run 34), as given in
runs/closure.rst, section 7.
