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
the partition's report of run 16. It had not finished when this record was written.
The lines of the checks that had finished are the following.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  rtl          6 of 6 items passed, 172 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  gatesim      24 of 24 items passed, 421 s
   PASS  placement    4 of 4 items passed, 422 s
   PASS  lvs          7 of 7 items passed, 952 s
   PASS  crossings    5 of 5 items passed, 1047 s
   PASS  mutants      2 of 2 items passed, 1238 s
   PASS  grid         7 of 7 items passed, 1382 s
   PASS  macros       7 of 7 items passed, 1514 s
   PASS  drc          3 of 3 items passed, 2508 s
   PASS  parasitics   3 of 3 items passed, 4176 s
   PASS  electrical   13 of 13 items passed, 4177 s
   PASS  slack        36 of 36 items passed, 4179 s
   PASS  corners      11 of 11 items passed, 4179 s
   OPEN  power        0 of 1 items passed, 4464 s
   OPEN  ir           0 of 1 items passed, 4464 s
   PASS  exceptions   3 of 3 items passed, 8743 s
   PASS  clocks       16 of 16 items passed, 8743 s
   PASS  constrained  19 of 19 items passed, 8743 s
   PASS  sdc          21 of 21 items passed, 8745 s
   PASS  routing      6 of 6 items passed, 9065 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ssu_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

routing, levels, goals, faults and record were
still running, so the run has no verdict and no figures here yet.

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

make signoff was started in a fresh clone of commit 4df6fe2, with four threads a
stage, beside the runs above. It synthesized the partition, laid it out through its
views and gave SIGNOFF PASS for the partition (27 passed; the lock check had no
locked files beside that clone to compare). It then synthesized the top and laid it
out through the clock tree, and was stopped in the top's route stage to free the
machine for run 20. An earlier clone, of commit 22988d6, had reached the top's final
stage the same way. No clean-checkout run has reached the top's sign-off or
the project's checks yet.
