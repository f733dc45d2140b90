===============================
Tickhill-SSU Protocol Models
===============================

Three models stand beside the RTL. A cycle-level Python model of the credit loop and
the allocator gives the ingest rate that sizes the input buffers. A Murphi model of
the messages checks the credit links, the crossbar, the bank queues, the window and
the egress at the smallest size where requests collide. A second Murphi model follows
the partition's select pipeline cycle by cycle with all its tables. The Murphi models
are checked with Rumur, which translates a model into a C verifier. Each model is
also run with the faults of Tickhill-SSU Design Review restored, and must then fail.

The models are listed in the following table.

=================================  ==============  ==========================================
File                               Kind            Checks
=================================  ==============  ==========================================
model/credit_loop/credit_loop.py   Cycle model     Elements accepted per 1,000 cycles
model/murphi/ssu_messages.m        Murphi          Ownership, credits, order, data, deadlock
model/murphi/ssu_select.m          Murphi          Merged bytes, order, selection, progress
=================================  ==============  ==========================================

1 Credit loop model
===================

1.1 Structure
-------------

The model has four ports, each with a host, an ingress register, an input buffer of
8 or 12 entries, an owed-credit counter and a registered ingp_credit. The crossbar
keeps 16 credits for each of the 16 banks of 8 channels and runs two grant and accept
iterations with round-robin pointers that move on first-iteration accepts only. Each
partition is a drain. The refill pops one bank queue entry a cycle in round-robin
order into a vacant entry of a 24-entry window, skips a bank whose head shares its
meta word with the ingest write of the cycle, and loads the entry one cycle later.
The window issues one line a cycle, and egress is always ready.

The request rule is the bank offer rule of Tickhill-SSU Specification, section 4.2.
A bank is offered for the next cycle when it keeps at least 2 credits after the
current cycle, or when a free pulse for it arrives. Each port registers one request
bit per channel and the oldest requesting entry of each channel. A newly decoded
element requests in the cycle after its capture only when every bank of its channel
is offered. The plan's exact rule, which offers a bank while its credits less the
grants of the current cycle are above zero, is kept as an option.

The registers that an element and its credits pass are given in the following table.
Edges count from the one that captures the element at the pins.

=====  ===================================================================
Edge   Event
=====  ===================================================================
1      Ingress register
2      Input buffer entry, with its request bit if the channel is offered
3      Crossbar output register, the entry freed and its credit owed
4      Transport stage, and ingp_credit for the freed entry
5      Partition input register
6      Bank queue write
7      Refill pop, free_valid rises
8      Window load, free pulse in the transport stage
9      Free pulse registered at the crossbar, bank offered again
10     Bank counter updated, request registered
11     Earliest new grant of the returned credit
=====  ===================================================================

The host turnaround t is the number of clock edges from the edge at which the host
samples ingp_credit high to the edge at which it drives the element that uses the
credit. The credit loop is then 5 + t cycles without contention, so a host that
launches in the cycle after sampling (t = 1) gives 6 cycles and t = 4 gives 9.

1.2 Workload and figure
-----------------------

Each host offers one element a cycle whenever it holds a usable credit, so the four
ports offer four elements a cycle. Channel and bank are drawn uniformly at random.
Rows are not drawn, because the drain issues one line a cycle whatever the row, so
rows within 64 per bank cannot change the figure. A run lasts 20,000 cycles from the
first initial credit, and its figure is the number of elements captured at the
pins per 1,000 cycles, counted over the whole run. Each point is the worst of seeds
1, 2 and 3. The model ends each run by checking that every port holds exactly its
depth in credits, counted over the host, the pins, the ingress register, the buffer,
the owed counter and ingp_credit.

1.3 Results
-----------

The figures of the offer rule with two iterations, from ``make model``, are given in
the following table. The exact rule gives the same figures at every point
(``credit_loop.py --rule exact``).

=========  ========  ========  ========  ========  ========
Entries    t = 0     t = 1     t = 2     t = 3     t = 4
=========  ========  ========  ========  ========  ========
8          3,930     3,874     3,768     3,564     3,303
12         3,986     3,980     3,973     3,958     3,929
=========  ========  ========  ========  ========  ========

At 12 entries and a turnaround of 4 cycles the model gives 3,929, which meets the
3,900 that the specification requires. Eight entries meet it only at t = 0.

With one allocator iteration (``credit_loop.py --iterations 1``) the figures fall
below the requirement, as the following table shows. ``make model`` also runs this
point at 12 entries and t = 4, and fails unless the check rejects it.

=========  ========  ========  ========  ========  ========
Entries    t = 0     t = 1     t = 2     t = 3     t = 4
=========  ========  ========  ========  ========  ========
8          3,609     3,566     3,494     3,370     3,185
12         3,673     3,670     3,665     3,645     3,626
=========  ========  ========  ========  ========  ========

The two rules differ when bank credits are scarce. With 2 credits per bank
(``credit_loop.py --bank-credits 2``) the offer rule gives 3,950 at t = 0 and 3,713
at t = 4 for 12 entries, against 3,986 and 3,920 for the exact rule.

1.4 Limits
----------

The model has no illegal addresses, no precharge notices and no held egress. Its
partition has no line buffers, merges no lines and never fills its window, so it
shows the credit loop and the allocator only. It is not compared with the RTL cycle
by cycle.

2 Message model
===============

2.1 Components and sizes
------------------------

ssu_messages.m is an interleaving model. Each rule is one message taken by one unit,
in any order, and a message that the receiving state does not expect is an error.
The sizes are given in the following table.

======================  =========  =====================================================
Item                    Model      Design
======================  =========  =====================================================
Ports                   2          4, symmetric (Rumur scalarset)
Elements per port       2          unbounded
Input buffer entries    2          12
Channels                2          8
Banks per channel       1          16
Bank credits            1          16
Window entries          2          24
Line buffers            2          4, plus the egress and skid registers
Addresses               4          two rows of channel 0, one of channel 1, one illegal
Egress holds            1          any, on any channel (the model holds channel 0 once,
                                   for any time)
======================  =========  =====================================================

Software sets the enable bit, which issues the initial credits once. The host sends
an element on a credit, with any of the four addresses. The ingress drops an illegal
address and owes its credit, or puts the element into the input buffer. The owed
counter returns credits one at a time. The crossbar grants an entry when its bank has
a credit and no older entry of the same channel and bank waits in its buffer, sends
it over the transport to the bank queue, and takes a free pulse back. The refill
moves a bank queue entry into the window and sends the free pulse. The window selects
the oldest entry whose row is open, else the oldest, and gathers every entry of its
line into a line buffer, the youngest write winning. Line buffers reach the egress in
allocation order. The controller can close any open row of channel 0 with a
precharge notice.

2.2 Properties
--------------

The properties are given in the following table.

=========================  ==================================================================
Property                   Check
=========================  ==================================================================
Unexpected messages        An element without a free input buffer entry, before the
                           initial credits or for a full bank queue, a credit beyond the
                           buffer depth, and a free pulse beyond the bank credits
Ownership                  Every element sent is held by exactly one unit, or has been
                           merged or dropped
Credit conservation        Host credits, buffer entries and owed credits add up to the
                           depth once enabled, and to 0 before
Bank credits               Credit, transport, bank queue and free pulses add up to the
                           bank credits
Order                      No write lands after a younger write of the same port to the
                           same address
Data                       When everything has drained, each address holds the last
                           element that some port sent to it
Deadlock                   Only a drained state has nothing enabled but the idle rule
=========================  ==================================================================

Every rule other than the idle rule moves an element or a credit forward or uses up
the hold, the enable write or an open row, so the state graph has no cycle outside
the drained states. A state with no enabled rule that is not drained is therefore a
deadlock, and Rumur's stuck-state detection reports it.

2.3 What it leaves out
----------------------

The model has no clock, so it shows neither rates nor the allocator's iterations and
fairness. It lets any entry that is the oldest of its channel and bank leave when
its bank has a credit, which includes the offer rule's grants. rst_n in mid-traffic,
the register front end and the hash mask writes are not modelled. Each address is a
line of its own, so merges of different slots and byte enables are left to the
select model. The host's link and the credit pulse wire are folded into the rules
that send them.

3 Select pipeline model
=======================

3.1 Cycle
---------

ssu_select.m advances the partition by one clock cycle per rule. The rule's inputs
are the element written into a bank queue, eg_ready, the registered precharge notice
and the bank that the refill reads, which is left free. Within a cycle the model
takes the following steps, all from the state at the start of the cycle:

1. Egress transfer of the oldest line buffer while eg_ready is 1.
2. Merge of the gather captured in the previous cycle into a line buffer, the
   youngest byte winning by the age matrix.
3. Selection while the line buffers, counted at the start of the cycle with the
   pending merge, have one free. Qualify by the hit bits, pick the oldest qualified
   entry, or the oldest entry if none is qualified or the starvation counter forces
   it, and gather the selected row of the same-line matrix ANDed with valid.
4. The notice closes its bank and clears the hit bits of the bank's entries. A
   selection then opens its row and sets the hit bits of its bank from the same-row
   matrix, so a selection in the notice's bank and cycle keeps its row open.
5. The refill loads the entry read in the previous cycle. Its hit bit is compared
   with the next-state open row and its matrix rows with the entries that stay
   valid.
6. The refill reads the head of a bank queue, unless the ingest writes the head's
   meta word in this cycle.
7. The ingest writes the new element at the tail of its bank queue.

A gathered entry is freed at the end of its selection cycle. By default the refill
takes the lowest entry that is free when it loads, which reuses a gathered entry at
the end of the merge cycle, the earliest reuse that leaves the merge's read intact.
With RESERVE_AT_READ the refill takes the lowest entry that is free, by the
registered valid bits, when it reads, as the RTL does (Tickhill-SSU Specification,
section 5.2), so a gathered entry is reused one cycle later. ``make model`` runs
both.

The sizes are given in the following table.

======================  ======================  ===========================
Item                    Model                   Design
======================  ======================  ===========================
Window entries          3                       24
Banks                   2                       16
Bank queue entries      2 (one meta word)       16
Lines                   4                       per bank, row and column
Bytes per line          2                       32
Line buffers            2                       4, plus egress and skid
Elements                5                       unbounded
Starvation limit        2                       STARVE_LIMIT
======================  ======================  ===========================

Lines 0 and 1 share row 0 of bank 0, line 2 is row 1 of bank 0, and line 3 is row 0
of bank 1. Each model byte stands for four bytes of slot 0. To bound the state space,
an element of line 0 enables byte 0 or both bytes, and an element of another line
enables both bytes.

3.2 Properties
--------------

Each element carries its arrival number as its data, so that a wrong byte is always
seen. The properties are given in the following table.

=========================  ==================================================================
Property                   Check
=========================  ==================================================================
Merged data                Each merged byte is the youngest write of the merged line among
                           the gathered entries, and the age matrix names one youngest
Selection                  The selected entry is the oldest entry, by load order, whose
                           row is the open row of its bank, or the oldest entry when none
                           hits or when the reference count of passes reaches the limit
Write order                No egress write sets a byte again or over a younger write
Last write                 When everything has drained, each byte of memory holds the
                           last element written to it
Progress                   A cycle with eg_ready high, no input and no notice lowers a
                           weighted count of the elements and lines held, so every state
                           drains
=========================  ==================================================================

The open rows, hits and load order of the selection check come from the entries'
rows and a load counter, not from the hit bits and the age matrix. Table bits of free
entries are cleared in the model to bound the state space. The fixed design never
reads them, so this changes none of its behaviour.

3.3 What it leaves out
----------------------

The input registers of the pins are folded into the rule's inputs. The top sends only
to a bank queue that had a free entry at the start of the cycle, and its credit
returns at once. The egress and skid registers are folded into the line buffers, and
lines whose bytes are all disabled do not occur. Partial byte enables occur on line 0
only, and other slots than slot 0 are not modelled.

4 Results
=========

All runs below come from ``make model`` with four threads for the fixed models and
one thread for the fault variants, on the 15-core machine. The results are given in
the following table.

==============================================  ==========  =======  ===========================
Run                                             States      Time     Result
==============================================  ==========  =======  ===========================
ssu_messages                                    3,590,223   57 s     no error
ssu_select                                      1,577,159   50 s     no error
ssu_select, RESERVE_AT_READ                     2,059,752   62 s     no error
ssu_messages, FAULT_IB_ANY                      131,592     6 s      order fails
ssu_messages, FAULT_REISSUE                     3           0 s      credit conservation fails
ssu_select, FAULT_R2                            47,368      2 s      merged data fails
ssu_select, FAULT_R4                            64,810      2 s      selection fails
ssu_select, FAULT_R4_NOTICE                     59,638      2 s      selection fails
ssu_select, RESERVE_AT_READ, FAULT_R2           258,908     17 s     write order fails
ssu_select, RESERVE_AT_READ, FAULT_R4           74,510      2 s      selection fails
ssu_select, RESERVE_AT_READ, FAULT_R4_NOTICE    69,338      2 s      selection fails
credit_loop.py, 2 iterations                    none        17 s     3,929 at 12 entries, t = 4
credit_loop.py, 1 iteration                     none        3 s      3,626, rejected
==============================================  ==========  =======  ===========================

The whole target took 4 minutes 13 seconds. Each Murphi run is stopped after five
minutes, and a stopped run fails.

5 Counterexamples
=================

5.1 Fault switches
------------------

Each fault of the unfixed plan is a constant in its model. The switches are given in
the following table.

===============  ============  =============================================================
Switch           Model         Behaviour restored
===============  ============  =============================================================
FAULT_IB_ANY     messages      Any input buffer entry with a bank credit may leave
FAULT_REISSUE    messages      A second write of the enable bit issues the initial credits
FAULT_R2         select        A loading entry is compared with all valid entries, and the
                               gather is not ANDed with valid
FAULT_R4         select        A loading entry is compared with the current open row
FAULT_R4_NOTICE  select        A notice closes its bank but clears no hit bits
===============  ============  =============================================================

Each trace below is the one that ``make model`` prints, and each stands in
tests/cases/ as a directed test at the ports.

5.2 Input buffer order (FAULT_IB_ANY)
-------------------------------------

Software sets enable and port 0 receives two credits. Port 0 sends A and then B, both
to address 0. The crossbar grants B first, and B reaches the window and returns its
bank credit. The crossbar then grants A. The window forms B's line write, then A's,
and the egress writes B and then A, so A lands after the younger B. The directed test
is tests/cases/ingress_same_address_order.txt.

5.3 Initial credits issued twice (FAULT_REISSUE)
------------------------------------------------

Software sets enable and writes it again. Each port is then owed 4 credits for an
input buffer of 2. The directed test is tests/cases/enable_written_twice.txt.

5.4 Stale same-line bit (FAULT_R2)
----------------------------------

The trace takes seven cycles. X and Z (line 0, byte 0) and two elements of line 3
are written, and the refill loads X, Z and then an element W of line 3. X is selected
in the cycle in which Z loads, and Z's same-line bit is set against X. Z is selected
next with gather {X's entry, Z's entry}, while W loads into X's freed entry. The merge
then places W's bytes into line 0's write.

With RESERVE_AT_READ, W loads into another entry and this trace passes. The run
instead finds an eight-cycle trace in which the stale gather reads X again from its
freed entry and X's bytes are written a second time. Two elements of one line, sent
one cycle apart, are enough for it. Both cases are in
tests/cases/select_stale_same_line.txt and were run as directed schedules on the
model, which passes them without the fault and fails them with it.

FAULT_R2 removes both measures of the fix. Two further one-off runs, on copies in
which the switch removes only one of them, found no error at either reuse delay
(1,487,767 and 1,916,951 states with the comparison against staying entries removed,
1,577,159 and 2,059,752 with the AND removed).

5.5 Hit bit against the old open row (FAULT_R4)
-----------------------------------------------

Elements alternate between line 0 and line 3 from cycle 1. E0 (line 0) is selected
in cycle 4 and opens row 0 of bank 0. In cycle 5 a notice for bank 0 arrives while E1
(line 3) is selected and E2 (line 0) loads. E2 is compared with the open row before
the notice and keeps hit 1. In cycle 6 E3 (line 3) loads with a true hit and no
selection is made, because both line buffers are taken. In cycle 7 the design selects
E2, although bank 0 is closed and E3 is the only hitting entry. The directed test is
tests/cases/select_notice_during_load.txt.

5.6 Hit bits kept by a notice (FAULT_R4_NOTICE)
-----------------------------------------------

The trace is that of 5.5 with the notice one cycle later. E2 loads with a true hit in
cycle 5, and the notice in cycle 6 closes bank 0 but leaves E2's hit bit set. In
cycle 7 the design selects E2 instead of E3. The directed test is
tests/cases/select_notice_clears_hits.txt.

5.7 Checks seen to fail
-----------------------

The checks that no fault switch reaches were each seen to fail once, with one
thread, on a copy of the model with one line changed, which is not kept. The copies
and their failures are given in the following table.

===========================================  ==========================================
Change                                       Failure
===========================================  ==========================================
select, the refill never reads bank 1        Progress, after 35 states
select, egress takes the newest line buffer  Write order, after 208,996 states
messages, channel 1's free pulses not taken  Deadlock, after 214,838 states
messages, the merge keeps the oldest write   Data at drain, after 996,054 states
messages, merged elements not retired        Ownership, after 368 states
===========================================  ==========================================

6 Decisions for the specification
=================================

The models settle the points below, which the specification must record.

1. The host turnaround counts clock edges from the edge that samples ingp_credit
   high to the edge that drives the element. With this count, 4 cycles gives the
   9-cycle loop of Tickhill-SSU Specification, section 4.1.
2. At 12 entries and a turnaround of 4 cycles the model gives 3,929 elements per
   1,000 cycles with the offer rule. The offer rule costs nothing measurable on this
   workload at 16 credits per bank, and 207 at 2 credits per bank.
3. A precharge notice acts on the next state only. The selection of the notice's
   cycle uses the hit bits from before the notice, and the selection's row is then
   applied over the notice.
4. Each of the two R2 measures alone keeps every property, at either reuse delay of
   a gathered entry. The two-cycle delay alone does not. Without both measures it
   turns a wrong line's bytes into a second write of an element's own bytes, so the
   delay must not be counted as a third safeguard.
5. The refill loads at most one entry a cycle and each selection takes at least one,
   so the window holds more than one entry only after cycles without a selection,
   which occur while all line buffers are reserved. The row-hit choice therefore
   acts only under egress back-pressure. This follows from the rules of Tickhill-SSU
   Specification, sections 5.2 to 5.5, and was not measured.
