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
required between them. All crossings are inside the SSU.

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

A slower host is served correctly at a lower rate. An element sent without a credit is
discarded and counted in OVERFLOW, whatever its address, and earns no credit. This
includes an element captured before the host can have sampled its first credit. The
SSU keeps the order of writes from one port to one address, and the order between
ports is free (Tickhill-SSU Ports and Registers, section 2.4).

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
reg_rdata is valid in that cycle. The next access may start in the following cycle.
Outside a reset an access ends at the fifth reg_clk edge, counted from the first edge
that samples reg_req, and never takes more than 12 cycles.

An access made while rst_n is asserted waits. If rst_n is asserted while an access is
pending, the access completes without effect once the clk domain leaves reset, with
reg_rdata at zero, unless the clk domain acknowledged it before the front end saw the
reset. Such an access completes normally, and a read returns its data. A write never
has an effect that survives rst_n. A write that is pending when reg_rst_n is asserted
may or may not take effect and is not acknowledged, so the register master should be
reset with reg_rst_n. The register port budget is 4 ns of the 10 ns reg_clk period.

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

6.3 Partition abstract
----------------------

ssu_channel is hardened once and placed eight times as u_chan0 to u_chan7, each in
orientation R0, in one row along the south edge at a pitch of 89.712 um. A mirrored
placement is not allowed, because it would reverse the egress pin order. The
partition's LEF, Liberty, netlist and SPEF are delivered with the top, and a flat
timing run at chip level reads the partition netlist and SPEF under each of the eight
instances.

6.4 Egress pin order
--------------------

The egress pins of channel c lie on the south edge within the width of u_chanc, and
drop straight from the partition through a band of port buffers. Their positions and
layers are given in the pin order table in the hand-off views. The controller of
channel c should be placed south of u_chanc, so that its wires run straight south.

7 Hand-off views
================

The views delivered for integration are listed in the following table.

=================  =========================  ===============================================
View               Levels                     Contents
=================  =========================  ===============================================
GDS                ssu_top                    Layout with the eight partitions merged
LEF                ssu_top, ssu_channel       Abstracts with pins, blockages and the L outline
Liberty            ssu_top, ssu_channel       SS at 0.63 V and 100 C, TT, FF at 0.77 V and 0 C
Netlist            ssu_top, ssu_channel       Routed Verilog netlist
SPEF               ssu_top, ssu_channel       Extracted parasitics
SDC                ssu_top                    Constraints of the func and shift modes
Pin order table    ssu_channel                Position and layer of each partition pin
=================  =========================  ===============================================
