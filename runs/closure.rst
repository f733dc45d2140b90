==============================================================
Run record: clock balance, hold budgets and the grid that landed
==============================================================

1 Starting point
================

The trial flow of runs 26 and 27 (chain order by clock leaf, trees without useful
skew, no padding of hold ends, surplus removal in the ECO, partition clocks balanced
on the registers' mean) and the wider M8 and M9 grid of run 25 had each been taken
back, because the top then failed flat timing at SS (runs/hold_buffers.rst, section 5,
and runs/power_ir.rst, section 5). The paths behind those misses were read on the
layouts of runs 28 and 30 to 33, one change at a time. Each trial was laid out by make
at four threads in a worktree of its own and judged by flat timing in func mode at SS
and FF before any sign-off run.

2 Egress input hold
===================

On the grid of run 28, the egress inputs of five partitions missed their 600 ps
budget although their partitions lay within 13 ps of the top's register mean. Their
paths carried four to six hold buffers each, as in the following excerpt of u_chan5
at FF.

::

   u_ingress2.g_entry[6].payload[64]/CLK   319.6   (die pin's reference register, early)
   eg5_ready                               320.7
   hold67750, hold67751, input36,
   hold39069, rebuffer45034, hold67004     378.7
   u_chan5/clk                             234.8   (late, behind one BUFx4 delay buffer)
   library hold time of the view            92.5
   slack (MET)                              39.7

The top times an egress input from the die pin's reference register to the
partition's clk pin through the view's hold arc. The two clock paths share no credit,
so the 5% early and late derates on about 300 ps of tree at FF ask for about 30 ps
more than the flat path needs, and a partition delayed behind a buffer asks for more
again. At SS those buffers cost 40 to 50 ps each.

The partition's hold budget of eg_ready and eg_pre was therefore widened from -10 to
-40 ps (constraints/ssu_channel.sdc, commit 0346e14). The partition now pads these six
pins on its own tree, where the paths have over 100 ps to spare, and the top's egress
inputs carry no hold buffer. In run 31 their worst outside time at SS fell from 629.8
to 589.0 ps, and in run 33 to 567.4 ps.

3 Clock aim of the top's tree
=============================

With the egress inputs mended, run 31 (the trial flow, the grid and the new budget)
failed flat timing at SS on three element inputs (up to 329.8 ps against 300), one
test input of u_chan7 (626.6 ps against 588) and the clock offset of u_chan5 (+33.4
ps). The element paths carried five hold buffers behind a load_slew buffer, asked for
by the clock stage. The clock stage aimed the partitions 30 ps late on placement
estimates, so that the route stage could drop delay buffers, and its hold repair
padded the element inputs for clock delay that the route stage then took back. The
routed partitions also came out about 22 ps later against the top's registers than
the estimates had them.

The clock stage now aims the partitions 22 ps early, so that they land on the top's
mean once routed. The route stage drops or adds BUFx4 delay buffers ahead of each clk
pin, and then sizes the last one among 33 buffer sizes and threshold voltages for the
smallest worst offset of SS and FF (run 32). A delay buffer that the route stage adds
has no routed wire yet, and u_chan5 came out 27 ps later in flat timing than its
estimate. The ECO sizes it again on the route stage's extraction (run 33). The offsets
of the eight partitions are given in the following table.

=====================  ==================  ==================  ==================
Partition offset       Run 29              Run 32              Run 33
=====================  ==================  ==================  ==================
SS, func               -31.0 to +8.7 ps    -14.8 to +24.4 ps   -14.8 to -0.5 ps
FF, func               -10.8 to +2.8 ps    +2.7 to +18.5 ps    +2.7 to +11.2 ps
=====================  ==================  ==================  ==================

4 Shift mode hold budgets
=========================

Run 33's flat timing in shift mode at SS found the free outputs of u_chan5 up to
10.8 ps under their hold budget of 0, and run 32's its egress inputs 5.7 ps under. In
shift mode every functional port of the partition had a hold budget of 0, while func
mode gives the free outputs -40 ps and the egress ports -10 and now -40 ps. The paths
and the clocks are the same in both modes, so shift mode now takes the func hold
budgets (commit 0346e14). The partition's layout does not change, since its flow runs
in func mode.

5 Result
========

The flow of commit e8fffbc (chain order by leaf, trees without useful skew, no padding,
the ECO's surplus removal, the clock aim and sizing above, the wider grid) with the
budgets of commit 0346e14 gave the layouts of run 33. A clean clone of commit 995cb57
rebuilt both byte-identical (DEF MD5 23d90122 for the partition and 75255904 for the
top), and the runs of record were made on that clone (run 34). The figures are given
in the following table.

=======================================  ==============  ==============
Figure                                   Run 29          Run 33
=======================================  ==============  ==============
Partition hold buffers                   4,876           1,161
Top hold buffers                         15,827          5,205
Placed cells, all levels                 363,776         319,495
Partition cell area                      5,211 um2       4,895 um2
Flat setup at SS, func                   +135.0 ps       +132.0 ps
Flat hold at FF, func                    +11.1 ps        +10.2 ps
Worst egress input at SS (budget 600)    593.2 ps        567.4 ps
Worst egress output at SS (budget 600)   543.5 ps        544.2 ps
Worst element input at SS (budget 300)   288.4 ps        282.9 ps
Worst test input at SS (budget 588)      490.2 ps        521.9 ps
=======================================  ==============  ==============

Flat timing passed in all four sessions of run 33, with every budget met at all
eight instances and every partition within 15 ps of the top's register mean at SS and
FF. The scan shift, four-state, SLVT share and channel width checks passed on the same
layouts.

6 Hold buffers by class
=======================

The hold buffers of run 33 were counted with scripts/hold_classes on the final
netlists. The binding corner was not read again, since every repair runs in func mode
at FF. The classes are given in the following table.

======================================  ========  ========  =====================
Class                                   Run 23    Run 33    Level
======================================  ========  ========  =====================
Scan chain hops                         3,273     339       ssu_channel
Register-file inputs                    607       374       ssu_channel
Element inputs (in_*)                   297       309       ssu_channel
Configuration and reset inputs          --        29        ssu_channel
Egress inputs (eg_ready, eg_pre)        --        28        ssu_channel
Register to register                    280       58        ssu_channel
Output ports and other                  419       24        ssu_channel
Total                                   4,876     1,161     ssu_channel
Ingress inputs (ing0 to ing3)           4,641     4,253     ssu_top
Scan chain hops                         9,202     773       ssu_top
Register to register                    1,871     163       ssu_top
Other                                   113       16        ssu_top
Total                                   15,827    5,205     ssu_top
======================================  ========  ========  =====================

Both levels are cut by more than half. Three classes stay, each for a cause that the
flow cannot remove.

* Ingress inputs (4,253 at the top) arrive at the registers' mean clock with a hold
  budget of 0 (Tickhill-SSU Specification, section 9.2). Their capture registers share
  no clock path with the reference register, so each takes the full 5% derate on about
  340 ps of tree at FF, about seven buffers an input. Only a later hold budget at the
  host, or a shallower tree, would cut them.
* Register-file inputs (374) meet the register file's 50 ps hold time on a typical-only
  model with a 10% derate.
* Element inputs (309) meet a hold budget of 0 at the partition's mean
  clock, against transport registers beside the partition.

7 Power and static drop
=======================

The top's power and ir checks were run on the clean clone's layouts (run 34, signoff
run signoff/ssu_top.toml --only power,ir), after the partition's whole run. The
figures are given in the following table, with run 29's for comparison.

=====================================  ===============  ===============
Figure                                 Run 29           Run 34
=====================================  ===============  ===============
Top power on the workload              300.1 mW         298.5 mW
Each partition's power                 34.69 mW         34.54 mW
Top logic and clock, without the       22.6 mW          22.2 mW
partitions
Top drop, VDD                          4.23%            1.37% (9.6 mV)
Top drop, VSS                          5.22%            1.48% (10.4 mV)
Partition drop, worst rail             0.27%            0.48% (VSS, 3.4 mV)
Combined drop, worst rail              5.50%            1.96%
=====================================  ===============  ===============

The top's worst points are the partitions' supply nodes, u_chan1 at (125.4, 64.5) um
on VDD and u_chan4 at (394.5, 63.9) um on VSS, as in the trial of run 25. Each bump is
one source point, on the bump grid that doc/integration.rst, section 6.2, states as an
assumption for the base-die owner. The partition's own drop rose from 0.27 to 0.48%,
with its worst points at clock buffers beside the register files, and stays under its
1% share. scripts/combined_ir passed on the two runs' reports.

8 Flat timing excerpt
=====================

The following lines were printed by scripts/budget_table from the four flat timing
sessions of run 33. Setup and hold are slacks in ps, and each margin is that of the
outside time against the partition budget.

::

   Worst paths of the flat timing, run 33
     func   SS  setup WNS    132.0 ps  clk: u_chan2/u_refill.load_entry[1]$_DFFE_PP_ to u_chan2/u_refill.load_entry[23]$_DFFE_PP_
     func   SS  hold  WNS     23.3 ps  clk: u_xbar.g_output[7].payload[80]$_DFF_P_ to u_xbar.g_output[7].payload[91]$_DFF_P_
     func   FF  setup WNS    356.6 ps  clk: ing3_data[1] (input port clocked by clk) to u_ingress3.capture_data[1]$_DFF_P_
     func   FF  hold  WNS     10.2 ps  clk: u_xbar.g_output[7].payload[80]$_DFF_P_ to u_xbar.g_output[7].payload[91]$_DFF_P_
     shift  SS  setup WNS   5114.7 ps  reg_clk: u_reg_cdc.reg_rdata[15]$_SDFFE_PP0P_ to reg_rdata[15] (output port clocked by reg_clk)
     shift  SS  hold  WNS     23.3 ps  clk: u_xbar.g_output[7].payload[80]$_DFF_P_ to u_xbar.g_output[7].payload[91]$_DFF_P_
     shift  FF  setup WNS   5563.0 ps  reg_clk: u_reg_cdc.reg_rdata[15]$_SDFFE_PP0P_ to reg_rdata[15] (output port clocked by reg_clk)
     shift  FF  hold  WNS     10.2 ps  clk: u_xbar.g_output[7].payload[80]$_DFF_P_ to u_xbar.g_output[7].payload[91]$_DFF_P_
   Worst boundary paths by instance and group, setup at SS and hold at FF, run 33
     Instance Group         Setup  Margin  Mode      Hold  Margin  Mode
     u_chan0  element       642.8   +27.0  func      54.2   +32.1  func
     u_chan0  egress_in     197.7   +75.5  func      54.5   +51.2  func
     u_chan0  free          760.2  +277.2  func      60.4   +77.8  func
     u_chan0  egress_out    294.0   +63.1  func      22.9   +39.6  func
     u_chan0  test_in       494.8  +225.6  func     151.0  +143.4  func
     u_chan0  test_out      455.9  +210.4  func     166.4  +170.1  func
     u_chan1  element       664.3   +48.1  func      50.1   +30.2  func
     u_chan1  egress_in     150.2   +50.2  func      57.3   +51.4  func
     u_chan1  free          747.3  +264.1  func      65.1   +80.4  func
     u_chan1  egress_out    327.8   +61.8  func      22.2   +33.6  func
     u_chan1  test_in       448.9  +167.2  func     166.4  +165.9  func
     u_chan1  test_out      518.2  +181.8  func     163.4  +135.0  func
     u_chan2  element       648.8   +58.1  func      41.1   +26.9  func
     u_chan2  egress_in     198.8   +75.4  func      51.5   +48.8  func
     u_chan2  free          749.0  +264.9  func      58.3   +76.2  func
     u_chan2  egress_out    303.0   +60.7  func      24.8   +42.4  func
     u_chan2  test_in       455.9  +183.2  func     154.2  +149.1  func
     u_chan2  test_out      394.3  +161.1  func     185.3  +184.9  func
     u_chan3  element       607.8   +17.1  func      43.7   +40.3  func
     u_chan3  egress_in     198.5   +75.1  func      54.7   +49.1  func
     u_chan3  free          728.6  +252.0  func      27.6   +47.9  func
     u_chan3  egress_out    299.3   +61.0  func      24.9   +41.9  func
     u_chan3  test_in       443.1  +146.7  func     146.8  +141.7  func
     u_chan3  test_out      395.8  +154.9  func     178.6  +184.4  func
     u_chan4  element       620.1   +33.9  func      31.3   +24.8  func
     u_chan4  egress_in     199.2   +91.4  func      48.6   +49.4  func
     u_chan4  free          792.6  +288.4  func      45.0   +64.6  func
     u_chan4  egress_out    281.3   +55.8  func      51.0   +66.6  func
     u_chan4  test_in       491.7  +219.3  func      81.2   +84.2  func
     u_chan4  test_out      617.6  +310.8  func     144.0  +118.6  func
     u_chan5  element       628.4   +46.8  func      31.2   +25.3  func
     u_chan5  egress_in     202.6   +95.4  func      43.9   +45.2  func
     u_chan5  free          778.0  +292.8  func      36.9   +57.1  func
     u_chan5  egress_out    374.0  +109.1  func      45.4   +60.7  func
     u_chan5  test_in       522.7  +229.4  func      61.6   +56.0  func
     u_chan5  test_out      441.5  +129.7  func     221.5  +200.5  func
     u_chan6  element       644.5   +48.3  func      48.7   +29.8  func
     u_chan6  egress_in     136.0   +32.6  func      56.2   +53.6  func
     u_chan6  free          783.1  +297.8  func      46.8   +63.5  func
     u_chan6  egress_out    344.0   +77.1  func      22.3   +34.2  func
     u_chan6  test_in       354.7   +67.6  func     158.0  +150.3  func
     u_chan6  test_out      371.0   +37.2  func     147.0  +123.2  func
     u_chan7  element       632.3   +28.2  func      43.6   +26.3  func
     u_chan7  egress_in     188.6   +73.3  func      56.0   +53.7  func
     u_chan7  free          785.3  +299.3  func      53.0   +65.3  func
     u_chan7  egress_out    341.6   +75.6  func      22.0   +38.8  func
     u_chan7  test_in       360.8   +66.1  func     189.8  +182.7  func
     u_chan7  test_out      327.8   +60.5  func     237.3  +235.8  func
