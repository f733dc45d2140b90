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
