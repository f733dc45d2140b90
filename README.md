# Tickhill-SSU

Tickhill-SSU is the bank-aware scatter scheduler of an HBM base die, one for each
eight-channel quadrant. It takes 8-byte scatter writes from four host credit links,
decodes each address to channel, bank, row and column under a programmable hash,
steers the elements through a 4x8 crossbar to eight channel partitions, and issues
row-grouped, byte-merged 32-byte line writes to the memory controllers. It is built
in the ASAP7 PDK at 850 MHz as one hardened partition (`ssu_channel`, placed eight
times) under the top level `ssu_top`.

![Routed ssu_top with its eight partitions](doc/images/ssu_top.png)

The design is **not signed off**. The partition `ssu_channel` gives SIGNOFF PASS.
The top's whole sign-off run ends in SIGNOFF OPEN, because its power and IR drop
checks do not run: the locked limits of the top give the register files a macro
power, and the register files are placed only inside the partitions (see
signoff/pending). Flat timing across both levels closes in both modes at both
corners, with every partition budget met at all eight instances. The RTL is frozen
at commit d4b58db, and the die outline with it (runs/runs.rst, section 3). The
table below gives each target against its measured figure and the run that gave it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 23 |
| Partition setup at SS, 1.176 ns, 5% OCV | slack at least 0 | +151.9 ps | run 16 |
| Partition hold at FF | slack at least 0 | +14.1 ps | run 16 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, power and ir open (signoff/pending) | run 23 (runs/top_signoff.rst) |
| make signoff from a clean checkout | every level to GDS, the command and the project's checks | every check passes except power, ir and combined IR (signoff/pending); 180 min in run 22, byte-identical to the working tree's build; 155 min in run 23, with the current testbench | runs 22 and 23 |
| Top setup at SS, both modes | slack at least 0 | +132.5 ps func, +5225.0 ps shift | run 20 |
| Top hold at FF, both modes | slack at least 0 | +11.0 ps func, +11.0 ps shift | run 20 |
| Flat timing, func and shift, SS and FF | slack at least 0, budgets met at all eight instances | all four sessions pass, setup +135.0 ps, hold +11.1 ps | run 18 (runs/top_balance.rst) |
| Ingest rate, workload run | at least 3,800 per 1,000 cycles | 3,933 | bench, +test=workload |
| Credit-loop model, 12 entries, host turnaround 4 | at least 3,900 per 1,000 cycles | 3,929 | make model |
| Ingress latency to the bank queue | at most 7 edges, equal for all channels | 6 edges, 7 when a bank of the channel is short of credits | bench, +test=streams |
| Partition cells | planned 26,000, WINDOW_DEPTH 8 to 24 | 26,598 at WINDOW_DEPTH 24 (synthesis) | run 16 |
| Top cells | planned 16,000, ceiling 32,000 | 39,673 at synthesis (over the ceiling) | run 20 |
| Partition utilization | 53% after halos at start | 53.0% at floorplan, 64.6% routed | make place-channel, run 16 |
| Die outline | L, notch about a third of the width and half the height | 717.696 x 264.870 um box (190,096.1 um2), notch 240.000 x 116.100 um, L 162,232.1 um2 | Tickhill-SSU Specification, section 7.5 |
| Channels between partitions | at most 10 um | 9.792 um | make channel-widths |
| SLVT share | at most 35% at each level | 0% partition, 14.6% top | make slvt-share |
| Partition IR drop | 1% share of the 3% per rail | 0.27% | run 16 |
| Top and combined IR drop | 2% at the top, 3% per rail in all | not run | signoff/pending |
| Coverage, all runs | 90% of lines and branches | top 99.5% of lines, 97.7% of branches; partition 100% and 98.7% | runs 21 and 23, and CI |
| Mutants caught | 26 of 30, 14 of 20 in control | top 100%, 100% in control; partition 93.3%, 100% in control | runs 21 and 23 |
| Scan shift, every chain | no mismatch | 20 chains at the top, 2 in the partition, no mismatch | make scan-shift |
| Control outputs after reset | none unknown | none unknown | make xcheck |

Runs are numbered as in runs/runs.rst.

## Using the repository

The test command, which continuous integration runs, is `make ci`. It runs the
sign-off command's lock, design, bench, mutant and coverage checks, synthesizes the
partition and takes it through global placement with the floorplan check, proves its
placed netlist equal to the RTL, synthesizes the top, and runs the early sign-off
checks of both levels.

Other targets:

| Target | What it does |
|---|---|
| `make synth-channel`, `make synth-top` | Synthesis of one level |
| `make place-channel`, `make place-top` | Floorplan, grid, scan and placement |
| `make final-channel`, `make final-top` | Clock tree, routing, the top's ECO stage, GDS |
| `make` | The hand-off views in build/handoff: GDS, LEF, Liberty, netlists, SPEF, SDC and the pin order |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, then the project's checks |
| `make checks` | Flat timing, scan shift, four-state check, SLVT share, channel widths and combined IR |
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
