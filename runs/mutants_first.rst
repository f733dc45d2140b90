===========================
Run record: mutant checks
===========================

1 First run
===========

The first mutant check of the top (signoff run signoff/ssu_top.toml --only mutants,
about 20 minutes on 6 cores) caught 20 of 30 mutants over all modules, against 26
needed, and 15 of 20 in control logic, against 14. Mutated RTL runs without its
assertions, so a mutant counts only where the bench sees it at the ports.

The following table groups the survivors of the first run.

==============================================  ============================================
Survivors                                       Why the bench missed them
==============================================  ============================================
Merge, same-slot term of one entry pair         No gather held many entries of one slot
Starvation limit bit 6 stuck at 1               The limit was never checked at the ports
Partition egress reset stuck inactive           No reset met a pending egress write
Same-line compare without column bit 4          No window held columns one bit apart
Bank credit of one channel and bank stuck       No run used every bank's credits
Open-row bits, the opened decode, same-bank     Scheduling only, and no run checked the
matrix bits                                     order that the selection rule gives
Allocator pointer, transport test mode,         Fairness or reset timing only
ingress request term
==============================================  ============================================

2 New tests
===========

Two runs took the place of the second seeds of the collision and backpressure runs
(commit 34bd953). The scheduling run holds an egress until selection pauses, fills
the window with chosen entries and releases it, and then checks each bank's write
order against the open-row rule, the starvation bound at several limits, the
youngest-byte merge of a full window of one line, and lines whose columns differ in
one bit. The credits run holds every egress until every bank credit is used, then
releases them and checks the memory image. The reset run now also asserts rst_n
while every egress holds a write.

3 Second run
============

The same check then caught 27 of 30 over all modules (26 caught, 1 hung) and 17 of 20
in control logic, and passed. The survivors are listed in the following table.

=====================================================  =====================================
Survivor                                               Reading
=====================================================  =====================================
Ingress, blocked-by-older term stuck at 1              Delays a departure, so only the rate
                                                       moves
Partition reset bypass input stuck at 1 (two draws)    Acts only in test mode
Allocator pointer update inverted                      Fairness only
Window same-bank bit, load condition stuck at 1        Hit bits of one pair of entries
Counter carry event stuck at 0                         Needs a counter past 2^16 events
=====================================================  =====================================

The readings in the second table are the project's reasoning from the mutated line,
not runs.

4 Survivors of the whole runs
=============================

The top's run 20 left three control survivors and the partition's run 16 one more of
the same kind, given in the following table with the check that now catches each
(commit c2976e3). The bench keeps 12 runs, the most that sign-off accepts, so each
check joined the run that already drives its traffic.

================================================  ==================================
Survivor                                          New check
================================================  ==================================
Allocator output pointer not moved by port 0's    Streams run: each port's share of
accept of channel 2 (top 90)                      a contended channel, 22% to 28%
DROPPED[2] upper half never steps (top 107)       Bad-address run: 65,600 drops on
                                                  every port, then every counter read
Same-bank bit of entries 6 and 19 reloaded every  Scheduling run: windows of six
cycle (top 103, u_chan0), and of entries 8 and    banks, and windows of one bank
16 (partition 97)                                 with two hits J and Y of another
================================================  ==================================

Each mutated line was first copied into a scratch copy of the RTL, with the design's
assertions turned into messages as they are absent from a netlist, and the new run
failed on it at seed 1, as follows.

::

   ERROR shares: port 0 has 800 of 800 elements into channel 2
   ERROR register 0058 reads 00000040, expected 00010040
   ERROR egress 0: bank 13 wrote row 0xffff column 23, expected row 0xffff column 20
   ERROR egress 0: bank 7 wrote row 0xffff column 17, expected row 0xffff column 16

The random window runs alone caught the same-bank mutants only through the hit-bit
assertion, which a netlist does not carry. A wrong same-bank bit shows at the ports
only where it clears the hit of the oldest hit of another bank while a younger hit of
that bank waits, so the isolation rounds build exactly that case, with J at each
window position in turn.

The function checks were then run again on commit c2976e3 (signoff run --only
lock,design,bench,mutants,coverage at both levels). Their figures are given in the
following table.

==========================  ===============  ===============
Figure                      Top              Partition
==========================  ===============  ===============
Mutants caught              100%             93.3%
Control mutants caught      100%             100%
Lines covered               99.5%            100%
Branches covered            97.7%            98.7%
Bench run time, 12 runs     46.4 s           --
==========================  ===============  ===============

Two partition survivors remain, both outside the control draw. The reset bypass input
stuck at 1 resets the partition from the rst_n pin a few cycles before the reset
pipeline does, which the specification allows, since it bounds only the edge by which
egress valid is low (Tickhill-SSU Ports and Registers, section 1.3). The clock gate
of window entry 14 enabled without load_valid loads that entry only while it is
vacant, because the refill points load_entry at a vacant entry. Both readings are
reasoning from the RTL, not runs. The first survivor was later killed by a check of
the egress offer across the partition reset, and the second was proven to change no
output of the partition (runs/mutant_window.rst). No run reaches 65,536 discarded elements or
merged writes, so the upper halves of OVERFLOW and WRITES are not checked.

The new checks also passed on both levels' netlists in run 23, whose gate-level
runs gave 24 of 24 items at each level (runs/top_signoff.rst, section 4).
