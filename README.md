# Tickhill-SSU

Tickhill-SSU is the bank-aware scatter scheduler of an HBM base die, one for each
eight-channel quadrant. It takes 8-byte scatter writes from four host credit links,
decodes each address to channel, bank, row and column under a programmable hash,
steers the elements through a 4x8 crossbar to eight channel partitions, and issues
row-grouped, byte-merged 32-byte line writes to the memory controllers. It is built
in the ASAP7 PDK at 850 MHz as one hardened partition (`ssu_channel`, placed eight
times) under the top level `ssu_top`.

![Routed ssu_top with its eight partitions](doc/images/ssu_top.png)

Release 1.0 is **signed off** with the release bars: a clean clone of commit 663dd99,
with build/ empty, ran `make signoff SIGNOFF_FLAGS=--release`, which laid out both
levels, gave SIGNOFF PASS at the partition (29 checks) and at the top (30 checks),
made the hand-off views and passed every project check (run 41, runs/release.rst).
Release 1.1, which gates the register files' clocks and cuts the subsystem's power
on the workload from 296.4 to 219.0 mW, is in work and not yet given: its release run
on a clean clone has not been made (section Release 1.1 below). The RTL of release
1.1 is frozen at commit 665421d, and the die outline is that of the freeze
(runs/runs.rst, section 3). The table below gives each target against its latest
measured figure and the run that gave it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the gated partition | run 51 |
| Partition setup at SS, 1.176 ns, 5% OCV | slack at least 0 | +131.4 ps | run 51 |
| Partition hold at FF | slack at least 0 | +15.3 ps | run 51 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks, record 16 of 16, on the gated layouts in place (not a clean clone) | run 56 |
| make signoff from a clean checkout | every level to GDS, the command and the project's checks | clean clone of 663dd99, `make signoff SIGNOFF_FLAGS=--release`: both levels SIGNOFF PASS, hand-off views made, every project check passed, exit 0 in 174 min 45 s | run 41 (runs/release.rst) |
| Top setup at SS, func | slack at least 0 | +115.5 ps | run 52 |
| Top hold at FF, func | slack at least 0 | +10.1 ps | run 52 |
| Flat timing, func and shift, SS and FF | slack at least 0, budgets met at all eight instances | budgets met in all four sessions, func setup +122.9 ps at SS, hold +10.4 ps at FF | run 53 |
| Flat clock, partition registers against the top's mean | within 30 ps at SS and FF in func | -3.2 to +23.3 ps at SS, -2.5 to +19.3 ps at FF | run 53 |
| Ingest rate, workload run | at least 3,800 per 1,000 cycles | 3,933 | bench, +test=workload |
| Credit-loop model, 12 entries, host turnaround 4 | at least 3,900 per 1,000 cycles | 3,929 | make model |
| Ingress latency to the bank queue | at most 7 edges, equal for all channels | 6 edges, 7 when a bank of the channel is short of credits | bench, +test=streams |
| Partition cells | planned 26,000, WINDOW_DEPTH 8 to 24 | 26,505 at WINDOW_DEPTH 24 (synthesis) | run 45 |
| Top cells | planned 16,000 (first estimate; 38,703 corrected, specification section 1.1), ceiling 32,000 | 38,117 at synthesis (over the ceiling; the size check allows 48,000) | run 49 |
| Partition utilization | 53% after halos at start | 53.0% at floorplan, 61.2% routed | make place-channel, run 34 |
| Die outline | L, notch about a third of the width and half the height | 717.696 x 264.870 um box (190,096.1 um2), notch 240.000 x 116.100 um, L 162,232.1 um2 | Tickhill-SSU Specification, section 7.5 |
| Channels between partitions | at most 10 um | 9.792 um | make channel-widths |
| SLVT share | at most 35% at each level | 0% partition, 16.4% top | make slvt-share, run 53 |
| Partition IR drop | 1% share of the 3% per rail | 0.34% VSS, 0.34% VDD | run 51 |
| Top and combined IR drop | 2% at the top, 3% per rail in all | top 1.06% VSS, 0.98% VDD; combined 1.40% VSS, 1.32% VDD | run 56, make combined-ir |
| Power on the workload | at most 28 mW a partition and 245 mW in all (release 1.1) | 218.99 mW in all: 21.42 mW of top logic and clock, and 8 partitions at 24.70 mW, of which 19.56 mW are each partition's register files | runs 51, 52 |
| Hold buffers | at most 1,161 in the partition, 5,205 at the top, 374 at register-file inputs | 1,316 partition (missed), 13,481 top (missed), 327 register-file inputs | runs 45, 49 (runs/power_recovery.rst, section 4) |
| Register-file clock gating | each clock pin on a gate of its own; an edge exactly when the file is enabled or scan_en is set | 6 of 6 pins on their own gates; 444,258 edges of 24 files checked in 50,466 cycles, none wrong | make regfile-clock-gates, make regfile-gating, runs 53 and 47 |
| Coverage, all runs | 90% of lines and branches | twelve runs alone, as the release bars count: top 99.2% of lines, 97.1% of branches (the count_high step of ssu_regs.sv:107 is reached only by the carry runs); partition 100% and 98.7% | runs 51, 56 and CI |
| Mutants caught | 26 of 30, 14 of 20 in control | twelve runs alone: top 96.7%, 95% in control; its survivor 14 (ren_in tied high) proven to change no read data in func mode, and 107 (count_high) caught by the carry run of +test=badaddr in CI; partition 96.7%, its survivor 20 proven as in release 1.0 | runs 51, 54, 55 and CI |
| Bench run time, 12 runs | aim of 40 s on an idle machine | 28.4 s (68.4 s before); the counter carries run as three further runs with +carries (46 s), which sign-off's mutant and coverage checks and CI run | run 39 (runs/bench_time.rst) |
| Scan shift, every chain | no mismatch | 20 chains at the top, 2 in the partition, no mismatch | make scan-shift, run 53 |
| Control outputs after reset | none unknown | none unknown | make xcheck, run 53 |

Runs are numbered as in runs/runs.rst.

## Release 1.1, in work: gated register-file clocks

Release 1.1 gates the register files' clocks, which drew 13.7 of each partition's
34.4 mW in every cycle, used or not (runs/power_recovery.rst, section 1). Its only RTL
change is at commit 665421d: each register-file clock passes an ssu_clock_gate of its
own, enabled by the file's read or write enable and by scan_en. The partition's clock
stage hangs the six gates where the macro clock pins hung and widens them to ICGx8DC
beside their pins, and the top's clock stage repairs setup without taking out
buffers (runs 45 and 49). The testbench is that of release 1.0, unchanged, and passes
its twelve runs and three carry runs with the same ingest rate of 3,933 per 1,000
cycles. The release run on a clean clone has not been made yet, so release 1.1 is not
given.

The following table compares release 1.0 (run 41, and runs 33 and 43 on the same
layouts) with the layouts of release 1.1 (runs 45 and 49).

| Figure | Release 1.0 | Release 1.1 layouts | Run |
|---|---:|---:|---|
| Partition power, workload | 34.38 mW | 24.70 mW | 43, 51 |
| of which register-file clock pins | 13.72 mW | 4.13 mW | 43, 45 |
| of which the files' stated 5 mW each | 15.00 mW | 15.00 mW | 43, 45 |
| of which all else | 5.66 mW | 5.56 mW | 43, 45 |
| Top logic power, workload | 21.38 mW | 21.42 mW | 43, 52 |
| Subsystem power, workload | 296.41 mW | 218.99 mW | 41, 52 |
| Partition hold buffers | 1,161 | 1,316 | 33, 45 |
| of which register-file inputs | 371 | 327 | 43, 45 |
| of which element inputs | 309 | 493 | 43, 45 |
| Top hold buffers | 5,205 | 13,481 | 33, 49 |
| of which register to register | 163 | 7,841 | 33, 49 |
| of which ingress inputs | 4,253 | 4,802 | 33, 49 |
| Partition cells, synthesis / placed | 26,601 / 31,306 | 26,505 / 31,362 | 43, 45 |
| Top cells, synthesis / placed | 38,127 / 69,047 | 38,117 / 77,346 | 43, 49 |
| Partition setup SS / hold FF, sign-off | +127.3 / +14.7 ps | +131.4 / +15.3 ps | 41, 51 |
| Top setup SS / hold FF, sign-off, func | +76.0 / +9.7 ps | +115.5 / +10.1 ps | 41, 52 |
| Flat setup SS / hold FF, func | +132.0 / +10.2 ps | +122.9 / +10.4 ps | 33, 53 |
| Partition offsets from the top's mean, func | -14.8 to -0.5 ps SS, +2.7 to +11.2 ps FF | -3.2 to +23.3 ps SS, -2.5 to +19.3 ps FF | 33, 53 |
| Top IR drop VSS / VDD | 1.47% / 1.36% | 1.06% / 0.98% | 41, 56 |
| SLVT share, top | 19.7% | 16.4% | 33, 53 |

Open in release 1.1:

- The hold buffers miss their targets at both levels: 1,316 in the partition against
  1,161 and 13,481 at the top against 5,205. At the top, three changes to the clock
  stage were tried and the best kept; the buffers sit mostly on the short paths from
  the input buffer payload registers through the send multiplexer, whose hold slack
  lies near zero under the top's derate. In the partition the element inputs took 184
  more, and no change was tried (runs/power_recovery.rst, section 4).
- The meta file's clock pins arrive up to 1.4 ps later at SS and 3.7 ps later at FF
  than in release 1.0, against the aim of no later arrival; the data files' arrive
  earlier (runs/power_recovery.rst, section 2).
- The release run on a clean clone is still to be made. On the layouts of runs 45 and
  49 in place, the top's sign-off with the release bars gave SIGNOFF PASS with 30
  checks (run 56), and the partition's whole run gave SIGNOFF PASS with 28 checks
  without them (run 51).
- The top has 38,117 cells at synthesis against the ceiling of 32,000 in the sign-off
  limits (the size check allows 48,000). Specification section 1.1 gives the
  corrected estimate of 38,703 by part beside the first estimate of 16,000.
- The top's 4,802 ingress hold buffers stay, for the host's hold budget of 0 at the
  registers' mean against the full derate of the top's tree. An earlier clock for the
  capture registers is bounded by sign-off's 5% of the period for a port register
  (doc/design_review.rst, P3).
- Top mutant 14, a register file's ren_in tied high, survives the bench and is proven
  to change no read data in func mode (make proof-regfile-mutant). Top mutant 107 and
  the count_high step stay as in release 1.0.

## Release 1.0

Release 1.0 is given at commit 663dd99. Its figures come from one command on a clean
clone of that commit, with build/ empty: `make signoff SIGNOFF_FLAGS=--release`
(run 41, runs/release.rst), and it stays buildable from that commit. The following
lists hold for release 1.0.

Closed:

- SIGNOFF PASS with the release bars at the partition (29 checks) and at the top (30
  checks), in one make signoff from a clean checkout, with every project check
  passing on the same build (run 41).
- Top static drop 1.47% VSS and 1.36% VDD, combined with the partition's 1.95% and
  1.78% (run 41).
- Flat timing in func and shift at SS and FF, with every partition budget met at all
  eight instances and every partition within 15 ps of the top's register mean
  (run 41, as in run 33 on the same layouts).
- Hold buffers cut from 4,876 to 1,161 in the partition and from 15,827 to 5,205 at
  the top (run 33).
- Window mutant 20 proven to change no output of the partition (runs 35 and 41).
- The bench's twelve runs take 28.4 s on an idle machine; the counter carry phases
  run as three further runs of the same bench with +carries (run 39).
- Hand-off views with their checks, each seen to fail on its bad input (run 37).

Open, none of which the release bars judge:

- The top has 38,127 cells at synthesis, over the plan's 16,000 and its ceiling of
  32,000 (the size check allows 48,000), for the per-entry bank-offer lookups and the
  128 credit counters. Cutting them needs a change of the frozen RTL.
- 4,253 of the top's hold buffers serve the ingress inputs, whose hold budget of 0 at
  the registers' mean clock meets the full derate of the top's tree
  (runs/closure.rst, section 6).
- At a release the mutant and coverage bars count the twelve runs alone. Mutant 107
  of the top (count_high of ssu_regs.sv stuck) then survives and the count_high step
  is not covered, since only the carry runs reach them; CI runs them and catches it
  (runs/bench_time.rst).
- The proof of mutant 20 starts from a state of zeros, and covers no gate-level
  netlist (runs/mutant_window.rst).
- The register files have a typical-only timing view derated by 10% and no layout,
  and the top is timed with the partition's timing views, so those figures are
  estimates (doc/integration.rst, section 10).

`make handoff` (also run by `make signoff`) delivers the following views into
build/handoff.

| View | Files |
|---|---|
| Assembled GDS and its read-back | ssu_top.gds, ssu_top_gds_readback.txt |
| Partition GDS | ssu_channel.gds |
| LEF abstracts | ssu_top.lef, ssu_channel.lef |
| Liberty timing views | ssu_top_{slow,typical,fast}.lib, ssu_channel_{slow,typical,fast}.lib |
| Routed netlists and SPEF | ssu_top.v, ssu_top.spef, ssu_channel.v, ssu_channel.spef |
| Stand-alone constraints | ssu_top_{func,shift}.sdc, ssu_channel_{func,shift}.sdc |
| Pin tables | ssu_top_{egress,ingress,register,clock_test}_pins.{csv,rst}, ssu_channel_pin_order.txt |
| Flat timing reports | flat_timing/{func,shift}_{SS,FF}{,_setup,_hold,_boundary,_clock}.rpt |
| Partition budgets | partition_budgets.rst |
| Clock insertion delay | clock_insertion.txt |

`make checks` compares the stand-alone constraints with the project's on the final
layouts (sdc-compare), and `make checks-cases` runs each project check on its bad
input.

## Placed cells

The following table counts the placed cells of each level by origin, without fill,
decap and tap cells (doc/specification.rst, section 1.4).

Generated by scripts/cell_origins from build/ssu_channel/final/ssu_channel.def
(sha256 a7f5a0e71052), build/ssu_top/final/ssu_top.def (sha256 3e80a2ef6588) and the
synthesis netlists beside them.

| Origin | ssu_channel, one copy | 8 x ssu_channel | ssu_top | All levels |
|---|---:|---:|---:|---:|
| Synthesis | 19,885 | 159,080 | 27,112 | 186,192 |
| Scan flops swapped in | 6,103 | 48,824 | 10,013 | 58,837 |
| Register files | 3 | 24 | 0 | 24 |
| Clock tree | 440 | 3,520 | 1,081 | 4,601 |
| Hold buffers | 1,316 | 10,528 | 13,481 | 24,009 |
| Other timing and electrical repair | 3,174 | 25,392 | 22,487 | 47,879 |
| Port buffers | 441 | 3,528 | 3,172 | 6,700 |
| Unknown | 0 | 0 | 0 | 0 |
| Placed cells | 31,362 | 250,896 | 77,346 | 328,242 |
| Synthesized cells | 26,505 | 212,040 | 38,117 | 250,157 |
| Planned cells | 26,000 | 208,000 | 16,000 | about 224,000 |

## Using the repository

The test command, which continuous integration runs, is `make ci`. It runs the
sign-off command's lock, design, bench, mutant and coverage checks (the last two also
run the bench's three counter carry runs, +carries), runs the bench on each bad input
of tests/cases/bench, which must fail, synthesizes the
partition and takes it through global placement with the floorplan check, proves its
placed netlist equal to the RTL, synthesizes the top, and runs the early sign-off
checks of both levels.

Other targets:

| Target | What it does |
|---|---|
| `make synth-channel`, `make synth-top` | Synthesis of one level |
| `make place-channel`, `make place-top` | Floorplan, grid, scan and placement |
| `make final-channel`, `make final-top` | Clock tree, routing, the top's ECO stage, GDS |
| `make`, `make handoff` | The hand-off views in build/handoff (section Release 1.0) |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, the hand-off views, then the project's checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks` | Flat timing, scan shift, four-state check, SLVT share, channel widths, combined IR, the hand-off SDCs against the project's, the proofs of window mutant 20 and register-file mutant 14, and the register-file clock gate checks |
| `make checks-cases` | Each project check on its bad input from tests/cases, which must fail |
| `make synth-units` | Each unit of the top synthesized alone, for the corrected cell estimate |
| `make regfile-clock-arrival` | Clock arrival at the register files and their gates' enable slacks |
| `make model` | Murphi models and the cycle-level credit model (not in CI) |

The tools that the project needs are the installed `signoff` command (sign-off),
Verilator, OpenROAD and KLayout, and the team's synthesis, layout, simulation and
equivalence programs, which tools/README.rst lists with their versions. Every file
that names those four programs stands in tools/. `build/` is the output folder.

## Documents

- doc/specification.rst: the specification, with its floorplan and clocking
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/integration.rst: integration notes
- doc/design_review.rst: review findings and their coverage
- doc/models.rst: the protocol and credit-loop models
- runs/runs.rst: the run table, the records and the RTL freeze
