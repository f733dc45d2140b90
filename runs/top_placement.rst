================================
Run record: top-level placement
================================

1 First placement
=================

The first placement of ssu_top (make place-top, before commit b187ad4) read a setup
WNS of -2,712 ps at the slow corner. The worst paths started at test_mode and
scan_en. The flow mode of constraints/ssu_top.sdc gave the test enables an input
delay on reg_clk as well as on clk, and the one-period bound between the clocks then
counted the 3 ns reg_clk budget. With that path set false in a scratch copy, WNS was
-251.7 ps and TNS -23.6 ns over about 127 endpoints.

The remaining paths were of three kinds.

- The free return from the transport stages to the allocator: about 360 ps of wire
  from the transport stage of partition 1 to the crossbar, then 25 logic levels.
- The hash masks and the ingress register at the pins into the first grant of the
  allocator, through decode, bank offer lookup and request in one cycle.
- Scan chain ports of partitions 0 and 1 in functional mode, 30% of the period from
  the test pins by the notch.

2 Fixes
=======

The constraints time the test enables against clk alone and give the chain ports the
whole cycle outside shift mode (commit b187ad4). The RTL registers the free return
beside the partition and again at the crossbar, gives each input buffer its own copy
of the bank offer bits, lets a new element request in its decode cycle only when every
bank of its channel is offered, and forms the owed-credit count, next selection and
register read mux ahead (commit d4b58db).

3 Results
=========

The following table gives placed setup timing at the slow corner in the flow mode,
with ideal clocks. The committed RTL was synthesized twice because the result moved
by about 50 ps between syntheses.

========================================  =============  ===========  ===========
Run                                       WNS (ps)       TNS (ns)     Cells
========================================  =============  ===========  ===========
First placement, first constraints        -2,712         not read     35,685
Scratch false path on the test enables    -251.7         -23.6        35,685
Committed RTL, new constraints, run 1     +31.2          0            35,823
Committed RTL, new constraints, run 2     -20.6          -0.021       35,823
RTL of commit d4b58db, two syntheses      +73.8, +64.9   0            38,151
========================================  =============  ===========  ===========

The worst remaining paths run from an input buffer entry's channel and bank to the
first grant (+64.9 ps) and from the first grant through the 4:1 multiplexer to the
crossbar output register (+76.0 ps), which is the allocation cycle that the plan
describes. The bench passed all twelve runs on the new RTL with FIGURE
ingest_per_kcycle 3933.

4 Unchecked
===========

These figures are before the clock tree, with no parasitics and the partition timed
through views from its placed and then its routed database. Hold, the fast corner and
shift mode were not read at this stage.
