=======================
Tickhill-SSU Run Table
=======================

1 Runs
======

Each run that decided something is listed below with the stage it reached and its
worst figures at the slow corner (setup and TNS) and the fast corner (hold). A dash
marks a figure that the stage does not give. Overflow counts the tracks short
after global routing. The records that follow the table give
the paths, the causes and the fixes. Areas are the cell area of a synthesis or
routed netlist, or the die area of a floorplan.

===  =================================  =========  ======  =======  =======  ========  ===  ===========
No.  Run                                Stage      WNS ps  TNS ps   Hold ps  Overflow  DRC  Area um2
===  =================================  =========  ======  =======  =======  ========  ===  ===========
1    Partition, synthesis, depth 24     synthesis  +7      0        --       --        --   3,944 cells
2    Partition, first placement         placement  +68.0   0        --       --        --   9,602 die
3    Top, first placement               placement  -2,712  --       --       --        --   162,842 die
4    Top, test enables fixed (scratch)  placement  -251.7  -23,645  --       --        --   162,842 die
5    Top, RTL of commit d4b58db         placement  +64.9   0        --       --        --   162,842 die
6    Partition, routed, sign-off run    sign-off   +151.9  0        +14.1    0         0    5,211 cells
7    Top, routed, flow reports          route      +45.2   0        +3.9     14        0    162,842 die
8    Both levels flat, func             flat       +113.0  0        +1.7     --        --   --
===  =================================  =========  ======  =======  =======  ========  ===  ===========

2 Records
=========

The following records belong to the runs above.

======================  ==========  ==================================================
Record                  Runs        Decided
======================  ==========  ==================================================
trial_synthesis.rst     1           WINDOW_DEPTH 24, top size over its estimate
top_placement.rst       3 to 5      Test enable constraints, free return and offer
                                    registers in the RTL
bench_first.rst         bench       Partition reset latency in the specification,
                                    assertions from the first reset, reset muxes
mutants_first.rst       mutants     New scheduling, credit and merge tests
partition_route.rst     6           Register file origin grid and M5 straps
flat_first.rst          8           Partition shift and test-pin budgets, top tree
                                    balance
======================  ==========  ==================================================
