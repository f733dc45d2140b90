# Tickhill-SSU

Tickhill-SSU is the bank-aware scatter scheduler of an HBM base die, one for each
eight-channel quadrant. It takes 8-byte scatter writes from four host credit links,
decodes each address to channel, bank, row and column under a programmable hash,
steers the elements through a 4x8 crossbar to eight channel partitions, and issues
row-grouped, byte-merged 32-byte line writes to the memory controllers. It is built
in the ASAP7 PDK at 850 MHz as one hardened partition (`ssu_channel`, placed eight
times) under the top level `ssu_top`.

![Routed ssu_top with its eight partitions](doc/images/ssu_top.png)

Both levels are **signed off** with the release bars: a clean clone of commit
663dd99, with build/ empty, ran `make signoff SIGNOFF_FLAGS=--release`, which laid out
both levels, gave SIGNOFF PASS at the partition (29 checks) and at the top (30
checks), made the hand-off views and passed every project check (run 41,
runs/release.rst). Release 1.0 is given below. The hold buffers fell to 1,161 in the
partition and 5,205 at the top (runs/closure.rst). The RTL is frozen at commit
d4b58db, and the die outline with it (runs/runs.rst, section 3). The table below
gives each target against its measured figure and the run that gave it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | run 41 |
| Partition setup at SS, 1.176 ns, 5% OCV | slack at least 0 | +127.3 ps | run 41 |
| Partition hold at FF | slack at least 0 | +14.7 ps | run 41 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | run 41 |
| make signoff from a clean checkout | every level to GDS, the command and the project's checks | clean clone of 663dd99, `make signoff SIGNOFF_FLAGS=--release`: both levels SIGNOFF PASS, hand-off views made, every project check passed, exit 0 in 174 min 45 s | run 41 (runs/release.rst) |
| Top setup at SS, both modes | slack at least 0 | +76.0 ps func, +5117.2 ps shift | run 41 |
| Top hold at FF, both modes | slack at least 0 | +9.7 ps func, +9.7 ps shift | run 41 |
| Flat timing, func and shift, SS and FF | slack at least 0, budgets met at all eight instances | budgets met in all four sessions, setup +132.0 ps, hold +10.2 ps | run 33 |
| Flat clock, partition registers against the top's mean | within 30 ps at SS and FF in func | -14.8 to -0.5 ps at SS, +2.7 to +11.2 ps at FF; skew 56.9 ps (top) and 68.5 ps (each partition) at SS | run 33 |
| Ingest rate, workload run | at least 3,800 per 1,000 cycles | 3,933 | bench, +test=workload |
| Credit-loop model, 12 entries, host turnaround 4 | at least 3,900 per 1,000 cycles | 3,929 | make model |
| Ingress latency to the bank queue | at most 7 edges, equal for all channels | 6 edges, 7 when a bank of the channel is short of credits | bench, +test=streams |
| Partition cells | planned 26,000, WINDOW_DEPTH 8 to 24 | 26,598 at WINDOW_DEPTH 24 (synthesis) | run 34 |
| Top cells | planned 16,000, ceiling 32,000 | 38,127 at synthesis (over the ceiling) | run 34 |
| Partition utilization | 53% after halos at start | 53.0% at floorplan, 61.2% routed | make place-channel, run 34 |
| Die outline | L, notch about a third of the width and half the height | 717.696 x 264.870 um box (190,096.1 um2), notch 240.000 x 116.100 um, L 162,232.1 um2 | Tickhill-SSU Specification, section 7.5 |
| Channels between partitions | at most 10 um | 9.792 um | make channel-widths |
| SLVT share | at most 35% at each level | 0% partition, 19.7% top | make slvt-share, run 33 |
| Partition IR drop | 1% share of the 3% per rail | 0.48% VSS, 0.42% VDD | run 41 |
| Top and combined IR drop | 2% at the top, 3% per rail in all | top 1.47% VSS, 1.36% VDD; combined 1.95% VSS, 1.78% VDD | run 41 (runs/release.rst) |
| Power on the workload | none stated | 296.4 mW in all: 21.4 mW of top logic and clock, and 8 partitions at 34.38 mW, of which 29.2 mW are each partition's macros | run 41 |
| Hold buffers | halve each level's count | 1,161 partition (4,876 in run 23), 5,205 top (15,827) | run 33 (runs/closure.rst) |
| Coverage, all runs | 90% of lines and branches | twelve runs alone, as the release bars count: top 99.2% of lines, 97.1% of branches (the count_high step of ssu_regs.sv:107 is reached only by the carry runs); partition 100% and 98.7% | run 41, and CI |
| Mutants caught | 26 of 30, 14 of 20 in control | twelve runs alone: top 100%, 95% in control, its survivor 107 (count_high of ssu_regs) caught by the carry run of +test=badaddr in CI; partition 96.7%, 100% in control, its one survivor proven to change no output (run 35) | run 41, run 39 and CI |
| Bench run time, 12 runs | aim of 40 s on an idle machine | 28.4 s (68.4 s before); the counter carries run as three further runs with +carries (46 s), which sign-off's mutant and coverage checks and CI run | run 39 (runs/bench_time.rst) |
| Scan shift, every chain | no mismatch | 20 chains at the top, 2 in the partition, no mismatch | make scan-shift, run 33 |
| Control outputs after reset | none unknown | none unknown | make xcheck, run 33 |

Runs are numbered as in runs/runs.rst.

## Release 1.0

Release 1.0 is given at commit 663dd99. Its figures come from one command on a clean
clone of that commit, with build/ empty: `make signoff SIGNOFF_FLAGS=--release`
(run 41, runs/release.rst). The later commits change only the README and the run
records and documents that report run 41.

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
(sha256 f59da1bf2df7), build/ssu_top/final/ssu_top.def (sha256 a9f36989e0ba) and the
synthesis netlists beside them.

| Origin | ssu_channel, one copy | 8 x ssu_channel | ssu_top | All levels |
|---|---:|---:|---:|---:|
| Synthesis | 20,191 | 161,528 | 27,536 | 189,064 |
| Scan flops swapped in | 6,103 | 48,824 | 10,013 | 58,837 |
| Register files | 3 | 24 | 0 | 24 |
| Clock tree | 535 | 4,280 | 1,097 | 5,377 |
| Hold buffers | 1,161 | 9,288 | 5,205 | 14,493 |
| Other timing and electrical repair | 2,871 | 22,968 | 22,025 | 44,993 |
| Port buffers | 442 | 3,536 | 3,171 | 6,707 |
| Unknown | 0 | 0 | 0 | 0 |
| Placed cells | 31,306 | 250,448 | 69,047 | 319,495 |
| Synthesized cells | 26,601 | 212,808 | 38,127 | 250,935 |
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
| `make checks` | Flat timing, scan shift, four-state check, SLVT share, channel widths, combined IR, the hand-off SDCs against the project's, and the proof of window mutant 20 |
| `make checks-cases` | Each project check on its bad input from tests/cases, which must fail |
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
