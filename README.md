# Tickhill-SSU

Tickhill-SSU is the bank-aware scatter scheduler of an HBM base die, one for each
eight-channel quadrant. It takes 8-byte scatter writes from four host credit links,
decodes each address to channel, bank, row and column under a programmable hash,
steers the elements through a 4x8 crossbar to eight channel partitions, and issues
row-grouped, byte-merged 32-byte line writes to the memory controllers. It is built
in the ASAP7 PDK at 850 MHz as one hardened partition (`ssu_channel`, placed eight
times) under the top level `ssu_top`.

![Routed ssu_top with its eight partitions](doc/images/ssu_top.png)

The design is **not signed off** at the top, by one missing record figure. A clean
clone of commit 995cb57 was laid out by make, and whole sign-off runs with the release
bars gave SIGNOFF PASS at the partition (29 checks). At the top every check of the
design passed (29 checks, with the static drop at 1.48% and setup and hold met in both
modes), and the record check failed, because runs/signoff.csv had no top power
figure: the top's record run (run 34) left out the power check. A record run of its
own has since written it (run 38), and the top's release run has not been repeated
(run 36, runs/release.rst). The hold buffers fell to 1,161 in the partition and 5,205
at the top (runs/closure.rst). The RTL is frozen at commit d4b58db, and the die
outline with it (runs/runs.rst, section 3). The table below gives each target against
its measured figure and the run that gave it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | run 36 |
| Partition setup at SS, 1.176 ns, 5% OCV | slack at least 0 | +127.3 ps | run 34 |
| Partition hold at FF | slack at least 0 | +14.7 ps | run 34 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on the record alone: 29 checks passed, and the top's power figure was not in runs/signoff.csv; written since (run 38), release run not repeated | run 36 |
| make signoff from a clean checkout | every level to GDS, the command and the project's checks | layouts by make from a clean clone of 995cb57; partition SIGNOFF PASS with the release bars; top failed only its record check; hand-off views and every project check passed on the same build | run 36 (runs/release.rst) |
| Top setup at SS, both modes | slack at least 0 | +76.0 ps func, +5117.2 ps shift | run 34 |
| Top hold at FF, both modes | slack at least 0 | +9.7 ps func, +9.7 ps shift | run 34 |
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
| Partition IR drop | 1% share of the 3% per rail | 0.48% VSS, 0.42% VDD | run 34 |
| Top and combined IR drop | 2% at the top, 3% per rail in all | top 1.48% VSS, 1.37% VDD; combined 1.96% VSS, 1.79% VDD | run 34 (runs/closure.rst) |
| Power on the workload | none stated | 298.5 mW in all: 22.2 mW of top logic and clock, and 8 partitions at 34.54 mW, of which 29.2 mW are each partition's macros | run 34 |
| Hold buffers | halve each level's count | 1,161 partition (4,876 in run 23), 5,205 top (15,827) | run 33 (runs/closure.rst) |
| Coverage, all runs | 90% of lines and branches | top 99.5% of lines, 97.7% of branches; partition 100% and 98.7% | runs 29 and 34, and CI |
| Mutants caught | 26 of 30, 14 of 20 in control | top 100%, 100% in control; partition 96.7%, 100% in control, its one survivor proven to change no output (run 35) | runs 34 and 36 |
| Bench run time, 12 runs | aim of 40 s on an idle machine | 27.1 s; the counter carries run as three further runs with +carries (46 s), which sign-off's mutant and coverage checks and CI run | run 39 (runs/bench_time.rst) |
| Scan shift, every chain | no mismatch | 20 chains at the top, 2 in the partition, no mismatch | make scan-shift, run 33 |
| Control outputs after reset | none unknown | none unknown | make xcheck, run 33 |

Runs are numbered as in runs/runs.rst.

## Release 1.0

Release 1.0 is not yet given, because the top's release run failed its record check.
Its design, flow, constraints and sign-off configuration are those of commit 995cb57,
whose clean clone gave the runs of record (run 34) and the release runs (run 36). The
later commits change documents, run records, project checks and runs/signoff.csv, and
no file that the layouts read.

Closed:

- Sign-off of the partition with the release bars (run 36). At the top every check of
  the design passed with the release bars (run 36), and the project's checks passed
  on the same layouts (run 36).
- Top static drop 1.48% VSS and 1.37% VDD, combined with the partition's 1.96% and
  1.79% (run 34).
- Flat timing in func and shift at SS and FF, with every partition budget met at all
  eight instances and every partition within 15 ps of the top's register mean
  (run 33).
- Hold buffers cut from 4,876 to 1,161 in the partition and from 15,827 to 5,205 at
  the top (run 33).
- Window mutant 20 proven to change no output of the partition (run 35).
- Hand-off views with their checks, each seen to fail on its bad input (run 37).

Open:

- The top's release run must be repeated. It failed only its record check, since
  runs/signoff.csv lacked the top's power figure (298.47 mW), which the record run of
  run 34 had left out. A record run of the power check alone wrote it (run 38).
- The bench takes 58.5 s for its 12 runs under load (run 34), against an aim of 40 s on
  an idle machine, because the counter carries need at least 262,400 cycles a port.
- The top has 38,127 cells at synthesis, over the plan's 16,000 and its ceiling of
  32,000 (the size check allows 48,000), for the per-entry bank-offer lookups and the
  128 credit counters.
- 4,253 of the top's hold buffers serve the ingress inputs, whose hold budget of 0 at
  the registers' mean clock meets the full derate of the top's tree
  (runs/closure.rst, section 6).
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
