=====================================
Run record: whole sign-off runs
=====================================

1 Partition
===========

The partition was laid out again from its floorplan, because the layout scripts
that it shares with the top had changed, and signoff run signoff/ssu_channel.toml
--record ran on the result (run 16). It gave SIGNOFF PASS, with the following
closing lines.

::

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssu_channel: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

Its figures equal those of run 6 (setup slack 0.15185 ns at SS, hold slack
0.014139 ns at FF, 239,806 um of wire), so runs/signoff.csv did not change.

2 Top
=====

2.1 Runs that stopped
---------------------

The top's first whole run this session was made on s7 (runs/top_balance.rst) and
was stopped after 1 h 44 min, once the ECO was ready. Every check that had finished
passed except one:

::

   FAIL  electrical   12 of 13 items passed, 3961 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The test multiplexers are held dont_touch from the floorplan on, so buffer_ports had
left rst_n, which drives the reset bypass of ssu_reset, without a buffer. The ECO
stage now puts one beside the pin (runs/top_balance.rst, section 4).

A run on the first ECO result, without that buffer, was ended after 26 min by the
kernel's out-of-memory handler (12.5 GB in the run's main process), while three
top-level jobs shared the 47 GB of the machine. Its 14 finished checks had passed.
Later top runs had the machine to themselves.

2.2 Run 20
----------

signoff run signoff/ssu_top.toml -j 10 --record ran on s7 with the final ECO, with
the partition's report of run 16. Its lines other than those of passed checks are
the following.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   OPEN  power        0 of 1 items passed, 4464 s
   OPEN  ir           0 of 1 items passed, 4464 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ssu_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the run are given in the following table.

============================  ==========
Figure                        Value
============================  ==========
Setup slack, func, SS         +132.5 ps
Hold slack, func, FF          +11.0 ps
Setup slack, shift, SS        +5225.0 ps
Hold slack, shift, FF         +11.0 ps
Worst hold slack, all scenes  +11.0 ps
Synthesized cells             39,673
Placed cells                  80,352
Utilization                   46.0%
Wire length                   654,065 um
Router violations             0
DRC violations                0
Lines covered                 99.2%
Branches covered              97.1%
Mutants caught                100.0%
Control mutants caught        85.0%
Clock skew                    59.1 ps
Port skew                     27.0 ps
Clock slew                    39.3 ps
Timed endpoints               47,224
============================  ==========

2.3 Open items
--------------

The checks power and ir did not run. The top's locked limits give fakeregfile_128x64
a macro power of 5 mW, and signoff refuses an entry for a macro that the layout does
not hold (``power.macro_mw: fakeregfile_128x64 must be a macro of the layout``). The
register files stand only inside the partitions, whose own limits carry the same
entry and whose run reads 0.27% of IR drop. Both items stand in signoff/pending, and
scripts/combined_ir, which adds the two levels' drops, fails for want of the top's.

3 make signoff from a clean checkout
====================================

Run 22 was make signoff SIGNOFF_JOBS=10 in a fresh clone of commit 5951c26, placed
beside the locked limits so that the lock check compares them, on a machine shared
only with the bench runs of runs/mutants_first.rst, section 4. It took 180 min 13 s
of wall time. The partition's flow, views and sign-off took 14 minutes, the top's
flow 10 minutes, the top's sign-off 2 h 29 min, and the hand-off copy and the
project's checks the last 7 minutes.

Both levels came out byte-identical to those of runs 16 and 20, which were built in
the working tree: the synthesized netlists and final DEFs of ssu_channel and ssu_top
have equal checksums. Both record checks therefore compared and passed. The verdicts
and the project's checks are the following lines of the run's output.

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ssu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   OPEN  power        0 of 1 items passed, 2093 s
   OPEN  ir           0 of 1 items passed, 2093 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN ssu_top (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing func_SS: setup WNS 135.0 ps, hold WNS 25.0 ps, budgets met at all 8 partitions
   PASS flat_timing func_FF: setup WNS 347.7 ps, hold WNS 11.1 ps, budgets met at all 8 partitions
   PASS flat_timing shift_SS: setup WNS 5212.4 ps, hold WNS 25.0 ps, budgets met at all 8 partitions
   PASS flat_timing shift_FF: setup WNS 5602.3 ps, hold WNS 11.1 ps, budgets met at all 8 partitions
   PASS scan_shift: ssu_channel, 2 of 2 chains intact, 6103 scan flops of the level on chains, 3116 shift cycles, seed 1
   PASS scan_shift: ssu_top, 20 of 20 chains intact, 10013 scan flops of the level on chains, 3378 shift cycles, seed 1
   PASS xcheck: no unknown control output after reset in any run
   PASS slvt_share: 0 of 2 levels over 35% SLVT or not read (fill, decap and tap cells not counted)
   PASS channel_widths: widest 9.792 um, narrowest 9.792 um, limit 10 um, partition 79.92 x 120.15 um
   FAIL combined_ir: build/signoff/ssu_top/report.json has no drop for VDD VSS

make signoff therefore ends with an error, on the combined IR check alone, which is
listed in signoff/pending for the reason given in section 2.3. Every other check of
the command and of the project passed from the clean checkout. The clone's bench was
that of commit 5951c26, without the checks of commit c2976e3, which ran separately as
run 21.

4 make signoff with the extended testbench
==========================================

Run 23 was make signoff SIGNOFF_JOBS=10 at commit 48aa192, in a new checkout whose
build folder started empty, so that both levels were laid out again and the
sign-off command ran the testbench of commit c2976e3 on the RTL and on both
netlists. It took 155 min 12 s of wall time, on a machine that ran nothing else.

Both levels gave the verdicts of run 22. The gate-level runs of the bench, which
now hold the share, counter carry, full window and bank isolation checks, passed
at both levels.

::

   PASS  gatesim      24 of 24 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 676 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ssu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  gatesim      24 of 24 items passed, 378 s
   OPEN  power        0 of 1 items passed, 7091 s
   OPEN  ir           0 of 1 items passed, 7091 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN ssu_top (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults

The project's checks gave the same lines as in run 22, and combined_ir failed for
the same reason. The power and ir items now read ``power.macro_mw:
fakeregfile_128x64 must be a macro of the layout, with a power above zero``. The
figures that the two levels gave are listed in the following table.

============================  ===============  ===============
Figure                        Top              Partition
============================  ===============  ===============
Setup slack, func, SS         +132.5 ps        +151.9 ps
Hold slack, func, FF          +11.0 ps         +14.1 ps
Synthesized cells             39,673           26,598
Lines covered                 99.5%            100%
Branches covered              97.7%            98.7%
Mutants caught                100%             93.3%
Control mutants caught        100%             100%
Partition IR drop             --               0.27%
============================  ===============  ===============

The run's results have the following MD5 checksums, for comparison with later
rebuilds.

=======================================  ================================
File                                     MD5
=======================================  ================================
build/ssu_channel/synth/ssu_channel.v    d8f2807626d4f4e5c234dcf65c35009e
build/ssu_channel/final/ssu_channel.def  814b55b9b2acd3a83f4c5d13dfe610db
build/ssu_top/synth/ssu_top.v            ea33a10c476862d0777fd1a3e983aed7
build/ssu_top/final/ssu_top.def          db62bbbf9f934ef760b994e16ce364cc
=======================================  ================================

5 Corrected limits and the extended bench
=========================================

The layout flow was taken back to that of run 23 after the trials of
runs/hold_buffers.rst and runs/power_ir.rst, and both levels were built again from
synthesis (run 29). The synthesis netlists and final DEFs came out with the MD5
checksums of section 4. The partition's whole sign-off run then passed, and the top
ran the checks whose inputs had changed since run 23: the bench, coverage, mutants,
gate-level runs, power, IR drop, goals and levels (signoff run signoff/ssu_top.toml
--only lock,design,bench,coverage,mutants,gatesim,power,ir,goals,levels). Its other
checks were not run again, since the layout is the one that passed them in run 23.

::

   SIGNOFF PASS ssu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 136 s
   PASS  gatesim      24 of 24 items passed, 311 s
   PASS  power        4 of 4 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 767 s
   OPEN  ir           0 of 2 items passed, 1407 s
           fail drop/VDD: 4.226 % (at most 2), 29.6 mV at load_slew37819 (580.608, 2.43)
           fail drop/VSS: 5.2224 % (at most 2), 36.6 mV at load_slew35772 (41.796, 2.7)
   SIGNOFF FAIL ssu_top (not signed off): 8 passed; failed: goals; open: ir; not run: ...

The goals check failed only because the partial run measured no die area. The figures
are given in the following table.

============================  ===============  ===============
Figure                        Top              Partition
============================  ===============  ===============
Power on the workload         300.1 mW         34.69 mW
Static IR drop, worst rail    5.22% (over)     0.27%
Lines covered                 99.5%            100%
Branches covered              97.7%            98.7%
Mutants caught                100%             96.7%
Control mutants caught        100%             100%
Bench run time, 12 runs       64 s             --
============================  ===============  ===============

The top's power counts each partition with its own run's 34.69 mW, which rose from
34.53 mW with the longer bench. The project's checks gave the following lines.
combined_ir fails on the top's drop, and flat timing at SS fails on the new clock
figures alone.

::

   FAIL flat_timing func_SS: u_chan7 registers clocked -31.0 ps from the top's mean, over the 30 ps limit
   PASS flat_timing func_FF: setup WNS 347.7 ps, hold WNS 11.1 ps, budgets met at all 8 partitions
   PASS flat_timing shift_SS: setup WNS 5212.4 ps, hold WNS 25.0 ps, budgets met at all 8 partitions
   PASS flat_timing shift_FF: setup WNS 5602.3 ps, hold WNS 11.1 ps, budgets met at all 8 partitions
   PASS scan_shift: ssu_top, 20 of 20 chains intact, 10013 scan flops of the level on chains
   PASS xcheck: no unknown control output after reset in any run
   PASS channel_widths: widest 9.792 um, narrowest 9.792 um, limit 10 um
   FAIL combined_ir: worst rail 5.497% of the supply, limit 3%

make signoff was not run from a clean checkout after the limits and the bench
changed.
