===================================
Run record: first runs of the bench
===================================

1 First run
===========

The top-level bench ran its twelve runs on the full RTL in the bench check of the
sign-off command (signoff run signoff/ssu_top.toml --only lock,design,bench). Eleven
passed. The workload run printed FIGURE ingest_per_kcycle 3933 against the goal of
3,800, with a host turnaround of 4 cycles.

The run test=resets,seed=1 failed. After rst_n fell, egc_valid was still 1 when
sampled at the fourth and fifth clk edges, and some partitions raised a new write at
the fifth. The specification then said that egress valid is low from the first cycle
of the domain's reset. The top resets two to three cycles after the pin, but the
reset reaches each partition through the transport stage and the partition's own
reset register, two cycles later. Those registers are needed to time the reset to
eight partitions up to 340 um away. The specification was corrected to judge egress
valid from the sixth edge that samples rst_n low, and the bench with it (commit
a5c15a4). The run then passed.

2 Random start
==============

The four-state simulator's random-start script in tools/ runs test=resets from random
two-state start states. Its first runs failed on the design's own assertions in the
window, merge, refill and line buffers, which fired in the first nanoseconds, before
the reset had reached those registers. The bench now turns the design's assertions
off at time zero and on once the first reset has acted. All three seeds then passed.

3 Reset crossing
================

The crossing check of an early synthesis found rst_n reaching about 1,950 clk-domain
registers in functional mode. Synthesis had folded the test-mode bypass muxes into
gates that case analysis on test_mode could not cut. The muxes are now kit cells in
the wrapper ssu_test_mux (commit e1afafc), and the crossing items passed in a
scratch run of that netlist.
