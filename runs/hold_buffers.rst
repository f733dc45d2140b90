=====================================
Run record: hold buffers by cause
=====================================

1 Count by class
================

The hold buffers of the run 23 layouts were counted by the endpoint class that asked
for them, with scripts/hold_classes on the final netlists. Each buffer is followed
forward through buffers to the pins it feeds and back to its source. The corner that
binds each buffer was read with scripts/hold_corners.tcl, one session a corner, as
the lower of its worst hold slacks at SS and FF. Every hold repair of the flow runs in
mode func, in which scan_en is free, so the chain hops of mode shift are repaired
there too. The partition's classes are given in the following table.

==================================  =======  =========  ====  ====  ============
Class (ssu_channel, run 23)         Buffers  Endpoints  FF    SS    Median slack
==================================  =======  =========  ====  ====  ============
Scan chain hops                     3,273    3,076      all   0     18.8 ps
Register-file inputs                607      294        all   0     33.8 ps
Output ports                        318      315        all   0     31.6 ps
Input ports (in_*)                  297      100        all   0     20.9 ps
Register to register                280      675        all   0     37.0 ps
Other                               101      --         75    0     --
Total                               4,876
==================================  =======  =========  ====  ====  ============

The top's classes are given in the following table.

==================================  =======  =========  ====  ====  ============
Class (ssu_top, run 23)             Buffers  Endpoints  FF    SS    Median slack
==================================  =======  =========  ====  ====  ============
Scan chain hops                     9,202    5,423      all   0     26.9 ps
Ingress inputs (ing0 to ing3)       4,641    545        all   0     22.3 to 26.2 ps
Register to register                1,871    3,414      all   0     40.8 ps
Other                               113      --         all   0     --
Total                               15,827
==================================  =======  =========  ====  ====  ============

The median slack is the worst hold slack at FF through the buffers of a class, against
repair margins of 10 ps in the partition and 5 ps at the top. The 26 partition buffers
that no corner times lie on scan_en and test_mode paths, which the flow leaves free and
sign-off holds constant.

2 Causes
========

2.1 Chain hops across clock leaves
----------------------------------

The chains were stitched after a first placement without timing, and the flops then
moved in the timing-driven placement. In the partition 4,023 of about 5,300 hops
joined flops on different clock leaves, often behind different clock gates. Such a hop
has the clock-to-output of an SDFH flop (about 36 ps at FF) against up to 25 ps of
skew, 8 ps of uncertainty, 9 ps of hold time and the margin. The following path is
typical.

::

   u_egress.skid_data[215]/CLK  138.9   (behind u_skid_gate)
   u_egress.out_data[212]/CLK   160.6   (behind u_out_gate)
   clock reconvergence pessimism -11.7
   slack 20.7 ps with one buffer of 14.7 ps, 6.0 ps without

2.2 Padding of ends that meet the margin
----------------------------------------

The router's hold repair pads every end within reach of the margin unless told to keep
nothing in hand there. Its logs show the effect: at the top, one round of repair on
global routes found 578 failing ends and inserted 6,754 buffers, and the round on
extracted wires found 5 ends and inserted 1,934. A further share of the failing ends
met hold and missed only the margin (2,153 of 4,321 at the top's clock stage, 2,451 of
3,278 in the partition's).

2.3 Repair on estimated wires and clocks
----------------------------------------

Most repair runs at the clock stage on placement estimates, where the clock arrival of
the top's registers reads about 50 ps later than once routed. The medians in section 1
show the result: the buffered ends end 10 to 35 ps above their margin at FF.

2.4 Ingress inputs
------------------

An ingress input arrives at the registers' mean clock (Tickhill-SSU Specification,
section 9.2) with no clock path in common with its capture register, which therefore
takes the full 5% late derate. At FF a capture register clocked 17 ps after the mean
asks for about 67 ps of delay, with 8 ps of uncertainty and 11.7 ps of hold time.
That is seven to nine buffers for each of the 545 inputs.

3 Fixes tried
=============

The following fixes were made in the flow (commits 971dff3, 3e5d638, e654929,
885fa26 and 5fb0c61, runs 26 and 27), and the constraints were left as they are.

* Chain order by clock leaf (flow/common/scan.tcl): once the tree is built, each chain
  keeps its flops, ends and scan ports and is ordered again so that it passes each
  clock leaf once, nearest leaf first. The partition's leaf changes fell from 4,023 to
  405, and the top's from about 6,700 to about 850.
* Trees without useful skew (flow/*/cts.tcl): the tree builder spends up to a tenth
  of the period on skew for setup unless told not to. The partition's tree then has
  15.6 ps of skew.
* No padding (tools/pnr_hook.tcl): every hold repair takes the router's option to pad
  only the ends that miss the margin.
* Surplus on routed wires (flow/ssu_top/eco.tcl): every one-load chain of hold buffers
  into a register, a partition pin or a port gives up buffers while its end keeps
  15 ps of hold slack at FF.
* Partition clock balance (flow/ssu_top/clocks.tcl): delay buffers ahead of
  each partition's clk pin are aimed late at the clock stage and taken out again on
  extracted wires, against the registers' mean of the partition's view.

The margins stay: 10 ps in the partition, which flat timing reads 3 to 6 ps worse than
the partition alone, and 5 ps at the top.

4 Result
========

Both levels were built with the make flow at four threads. The partition then passed
its whole sign-off run (SIGNOFF PASS, 28 checks, setup +158.4 ps at SS, hold +15.0 ps
at FF, IR drop 0.27%). The top passed its flow's own checks, but flat timing at SS
failed, and the trial layouts were taken back (commit 4f3bb54). The counts are given
in the following table.

=====================================  ============  ============
Figure                                 Run 23        Runs 26, 27
=====================================  ============  ============
Partition hold buffers                 4,876         1,406
Partition scan hop buffers             3,273         307
Partition output port buffers          318           8
Partition placed cells                 35,425        31,815
Partition cell area                    5,211 um2     4,941 um2
Top hold buffers                       15,827        20,160
Top scan hop buffers                   9,202         about 820
Top buffers into logic and registers   1,871         14,559
=====================================  ============  ============

The partition's remaining classes are the register-file inputs (594 buffers, 50 ps of
hold on a typical-only model with a 10% derate), the element inputs in_* (297,
against an input delay of 0 at the mean clock) and the chain hops that still change
leaf (307).

The top's count rose. In the trial placement, which the new partition views changed,
the crossbar's output registers were clocked 55 to 68 ps after the ingress entries
that feed them, behind other clock gates, and the clock stage's repair inserted
11,163 buffers for 1,976 failing ends. Once routed these paths kept 40 to 57 ps of
hold slack, as in the following excerpt.

::

   u_ingress0.g_entry[5].payload[17]/CLK   320.5
   u_xbar.g_output[0].payload[17]/CLK      375.8
   clock reconvergence pessimism           -13.1
   slack (MET)                              57.1

Most of these buffers feed logic gates, not registers, and the ECO of section 3 keeps
such chains, since two of them can lie on one path. The same flow on the run 23
placement gave 6,396 to 8,220 top hold buffers in stage-by-stage trials.

5 Open
======

The hold buffers are not halved at the top, and the partition's reduction has not
landed, because the trial's top failed flat timing at SS.

* The egress inputs eg_ready and eg_pre of five partitions arrived up to 42 ps after
  their 600 ps budget, and in_be[0] of u_chan3 4.6 ps after its 300 ps budget. Their
  paths carried five or six hold buffers of 40 ps each at SS. Flat timing at FF showed
  16 to 29 ps of hold to spare there, so the partition's timing view asks more hold of
  these pins than the flat paths need. Giving up buffers down to 5 ps of the view's
  hold slack removed 43 more but left eight pins over their budgets.
* The delay buffers ahead of a partition's clk pin change its clock by about 30 ps at
  SS and 15 ps at FF each, too coarse to place the partitions early enough at FF for
  the egress inputs without leaving them more than 30 ps early at SS.
* The crossbar's and the ingress entries' gated branches are balanced only coarsely
  by the tree builder, and the buffers into logic need a surplus removal that times
  each change, which was not written.
* The flat clock figures of make checks read the run 23 partitions 0 to 31.0 ps
  before the top's register mean at SS (u_chan7 -31.0 ps, over the 30 ps limit). The
  top balances each partition to the midpoint of its view's clock tree paths, which
  lies about 19 ps after the mean of the partition's registers at SS and 3 to 5 ps at
  FF. The trial wrote the registers' mean beside each view and balanced to it, which
  brought every partition within -6 to +18 ps at both corners, but it did not land.
* The register files' inputs, the element inputs and the ingress inputs keep their
  buffers for the reasons given in section 2.

6 Landed
========

The trial flow landed in commits 5cd669a and e8fffbc, with the egress inputs' hold
budget widened, the clock stage aimed early and the delay buffers sized on routed
wires (runs/closure.rst). The top's count then fell to 5,205 and the partition's to
1,161 (run 33), and flat timing met every budget in all four sessions.
