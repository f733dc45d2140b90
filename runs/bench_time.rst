=====================================
Run record: bench run time (run 39)
=====================================

1 Cause
=======

The bench's twelve runs must take at most 40 s together on an idle machine
(Tickhill-SSU Specification, section 10.2), because gate-level simulation and the
mutant check repeat them. At commit c89eecf they took 68.4 s, measured with
`make bench` at the start of a session, with nothing else running on the machine
(load average 0.6). Three runs held 42.6 s of it, about 36.7 s of that in the phases
that take each 32-bit event counter of Tickhill-SSU Ports and Registers past 65,535
(the same three runs take 5.9 s without them):

* +test=workload: uniform traffic until WRITES of every egress carries. Four ports
  feed eight egresses, so this needs at least 131,200 cycles.
* +test=stall: 65,600 discarded elements on every port, for OVERFLOW.
* +test=badaddr: 65,600 dropped elements on every port, for ACCEPTED and DROPPED.

Each port takes one element a cycle, which is accepted, dropped or discarded, so the
carries need at least 262,400 cycles a port whatever the runs they stand in. The
profile of a carry run (perf, +test=badaddr) put 69% of the time in the evaluation
of the partitions and ingress modules, 22% in the top-level evaluation (the bench's
own processes, the design logic that the simulator inlines there, and its
scheduler), and under 2% in the bench's reference model and queues. Even with all
of the top-level share removed from every run, the twelve runs would take about
53 s (78% of 68.4 s), so a faster bench could not bring them under 40 s while they
hold the carries.

2 Change
========

Commit 9431855 runs the carry phases only with the plusarg +carries. Sign-off's
configuration of ssu_top lists three more runs of the same bench with it, as an
extra bench (signoff/ssu_top.toml, "Counter carries"): +test=workload,
+test=stall and +test=badaddr, each with +seed=1 +carries. Sign-off's mutant and
coverage checks run them, and the continuous-integration checks run those checks
at the top. At a release the mutant and coverage bars count the twelve runs alone.
Without +carries, each of the three runs prints that its carry phase was left out.
The bench cases overflow_carry_stuck and writes_carry_stuck pass +carries, and both
still fail on their changed RTL (`make bench-cases`).

The power check of the top now names the run test=workload,seed=1, since the carry
runs carry the name workload too. That run is now 27 us long in place of 163 us,
so the activity that gives the power figures changed (section 3).

3 Figures
=========

The run times below were read from each run's log ("walltime"). Both columns come
from `make bench` (eight runs at a time) with nothing else running on the machine:
at commit c89eecf at the start of the session, and at commit 1057161 after the
release runs (load average 0.8). A first measurement of commit 9431855, by
`signoff run signoff/ssu_top.toml --only lock,design,bench -j 4` beside a layout at
four threads, gave 27.1 s.

===================  ==================  ==================
Run                  c89eecf             1057161
===================  ==================  ==================
workload             25.9 s, 163 us      4.0 s, 27 us
collisions           2.4 s, 13 us        1.7 s, 13 us
scheduling           5.3 s, 39 us        4.7 s, 39 us
streams              2.7 s, 20 us        2.0 s, 20 us
backpressure         3.1 s, 29 us        3.2 s, 29 us
credits              2.2 s, 15 us        2.1 s, 15 us
stall                8.5 s, 83 us        0.8 s, 7 us
badaddr              8.2 s, 84 us        1.1 s, 7 us
registers            1.9 s, 17 us        1.7 s, 17 us
resets               2.6 s, 26 us        2.9 s, 26 us
regsweep             3.9 s, 31 us        2.9 s, 31 us
hash                 1.7 s, 15 us        1.6 s, 15 us
All twelve           68.4 s              28.4 s
===================  ==================  ==================

The carry runs, in the coverage check of `signoff run signoff/ssu_top.toml --only
lock,design,bench,mutants,coverage -j 6`, each ended BENCH PASS: workload 26.9 s,
stall 9.6 s and badaddr 9.3 s. In the same run:

* mutants: all 30 of the draw caught; 20 of 20 in control, one of them (107,
  count_event[6] stuck at 0 ahead of count_high) only by the carry run of badaddr.
  The twelve runs alone catch 100% and 95.0% (19 of 20), against bars of 26 of 30
  and 14 of 20. The run took 865 s.
* coverage: lines 99.2% and branches 97.1% by the twelve runs alone.

The partition's whole sign-off run with --record (run 40) gave SIGNOFF PASS with 28
checks; its twelve runs took 27.4 s in all, and its power moved from 34.54 mW to
34.38 mW with the shorter workload run. A record run of the top's bench and power
checks (`signoff run signoff/ssu_top.toml --record --only bench,power`, run 40)
then gave 296.41 mW in place of 298.47 mW: 21.37 mW of top logic and clock, and
eight partitions at 34.38 mW. Both runs renewed runs/signoff.csv. They ran on the
layouts of run 33, which every clean build since has repeated byte for byte.
