=======================
Tickhill-SSU Run Table
=======================

1 Runs
======

Each run that decided something is listed below with the stage it reached and its
worst figures at the slow corner (setup and TNS) and the fast corner (hold). A dash
marks a figure that the stage does not give. Overflow counts the tracks short
after global routing. The records that follow the table give
the paths, the causes and the fixes. Cell area is that of a synthesis or routed
netlist, and die area that of the floorplan, both in um2.

===  ==================================  =========  ======  ========  =======  ========  ===  ==========  ========
No.  Run                                 Stage      WNS ps  TNS ps    Hold ps  Overflow  DRC  Cell area   Die area
===  ==================================  =========  ======  ========  =======  ========  ===  ==========  ========
1    Partition, synthesis, depth 24      synthesis  +7      0         --       --        --   3,944       --
2    Partition, first placement          placement  +68.0   0         --       --        --   --          9,602
3    Top, first placement                placement  -2,712  --        --       --        --   --          162,842
4    Top, test enables fixed (scratch)   placement  -251.7  -23,645   --       --        --   --          162,842
5    Top, RTL of commit d4b58db          placement  +64.9   0         --       --        --   --          162,842
6    Partition, routed, sign-off run     sign-off   +151.9  0         +14.1    0         0    5,211       9,602
7    Top, routed, flow reports           route      +45.2   0         +3.9     14        0    --          162,842
8    Both levels flat, func              flat       +113.0  0         +1.7     --        --   --          --
9    Top s2, views with wires            route      +62.8   0         +5.0     4         0    --          162,232
10   Top s3, partition clocks delayed    route      +11.5   0         +5.1     4         0    --          162,232
11   Top s4, every buffer in a region    CTS        -2,512  -953,275  -60.7    --        --   --          162,232
12   Top s5, chain cells in regions      route      -23.7   -93.1     +5.0     4         0    --          162,232
13   Top s6, fan-in joined after repair  placement  -884.1  -35,053   --       --        --   --          162,232
14   Top s7, test muxes kept             route      +65.3   0         +5.0     4         0    --          162,232
15   Both levels flat, s7, func          flat       +135.0  0         +11.1    --        --   --          --
16   Partition rebuilt, sign-off run     sign-off   +151.9  0         +14.1    0         0    5,211       9,602
17   Top s7 with the ECO                 eco        +65.3   0         +5.0     --        0    --          162,232
18   Both levels flat, ECO, func         flat       +135.0  0         +11.1    --        --   --          --
19   Top s8, port buffers first          route      +10.7   0         +5.2     4         0    --          162,232
20   Top s7 and ECO, sign-off run        sign-off   +132.5  0         +11.0    0         0    --          162,232
21   Both levels, function checks        function   --      --        --       --        --   --          --
22   Clean clone, make signoff           sign-off   +132.5  0         +11.0    --        0    --          162,232
23   New checkout, make signoff          sign-off   +132.5  0         +11.0    --        0    --          162,232
24   Top power and IR, run 23 layouts    power/ir   --      --        --       --        --   --          162,232
25   Top grid trial, flow of 0ef1a16     power/ir   +3.2    0         +5.2     --        --   --          162,232
26   Trial flow, partition sign-off run  sign-off   +158.4  0         +15.0    0         0    4,941       9,602
27   Trial flow, top and flat timing     flat       +125.1  0         +23.8    --        0    --          162,232
28   Grid alone on run 23 flow, flat     flat       +104.0  0         +29.7    --        0    --          162,232
29   Run 23 flow rebuilt, sign-off runs  sign-off   +132.5  0         +11.0    --        0    --          162,232
30   Grid, egress hold -40, run 23 flow  flat       +99.9   0         --       43        --   --          162,232
31   Trial flow, grid, egress hold -40   flat       +116.3  0         +10.9    34        --   4,895       162,232
32   Clock aim -22, delay buffer sizes   flat       +129.2  0         +10.2    4         --   --          162,232
33   Delay buffers sized in the ECO      flat       +132.0  0         +10.2    4         0    4,895       162,232
34   Clean clone of 995cb57, record      sign-off   +76.0   0         +9.7     --        0    4,895       162,232
35   Proof of window mutant 20           proof      --      --        --       --        --   --          --
36   Release runs on the clean clone     sign-off   +76.0   0         +9.7     --        0    4,895       162,232
37   Bad inputs of every project check   checks     --      --        --       --        --   --          --
38   Top power figure, record run        power      --      --        --       --        --   --          --
39   Carry phases as an extra bench      function   --      --        --       --        --   --          --
40   Record runs for the new workload    sign-off   +127.3  0         +14.7    --        0    4,895       9,602
41   Clean clone of 663dd99, release     sign-off   +76.0   0         +9.7     --        0    4,895       162,232
42   Top units synthesized alone         synthesis  --      --        --       --        --   --          --
43   Release 1.0 rebuilt, power          power      --      --        --       --        --   4,895       9,602
44   Partition, gates as ICGx1           route      +15.7   0         +9.2     --        --   --          9,602
45   Partition, ICGx8DC beside the pins  route      +41.6   0         +11.1    --        0    4,865       9,602
46   Top on run 45, repair taken back    route      +0.8    0         +5.2     --        0    --          162,232
47   Gating check in simulation          function   --      --        --       --        --   --          --
48   Top clock stage trials (scratch)    CTS        +4.5    0         +4.9     --        --   --          162,232
49   Top, no buffer removal in repair    route      +18.6   0         +2.8     --        0    9,972       162,232
50   Top clock stage hold margin 0       route      +27.3   0         +0.6     --        --   --          162,232
51   Partition record run                sign-off   +131.4  0         +15.3    --        0    4,865       9,602
52   Top record runs                     sign-off   +115.5  0         +10.1    --        --   9,972       162,232
53   Project checks, runs 45 and 49      flat       +122.9  0         +10.4    --        --   --          --
54   Top mutants and coverage            function   --      --        --       --        --   --          --
55   Proof of top mutant 14              function   --      --        --       --        --   --          --
56   Top, release bars, in place         sign-off   +115.5  0         +10.1    --        0    9,972       162,232
57   CI on c599f74                       function   --      --        --       --        --   --          --
===  ==================================  =========  ======  ========  =======  ========  ===  ==========  ========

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
mutants_first.rst       mutants,    New scheduling, credit, merge, share, counter
                        21          carry and bank isolation tests
partition_route.rst     6           Register file origin grid and M5 straps
flat_first.rst          8           Partition shift and test-pin budgets, top tree
                                    balance
top_balance.rst         9 to 15,    Views on the final SPEF, partition clock delay,
                        17 to 19    transport stages by their pins, test multiplexers
                                    kept, chain port budget in func mode, ECO of the
                                    surplus hold buffers and the reset pin
top_signoff.rst         16, 20,     Whole sign-off runs of both levels, the reset
                        22, 23, 29  pin's buffer, make signoff from a clean checkout
power_ir.rst            24, 25      Corrected limits, causes of the top's drop, wider
                                    M8 and M9 mesh and M5 in the south band (trial)
hold_buffers.rst        25 to 28    Hold buffers by class and corner, chain order by
                                    leaf, no padding, partition clock balance
                                    (trials, taken back)
closure.rst             28, 30 to   Egress input hold budget, clock aim and delay
                        34          buffer sizes, shift mode hold budgets, hold
                                    buffers by class after the fixes
mutant_window.rst       35          Window mutant 20 changes no output of the
                                    partition (proof)
release.rst             34, 36,     Runs of record and release on a clean clone, the
                        38, 41      top's record check short of its power figure;
                                    make signoff with the release bars, SIGNOFF PASS
                                    at both levels (run 41)
bench_time.rst          39, 40      Counter carry phases run with +carries, as an
                                    extra bench; the twelve runs from 68.4 s to 28.4 s
======================  ==========  ==================================================

3 RTL freeze and later changes
==============================

The RTL of release 1.0 is frozen at commit d4b58db. The testbench was frozen with it
at commit 34bd953 and gained the share, counter carry and bank isolation checks at
commit c2976e3 (runs/mutants_first.rst, section 4), with no change of the RTL. At
commit 9431855 its counter carry phases moved behind the plusarg +carries, again with
no change of the RTL (runs/bench_time.rst). The runs since run 9 called for no change
of the RTL, because the top's fixes of runs 9 to 17 lie in the layout flow and the
constraints. The die outline is fixed with the freeze, with a bounding box of 717.696
x 264.870 um (190,096.1 um2) and an L of 162,232.1 um2 (Tickhill-SSU Specification,
section 7.5).

A change of the RTL after a release is made in rtl/ as the source of the next
release, once a run record gives its reason. The layouts are rebuilt from it, the
testbench of the previous release is kept unchanged so that the changed design must
pass it as before, new checks go into files of their own, the record runs are renewed
where figures moved, and the next release is signed off with the same bars. The
previous release stays buildable from its own commit.

Release 1.1 changes the RTL once, at commit 665421d. Each register-file clock passes a
clock gate of its own, enabled by the file's read or write enable and by scan_en,
because the register files' clock pins drew 13.7 of the partition's 34.4 mW in every
cycle, used or not (runs/power_recovery.rst, section 1). The RTL of release 1.1 is
frozen at that commit, and the die outline is unchanged.

