==================================
Run record: first flat timing run
==================================

1 Run
=====

make flat-timing read the top's and the partition's final netlists, the top's SPEF and
the partition's SPEF for each of u_chan0 to u_chan7, in func and shift at SS and FF,
one corner a session. Every loaded net was annotated.

2 Results
=========

The following table gives the worst slack in ps of each session.

=======  ======  =============  ===========  ===============================
Mode     Corner  Setup WNS      Hold WNS     Partition budget misses
=======  ======  =============  ===========  ===============================
func     SS      +113.0         +31.1        165
func     FF      +323.6         +1.7         189
shift    SS      +5,164.1       +31.1        2,710
shift    FF      +5,582.3       +1.7         2,735
=======  ======  =============  ===========  ===============================

No slack was negative, so the check failed on the budgets alone.

3 Diagnosis
===========

In shift mode every partition port had 30% of the period outside, as did the die
pins, so the top's path between them (44 to 548 ps) could never fit. The partition's
shift budget is now 40%, and its test pins get half the period in func mode, where
the chains carry no data.

In func mode the budget misses were at eg_ready and eg_pre (up to 691 ps against 600
at all eight instances), rst_n (347 to 407 against 300 at u_chan0, 6 and 7),
free_valid (350 and 463 against 300 at u_chan5 and 6), eg_valid (641 and 614 against
600 at u_chan1 and 5), and element inputs at FF (-9.7 ps against a minimum of 0 at
u_chan0, 1, 6 and 7, where the hold slack itself was +14 ps). The partition's
registers were clocked about 80 ps later than the top assumed (a mean of 597 ps flat
against 520 ps for the top's registers), and one traced egress path carried about
100 ps of the top's hold buffers. The top's clock tree is to be balanced to the
partition's mean clock arrival, which its own sign-off run gives as 264 ps at SS,
189 ps at TT and 147 ps at FF. The check has not been run again since.
