=====================================
Tickhill-SSU Ports and Registers
=====================================

The SSU accepts 8-byte scatter writes on four ingress credit links, decodes each
address to channel, bank, row and column, and issues byte-merged 32-byte line writes
on eight egress ports, one for each HBM channel of its quadrant. This document
defines everything that can be observed at the ports of ``ssu_top`` and at the
ports of the hardened partition ``ssu_channel``, fully enough to verify the design
from it. Figures that a test needs are given once, here.

1 Clocks and resets
===================

1.1 Clock and reset ports
-------------------------

The subsystem has two clocks that are asynchronous to each other. Each has its own
active-low reset.

============  =====  ===========  =========================================================
Port          Dir    Domain       Description
============  =====  ===========  =========================================================
clk           in     clk          Main clock, 1.176 ns (850 MHz) in functional mode
rst_n         in     clk          Main reset, active low
reg_clk       in     reg_clk      Register port clock, 10 ns (100 MHz)
reg_rst_n     in     reg_clk      Register port reset, active low
============  =====  ===========  =========================================================

Both resets may be asserted and released at any time, independently of each other
and of the other clock. Each is taken through a two-stage synchronizer into its own
domain, so assertion and release act on the top's registers two to three cycles of
that clock after the pin changes. The partitions follow two cycles of clk later,
through the transport stage and their own reset register.

1.2 Minimum reset lengths
-------------------------

The following table gives the shortest pulse that is guaranteed to reset each domain
completely. The rst_n figure covers the synchronizer, the reset pipeline to the
partitions, and the notice of the reset that the register front end must see before
it can abort a pending access (section 4.3).

==========  ==================================================================
Reset       Minimum assertion
==========  ==================================================================
rst_n       16 cycles of clk and 4 cycles of reg_clk, whichever is longer
reg_rst_n   4 cycles of reg_clk
==========  ==================================================================

1.3 Reset of one domain alone
-----------------------------

A reset of the clk domain alone (rst_n) clears every ingress buffer, credit counter,
crossbar and partition queue, window and line buffer, and every register of the
register file, including the enable bit, the hash masks and the counters. Elements
held in the SSU are lost. The host must clear its own credit counters with the same
rst_n, because the SSU issues its initial credits again only after software sets the
enable bit (section 2.2). Egress valid is low at every clk edge from the sixth edge
that samples rst_n low, counting that edge as the first, until the first merged write
after the reset. A register access that is pending
when rst_n is asserted is completed at the register port without taking effect
(section 4.3).

A reset of the reg_clk domain alone (reg_rst_n) clears only the register front
end, and may be made only while clk runs at least twice as fast as reg_clk. Register
contents, traffic and counters are not affected. A register write that is pending when
reg_rst_n is asserted may or may not take effect, and a read is lost. No new access
is accepted until the front end has seen the clk domain acknowledge the end of the
interrupted access.

No port accepts a transfer while the logic behind it is in reset. ingp_credit and
egc_valid stay low, and egc_pre and reg_req are ignored, while the domain behind them
is in reset.

2 Ingress ports
===============

2.1 Port list
-------------

Each ingress port p (0 to 3) carries one element per cycle. Port names carry the
index in place of p, so the valid of port 2 is ing2_valid. All signals are sampled
and driven on the rising edge of clk.

================  =====  ======  =========================================================
Port              Dir    Width   Description
================  =====  ======  =========================================================
ingp_valid        in     1       An element is present in this cycle
ingp_addr         in     64      Byte address of the element
ingp_data         in     64      Element data, byte b on bits [8b+7:8b]
ingp_be           in     8       Byte enable, bit b enables byte b
ingp_credit       out    1       One input buffer entry has been freed
================  =====  ======  =========================================================

2.2 Credit protocol
-------------------

Each port has an input buffer of 12 entries, and the host keeps a credit counter for
it. The host may assert ingp_valid in a cycle only while its counter is above zero,
and decrements it for each element sent. Each cycle in which ingp_credit is 1
returns one credit. ingp_credit is driven from a register and is never 1 in two
cycles for the same entry.

A credit is owed to the host when an entry leaves the input buffer towards the
crossbar, and when an element is dropped at the address check. Both can happen in
one cycle, so owed credits wait in a counter and ingp_credit pulses at most once per
cycle until the counter is empty. Every credit is eventually returned, and after all
traffic has drained the host holds exactly 12 credits again.

After rst_n, ingp_credit stays low until software sets the enable bit. The SSU then
pulses ingp_credit once in each of 12 consecutive cycles, starting within 8 cycles of
the clk-domain write of the enable bit. This happens once for each rst_n: the
enable bit cannot be cleared except by rst_n.

The host's turnaround T is counted in cycles of clk. A host that samples ingp_credit
high at edge n and presents an element with that credit so that it is captured at edge
n + 1 + T has turnaround T, so an immediate host has T = 0. The input buffer is sized
for T of up to 4. A slower host is served correctly, at a lower rate.

An element that arrives while the port holds no free entry breaks the protocol. It is
discarded, counted in OVERFLOW, and no credit is returned for it. The same happens to
an element captured less than two clk edges after the edge that raises the first
ingp_credit pulse since rst_n.

2.3 Address decode
------------------

The address is split as follows. The hash masks are the registers HASH_MASK0 to
HASH_MASK6.

===============  =========================================================================
Field            Definition
===============  =========================================================================
slot             addr[4:3], the 8-byte slot within the 32-byte line
column           addr[10:5]
row              addr[33:18]
hash bit i       addr[11+i] XOR parity(row AND HASH_MASKi), i = 0 to 6
channel          hash bits [2:0]
bank             hash bits [6:3]
===============  =========================================================================

An element whose address has a non-zero bit in [63:34] or in [2:0] is dropped. It is
counted in DROPPED, its credit is returned, and nothing is written for it. An element
discarded under section 2.2 is not checked. It is counted in OVERFLOW only and earns
no credit.

A line is identified by channel, bank, row and column. Byte b of an element with slot
s is byte 8s+b of its line.

2.4 Ordering and collisions
---------------------------

Every accepted element with a legal address is written exactly once into the line
that its address decodes to, merged with other elements of that line.

Two elements from the same port to the same byte are written in their arrival order,
so the later one's data remains in memory. Within one input buffer, an element never
leaves before an older element of the same channel and bank, so elements of one port
to one bank keep their order up to the bank queue, and the bank queue, window and
line buffers keep it from there.

Two elements from different ports to the same byte are ordered by the crossbar grant,
and that order is free. After both have been written, memory holds the data of one of
them.

An element with byte enable zero is accepted, decoded, queued and credited as usual.
It takes part in the merge but writes no byte.

2.5 Throughput and latency
--------------------------

The crossbar moves at most one element per cycle from each input buffer and at most
one element per cycle into each partition. On a workload of four elements per cycle,
with channel, bank, column and slot uniformly random, rows within 64 per bank, byte
enables 0xFF in 59% of elements, zero in 1% and uniformly random non-zero otherwise,
and every egress always ready, the SSU accepts at least 3,800 elements per 1,000
cycles.

An element that meets no contention is written into its bank queue at edge 6, where
the edge that captures it at the pins is edge 1, when every bank of its channel holds
at least two bank credits at its decode. Otherwise it is written at edge 7. The
latency never exceeds 7 edges and is the same for every channel.

A partition whose egress is held can fill. Its 16 bank queues then hold 15 or 16
elements each, and the crossbar keeps elements for it in the input buffers. Once every
input buffer is full of elements for held channels, all four ports stop accepting,
since no credit returns. With one egress held, the elements for its channel that the
SSU can hold are bounded by the bank credits (16 for each of 16 banks, which cover the
bank queues and the elements on their way to them), the WINDOW_DEPTH entries of the
window, the four line buffers, the egress register and its skid register, and 12 in
each input buffer. Nothing is lost, and the ports resume in order once the egress is
released.

3 Egress ports
==============

3.1 Port list
-------------

Each egress port c (0 to 7) carries merged line writes to the memory controller of
channel c. Port names carry the index in place of c, so the valid of channel 5 is
eg5_valid.

================  =====  ======  =========================================================
Port              Dir    Width   Description
================  =====  ======  =========================================================
egc_valid         out    1       A merged line write is offered
egc_data          out    256     Line data, slot s on bits [64s+63:64s]
egc_mask          out    32      Byte mask, bit k enables byte k of egc_data
egc_cmd           out    40      Bank, row and column of the line (section 3.2)
egc_ready         in     1       The controller takes the write in this cycle
egc_pre           in     5       Precharge notice, {valid, bank[3:0]}
================  =====  ======  =========================================================

A write is transferred at each rising edge of clk at which egc_valid and egc_ready
are both 1. Once egc_valid is 1 it stays 1, with data, mask and command unchanged,
until the write is transferred. egc_valid never waits for egc_ready. egc_ready may be
driven from egc_valid or from anything else. egc_mask is never zero in a transfer.

3.2 Command layout
------------------

The following table gives the bits of egc_cmd.

==========  ==========  ============================================================
Bits        Field       Description
==========  ==========  ============================================================
[3:0]       bank        Bank of the line
[19:4]      row         Row of the line
[25:20]     column      Column of the line
[39:26]     reserved    Driven low
==========  ==========  ============================================================

3.3 Merged writes
-----------------

A merged write carries the bytes of one or more elements of one line. Where several
of its elements enable the same byte, the byte holds the data of the youngest of them
in arrival order at the partition. Two writes of the same line are issued in the
order in which they were formed. Applying the writes of a channel in transfer order,
with each write changing only the bytes that its mask enables, leaves memory as if
the elements had been written one by one in the order of section 2.4. If every
element of a merged line has byte enable zero, no write is issued for it.

3.4 Precharge notice
--------------------

egc_pre tells the SSU that the controller has closed the open row of a bank. When
bit 4 is 1, bits [3:0] name the bank. A notice is only a scheduling hint. It changes
which write is formed next and never which bytes are written. Inside the partition, a
notice that meets the selection of an element of the same bank in one cycle is applied
first, so the row that the selection opens stays open. Notices are ignored while
rst_n is asserted.

4 Register port
===============

4.1 Port list
-------------

The register port is synchronous to reg_clk.

================  =====  ======  =========================================================
Port              Dir    Width   Description
================  =====  ======  =========================================================
reg_req           in     1       An access is requested
reg_we            in     1       1 for a write, 0 for a read
reg_addr          in     16      Byte address, bits [1:0] ignored
reg_wdata         in     32      Write data
reg_ack           out    1       The access completes in this cycle
reg_rdata         out    32      Read data, valid while reg_ack is 1 for a read
================  =====  ======  =========================================================

4.2 Handshake
-------------

An access is transferred at each rising edge of reg_clk at which reg_req and reg_ack
are both 1. The host holds reg_req, reg_we, reg_addr and reg_wdata unchanged from the
cycle in which it raises reg_req until that edge. reg_ack is 1 for exactly one cycle
for each access. The host may start the next access in the cycle after the transfer.
Outside a reset, an access takes at most 12 cycles of reg_clk when clk runs at
850 MHz.

4.3 Accesses across a reset
---------------------------

The front end passes each access to the clk domain through a four-phase handshake
with held address and data. It starts an access only while the clk domain reports
that it is out of reset and the previous handshake has ended.

An access made less than 3 cycles of clk and 3 cycles of reg_clk after rst_n falls may
complete as one pending at the reset. When rst_n is asserted while an access is
pending, the access takes no effect. The front end completes it with reg_ack once the
clk domain reports the end of its reset, with reg_rdata equal to zero. The exception
is an access that the clk domain acknowledged before the front end saw the reset. It
completes normally, a read returns its data, and a write is cleared by the reset. The
clk domain ignores the request line after its reset until it has seen it low, so the
interrupted access can never be performed late.

4.4 Register map
----------------

The registers are listed in the following table. Addresses that are not listed read
as zero and ignore writes. Bits outside a register's fields read as zero and ignore
writes. Every access is acknowledged.

=========  ================  ======  ==========  =========================================
Address    Name              Access  Reset       Description
=========  ================  ======  ==========  =========================================
0x0000     ID                RO      0x53530001  Identification
0x0004     CTRL              RW1S    0x0         Bit 0 enable. Writing 1 sets it, 0 has no
                                                 effect. Cleared only by rst_n.
0x0008     STATUS            RO      0x0         Section 4.5
0x000C     STARVE_LIMIT      RW      0x20        Bits [7:0], selections that may pass the
                                                 oldest window entry. 0 disables forcing.
0x0010     HASH_MASK0        RW      0x0         Bits [15:0], mask of hash bit 0. Writes
                                                 are ignored while enable is 1.
0x0014     HASH_MASK1        RW      0x0         As HASH_MASK0, for hash bit 1
0x0018     HASH_MASK2        RW      0x0         As HASH_MASK0, for hash bit 2
0x001C     HASH_MASK3        RW      0x0         As HASH_MASK0, for hash bit 3
0x0020     HASH_MASK4        RW      0x0         As HASH_MASK0, for hash bit 4
0x0024     HASH_MASK5        RW      0x0         As HASH_MASK0, for hash bit 5
0x0028     HASH_MASK6        RW      0x0         As HASH_MASK0, for hash bit 6
0x0040+4p  ACCEPTED[p]       RO      0x0         Elements accepted on port p, p = 0 to 3
0x0050+4p  DROPPED[p]        RO      0x0         Elements dropped at the address check
0x0060+4p  OVERFLOW[p]       RO      0x0         Elements discarded without a free entry
0x0080+4c  WRITES[c]         RO      0x0         Merged writes transferred on egress c
=========  ================  ======  ==========  =========================================

Counters are 32 bits wide, wrap at 2^32, and are cleared only by rst_n. ACCEPTED
counts every element captured with ingp_valid, including dropped and discarded
ones. Under the credit protocol it equals the elements taken with a credit.

4.5 Status register
-------------------

The following table gives the fields of STATUS.

==========  ================  ===========================================================
Bits        Field             Description
==========  ================  ===========================================================
[0]         enable            Copy of CTRL bit 0
[1]         credits_issued    All four ports have sent their initial credits
[3:2]       reserved          Zero
[7:4]       buffer_busy       Bit p is 1 while input buffer p holds an element
[15:8]      egress_valid      Bit c is egc_valid of channel c two cycles earlier
[31:16]     reserved          Zero
==========  ================  ===========================================================

5 Test ports
============

Scan is used only with clk and reg_clk at 100 MHz. In shift mode scan_en and
test_mode are both 1.

================  =====  ======  =========================================================
Port              Dir    Width   Description
================  =====  ======  =========================================================
test_mode         in     1       1 in every test mode, 0 in functional mode
scan_en           in     1       1 to shift the chains
scan_in           in     20      Chain inputs
scan_out          out    20      Chain outputs
================  =====  ======  =========================================================

Chain 2c+k (k = 0, 1) is chain k of partition c. Chains 16 to 18 hold the clk-domain
registers of the top and chain 19 its reg_clk-domain registers. Each chain holds
registers of one clock domain only. In test_mode the reset synchronizers and the reset
registers of the transport stages and partitions are bypassed, so every register sees
rst_n and reg_rst_n directly. In test_mode, egc_valid and ingp_credit are low from
the second clk edge that samples rst_n low.

6 Partition ssu_channel
=======================

6.1 Port list
-------------

Each partition is hardened once and placed eight times. Its ports are listed in the
following table. The ingress pins, the free return, the configuration, clock, reset
and test pins are on the north edge, and the egress and precharge pins on the south
edge.

=================  =====  ======  ==========================================================
Port               Dir    Width   Description
=================  =====  ======  ==========================================================
clk                in     1       Main clock
rst_n              in     1       Synchronous reset from the top, active low, held
                                  low for at least 16 cycles of clk
test_mode          in     1       Test mode
scan_en            in     1       Scan shift enable
scan_in            in     2       Chain inputs
scan_out           out    2       Chain outputs
in_valid           in     1       An element arrives
in_bank            in     4       Bank of the element
in_row             in     16      Row
in_col             in     6       Column
in_slot            in     2       Slot within the line
in_be              in     8       Byte enable
in_data            in     64      Data
free_valid         out    1       An entry of a bank queue has moved to the window
free_bank          out    4       Bank of that queue
cfg_starve_limit   in     8       STARVE_LIMIT, held between writes
eg_valid           out    1       As egc_valid
eg_data            out    256     As egc_data
eg_mask            out    32      As egc_mask
eg_cmd             out    40      As egc_cmd
eg_ready           in     1       As egc_ready
eg_pre             in     5       As egc_pre
=================  =====  ======  ==========================================================

6.2 Rules at the partition boundary
-----------------------------------

The top sends an element only to a bank queue with a free entry, and the partition
never refuses one. It accepts one element per cycle. The top counts 16 credits for
each bank, takes one for each element sent and returns one for each free pulse, so a
bank queue can never overflow. The free pulses follow the refill order of
Tickhill-SSU Specification, section 5.2. Every input and output of the partition is
registered inside it, except clk, the test pins, the scan chains and eg_ready. eg_ready
reaches only the load enables of the egress register and its skid register, because a
registered ready could not meet the handshake of section 3.1.
