======================================
Run record: runs of record and release
======================================

1 Runs
======

Commit 995cb57 was cloned into a fresh folder beside the shared limits, with build/
a link to an empty folder, and `make signoff SIGNOFF_FLAGS='--release --record'` was
started there. Make laid out both levels from the RTL (the partition in 2 min, the
top in 15 min, at four threads), and the sign-off command then refused the flags
together, since a release compares figures with the record, which must be written in
a run of its own. The layouts equal those of run 33, byte for byte (DEF MD5 23d90122
for the partition and 75255904 for the top). The following runs were made on that
clone, in this order.

======  ========================================================  =======================
Run     Command                                                   Verdict
======  ========================================================  =======================
34      signoff run signoff/ssu_channel.toml --record             SIGNOFF PASS, 28 checks
34      signoff run signoff/ssu_top.toml --record --only bench,   PARTIAL, 7 passed
        size,placement,routing,slack,constrained,exceptions
34      signoff run signoff/ssu_top.toml --only power,ir          PARTIAL, 2 passed
36      signoff run signoff/ssu_channel.toml --release            SIGNOFF PASS, 29 checks
36      make signoff SIGNOFF_FLAGS=--release -o signoff-channel   SIGNOFF FAIL, 29 passed,
        (the top's whole run)                                     record failed
36      make handoff checks                                       every check passed
38      signoff run signoff/ssu_top.toml --record --only power    PARTIAL, 1 passed
======  ========================================================  =======================

The record runs renewed runs/signoff.csv, which was committed unchanged in commit
86c7cd3. The release runs compared their figures with it. The second make reused the
layouts of the first and skipped the partition's run, which had passed just before
with the same flags.

The top's release run passed every check of the design and failed its record check
alone, with the following line.

::

   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The top's power check had been refused by the old limits until this session, so
runs/signoff.csv had no top power figure, and the top's record run of run 34 left the
power check out, since it had been run on its own for the drop. make stopped there,
and the hand-off views and the project's checks were then made on the same build with
`make handoff checks`. A record run of the power check alone (run 38) wrote the
figure, 298.47 mW. The top's release run was not repeated, for lack of time: it takes
2 h 15 min at eight jobs.

2 Figures
=========

The figures of the runs are given in the following table, with those of run 23.

=====================================  ==============  ==============
Figure                                 Run 23          Runs 34, 36
=====================================  ==============  ==============
Partition setup at SS                  +151.9 ps       +127.3 ps
Partition hold at FF                   +14.1 ps        +14.7 ps
Partition cell area                    5,211 um2       4,895 um2
Partition power                        34.53 mW        34.54 mW
Partition drop, worst rail             0.27%           0.48%
Top setup at SS, func                  +132.5 ps       +76.0 ps
Top hold at FF, func                   +11.0 ps        +9.7 ps
Top cell area                          10,154 um2      9,335 um2
Top wire length                        654,065 um      647,831 um
Top power                              298.0 mW        298.5 mW
Top drop, worst rail                   5.03%           1.48%
=====================================  ==============  ==============

The top's worst setup path now runs from eg6_ready into u_chan6. The partition's
timing view gives that pin 155 ps of setup time, since the partition pads its egress
inputs for the hold budget of -40 ps, and the die pin's 470 ps budget leaves 76 ps.

The project's checks of run 36 printed the following verdicts. The proof of window
mutant 20 was not among them, since its make target came after commit 995cb57, and
ran on its own (run 35).

::

   PASS pin_tables: 8 channels of 335 egress pins agree, tables written to build/handoff
   PASS gds_readback: 4 checks passed
   PASS flat_timing func_SS: setup WNS 132.0 ps, hold WNS 23.3 ps, budgets met at all 8 partitions
   PASS flat_timing func_FF: setup WNS 356.6 ps, hold WNS 10.2 ps, budgets met at all 8 partitions
   PASS flat_timing shift_SS: setup WNS 5114.7 ps, hold WNS 23.3 ps, budgets met at all 8 partitions
   PASS flat_timing shift_FF: setup WNS 5563.0 ps, hold WNS 10.2 ps, budgets met at all 8 partitions
   PASS scan_shift: ssu_channel, 2 of 2 chains intact, 6103 scan flops of the level on chains, 3116 shift cycles, seed 1
   PASS scan_shift: ssu_top, 20 of 20 chains intact, 10013 scan flops of the level on chains, 3378 shift cycles, seed 1
   PASS xcheck: no unknown control output after reset in any run
   PASS slvt_share: 0 of 2 levels over 35% SLVT or not read (fill, decap and tap cells not counted)
   PASS channel_widths: widest 9.792 um, narrowest 9.792 um, limit 10 um, partition 79.92 x 120.15 um
   PASS combined_ir: worst rail 1.959% of the supply, limit 3%
   PASS sdc_compare: 160 figures within 0.1 ps over ssu_top, ssu_channel, modes func, shift and corners SS, FF

3 Bad inputs
============

`make checks-cases` was run on a copy of the same layouts in the working checkout
(run 37). Every project check failed on each of its bad inputs, 24 cases in all,
among them the pin tables (a pin of channel 5 moved by one track, a ready pin left
unplaced), the GDS read-back (a partition moved by one database unit, a cell in the
notch, an emptied and an undefined cell), the stand-alone SDC comparison (an FF
arrival in place of the SS one), the budget table, the flat reports and the mutant
proof (entry 0's gate enabled by any load).

4 Release runs of commit 663dd99 (run 41)
=========================================

After the bench's carry phases moved to an extra bench (runs/bench_time.rst, run 39)
and the record runs of run 40 renewed runs/signoff.csv with the power of the new
workload run, commit 663dd99 was cloned into a fresh folder, with build/ a link to
an empty folder, and one command was run there:

::

   make signoff SIGNOFF_FLAGS=--release

Make synthesized and laid out both levels, ran the sign-off command on the partition
and then on the top, both with the release bars, made the hand-off views and ran the
project's checks. It ended with exit status 0 after 174 min 45 s, at eight jobs for
sign-off and four threads for layout. The layouts equal those of runs 33 and 36 byte
for byte (DEF MD5 23d90122 for the partition and 75255904 for the top). The sign-off
command printed these verdicts:

::

   SIGNOFF PASS ssu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give release = true. The top's record check compared 16 figures with
runs/signoff.csv and passed them all, power 296.41 mW among them. At the release
bars the mutant and coverage checks count the twelve bench runs alone: at the top
100% of the draw and 95.0% in control, lines 99.2% and branches 97.1%.

=====================================  ==============  ==============
Figure                                 Runs 34, 36     Run 41
=====================================  ==============  ==============
Partition setup at SS                  +127.3 ps       +127.3 ps
Partition hold at FF                   +14.7 ps        +14.7 ps
Partition power                        34.54 mW        34.38 mW
Partition drop, VDD and VSS            0.42%, 0.48%    0.42%, 0.48%
Top setup at SS, func                  +76.0 ps        +76.0 ps
Top hold at FF, func                   +9.7 ps         +9.7 ps
Top power                              298.5 mW        296.4 mW
Top drop, VDD and VSS                  1.37%, 1.48%    1.36%, 1.47%
Combined drop, VDD and VSS             1.79%, 1.96%    1.78%, 1.95%
=====================================  ==============  ==============

The project's checks of run 41 printed the following verdicts.

::

   PASS pin_tables: 8 channels of 335 egress pins agree, tables written to build/handoff
   PASS gds_readback: 4 checks passed
   PASS flat_timing func_SS: setup WNS 132.0 ps, hold WNS 23.3 ps, budgets met at all 8 partitions
   PASS flat_timing func_FF: setup WNS 356.6 ps, hold WNS 10.2 ps, budgets met at all 8 partitions
   PASS flat_timing shift_SS: setup WNS 5114.7 ps, hold WNS 23.3 ps, budgets met at all 8 partitions
   PASS flat_timing shift_FF: setup WNS 5563.0 ps, hold WNS 10.2 ps, budgets met at all 8 partitions
   PASS scan_shift: ssu_channel, 2 of 2 chains intact, 6103 scan flops of the level on chains, 3116 shift cycles, seed 1
   PASS scan_shift: ssu_top, 20 of 20 chains intact, 10013 scan flops of the level on chains, 3378 shift cycles, seed 1
   PASS xcheck: no unknown control output after reset in any run
   PASS slvt_share: 0 of 2 levels over 35% SLVT or not read (fill, decap and tap cells not counted)
   PASS channel_widths: widest 9.792 um, narrowest 9.792 um, limit 10 um, partition 79.92 x 120.15 um
   PASS combined_ir: worst rail 1.950% of the supply, limit 3%
   PASS sdc_compare: 160 figures within 0.1 ps over ssu_top, ssu_channel, modes func, shift and corners SS, FF
   PASS proof_mutant_window window_entry_14: outputs towards the rest of the partition equal in every cycle, 242 s

The combined drop is the partition's plus the top's: 0.424% + 1.359% = 1.782% on VDD
and 0.479% + 1.471% = 1.950% on VSS. The top's worst drop lies in u_chan4 on VSS
and in u_chan1 on VDD.

Continuous integration (.ci/run on a clean clone of commit 1057161, with an empty
HOME) passed in 14 min 10 s while the top's sign-off of this run went on beside it.
