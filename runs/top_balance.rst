=====================================================
Run record: top clock balance and transport stages
=====================================================

1 Runs
======

The top was laid out six times from the floorplan on the partition of runs 6 and 16,
make flat-timing was run on four of the results, and the last one was taken on by an
ECO on its routed database. Each run changed the items
named in the following table, and the figures are those of the flow's final stage
(setup and hold at SS, hold at FF) and of the flat check at SS in func mode.

===  ========================================  =======  =======  =======  ===========  ===========
Run  Change                                    Setup    Hold SS  Hold FF  Hold bufs    Flat misses
===  ========================================  =======  =======  =======  ===========  ===========
s1   earlier session, views without wires      +45.2    --       +3.9     18,136       165
s2   views on the final SPEF, channel 9.792    +62.8    +15.0    +5.0     28,945       1,576
s3   partition clock delay, registers moved    +11.5    +11.0    +5.1     22,454       124
s4   every buffer joins a region               stopped at the clock tree, -2,512 ps
s5   chain inverters join their region         -23.7    +18.1    +5.0     27,887       12
s6   fan-in joins after each repair            stopped at placement, -884 ps
s7   test muxes kept, fan-in joins once        +65.3    +14.7    +5.0     18,152       254
eco  s7 with the ECO of section 4              +65.3    +14.7    +5.0     15,895       0
s8   test muxes held after the port buffers    +10.7    +20.7    +5.2     21,549       8
===  ========================================  =======  =======  =======  ===========  ===========

Flat misses count the partition pins over their budgets at SS in func mode, from
build/f*_checks/flat_timing/func_SS.rpt. The counts of s2 and s3 leave out 112 false
faults of the check itself (section 3.4).

2 Findings
==========

2.1 Views without wires
-----------------------

The views of the earlier session gave 202 ps of clock insertion at SS, against a mean
of 264 ps in the partition's sign-off run. The layout tool reports
``Timing and power see no wires until write_spef and read_spef bring them this
extraction``, so the views had been written without wires. They now read the final
SPEF and give 229 ps (min_clock_tree_path) to 309 ps (max_clock_tree_path) at the
smallest slew.

2.2 Partitions ahead of the top
-------------------------------

With the corrected views (s2), the tree builder still left the partitions' registers
28 to 49 ps ahead of the top's mean at SS. The die's egress outputs have a hold
bound of 0 against that mean, so each of the 2,632 egress paths took two to four
hold buffers, and the egress outputs missed their 600 ps budget (up to 718 ps). In s3
and later runs, buffers ahead of each partition's clk pin bring its registers within
8 ps of the top's mean, one or two BUFx4 per partition. The egress outputs then met
their budgets in s3 and s5.

2.3 Transport registers away from their pins
--------------------------------------------

In s2 the element inputs missed their 300 ps budget at every partition but u_chan4
(up to 450 ps). A traced path ran from u_transport0.payload[76] at x = 81.9 um to
u_chan0/in_col[2] at x = 9.4 um, through five buffers and an inverter (320 ps). The
crossbar pulls the registers along the channel, and the inverter that synthesis adds
behind each QN-only scan flop belonged to no region, so the legalizer kept it out of
the transport region, at its north edge 25 um away. Since s3 the registers that drive
partition inputs are moved above their pins after global placement, and since s5
their inverters and buffers join their regions. The misses fell to 12 pins in s5.

2.4 Regions that grew
---------------------

Two rules for joining cells to the transport regions took in far too much. In s4
every buffer and inverter joined a region next to a member, which pulled the reset
tree of all eight partitions into one region (-2,512 ps at the clock tree). In s6
every cell whose loads all lay in one region joined it after each repair, which pulled
whole repeater chains from the crossbar into the regions (-884 ps at placement). Both
runs were stopped. The first rule was limited to the chains between a register and a
partition pin, and the second runs once, on the synthesized netlist at the floorplan.

2.5 A test multiplexer rewritten by repair
------------------------------------------

In s5, rst_n missed its 300 ps budget at u_chan0, 2 and 7 (464 to 518 ps) on a timed
path from u_reset.u_clk_sync.stage2 past the transport register. Repair had rewritten
u_transport0.u_reset_bypass.u_select (AO22x1) into an OAI21 and an inverter whose
inputs reconverge, so case analysis on test_mode no longer cut the test path. The
test multiplexers are now set dont_touch at the floorplan, and rst_n met its budget
at every partition in s7.

2.6 Chain ports in func mode
----------------------------

In s5 the worst setup path ran from u_chan0/scan_out[1] to the die's scan_out[1],
about 450 um away, and missed the func-mode chain budget of 10% by 31 ps once
u_chan0's clock was delayed. The chains carry no data outside shift mode, and the
budget is now 5% in constraints/ssu_top.sdc and signoff/ssu_top.toml.

3 Flat timing of s7
===================

3.1 Results
-----------

The following table gives the sessions of make flat-timing on s7.

=======  ======  ==========  ========  ==================================
Mode     Corner  Setup WNS   Hold WNS  Result
=======  ======  ==========  ========  ==================================
func     SS      +135.0      +25.0     254 pins over their budgets
func     FF      +346.9      +11.1     PASS, budgets met at all 8
shift    SS      +5,212.4    +25.0     PASS, budgets met at all 8
shift    FF      +5,602.3    +11.1     PASS, budgets met at all 8
=======  ======  ==========  ========  ==================================

3.2 Misses
----------

The misses at SS in func mode are given in the following table, with the worst
outside delay of each group against its budget.

==========  ====================  =====  ===========  ========
Instance    Group                 Pins   Worst        Budget
==========  ====================  =====  ===========  ========
u_chan1     egress outputs        5      623.2 ps     600 ps
u_chan2     eg_ready, eg_pre      1      615.9 ps     600 ps
u_chan3     egress outputs        129    641.3 ps     600 ps
u_chan4     egress outputs        115    641.2 ps     600 ps
u_chan5     eg_ready, eg_pre      1      608.5 ps     600 ps
u_chan6     free return           1      395.9 ps     300 ps
u_chan7     egress outputs        2      600.4 ps     600 ps
==========  ====================  =====  ===========  ========

3.3 Causes
----------

The egress outputs and inputs trade against each other through the partition's clock
offset. After routing, u_chan3 and u_chan4 stood 19 ps behind the top's mean at SS
(build/ssu_top/final/partition_clock.rpt), although the delay buffers had set them
within 8 ps on placement parasitics, and eg3_data[5] still carries four hold buffers
(125 ps at SS). eg2_pre[0] carries hold buffers that the flow inserted before routing,
and reads 49 ps of hold slack at FF once routed. free_valid of u_chan6 runs through
a chain of twelve repair buffers along an 80 um detour to its transport register.
The ECO of section 4 removes these causes.

3.4 The check itself
--------------------

In s2 and s3 the check reported every reserved command bit (eg_cmd[26] to [39]) as
an untimed pin, 112 faults a session. Its patterns had lost their backslashes when
read as a Tcl list. They are now written as braced list elements, and the shift-mode
sessions also allow rst_n, which reaches the partitions past the synchronizers under
a bound without a hold check.

4 ECO on the routed database
============================

flow/ssu_top/eco.tcl runs between the route and final stages, on the routed database
and the route stage's extraction. It found the following, and routed the changed
nets again with no router violation.

- 2,257 hold buffers on 2,552 egress paths (eg_valid, eg_data, eg_mask and eg_cmd
  out, eg_ready and eg_pre in) were surplus: the hold slack at the path's end, at
  FF, stayed at least 15 ps without them. Paths with three or four hold buffers had
  read 51 to 78 ps of hold slack.
- 49 repair buffers stood on the free return paths between the partitions and their
  transport registers, and were removed. The 19 registers and reset gates behind
  them were moved above their pins and legalized.
- rst_n drove the reset bypass of ssu_reset without a port buffer, because the test
  multiplexers are held dont_touch from the floorplan on and buffer_ports left the
  pin alone. Sign-off's electrical check failed on it in s7's run (``1 ports meet
  logic with no buffer or pad between: rst_n``). The ECO puts a BUFx2 beside the
  pin.

The flow's own timing did not change (setup +65.3 ps and hold +14.7 ps at SS, hold
+5.0 ps at FF), and the top lost 2,305 cells, to 80,352. make flat-timing on the
result gave the following.

=======  ======  ==========  ========  ==================================
Mode     Corner  Setup WNS   Hold WNS  Result
=======  ======  ==========  ========  ==================================
func     SS      +135.0      +25.0     PASS, budgets met at all 8
func     FF      +347.7      +11.1     PASS, budgets met at all 8
shift    SS      +5,212.4    +25.0     PASS, budgets met at all 8
shift    FF      +5,602.3    +11.1     PASS, budgets met at all 8
=======  ======  ==========  ========  ==================================

The ECO was developed on a copy of s7's build while s7's own sign-off run went on,
and the top's whole sign-off run that runs/top_signoff.rst records was made on its
result.

s8 was the first fix of the port buffer: the dont_touch moved behind buffer_ports,
and the top was laid out again from its floorplan. Its setup fell from +65.3 to
+10.7 ps, its hold buffers rose from 18,152 to 21,549, and after the ECO flat timing
still missed eight budgets (eg_ready at u_chan1 by 25 ps at SS, and in shift mode
the hold side of u_chan4's free return, whose registers the ECO had seated by their
pins). The change was taken back, and the ECO buffers the pin instead.

