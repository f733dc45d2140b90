===========================
Tickhill-SSU Specification
===========================

The SSU is the bank-aware scatter scheduler of the HBM base die, and one SSU serves
an eight-channel quadrant. It takes random 8-byte scatter writes from four host
credit links, decodes each address to channel, bank, row and column, and steers the
elements through a 4x8 crossbar to eight channel partitions. Each partition queues
its elements by bank, selects the oldest element that hits its bank's open row,
gathers the queued elements of the same 32-byte line in arrival order, and issues one
byte-merged line write to its memory controller.

The design is built in the ASAP7 PDK at 850 MHz (1.176 ns). The ports, registers and
visible behaviour are defined in Tickhill-SSU Ports and Registers, and are not
repeated here.

1 Design
========

1.1 Levels
----------

The design has two levels. The partition ssu_channel is hardened once and placed
eight times in orientation R0. The following table gives the planned cell counts,
the counts of the first synthesis and the fakeregfile_128x64 macros of each level. The
counts are synthesis results, not sign-off results.

=============  ==================  =============  ==========================  ======
Level          Instances           Planned cells  First synthesis             SRAMs
=============  ==================  =============  ==========================  ======
ssu_channel    u_chan0 to u_chan7  26,000 each    16,728 at WINDOW_DEPTH 16,  3 each
                                                  and about 26,000 at 24 in
                                                  a trial
ssu_top        one                 16,000 own,    35,322 own, of which 9,361  none
                                   the first      are registers
                                   estimate
=============  ==================  =============  ==========================  ======

The only sizing parameter is WINDOW_DEPTH of ssu_channel, which may be set from 8 to
24. It is set to 24, because the count of a trial synthesis at that depth comes
nearest the planned 26,000 cells.

The top has about 2.4 times its first estimate. That estimate was one figure for the
whole top, and it left out the payload of the 48 input buffer entries (four ports of
12), their credit lookups, in which each entry picks one bit out of the 128 bank
credits, and the 128 bank credit counters of ssu_xbar (eight channels of 16 banks, 5
bits each). The corrected estimate adds up the units of the top, each synthesized
alone with the top's clocks and derates by make synth-units (run 42). It comes to
38,703 cells, against 38,127 in the synthesis of the whole top at release 1.0 (run
41). The following table gives the corrected estimate by part beside the first
estimate.

=========================================  ==============  ==================  =========
Part                                       First estimate  Corrected estimate  Source
=========================================  ==============  ==================  =========
Payload of the 48 input buffer entries                                  7,400  Estimate
Credit lookups of the 48 entries                                        5,400  Estimate
128 bank credit counters                                                6,000  Estimate
Rest of the four ssu_ingress                                            9,400  Estimate
Rest of ssu_xbar                                                        4,200  Estimate
Eight ssu_transport                                                     2,000  Synthesis
ssu_regs                                                                3,754  Synthesis
ssu_reg_cdc                                                               537  Synthesis
ssu_reset                                                                  12  Synthesis
ssu_top, own cells                                 16,000              38,703  Synthesis
=========================================  ==============  ==================  =========

The synthesis counts 5,536 cells in each ssu_ingress and 10,256 in ssu_xbar. The parts
of these two units are estimates, counted in the unit netlists of run 42 by what each
cell feeds, with shared cells assigned by rule, and rounded to hundreds. An entry's
payload is its 100 payload and 3 channel registers, its clock gate and its share of
the multiplexer onto send_payload. The registers load through the clock gate and need
no load multiplexer. A credit lookup is the logic whose only inputs are the port's
copy of the bank offer and the entry's bank and channel, and the lookups are counted
with the 128 registers of that copy and their reset logic. A credit counter is its
five registers and its give register with the logic that feeds only these registers
and bank_offer_next. The rest of a unit is its synthesized count less its parts. In
ssu_ingress it holds the ingress register, the address decode, the age matrix, the
selection and the credit return, and in ssu_xbar the allocator with its request
registers and the 4:1 multiplexers with the output registers.

The same target synthesizes ssu_ingress with 8 and 4 entries, which gives 3,675 and
2,356 cells. The last four entries of a port thus cost about 465 cells each. The count
in the netlists puts about 155 of them in the payload and 115 in the lookup, and the
rest in the age matrix and the selection, which grow with the square of the depth.

Together the three parts come to about 18,800 cells and the rest of the top to about
19,900. The ceiling of 32,000 cells in the sign-off limits, twice the first estimate,
is unchanged, and the synthesized 38,127 cells remain over it. The corrected estimate explains that
count and does not change the ceiling.

1.2 Units of the top
--------------------

The top decodes the addresses and steers the elements. Because the address is
decoded before the crossbar, the element bus to a partition carries 100 bits and a
valid instead of the 136 bits of the raw element. The units of the top are listed in
the following table.

==================  ==============================================================
Unit                Function
==================  ==============================================================
ssu_ingress (x4)    Ingress register, address decode and check, 12-entry input
                    buffer with its age matrix, credit counter and credit return
ssu_hash            Address decode, one in each ssu_ingress
ssu_xbar            128 bank credit counters, registered request vectors,
                    two-iteration round-robin allocator, 4:1 multiplexers and
                    output registers
ssu_transport (x8)  One register stage toward each partition for the element,
                    the partition reset and the starvation limit, placed beside
                    the partition, and one stage back for the free return
ssu_regs            Register file in the clk domain (hash masks, enable,
                    starvation limit, counters, status)
ssu_reg_cdc         Register front end in the reg_clk domain, four-phase
                    handshake through ssu_sync with held address and data
ssu_reset           Reset synchronizers with test bypass
==================  ==============================================================

1.3 Units of the partition
--------------------------

Elements enter a partition from the crossbar and leave it as merged line writes. The
units of the partition are listed in the following table.

==================  ==============================================================
Unit                Function
==================  ==============================================================
ssu_chan_ingest     Input register, head and tail pointers of 16 bank queues of
                    16 entries, SRAM write
ssu_queue_ram       Two data SRAMs and one meta SRAM behind ssu_regfile_128x64
ssu_refill          Moves one entry per cycle from a bank queue into the lowest
                    free window entry and returns a free pulse
ssu_window          WINDOW_DEPTH entries held in registers, with age, same-bank,
                    same-row and same-line matrices, hit bits, the select loop
                    and the starvation counter
ssu_open_rows       Precharge notice register and the open row of each bank
ssu_merge           Byte merge of a gathered line from the window registers
ssu_line_buffers    Four line buffers, reserved at selection and issued in
                    allocation order
ssu_egress          Egress register and skid register
==================  ==============================================================

Clock gates are ICG cells behind the wrapper ssu_clock_gate, and synchronizers are
two-flop cells behind ssu_sync. Both levels use them.

1.4 Placed cells
----------------

The following table counts the placed cells of each level by origin, without fill,
decap and tap cells. A cell that keeps its name from the synthesized netlist counts
as synthesis, even where repair has resized it, and a flop that the layout flow
swapped for its scan twin counts as scan. Every other cell is told by the name that
the tree builder, the top's clock delay step, hold repair, other timing and electrical
repair, or the port buffering gave it, and a cell whose name tells no origin counts as
unknown. The synthesized count includes the register files, and the plan is that of
section 1.1.

Generated by scripts/cell_origins from build/ssu_channel/final/ssu_channel.def
(sha256 a7f5a0e71052), build/ssu_top/final/ssu_top.def (sha256 3e80a2ef6588) and the
synthesis netlists beside them.

==================================  =====================  ===============  =======  =============
Origin                              ssu_channel, one copy  8 x ssu_channel  ssu_top     All levels
==================================  =====================  ===============  =======  =============
Synthesis                                          19,885          159,080   27,112        186,192
Scan flops swapped in                               6,103           48,824   10,013         58,837
Register files                                          3               24        0             24
Clock tree                                            440            3,520    1,081          4,601
Hold buffers                                        1,316           10,528   13,481         24,009
Other timing and electrical repair                  3,174           25,392   22,487         47,879
Port buffers                                          441            3,528    3,172          6,700
Unknown                                                 0                0        0              0
Placed cells                                       31,362          250,896   77,346        328,242
Synthesized cells                                  26,505          212,040   38,117        250,157
Planned cells                                      26,000          208,000   16,000  about 224,000
==================================  =====================  ===============  =======  =============

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Two clocks enter the top, and they are asynchronous to each other. The following
table gives their periods in the two modes.

=========  ==========  ==========  ==============================================
Clock      func        shift       Domain
=========  ==========  ==========  ==============================================
clk        1.176 ns    10 ns       All logic except the register front end
reg_clk    10 ns       10 ns       ssu_reg_cdc
=========  ==========  ==========  ==============================================

The clocks meet only in ssu_reg_cdc. The request, the acknowledge and the clk
domain's reset status cross through ssu_sync. Address, write data and read data are
held stable by the sending side while the handshake runs and are not synchronized.
The test enable of each clock gate is tied to scan_en so that all registers shift.

2.2 Resets
----------

Each clock has a separate active-low reset, rst_n for clk and reg_rst_n for reg_clk.
Both are asserted and released synchronously to their clock, because no ASAP7
scan flop has an asynchronous reset. ssu_reset synchronizes each reset through
ssu_sync, so the top's registers act on a reset 2 to 3 cycles of its clock after the
pin changes. The partitions act on rst_n 4 to 5 cycles of clk after the pin, because
the reset also passes a register in the transport stage and the partition's own reset
register, which starts the partition's reset tree inside the partition. In test_mode
the synchronizers and both reset registers are bypassed, and every register sees the
reset pins directly.

rst_n must be held for at least 16 cycles of clk and 4 cycles of reg_clk, whichever
is longer, and reg_rst_n for at least 4 cycles of reg_clk (Tickhill-SSU Ports and
Registers, section 1.2). The reg_clk term of rst_n is needed because the front end
must see the clk domain's reset status through its synchronizer before it can abort a
pending access.

A reset of the clk domain alone clears all clk-domain state, including the enable
bit, the hash masks, the counters, the input buffers, the credit counters and the
partitions, and the elements held in the SSU are lost. The host clears its credit
counters with the same rst_n. A register access that is pending when rst_n is
asserted ends in one of two ways. If the front end sees the clk domain's acknowledge
before it sees the reset, the access completes normally and a read returns its data.
Otherwise the front end drops its request and acknowledges the access with read data
zero once the clk domain reports the end of its reset. After its reset the clk side
ignores the request line until it has seen it low, so an interrupted access is never
performed late, and an old write cannot set the enable bit under reset-value hash
masks. A write that was performed before the reset reached the registers is cleared
by it.

A reset of the reg_clk domain alone clears only the front end. An access that it
interrupts may still be performed in the clk domain, and it is not acknowledged. The
front end starts no new access until the clk domain has lowered the acknowledge of
the interrupted one. The rules for a reset of one domain are given in Tickhill-SSU
Ports and Registers, sections 1.3 and 4.3. No port accepts a transfer while the logic
behind it is in reset.

2.3 Modes
---------

The design has two modes, which are set as given in the following table.

=======  =========  ===========  ===========  ============
Mode     scan_en    test_mode    clk          reg_clk
=======  =========  ===========  ===========  ============
func     0          0            850 MHz      100 MHz
shift    1          1            100 MHz      100 MHz
=======  =========  ===========  ===========  ============

Each scan chain holds registers of one clock domain only. The 20 chains are assigned
in Tickhill-SSU Ports and Registers, section 5. The chains are stitched in the layout
flow, and the RTL drives scan_out low.

2.4 Register access
-------------------

An access passes from reg_clk to clk through the four-phase handshake of
ssu_reg_cdc. Outside a reset it takes 5 edges of reg_clk, counted from the first edge
that samples reg_req to the transfer, or 6 when the access starts in the cycle after
the previous transfer, against the specification's limit of 12.

The counter events are registered before they are counted, so a counter changes one
cycle after its event is registered. ACCEPTED, DROPPED and OVERFLOW change at the
second clk edge after the edge that captures the element at the pins. WRITES counts
the cycles in which egc_valid and egc_ready are both 1, and changes at the second edge
after the transfer, because the transfer is registered beside the partition first. STATUS bit credits_issued is set once all four ports have sent
their last initial credit.

3 Element path
==============

3.1 Latency
-----------

An element is captured at the pins, decoded and checked, and written with its request
bit into the input buffer. When the crossbar grants it, it passes the crossbar output
register and the transport stage to the partition's input register, which writes it
into its bank queue. The following table gives the register that holds an element at
each clock edge when it meets no contention and its partition is idle. The partition
column counts edges from the one that samples in_valid.

======  ===========  =========================================================
Edge    Partition    Register
======  ===========  =========================================================
1                    Ingress register at the pins
2                    Decoded element and its request bit in the input buffer
3                    Crossbar output register
4                    Transport stage beside the partition
5       0            Partition input register
6       1            Data and meta written to the queue SRAMs
7       2            Entry read from the SRAMs by the refill, free_valid rises
8       3            Window entry loaded
9       4            Selection and gather captured by the merge
10      5            Merged line written into a line buffer
11      6            Egress register, eg_valid rises
======  ===========  =========================================================

The specification's limit for the bank queue write is seven edges, the same for all
channels. The design uses six when every bank of the element's channel is offered in
its decode cycle (section 4.2), and seven otherwise. All eight transport paths have one register stage, so
the latency does not depend on the channel.

3.2 Ordering
------------

Elements from one port to one address keep their port order. In an input buffer, the
entries of one channel and bank share a bank credit and request the crossbar
together, and the buffer sends the oldest requesting entry of the matched channel
(section 4.2). An element therefore never leaves before an older one of its channel
and bank. From there the bank queue, the window's age order and the line buffers'
allocation order keep the order. Within a bank the window's age order equals the
arrival order at the partition, because a bank queue enters the window in queue
order. Elements from different ports to one address are ordered by the crossbar
grant, and that order is free (Tickhill-SSU Ports and Registers, section 2.4).

4 Crossbar and credits
======================

4.1 Host credits and input buffer size
--------------------------------------

Each port has an input buffer of 12 entries and returns one credit for each freed
entry. A credit is owed when an entry leaves toward the crossbar and when an element
is dropped at the address check. Both can happen in one cycle, so owed credits wait
in a counter and ingp_credit pulses at most once a cycle.

The buffer is sized for a host that launches an element at most 4 cycles after it
samples ingp_credit high (Tickhill-SSU Ports and Registers, section 2.2). An element
that leaves the buffer at edge 3 sets ingp_credit at edge 4, and the host samples it
at edge 5. A host that launches in the next cycle has its element captured at edge 7,
so the credit loop is 6 cycles without contention, and a host with the full
turnaround of 4 cycles makes it 9 cycles. The throughput target of 3,800 elements per
1,000 cycles asks 0.95 elements per cycle of each port, so the average loop must stay
within N / 0.95 cycles for N entries. The following table gives this bound.

=========  ===============  ==============  ================  ==========================
Entries    Host turnaround  Loop without    Loop allowed at   Margin for crossbar waits
                            contention      0.95 per cycle
=========  ===============  ==============  ================  ==========================
8          1 cycle          6 cycles        8.4 cycles        2.4 cycles
8          4 cycles         9 cycles        8.4 cycles        none (3,556 per 1,000)
12         4 cycles         9 cycles        12.6 cycles       3.6 cycles
=========  ===============  ==============  ================  ==========================

Eight entries miss the target with a slow host before any contention, so the buffers
hold 12. The cycle-level model must show at least 3,900 elements per 1,000 cycles on
the workload of section 10.2, at 12 entries, a host turnaround of 4 cycles and the
offer rule of section 4.2.

After rst_n no credit is issued until software sets the enable bit. The SSU then
issues the 12 initial credits once for each rst_n, because the enable bit is set-only
and cleared only by rst_n, and the hash masks can be written only while it is 0
(Tickhill-SSU Ports and Registers, sections 2.2 and 4.4). No element is therefore
decoded under masks that are being changed. The host samples the first initial credit
high 3 edges after the clk edge that writes CTRL, and the other 11 in the following
cycles.

An element is discarded as an overflow when its input buffer has no free entry, or
when it is captured less than two edges after the edge that raises the first
ingp_credit pulse since rst_n. A host that waits for a credit cannot send such an
element. The overflow check comes before the address check, so a discarded element
with an illegal address is counted in OVERFLOW only and earns no credit.

4.2 Request rule
----------------

An entry of an input buffer requests its channel when its channel and bank are
offered. A bank is offered for the next cycle when its counter holds at least 2
credits, or when a free pulse for it arrives in the current cycle. A grant in the
current cycle then always leaves a credit for a grant in the next, and the request
vectors do not depend on the current cycle's grants. Any requesting entry may leave,
so a channel that is short of credits does not stop the other channels.

A newly decoded element requests in the cycle after its capture only when every bank
of its channel is offered, which needs a lookup by channel alone behind the hash. An
element of a channel with a bank short of credits requests one cycle later, from its
buffer entry. Each input buffer keeps its own registered copy of the 128 offer bits,
so no single register drives every lookup. The free pulse is registered in the
transport stage and again at the crossbar before it reaches the bank counter, so a
consumed credit can serve a new grant 8 cycles later when the partition is idle,
within the 16 credits of a bank.

An exact rule, which offers a bank while its credits less the grants of the current
cycle are above zero, missed timing by about 280 ps. The offer rule costs some
throughput, because a bank whose counter stands at 1 is not offered until a free pulse
for it arrives, so its last credit is used only in a cycle that returns one. The
measured cost is recorded in Tickhill-SSU Design Review, section 2.

The request vector of each port holds one bit per channel and is registered, so the
allocation cycle holds only the allocator and the 4:1 multiplexer. For each channel
the buffer also registers the entry that it will send, which is the oldest requesting
entry of that channel, and sends it when the port is matched to that channel. Because
the entries of one channel and bank share a credit, an entry is never sent while an
older entry of its channel and bank waits, and two writes of one port to one address
leave in order.

4.3 Allocator
-------------

The allocator makes two grant and accept iterations in one cycle, with round-robin
pointers at the outputs and inputs. The grants of the first iteration are computed a
cycle ahead from the next request vectors and pointers and are registered. The
allocation cycle then holds the first accept, the second grant and accept among the
unmatched ports and channels, and the multiplexer. The pointers move only on
first-iteration accepts. A second iteration is needed to reach the throughput target,
because with one iteration two channels that grant the same port waste one grant.

4.4 Bank credits and transport
------------------------------

The crossbar keeps a credit counter for each of the 16 banks of each of the 8
channels, each starting at 16, the depth of a bank queue. It takes one credit for
each element sent and returns one for each free pulse (free_valid, free_bank) of that
channel. A bank queue therefore cannot overflow, and the partition never refuses an
element.

Each crossbar output register is clock gated by whether its channel is requested,
which is known at the start of the cycle. This enable is a superset of the match, and
it keeps the gate out of the allocation path.

The element leaves the crossbar on a bus of 100 bits and a valid. The following table
gives the fields of the bus.

=========  ============
Bits       Field
=========  ============
[99:96]    bank
[95:80]    row
[79:74]    column
[73:72]    slot
[71:64]    byte enable
[63:0]     data
=========  ============

Each ssu_transport holds one register stage toward its partition, placed beside it,
for the element, the partition reset and the starvation limit. One stage back carries
the free pulse, decoded there to one bit per bank, so the crossbar's credit update
needs no decoder.

5 Partition
===========

5.1 Bank queues and SRAMs
-------------------------

A partition holds 16 bank queues of 16 entries, 256 entries in all, in three
fakeregfile_128x64 macros. An entry's index is {bank[3:0], position[3:0]}, where the
position is its place in the bank queue. Index bit 0 selects one of the two data
SRAMs, and bits [7:1] give the word that holds the 64-bit data. The meta SRAM holds
two 32-bit meta entries in each word at address bits [7:1], the even entry in bits
[31:0] and the odd entry in bits [63:32], and each is written under the mask of its
half. The bank is the queue index and is not stored. The following table gives the
meta entry.

=========  ============  =========================================
Bits       Field         Source
=========  ============  =========================================
[15:0]     row           in_row
[21:16]    column        in_col
[23:22]    slot          in_slot
[31:24]    byte mask     in_be
=========  ============  =========================================

ssu_chan_ingest writes the data and the meta entry at the tail of the element's bank
queue in the cycle after the input register (edge 6). The SRAM enables are held low
while the partition is in reset.

Each SRAM's read clock and write clock pass a clock gate of their own in
ssu_regfile_128x64, enabled by the SRAM's read or write enable and by scan_en. An
SRAM is thus clocked only in a cycle that reads or writes it, and in every cycle of
scan shift. The SRAM acts on a clock edge only while its enable is set, and its read
data holds while the read enable is low, so the gates change no data at any port. The
gates stand beside the SRAM clock pins and are clocked one level above the leaves of
the partition's tree, so the SRAMs are clocked a gate delay ahead of the registers.

5.2 Refill
----------

ssu_refill serves the non-empty bank queues in round-robin order, starting after the
bank that it served last. After reset it starts at bank 0. While a window entry is
free it reads the head of the chosen queue from the SRAMs and loads it into the lowest
free entry, one entry per cycle. From then on the entry's data is held in window
registers.

The refill sends exactly one free pulse for each entry that it moves, one cycle after
the pop, in the cycle in which the window entry is loaded. There is at most one pulse
per cycle.

Two neighbouring entries share a meta word, so the refill can read a word in the
cycle in which ssu_chan_ingest writes the other half. The macro defines no result for
that case. The refill therefore skips a bank for one cycle when the meta word of its
head is the word written in that cycle, and serves another non-empty bank if there is
one. The model of the macro returns X and fires an assertion on such a collision. The
data SRAMs cannot collide, because neighbouring entries sit in different data SRAMs
and the refill does not read an entry that is being written.

The refill finds free window entries from the registered valid bits. An entry
gathered in cycle n is read by the merge in cycle n+1 and can be loaded again at the
end of cycle n+2 at the earliest.

5.3 Window
----------

The window holds WINDOW_DEPTH entries. Each entry keeps its bank, row, column, slot,
byte mask and 64-bit data in registers. An age matrix orders the entries by load time,
and the same-bank, same-row and same-line matrices mark the pairs of entries with the
same bank, the same bank and row, and the same bank, row and column. Each matrix keeps
one register per pair of entries (the upper triangle), which is 276 pairs at a
WINDOW_DEPTH of 24. Each entry also has a hit bit, which is set while its row equals
the open row of its bank. ssu_open_rows holds the open row of each bank, set by each
selection and cleared by a precharge notice, and all rows are closed after reset.

The row and line comparisons are made once, when an entry is loaded. The entry is
compared with the open row of its bank and with each other entry, which sets its hit
bit and its row and column of the matrices, and it becomes the youngest entry. The
comparison uses the state after the current cycle's update:

* the next-state open row of the bank, which is the row opened by the current
  selection, or closed if a notice closes it, or else the current open row
* only the entries that stay valid, which are valid and not gathered in this cycle

Against the current open row, an entry loaded in the cycle that opens another row of
its bank would keep a stale hit bit. Against a gathered entry, it would keep a stale
same-line bit, and that bit could later pull the bytes of a refilled slot into another
line's write. For the same reason the gather is also ANDed with valid. Because a
freed entry is loaded again two cycles after its gather at the earliest (section 5.2),
each of these two measures would prevent the stale gather alone. Both are kept. The
two-cycle reuse delay is no safeguard by itself: with neither measure, the select
model writes an element's bytes twice (Tickhill-SSU Protocol Models).

5.4 Select loop
---------------

The select loop takes one cycle. It runs while fewer than four line buffers are
reserved, and its steps are:

1. Qualify the valid entries whose hit bit is set.
2. Select the oldest qualified entry. If none is qualified, or the starvation counter
   forces it (section 6.2), select the oldest valid entry.
3. Gather the selected entry's row of the same-line matrix, ANDed with valid.
4. Update the window. The gathered entries are cleared. The hit bits of the entries
   of the selected bank are set from the selected entry's row of the same-row matrix,
   so only the entries of the selected row keep a hit. The selected row becomes the
   open row of its bank.

Each selection reserves a line buffer. Because the comparisons are outside the loop,
its depth is about 22 logic levels by estimate, which is planned to fit 1.176 ns at
the SS corner.

5.5 Merge and line buffers
--------------------------

ssu_merge runs in the cycle after the selection. It works only from registers, which
are the captured selection and gather vectors and the window entries. It places byte
b of an element with slot s at byte 8s+b of the line, and where several gathered
elements enable one byte, the youngest of them wins. The line's mask is the union of
their byte enables, and its command comes from the selected entry.

If every gathered element has byte enable zero, the line is dropped without a write,
because a transfer cannot carry a zero mask. The credits of its elements are returned
as usual, since a bank credit returns when its entry enters the window.

The four line buffers form a FIFO. A buffer is reserved at selection, written by the
merge in the next cycle, and freed when its line moves to the egress or is dropped.
The select loop pauses while all four are reserved. Two writes of one line therefore
leave in the order in which they were formed.

5.6 Egress
----------

ssu_egress holds the egress register, which drives eg_valid, eg_data, eg_mask and
eg_cmd, and a skid register behind it. eg_ready is not registered. It drives only the
load enables of these two registers, and the line buffers issue a line only while the
skid register is empty, which is a registered condition. eg_valid therefore does not
wait for eg_ready, and eg_ready reaches no further into the partition. The transfer
rules are given in Tickhill-SSU Ports and Registers, section 3.1, and the command
layout in section 3.2.

6 Special cases
===============

6.1 Precharge notice and its race
---------------------------------

A precharge notice on eg_pre is registered at the partition pins. In the next cycle it
closes the open row of its bank and clears the hit bits of that bank's entries, which
are found from registered values outside the select loop. If a selection in the same
bank is made in that cycle, the selection wins and its row stays open, because the
selected write will open that row again at the controller. The notice acts on the next
state only, so the selection in its cycle still uses the hit bits from before it. Notices are ignored while
the partition is in reset.

A notice can also refer to a precharge that the controller made before it received
writes that are still in the line buffers or the egress registers. The window then
treats as closed a row that those writes will open again. Both races cost scheduling
quality only. A notice changes which write is formed next and never which bytes are
written.

6.2 Starvation limit
--------------------

A row that keeps receiving hits can hold back an entry of another row of its bank. The
window therefore counts the selections that do not gather the oldest entry. The count
saturates at 255 and restarts when a selection gathers the oldest entry. When the
count is at or above STARVE_LIMIT, and the limit is not 0, the next selection is the
oldest entry whether it hits or not. STARVE_LIMIT at 0 disables forcing. At the reset
value of 0x20, the oldest entry is gathered by the 33rd selection at the latest. The
limit reaches the window through two registers, one in the transport stage and one in
the partition.

6.3 Held egress
---------------

A held egress fills its partition and then stops all four ports. When egc_ready of one
channel stays low, the partition fills its egress and skid registers and its four line
buffers and stops selecting, and then its window and bank queues fill. It then holds
256 + WINDOW_DEPTH elements, which is 280 at a depth of 24, and up to six merged
lines. The 256 are covered by the bank credits and include the elements on their way
to the bank queues. About one element in eight is for the held channel, which is about
half an element per cycle at the workload's rate, so the partition fills in roughly
570 cycles. The input buffers then fill with elements for that channel, and all four
ports stop because no credit returns. The number of elements held for the channel is
bounded in Tickhill-SSU Ports and Registers, section 2.5. Nothing is lost, and the
ports resume in order once the egress is released.

A channel that is only short of bank credits for a while does not stop the others,
because any requesting entry may leave its input buffer.

7 Floorplan
===========

7.1 Die
-------

The die is an L. The test and repair controller takes the northeast corner, about one
third of the width and half of the height, and the notch is a hard placement and
routing blockage on all layers. The eight partitions stand in one row along the south
edge in channel order, each in R0, with plain channels of at most 10 um between them.
Each partition's egress pins face the south edge and drop straight to the die's
egress pins through a band of port buffers, so the partition pitch of about 90 um is
also the pitch of the controllers' egress connections. The following table gives the
regions with their first sizes.

=========================  ==========================  ======================================
Region                     First size                  Contents
=========================  ==========================  ======================================
Partition (x8)             80 x 92 um                  ssu_channel at 53% utilization after
                                                       halos
South band                 4 um, full width            Egress port buffers
Channel above partitions   20 um, full width           Transport stages, buses to the
                                                       partitions under the notch, clock spine
Northwest region           about 473 x 116 um          Ingress, decode, input buffers,
                                                       crossbar, registers
Notch                      about 237 x 116 um          Test and repair controller
Die bounding box           about 710 x 232 um          Final value in section 7.5
=========================  ==========================  ======================================

The width follows from eight partitions of 80 um and seven channels of 10 um, which
give 710 um. The south half holds the band, the partitions and the channel, 4 + 92 +
20 = 116 um, and the notch takes the other half, so the die is 232 um high. The
crossbar stands in the south of the northwest region near the middle of the partition
row, so that one transport stage reaches partitions 0 and 7, about 340 um away.

The ingress pins are on the north edge west of the notch, the egress pins on the
south edge in channel order, and the register pins on the west edge. clk and rst_n
enter on the north edge, reg_clk and reg_rst_n on the west edge, and the test pins
are on the north edge beside the notch.

7.2 Partition size
------------------

The partition is 80 um wide to keep the controller pitch, and its height follows from
the cell area of the first synthesis at 53% utilization after halos. The
estimate for 26,000 cells (about 5,000 scan flops and 21,000 other cells) is 3,050 to
3,500 um2. Each macro is 8.36 x 33.6 um, and with a halo of 2.16 um it blocks
12.68 x 37.92 um, so the three macros take 3 x 480.8 = 1,442 um2. The following table
derives the height.

===============  ===========  ==========================  ==========
Case             Cell area    Partition area              Height
===============  ===========  ==========================  ==========
Smallest         3,050 um2    5,755 + 1,442 = 7,197 um2   90.0 um
Largest          3,500 um2    6,604 + 1,442 = 8,046 um2   100.6 um
First guess      3,140 um2    5,918 + 1,442 = 7,360 um2   92.0 um
===============  ===========  ==========================  ==========

A column of three macros on one edge would be 100.8 um tall and would fix the height
above that, with a utilization of only 39% to 45% by estimate. The macros
are therefore split over two edges (section 7.3).

7.3 Inside the partition
------------------------

Data flows from the north edge to the south edge. The ingress, free return,
configuration, clock, reset and test pins are on the north edge, and the egress and
precharge pins on the south edge. The macro's pins are on its west side. The two
data SRAMs stand against the east edge in R0 and the meta SRAM against the west edge
in MY, so that each pin face looks into the logic. The window, merge and line
buffers fill the middle.

The following table gives the pin count of each edge, counted from the port list in
Tickhill-SSU Ports and Registers, section 6.1. An edge of 80 um holds 2,222 tracks of
M3 and 1,666 of M5.

=======  =====  ===========  ================
Edge     Pins   Layers       Tracks used
=======  =====  ===========  ================
North    122    M3 and M5    3.1%
South    335    M3 and M5    8.6%
=======  =====  ===========  ================

7.4 Channels and the notch
--------------------------

The buses to the partitions under the notch cannot cross it, so they run east in the
channel above the partitions on M4 and M6, with M7 over the partitions for the
vertical drops. Each north pin of a partition except the clock needs a wire, so
partitions 5, 6 and 7 need 3 x 121 = 363 wires there. The 20 um channel has 416
tracks on M4 and 312 on M6, about 700 in all. The channels between partitions carry
no logic.

7.5 Outline at RTL freeze
-------------------------

The first synthesis and the layout runs set the sizes given in the following table,
which flow/ssu_top/settings.tcl and flow/ssu_channel/settings.tcl hold. The
partition is taller than its first guess, because the cell area of its scan netlist
at 53% utilization after halos needs a height of 120.150 um.

=========================  ==========================  ======================================
Region                     Size                        Note
=========================  ==========================  ======================================
Partition (x8)             79.920 x 120.150 um         53.0% utilization after halos at the
                                                       floorplan
Channel between            9.792 um                    Partition pitch 89.712 um, a multiple
partitions                                             of 0.144 um
South band                 4.050 um, full width        Egress port buffers
Channel above partitions   24.570 um, full width       Transport stages and buses
Notch                      240.000 x 116.100 um        Northeast corner, free of every shape
Die bounding box           717.696 x 264.870 um        190,096.1 um2
Die (the L)                                            162,232.1 um2
=========================  ==========================  ======================================

The width is eight pitches, 8 x 89.712 = 717.696 um, with half a channel at either
end. The height is 4.050 + 120.150 + 24.570 + 116.100 = 264.870 um. The L is the
bounding box less the notch, 190,096.1 - 27,864.0 = 162,232.1 um2.

8 Power and layers
==================

Each level routes its signals and builds its grid on the layers given in the
following table.

=============  ==============  ===================  ===================  ============
Level          Signal layers   Power grid           Supply pins          IR share
=============  ==============  ===================  ===================  ============
ssu_channel    M2 to M6        up to M6             M6 straps            1%
ssu_top        M2 to M7        mesh on M8 and M9    M9, to base-die      2%
                                                    bumps
=============  ==============  ===================  ===================  ============

The top's mesh is fed from base-die bumps on a 50 um pitch for each rail. Static IR
drop is split as 1% inside a partition and 2% at the top, 3% of the supply in
all. Each SRAM counts 5 mW, 120 mW for the 24 macros. SLVT cells stay at or below 35%
of each level's cells.

9 Timing targets
================

9.1 Corners and margins
-----------------------

Timing is closed in both modes at the corners given in the following table.

=======  ==================  ==============================
Corner   Conditions          Checks
=======  ==================  ==============================
SS       0.63 V, 100 C       Setup and hold
FF       0.77 V, 0 C         Setup and hold
=======  ==================  ==============================

The margins and limits are given in the following table.

=================================  ==================================================
Item                               Value
=================================  ==================================================
On-chip variation                  5% early and late, on cells and nets
SRAM macros                        10%, because they have only a typical view
                                   (0.7 V, 25 C)
Clock uncertainty                  35 ps setup, 8 ps hold, on both clocks
Clock slew at register pins        60 ps at most, at the typical corner
=================================  ==================================================

9.2 Port budgets
----------------

A budget is the part of the clock period taken outside the SSU. Inputs may arrive that
long after the clock edge, and outputs must be valid that long before the next one.
Budgets count from the mean clock arrival at the registers, with BUFx2_ASAP7_75t_R as
the driver and 10 fF as the load on all ports. The budgets of the top are given in
the following table.

==============  ===================  ===================  ===============
Interface       Ports                Budget               Modes
==============  ===================  ===================  ===============
Ingress         ingp_*               590 ps               func
Egress          egc_*                470 ps               func
Register        reg_*                4 ns on reg_clk      func and shift
Other ports     all others           30% of the period    shift
==============  ===================  ===================  ===============

The partition ports other than clk, the test pins and eg_ready are registered inside
the partition, so each budget gives the top the share that its path needs. eg_ready
reaches only the load enables of the egress and skid registers (section 5.6). The
func-mode budgets of the partition are given in the following table, with the hold
budget, the earliest outside time that the partition allows, in both modes. The test
pins have 50% of the period in func mode and 40% in shift mode, and so do all other
ports in shift mode.

====================================  ==========================  ========  =======
Ports                                 Far end                     Budget    Hold
====================================  ==========================  ========  =======
in_*, rst_n, cfg_starve_limit         Transport stage             300 ps    0 ps
free_valid, free_bank                 Transport stage             300 ps    -40 ps
eg_ready, eg_pre                      South band                  600 ps    -40 ps
eg_valid, eg_data, eg_mask, eg_cmd    South band                  600 ps    -10 ps
====================================  ==========================  ========  =======

The south band thus has 600 - 470 = 130 ps in each direction between a partition pin
and a die pin, which covers the port buffer and 4 um of wire. All eight placed
instances must meet these budgets.

9.3 Clock crossings
-------------------

Paths between clk and reg_clk are bounded with a maximum delay of 1.176 ns, without
clock latency, and carry no hold check. The held address and data are stable for at
least two cycles of the receiving clock before they are used, so this bound is safe.
During a reset of reg_clk alone this holds only while clk runs at least twice as fast
as reg_clk, the condition of Tickhill-SSU Ports and Registers, section 1.3.

10 Verification plan
====================

10.1 Models
-----------

The reference model defines the memory image of each channel from the accepted
elements in the order of Tickhill-SSU Ports and Registers, section 2.4. The testbench
is self-checking against it. ``make model`` runs the following models:

* a Murphi model of the messages (credit link, crossbar order, bank queues, window,
  merge and line buffers), at the smallest size where requests collide
* a Murphi model of the select pipeline, cycle by cycle, which proves that a merge
  reads only bytes of its line
* the cycle-level model of the credit loop and the allocator, with the offer rule of
  section 4.2, which must show at least 3,900 elements per 1,000 cycles (section 4.1)

10.2 Testbench runs
-------------------

Each run is selected by a plusarg, checks each merged write against the reference
model, and ends by checking that each port holds 12 credits and that memory equals the
model. The host model launches with a turnaround of 1 to 4 cycles. The runs are given
in the following table.

=====================  ====================================================================
Run                    Stimulus and check
=====================  ====================================================================
+test=workload         Four elements per cycle for at least 20,000 cycles, channel,
                       bank, column and slot uniformly random, rows within 64 per
                       bank, byte enables 0xFF in 59% of elements, zero in 1% and
                       uniformly random non-zero otherwise, egress always ready, host
                       turnaround 4 cycles. It prints
                       ``FIGURE ingest_per_kcycle``, the elements taken with a credit
                       per 1,000 cycles over all four ports, which must be at least
                       3,800. With ``+carries``, uniform traffic then goes on until
                       WRITES of every egress carries into its upper 16 bits.
+test=collisions       Repeated lines and addresses across ports, a slot freed by a
                       gather and refilled with another line as early as the refill
                       allows (section 5.2), a line whose elements all have byte
                       enable zero, and a notice in the cycle of a selection in its
                       bank.
+test=scheduling       With every egress held until selection pauses, chosen window
                       contents whose writes must leave each bank in the order of the
                       open-row rule, the starvation limit at several values, the
                       youngest-byte merge of a full window of one line, and columns
                       one bit apart. Windows of six banks in random arrival order,
                       and windows of one bank with two hits J and Y of another bank,
                       J at each position in turn, in which J must be written before
                       Y.
+test=credits          Every egress held while every port sends 17 elements into each
                       bank of each channel, then the memory image.
+test=streams          One port writing addr += 8 into one bank, and two elements of one
                       bank reaching an empty queue with an even head. The SRAM
                       collision assertion must not fire. Then four streams into each
                       channel in turn, each in a bank of its own, and every port
                       must have 22% to 28% of the elements over 800 cycles.
+test=backpressure     Random egress ready, with repeated addresses from one port while
                       their bank credit is exhausted. Then all ports into one channel
                       at a time, mostly on one row of each bank, with that egress
                       held for 100 cycles and then ready 60% to 75% of cycles, so
                       that selections are made from a full window.
+test=stall            One egc_ready held low for 2,000 cycles. All ports stall and then
                       resume without loss or reorder. With ``+carries``, 65,600
                       elements on every port are discarded while it is stalled, so
                       that OVERFLOW carries into its upper 16 bits.
+test=badaddr          Addresses with bits [63:34] or [2:0] set mixed into full traffic.
                       All credits return. Elements sent without a credit, some with
                       such addresses, are counted in OVERFLOW only. With
                       ``+carries``, then 65,600 dropped elements on every port, so
                       that ACCEPTED and DROPPED carry into their upper 16 bits.
+test=registers        Register map and reset values, CTRL set-only, hash mask writes
                       ignored while enabled, initial credits once per rst_n, access
                       time within 12 cycles of reg_clk.
+test=resets           rst_n alone in mid-traffic with no credit before the enable and
                       correct decode after it, reg_rst_n alone, and rst_n during a
                       pending register write of the enable bit.
+test=regsweep         rst_n asserted in each cycle of register accesses between the
                       clocks. An interrupted access completes with zero and no effect.
+test=hash             Random addresses and hash masks decoded against the model.
=====================  ====================================================================

The testbench must also run under Verilator, which sign-off uses. The twelve runs
without ``+carries`` form the sign-off bench, which must take at most 40 s in all on
an idle machine, because gate-level simulation and the mutants repeat it. The carry
phases need about 262,400 cycles a port (65,600 each for DROPPED and OVERFLOW, and
131,200 for WRITES, since four ports feed eight egresses), so they run as three
further runs of the same bench, with ``+carries``: sign-off's configuration of
ssu_top lists them as an extra bench, which its mutant and coverage checks run, and
the continuous-integration checks run them through those checks.

10.3 Assertions
---------------

The design and the testbench carry the assertions given in the following table.

==================  ====================  ================================================
Assertion           Placed in             Condition
==================  ====================  ================================================
Window selection    ssu_window            The selected entry is the oldest entry whose
                                          row is open in its bank, computed from the rows
                                          and open rows without the hit bits, unless no
                                          row is open or the starvation limit forces the
                                          oldest entry.
Hit bits            ssu_window            The hit bit of each valid entry equals the
                                          comparison of its row with the open row of its
                                          bank.
Same-line bits      ssu_window            The same-line bits of a valid entry reach only
                                          valid entries.
Refill margin       ssu_refill            No window entry is loaded while the merge reads
                                          it.
SRAM collision      Macro model           No word is read in the cycle in which it is
                                          written.
Bank queues         ssu_chan_ingest       No element arrives for a full bank queue, and no
                                          empty queue is popped.
Line buffers        ssu_line_buffers      No selection is made without a free line
                                          buffer, and no merge writes a filled one.
Egress              ssu_egress            eg_mask is not zero while eg_valid is 1, and no
                                          line is issued while the skid register is full.
Egress hold         Testbench             eg_valid holds with its data until the transfer.
==================  ====================  ================================================

10.4 Sign-off
-------------

Sign-off runs at both levels against the specification's limits in signoff/. Flat
setup and hold with extracted parasitics across both levels, in both modes and at SS
and FF, are run by a project script that reports the partition boundary paths for each
instance. The placed slack of the allocation cycle is reported separately, because the
second allocator iteration depends on it. The synthesized and routed netlists are
proven equivalent to the RTL. Utilization is checked at placement against 53%.
