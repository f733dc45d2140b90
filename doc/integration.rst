================================
Tickhill-SSU Integration Notes
================================

The SSU is delivered as one hard block, ssu_top, which contains eight placed
instances of the partition ssu_channel. On the base die it connects to four host
credit links, to the memory controllers of the eight channels of its quadrant, to a
register master on a separate clock, to the test controller's scan chains, and to the
supply bumps. Ports and registers are defined in Tickhill-SSU Ports and Registers,
and the architecture and floorplan in Tickhill-SSU Specification.

1 Connections
=============

1.1 Interfaces
--------------

The following table lists what each group of ports connects to and the edge of the
block where it lies.

=================  ===============================================  ======================
Ports              Connects to                                      Edge
=================  ===============================================  ======================
clk                Main clock, 850 MHz                              North
rst_n              Main reset, also used by the host credit         North
                   counters and the memory controllers
reg_clk            Register master clock, 100 MHz                   West
reg_rst_n          Register master reset                            West
ing0 to ing3       Host credit links                                North, west of the
                                                                    notch
eg0 to eg7         Memory controllers of channels 0 to 7            South, in channel
                                                                    order
reg_*              Register master                                  West
test_mode, scan_*  Test controller                                  North, beside the
                                                                    notch
VDD, VSS           Base-die bumps on a 50 um pitch for each rail    M9 mesh
=================  ===============================================  ======================

clk and reg_clk are asynchronous to each other, and no phase or frequency relation is
required between them, except that reg_rst_n may be asserted without rst_n only while
clk runs at least twice as fast as reg_clk. All crossings are inside the SSU.

1.2 Reset sequencing
--------------------

At power-up both resets are asserted while both clocks run, and each is held for at
least its minimum length (Tickhill-SSU Ports and Registers, section 1.2). At the
nominal clocks the reg_clk term decides, so rst_n is held for at least 40 ns. The two
resets may be released in either order.

The host credit counters and the memory controllers must be reset with rst_n. After
rst_n the host holds no credit, and the SSU withdraws any write that it was offering.
Either reset can later be asserted alone, with the effects given in Tickhill-SSU Ports
and Registers, section 1.3.

1.3 Software bring-up
---------------------

Software brings the SSU up in the following order:

1. Release rst_n and reg_rst_n.
2. Write HASH_MASK0 to HASH_MASK6.
3. Write STARVE_LIMIT if its reset value does not suit. It can also be written later.
4. Write 1 to bit 0 of CTRL to set the enable bit.
5. Each host port then receives its 12 initial credits in consecutive cycles. The host
   samples the first of them 3 clk edges after the clk-domain write of CTRL. Bit 1 of
   STATUS is set once all four ports have received theirs.

The enable bit can only be cleared by rst_n, and the hash masks ignore writes while it
is set. To change the hash, rst_n must be asserted, and the sequence repeated from
step 2.

2 Host credit links
===================

Each host port keeps a credit counter for its input buffer. The host must:

* clear the counter with rst_n, so that it starts at zero
* send an element only while the counter is above zero, and decrement it for each
  element sent
* add one credit for each cycle in which ingp_credit is 1
* launch an element at most 4 cycles after it samples a credit, to reach the full rate
* keep address bits [63:34] and [2:0] at zero, because other addresses are dropped

A slower host is served correctly at a lower rate. An element sent without a credit
breaks the protocol. It is discarded as Tickhill-SSU Ports and Registers, section 2.2
describes. This includes an element captured before the host can have sampled its
first credit. The SSU keeps the order of writes from one port to one address, and the
order between ports is free (Tickhill-SSU Ports and Registers, section 2.4).

The ingress budget is 590 ps outside the SSU, counted from the mean clock arrival at
its registers, so the host should drive ingp_valid, ingp_addr, ingp_data and ingp_be
from registers and capture ingp_credit in a register.

3 Memory controllers
====================

Each egress port carries merged line writes under valid/ready (Tickhill-SSU Ports
and Registers, section 3.1). The controller takes a write at each edge where
egc_valid and egc_ready are both 1, and may drive egc_ready from egc_valid. It
applies only the bytes that egc_mask enables, and applies the writes of a channel in
transfer order. The channel is given by the port, and egc_cmd carries bank, row and
column (section 3.2).

egc_ready is not registered inside the SSU. It reaches only the load enables of the
partition's egress register and skid register, so egc_valid never waits for it. A line
whose elements enable no byte is not issued, so egc_mask is never zero.

egc_pre carries a precharge notice, {valid, bank[3:0]}, for one bank per cycle. The
controller should send a notice whenever it closes the open row of a bank, whatever
the reason. The notice is only a scheduling hint. The controller must still open
whatever row a write needs, because writes can reach it for a closed row.

A controller that holds egc_ready low for long stops all four ingress ports once its
partition and the input buffers have filled (Tickhill-SSU Specification, section
6.3). Nothing is lost, and traffic resumes once egc_ready is raised.

The egress budget is 470 ps outside the SSU, so the controller should capture the
egress outputs in registers and drive egc_ready and egc_pre from registers.

4 Register port
===============

The register master raises reg_req with reg_we, reg_addr and reg_wdata, and holds all
four until a cycle in which reg_ack is 1. reg_ack is 1 for one cycle per access, and
for a read reg_rdata is valid in that cycle. The next access may start in the
following cycle. Outside a reset an access ends at the fifth reg_clk edge, counted
from the first edge that samples reg_req, or at the sixth when the access starts in
the cycle after the previous transfer, and never takes more than 12 cycles.

An access made while rst_n is asserted waits. An access made less than 3 cycles of clk
and 3 cycles of reg_clk after rst_n falls may complete as one pending at the reset. If
rst_n is asserted while an access is pending, the access completes without effect once
the clk domain leaves reset, with reg_rdata at zero, unless the clk domain acknowledged
it before the front end saw the reset. Such an access completes normally, and a read
returns its data. A write never has an effect that survives rst_n. A write that is
pending when reg_rst_n is asserted may or may not take effect and is not acknowledged,
so the register master should be reset with reg_rst_n. The register port budget is
4 ns of the 10 ns reg_clk period.

5 Scan
======

The SSU has 20 scan chains on scan_in[19:0] and scan_out[19:0]. Chains 0 to 15 are
the two chains of each partition, chains 16 to 18 hold the top's clk-domain
registers, and chain 19 its reg_clk-domain registers (Tickhill-SSU Ports and
Registers, section 5). The first synthesis of the top counted 9,361 registers, which
puts about 3,100 on each of chains 16 to 18 and fewer than 100 on chain 19. A trial
synthesis of the partition at a WINDOW_DEPTH of 24 counted about 6,100 registers, or
about 3,050 on each partition chain. The modes are set as given in the following
table.

=======  =========  ===========  ==================  =============================
Mode     scan_en    test_mode    Clocks              Port budget
=======  =========  ===========  ==================  =============================
func     0          0            850 and 100 MHz     As in sections 2 to 4
shift    1          1            both 100 MHz        30% of the period
=======  =========  ===========  ==================  =============================

In test_mode the reset synchronizers and the reset registers toward and inside the
partitions are bypassed, so the test controller drives rst_n and reg_rst_n directly to
every register.

6 Physical integration
======================

6.1 Outline
-----------

The SSU is an L, fixed at RTL freeze. Its bounding box is 717.696 x 264.870 um
(190,096.1 um2), and the notch in the northeast corner is 240.000 x 116.100 um, which
leaves 162,232.1 um2 for the SSU. The notch holds no SSU cells, pins or wires on any
layer, and the test and repair controller is placed there. The LEF gives the bounding
box as its size, and on each layer its obstructions cover the L and leave the notch
free, so that the controller can be placed inside the bounding box.

6.2 Supply
----------

The SSU routes signals up to M7 and carries its supply mesh on M8 and M9. The base die
feeds the mesh from bumps on a 50 um pitch for each rail. The SSU takes 2% of the
supply for static IR drop at the top and 1% inside each partition.

The following table gives the top's grid. Each row of M8 or M9 straps alternates VSS
and VDD, so that each net has one strap every 10 um in both directions.

=========  ===========  ==========  ==========================  ================================
Layer      Direction    Width       Pitch for each net          Centre of the first strap
=========  ===========  ==========  ==========================  ================================
M9         Vertical     2.000 um    10.000 um                   VSS at 4.000 um, VDD at 9.000 um
M8         Horizontal   2.000 um    10.000 um                   VSS at 4.000 um, VDD at 9.000 um
M7         Vertical     0.544 um    10.800 um                   VSS at 2.000 um
M6         Horizontal   0.288 um    5.400 um                    VSS at 0.513 um
M5         Vertical     0.120 um    5.472 um                    VSS at 0.358 um
M1, M2     Horizontal   0.018 um    0.540 um, along the rows    VSS at 0.000 um
=========  ===========  ==========  ==========================  ================================

Each bump lands on a crossing of its own net's M8 and M9 straps. VDD bumps stand at
x = 9 + 50i and y = 9 + 50j um from the SSU's origin, and VSS bumps half a pitch away
in both directions, at x = 34 + 50i and y = 34 + 50j um. Every such point on the L
outside the notch is a bump, 75 for VDD and 60 for VSS, and the rows nearest the south
edge stand 9 um (VDD) and 34 um (VSS) above it. A base die with another bump grid
needs the M8 and M9 offsets moved so that the crossings follow it.

The partitions take their supply at their M6 straps, which the top's M7 straps cross
with via arrays. Under the partitions the south band is fed by M5 straps that stand in
the gaps between the egress pin columns, one of each net every 16.416 um, so that no
cell of the band is more than about 8 um of M1 and M2 rail away from a strap. The
egress pins themselves keep their columns.

The power on the sustained workload and the static drop of run 41 are given in the
following table. The drop counts from the bumps, each one source point, to the worst
cell supply node.

=================================  ===========  ===========  ===========
Figure                             ssu_top      ssu_channel  Combined
=================================  ===========  ===========  ===========
Power, TT                          296.4 mW     34.38 mW     296.4 mW
Static drop, VDD                   1.36%        0.42%        1.78%
Static drop, VSS                   1.47%        0.48%        1.95%
Limit per rail                     2%           1%           3%
=================================  ===========  ===========  ===========

The top's figure includes the eight partitions at 34.38 mW each and 21.4 mW of its
own logic and clock tree. The workload is the bench's run +test=workload, 27 us long,
of which 21,000 cycles carry uniform traffic at full rate.

6.3 Partition abstract
----------------------

ssu_channel is hardened once and placed eight times as u_chan0 to u_chan7, each in
orientation R0, in one row along the south edge at a pitch of 89.712 um. A mirrored
placement is not allowed, because it would reverse the egress pin order. The
partition's LEF, Liberty, netlist and SPEF are delivered with the top (section 11).

6.4 Egress pins
---------------

The egress pins of channel c lie on the south edge under u_chanc and drop straight
from the partition through the band of port buffers, so the controller of channel c
should be placed south of u_chanc. The origin of channel c lies c x 89.712 um east of
the die's west edge, and u_chanc stands 4.896 um east of it. Each die pin stands
directly under the partition pin that drives or receives it, on the same layer. The
pins of every channel therefore have the same offsets from the channel's origin, the
same layers and the same widths. Die pin egc_B carries bit B of channel c (eg3_data[17],
for example).

The 335 pins of a channel fill three groups along its 89.712 um, as given in the
following table (run 33). Offsets are pin centres from the channel's origin.

==================  =====  ==========================================================
Offset (um)         Pins   Bits, from west to east
==================  =====  ==========================================================
8.793 to 39.660     144    mask[0] to mask[15] and data[0] to data[127], each mask bit
                           ahead of the eight data bits of its byte
39.897 to 49.833    47     valid, ready, pre[0] to pre[4], cmd[0] to cmd[39]
50.028 to 80.937    144    mask[16] to mask[31] and data[128] to data[255], in the same
                           pattern
==================  =====  ==========================================================

The first 8.793 um and the last 8.775 um of each channel hold no pin. The pins
alternate between M3 and M5, starting on M3 with mask[0], so 168 pins are on M3 and
167 on M5. Centres are 0.195 um and 0.237 um apart in turn. egc_ready and egc_pre[4:0]
are inputs, and the other 329 pins are outputs. Every signal pin of the SSU is 0.432 um
deep with its outer side on the die edge, and is 0.018 um wide on M3, 0.024 um on M4
and M5, and 0.032 um on M6.

6.5 Host side pins
------------------

The ingress pins lie on the north edge west of the notch, with rst_n and clk among
them and the test pins next to the notch. The register pins, reg_clk and reg_rst_n lie
on the west edge. The pin placer puts each pin within its region of the floorplan, so
the bits of a bus do not follow one another along the edge, and the ingress pins of the
four ports are interleaved. The spans are given in the following table (run 33).
Positions on the north edge are measured from the die's west edge, and positions on the
west edge from its south edge.

==========================  =====  =====  =====================  ==========
Interface                   Pins   Edge   Position (um)          Layers
==========================  =====  =====  =====================  ==========
ing0 to ing3                552    North  284.697 to 388.332     M3, M5
rst_n                       1      North  356.625                M3
clk                         1      North  358.860                M5
test_mode, scan_en,         42     North  417.708 to 477.081     M3, M5
scan_in, scan_out
reg_* with reg_clk and      85     West   124.304 to 164.076     M4, M6
reg_rst_n
==========================  =====  =====  =====================  ==========

clk stands at the middle of the north edge, above the middle of the partition row. The
test pins lie in the 60 um west of the notch, whose west side is at 477.696 um. On the
west edge, reg_wdata[31:16] and reg_addr[1:0] lie between 124.304 and 125.772 um, and
the other register pins between 158.864 and 164.076 um. The supply pins VDD and VSS
are not listed.

6.6 Pin tables
--------------

``make handoff`` writes the pin tables of the following table to build/handoff. The
ssu_top tables are read from the final top DEF, and the partition's pin order is copied
from its floorplan. Each CSV table is also written as an .rst file of the same name
with the same rows. In the CSV files the lines that begin with # name the generator and
the DEF, and give the origin and the units, and a header row names the columns.

===============================  ===================================================
File                             Contents
===============================  ===================================================
ssu_top_egress_pins.csv          Egress pins of one channel, in order of offset
ssu_top_ingress_pins.csv         Pins of ing0 to ing3
ssu_top_register_pins.csv        reg_* pins with reg_clk and reg_rst_n, and rst_n
ssu_top_clock_test_pins.csv      clk, test_mode, scan_en, scan_in and scan_out
ssu_channel_pin_order.txt        Egress pins of the partition, with their offsets
                                 from its west edge
===============================  ===================================================

The egress table is written only when all eight channels match channel 0. The
generator fails, and writes no table, when a pin of any channel differs from channel 0
in offset, layer, width, length, edge or direction, or when a pin is missing.

7 Clocks and resets
===================

7.1 Insertion delay
-------------------

The insertion delay of clk and reg_clk runs from the clock pin, driven by the
constraints' driving cell (BUFx2_ASAP7_75t_R), to the clock pins of the registers and
register files. It is taken on the rising edge, midway between the early and the late
arrival, and the chip's clock tree can balance its own sinks against it. For a
partition instance the figures are the arrival at its clk pin plus the earliest and
the latest insertion of the partition's timing view, and the mean is the midpoint of
the two. The ssu_channel rows give the partition alone, from its clk pin. The register
files are the three in each partition, with two clock pins each, and the top has none
of its own. The delays measured on run 33 are given in the following table, in ps.

=======  ===========  ==============  =====  =====================  =====================  =====================
Clock    Level        Sinks           Count  SS min / mean / max    TT min / mean / max    FF min / mean / max
=======  ===========  ==============  =====  =====================  =====================  =====================
clk      ssu_top      Registers        9940  570.9 / 602.0 / 628.0  413.9 / 436.0 / 455.2  320.6 / 340.4 / 356.2
clk      ssu_top      u_chan0                555.8 / 597.5 / 639.3  407.8 / 435.8 / 463.9  322.0 / 342.4 / 362.7
clk      ssu_top      u_chan1                555.6 / 597.3 / 639.0  407.5 / 435.6 / 463.7  321.8 / 342.1 / 362.4
clk      ssu_top      u_chan2                556.3 / 598.0 / 639.7  409.6 / 437.7 / 465.8  324.6 / 344.9 / 365.2
clk      ssu_top      u_chan3                555.9 / 597.6 / 639.4  409.3 / 437.3 / 465.4  324.3 / 344.6 / 364.9
clk      ssu_top      u_chan4                554.7 / 596.5 / 638.2  407.9 / 436.0 / 464.1  323.4 / 343.7 / 364.0
clk      ssu_top      u_chan5                558.5 / 600.3 / 642.0  412.3 / 440.3 / 468.4  327.8 / 348.1 / 368.4
clk      ssu_top      u_chan6                544.5 / 586.2 / 628.0  402.4 / 430.5 / 458.6  319.6 / 339.9 / 360.2
clk      ssu_top      u_chan7                544.2 / 585.9 / 627.6  402.1 / 430.1 / 458.2  319.3 / 339.6 / 359.9
clk      ssu_channel  Registers        6106  236.2 / 273.5 / 304.3  169.8 / 196.7 / 215.6  132.1 / 153.0 / 165.3
clk      ssu_channel  Register files      6  235.8 / 244.2 / 250.2  169.5 / 176.2 / 181.5  131.8 / 137.2 / 141.9
reg_clk  ssu_top      Registers          73  226.0 / 226.4 / 226.7  165.2 / 165.6 / 166.0  130.3 / 130.7 / 131.1
=======  ===========  ==============  =====  =====================  =====================  =====================

7.2 Partition clock balance
---------------------------

The partitions' clocks are balanced on the mean arrival at their registers, which must
lie within 30 ps of the mean over the top's registers. The flat timing check measures
this in func mode from both netlists and SPEFs, with the register files left out of
the partition's mean. Shift mode runs the same tree at 100 MHz and is not checked. The
offsets of run 33 are given in the following table, in ps, against a top register mean
of 602.0 ps at SS and 340.4 ps at FF. A negative offset means that the instance's
registers are clocked earlier than the top's.

========  =======  =======
Instance  SS       FF
========  =======  =======
u_chan0     -3.1     +5.5
u_chan1     -3.4     +5.3
u_chan2     -2.7     +8.1
u_chan3     -3.0     +7.7
u_chan4     -4.2     +6.8
u_chan5     -0.5    +11.2
u_chan6    -14.4     +3.0
u_chan7    -14.8     +2.7
========  =======  =======

7.3 Resets
----------

rst_n and reg_rst_n are asynchronous at the pins. Each enters a two-flop synchronizer
of its own clock, and acts directly on the registers in test mode (section 5). The
constraints bound each reset path inside the SSU to one period of its clock, without
clock latency and without a hold check, so in func mode the base die needs no timing
relation between a reset and its clock.

8 Partition budgets
===================

ssu_channel is timed on its own against a budget at each pin group, which is the part
of the clock period that the path outside the partition may take. The top is laid out
so that each of the eight placed instances meets these budgets, and the flat timing
run of the whole SSU checks that they do.

8.1 Pin groups
--------------

The partition's pins fall into the groups of the following table.

==========  =========  ==============================================
Group       Direction  Ports
==========  =========  ==============================================
element     input      in_*, rst_n, cfg_starve_limit
egress_in   input      eg_ready, eg_pre
free        output     free_valid, free_bank
egress_out  output     eg_valid, eg_data, eg_mask, eg_cmd
test_in     input      test_mode, scan_en, scan_in
test_out    output     scan_out
==========  =========  ==============================================

clk is in no group. test_mode and scan_en are constant in both modes and carry no
timed path. The reserved bits eg_cmd[39:26] are tied low, and in shift mode rst_n is
bounded by a maximum delay without a hold check, so these pins are left out of the
figures of section 8.3.

8.2 Reference and derivation
----------------------------

Every budget counts from the mean arrival of clk at the partition's own registers,
with clock gates and register files left out of the mean. The partition's constraints
place each port delay on the clock of the register whose arrival lies nearest that
mean. A budget therefore holds wherever the top's tree delivers clk to the partition,
as long as the partition's registers are clocked near the top's (section 7.2).

A max budget is met when the latest outside arrival at an input, or the outside share
of the period at an output, is no greater than the budget. A min budget is met when
the earliest outside arrival at an input, or the shortest outside path of an output
less the capture register's hold, is no less than the budget. The max budgets were
derived at SS and the min budgets at FF with 30 ps between the partition's clock and
the top's, and the flat check applies both at either corner. The setup and hold
uncertainties of 35 ps and 8 ps belong to the partition and are not part of the
outside share.

In func mode the test pins have half of the 1176 ps period. In shift mode every group
has 40% of the 10000 ps period, which covers the 30% that the die pins have outside
and the top's path from a die pin to a partition pin. The min budgets of shift mode
are those of func mode, since the paths and clocks are the same.

The egress inputs (eg_ready, eg_pre) and the free outputs have a hold budget of -40 ps
in both modes. A free output gets the capture register's hold plus 30 ps less its
shortest outside path. The egress inputs get 30 ps below what the rule for inputs
gives, because the top times them against the partition's timing view, whose clock
path shares no pessimism credit with the reference register of the die pin. Hold
buffers at the top pushed the ready and precharge paths over their setup budget at SS,
so the partition pads these inputs on its own clock tree instead, where its internal
paths have setup slack to spare.

8.3 Budgets and run 33 figures
------------------------------

.. Generated by scripts/budget_table from the flat timing reports of run 33

The following table gives the budget of each pin group of ssu_channel in ps, and the
placed instance with the least margin against it in run 33, for setup at SS and for
hold at FF. Outside times count from the mean clk arrival at the instance's own
registers, which the Clock columns give, late for input setup and output hold and
early for input hold and output setup.

==========  =========  =====  ======  =====  ===========  =====  =======  =======  ==========  =====  =======  ======
Group       Direction  Mode   Max     Min    Setup at SS  Clock  Outside  Margin   Hold at FF  Clock  Outside  Margin
==========  =========  =====  ======  =====  ===========  =====  =======  =======  ==========  =====  =======  ======
element     input      func    300.0    0.0  u_chan3      646.1    282.9    +17.1  u_chan4     320.9     24.8   +24.8
element     input      shift  4000.0    0.0  u_chan3      646.1    282.9  +3717.1  u_chan4     320.9     24.8   +24.8
egress_in   input      func    600.0  -40.0  u_chan6      634.1    567.4    +32.6  u_chan5     324.9      5.2   +45.2
egress_in   input      shift  4000.0  -40.0  u_chan6      634.1   3097.4   +902.6  u_chan5     324.9      5.2   +45.2
free        output     func    300.0  -40.0  u_chan3      551.9     48.0   +252.0  u_chan3     375.1      7.9   +47.9
free        output     shift  4000.0  -40.0  u_chan3      551.9     48.0  +3952.0  u_chan3     375.1      7.9   +47.9
egress_out  output     func    600.0  -10.0  u_chan4      551.4    544.2    +55.8  u_chan1     372.5     23.6   +33.6
egress_out  output     shift  4000.0  -10.0  u_chan4      551.4   3074.2   +925.8  u_chan1     372.5     23.6   +33.6
test_in     input      func    588.0    0.0  u_chan7      633.7    521.9    +66.1  u_chan5     324.9     56.0   +56.0
test_in     input      shift  4000.0    0.0  u_chan7      633.7   3463.1   +536.9  u_chan5     324.9     56.0   +56.0
test_out    output     func    588.0    0.0  u_chan6      541.1    550.8    +37.2  u_chan4     373.6    118.6  +118.6
test_out    output     shift  4000.0    0.0  u_chan6      541.1   3492.0   +508.0  u_chan4     373.6    118.6  +118.6
==========  =========  =====  ======  =====  ===========  =====  =======  =======  ==========  =====  =======  ======

All budgets were met at every instance in both modes at both corners in run 33. The
least margins are those of the element inputs, 17.1 ps for setup at u_chan3 and 24.8 ps
for hold at u_chan4. The flat check passed in all four sessions, with a worst setup
slack of 132.0 ps (func mode at SS) and a worst hold slack of 10.2 ps (at FF).

The reports of the four flat sessions (func and shift mode, at SS and FF) are in
build/handoff/flat_timing. MODE_CORNER_boundary.rpt holds the worst setup and the worst
hold path through each pin group of each instance, 96 paths, each headed by the
instance, the group, its budget, the outside time and the margin. MODE_CORNER_clock.rpt
holds the clock table of section 7.2, and MODE_CORNER.rpt, MODE_CORNER_setup.rpt and
MODE_CORNER_hold.rpt the summary and the worst paths of each path group.

9 Hand-off constraints
======================

9.1 Files
---------

Each level is delivered with one stand-alone SDC for each mode, written from the
project's constraints on the final layout. The files carry the same clocks,
exceptions, case analysis, derates, drivers and loads, and source no other file. They
are listed in the following table and stand in build/handoff.

=====================  ===========  ======  ==============================================
File                   Level        Mode    Use
=====================  ===========  ======  ==============================================
ssu_top_func.sdc       ssu_top      func    Functional timing of the SSU, clk at 850 MHz
ssu_top_shift.sdc      ssu_top      shift   Scan shift, both clocks at 100 MHz
ssu_channel_func.sdc   ssu_channel  func    Functional timing of one partition
ssu_channel_shift.sdc  ssu_channel  shift   Scan shift of one partition
=====================  ===========  ======  ==============================================

The clocks are propagated, so the files serve the routed netlist with its SPEF. Like
the project's constraints, they contain Tcl loops and bus indices in names (such as
eg0_cmd[$bit]), which the timer must read as OpenSTA does.

9.2 Corner selection
--------------------

Each file holds the port delays of SS, TT and FF. The corner is selected by the
variable SSU_CORNER, which must be set to SS, TT or FF before the file is read, as a
Tcl variable or in the environment. There is no default, and a file read without it or
with any other value stops with an error. For example, the slow corner of the
functional mode is read as follows::

   set SSU_CORNER SS
   read_sdc ssu_top_func.sdc

9.3 Port delays
---------------

Each port budget counts from the mean clock arrival at the level's registers (sections
2 to 5 for ssu_top, section 8 for ssu_channel). In the hand-off files this reference is
the clock arrival at the register whose latency lies nearest that mean, and every port
delay is written as a plain value relative to the clock edge at the clock pin. An input
delay is the budget plus the late arrival for -max and plus the early arrival for -min.
An output delay is the budget less the early arrival for -max and less the late arrival
for -min. The arrivals measured on run 33 are given in the following table, in ps.
They are the same in both modes.

===========  ========  ======  ========  ========
Level        Clock     Corner  Early     Late
===========  ========  ======  ========  ========
ssu_top      clk       SS        555.69    646.62
ssu_top      clk       TT        404.49    468.31
ssu_top      clk       FF        317.57    369.11
ssu_top      reg_clk   SS        210.27    242.02
ssu_top      reg_clk   TT        153.79    177.04
ssu_top      reg_clk   FF        121.28    139.72
ssu_channel  clk       SS        249.34    292.30
ssu_channel  clk       TT        183.21    215.87
ssu_channel  clk       FF        141.71    166.43
===========  ========  ======  ========  ========

9.4 Comparison with the project's constraints
---------------------------------------------

``make sdc-compare``, which ``make checks`` runs, times each level in both modes at SS
and FF, once with the project's constraints and once with the hand-off file. It
compares the worst slack and the total negative slack of every path group and of the
inputs and outputs of every port budget, and fails where two figures differ by more
than 0.1 ps. On run 33 all 160 figures agreed, and the largest difference was 0.01 ps.

The comparison is made without clock reconvergence pessimism removal (CRPR). The
project's constraints count each output delay from a register inside the SSU, so an
output path earns CRPR credit for the clock tree that its launching register shares
with that register. No register outside the SSU shares that tree, and the hand-off
files give no such credit. Output slack is therefore lower with the hand-off files
than in the project's own timing, by up to the amounts of the following table (run 33,
largest over the output ports of the level, in ps).

===========  ======  =======  =======
Level        Corner  Setup    Hold
===========  ======  =======  =======
ssu_top      SS        63.61    63.61
ssu_top      FF        33.41    33.41
ssu_channel  SS        14.64    22.20
ssu_channel  FF         7.75     7.75
===========  ======  =======  =======

The lowest output slack with the hand-off files is 5.03 ps, for hold at the egress
outputs of ssu_top at FF.

10 Estimates
============

The register files (fakeregfile_128x64) come from the kit with a timing view at the
typical corner only (0.7 V, 25 C). Every corner is timed with that view, derated by 10%
early and late instead of the 5% of the other cells. The kit has no layout for them, so
they are empty cells in the GDS.

The top's own layout and timing see each partition through its timing views, which
abstract its paths at the pins. The flat timing of section 8 reads both netlists and
both SPEFs, with the partition's under each of the eight instances, and so checks the
partition boundaries on the wires themselves.

The power of the register files is not measured. The power figures take what the
register file's timing view states, plus the specification's 5 mW for each register
file, so they and the static drop rest on an estimate. The timing view gives each
clock pin 1.345 pJ at every edge, about 0.013 pJ to each enable pin and no energy to
the address, data and mask pins. The following table gives the power of each
register file on the workload run by these parts, in mW, before and after the clock
gates of release 1.1 (scripts/power_classes on the partition's power check of runs 43
and 45). In release 1.0 both clock pins toggled in every cycle. In release 1.1 each
toggles only in a cycle with a read or a write, which is 22.6% of the cycles for a
data file and 45.2% for the meta file.

=====================  ===========  ===========  =======  ==========  =======
Register file          Clock pins   Other pins   Leakage  Stated      Total
=====================  ===========  ===========  =======  ==========  =======
Data file, 1.0         4.575        0.012        0.129    5.000       9.716
Meta file, 1.0         4.575        0.012        0.129    5.000       9.716
Data file, 1.1         1.034        0.013        0.129    5.000       6.176
Meta file, 1.1         2.066        0.014        0.129    5.000       7.209
Partition, 1.0         13.724       0.041        0.387    15.000      29.152
Partition, 1.1         4.134        0.040        0.387    15.000      19.561
=====================  ===========  ===========  =======  ==========  =======

The stated 5 mW of each file is now the larger part of a partition's 24.7 mW, and no
gating changes it.

11 Hand-off views
=================

``make handoff`` copies the layouts and views into build/handoff and then runs the
targets of the following table, which write the generated views there. The views of
ssu_top and ssu_channel are delivered together.

=================  ===============================================  =============
View               Files                                            Target
=================  ===============================================  =============
GDS                ssu_top.gds (the eight partitions merged),       handoff
                   ssu_channel.gds
LEF                ssu_top.lef, ssu_channel.lef                     handoff
Liberty            ssu_top_slow.lib, ssu_top_typical.lib,           handoff
                   ssu_top_fast.lib, and the same three of
                   ssu_channel
Netlist            ssu_top.v, ssu_channel.v (routed)                handoff
SPEF               ssu_top.spef, ssu_channel.spef                   handoff
Pin tables         ssu_top_egress_pins, ssu_top_ingress_pins,       handoff-pins
                   ssu_top_register_pins and
                   ssu_top_clock_test_pins (.csv and .rst)
Partition pins     ssu_channel_pin_order.txt                        handoff
GDS read-back      ssu_top_gds_readback.txt                         handoff-gds
SDC                ssu_top_func.sdc, ssu_top_shift.sdc,             handoff-sdc
                   ssu_channel_func.sdc, ssu_channel_shift.sdc
Clock insertion    clock_insertion.txt (section 7.1)                handoff-sdc
Flat timing        flat_timing/MODE_CORNER.rpt and its _clock,      handoff-flat
                   _setup, _hold and _boundary reports
Partition budgets  partition_budgets.rst (section 8.3)              handoff-flat
SDC comparison     compare/sdc_compare.txt (section 9.4)            checks
=================  ===============================================  =============

The Liberty views are at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
The GDS read-back checks that the assembled GDS has ssu_top as its only top cell, the
eight partitions in R0 at the positions of the DEF, no shape in the notch and no empty
cell other than the register files. ``make checks`` runs the project's checks, the SDC
comparison among them.
