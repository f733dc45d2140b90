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
The top's static IR drop is 5.22% on VSS and 4.23% on VDD against its 2% limit, in
the band below the partitions and at their supply nodes, so ssu_top:ir and the
combined drop stay open (signoff/pending, runs/power_ir.rst). Flat timing meets every
partition budget in both modes at both corners, but its clock figures read u_chan7's
registers 31.0 ps before the top's mean at SS, over the 30 ps limit. A wider supply
mesh and a balance of the partition clocks on their registers' mean fixed both in
trial layouts, which did not land because flat timing then left the egress inputs
over their budgets (runs/hold_buffers.rst). The RTL is frozen at commit d4b58db, and
the die outline with it (runs/runs.rst, section 3). The table below gives each target
against its measured figure and the run that gave it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 29 |
| Partition setup at SS, 1.176 ns, 5% OCV | slack at least 0 | +151.9 ps | run 16 |
| Partition hold at FF | slack at least 0 | +14.1 ps | run 16 |
| Top sign-off | SIGNOFF PASS | not signed off: ir fails (signoff/pending); power, bench, gatesim, mutants and coverage pass on the current bench; the other checks passed on the same layout | runs 23 and 29 (runs/top_signoff.rst) |
| make signoff from a clean checkout | every level to GDS, the command and the project's checks | not run since the limits and the bench changed; run 23 took 155 min, and run 29 rebuilt both layouts byte-identical to it | runs 22, 23 and 29 |
| Top setup at SS, both modes | slack at least 0 | +132.5 ps func, +5225.0 ps shift | run 20 |
| Top hold at FF, both modes | slack at least 0 | +11.0 ps func, +11.0 ps shift | run 20 |
| Flat timing, func and shift, SS and FF | slack at least 0, budgets met at all eight instances | budgets met in all four sessions, setup +135.0 ps, hold +11.1 ps | run 29 |
| Flat clock, partition registers against the top's mean | within 30 ps at SS and FF in func | -31.0 to +8.7 ps at SS (u_chan7 over), -10.8 to +2.8 ps at FF; skew 68.8 ps (top) and 62.6 ps (each partition) at SS, insertion 551.6 to 653.9 ps | run 29 |
| Ingest rate, workload run | at least 3,800 per 1,000 cycles | 3,933 | bench, +test=workload |
| Credit-loop model, 12 entries, host turnaround 4 | at least 3,900 per 1,000 cycles | 3,929 | make model |
| Ingress latency to the bank queue | at most 7 edges, equal for all channels | 6 edges, 7 when a bank of the channel is short of credits | bench, +test=streams |
| Partition cells | planned 26,000, WINDOW_DEPTH 8 to 24 | 26,598 at WINDOW_DEPTH 24 (synthesis) | run 16 |
| Top cells | planned 16,000, ceiling 32,000 | 39,673 at synthesis (over the ceiling) | run 20 |
| Partition utilization | 53% after halos at start | 53.0% at floorplan, 64.6% routed | make place-channel, run 16 |
| Die outline | L, notch about a third of the width and half the height | 717.696 x 264.870 um box (190,096.1 um2), notch 240.000 x 116.100 um, L 162,232.1 um2 | Tickhill-SSU Specification, section 7.5 |
| Channels between partitions | at most 10 um | 9.792 um | make channel-widths |
| SLVT share | at most 35% at each level | 0% partition, 14.6% top | make slvt-share |
| Partition IR drop | 1% share of the 3% per rail | 0.27% | run 29 |
| Top and combined IR drop | 2% at the top, 3% per rail in all | top 5.22% VSS, 4.23% VDD (over); 1.48% and 1.36% with the trial grid, not landed | runs 29 and 25 (runs/power_ir.rst) |
| Power on the workload | none stated | 300.1 mW in all: 22.6 mW of top logic and 8 partitions at 34.69 mW, of which 29.2 mW are each partition's register files | run 29 |
| Hold buffers | halve each level's count | 4,876 partition, 15,827 top (not cut); the trial flow gave 1,406 in the partition and 20,160 at the top | runs 23, 26 and 27 (runs/hold_buffers.rst) |
| Coverage, all runs | 90% of lines and branches | top 99.5% of lines, 97.7% of branches; partition 100% and 98.7% | run 29, and CI |
| Mutants caught | 26 of 30, 14 of 20 in control | top 100%, 100% in control; partition 96.7%, 100% in control | run 29 |
| Bench run time, 12 runs | aim of 40 s on an idle machine | 64 s (missed): the counter carries alone need at least 262,400 cycles a port | run 29 |
| Scan shift, every chain | no mismatch | 20 chains at the top, 2 in the partition, no mismatch | make scan-shift |
| Control outputs after reset | none unknown | none unknown | make xcheck |

Runs are numbered as in runs/runs.rst.

## Placed cells

The following table counts the placed cells of each level by origin, without fill,
decap and tap cells (doc/specification.rst, section 1.4).

Generated by scripts/cell_origins from build/ssu_channel/final/ssu_channel.def
(sha256 3d1df50c6cbd), build/ssu_top/final/ssu_top.def (sha256 d56fff297a65) and the
synthesis netlists beside them.

| Origin | ssu_channel, one copy | 8 x ssu_channel | ssu_top | All levels |
|---|---:|---:|---:|---:|
| Synthesis | 19,497 | 155,976 | 28,467 | 184,443 |
| Scan flops swapped in | 6,103 | 48,824 | 10,013 | 58,837 |
| Register files | 3 | 24 | 0 | 24 |
| Clock tree | 462 | 3,696 | 1,152 | 4,848 |
| Hold buffers | 4,876 | 39,008 | 15,827 | 54,835 |
| Other timing and electrical repair | 4,045 | 32,360 | 21,729 | 54,089 |
| Port buffers | 442 | 3,536 | 3,164 | 6,700 |
| Unknown | 0 | 0 | 0 | 0 |
| Placed cells | 35,428 | 283,424 | 80,352 | 363,776 |
| Synthesized cells | 26,601 | 212,808 | 39,673 | 252,481 |
| Planned cells | 26,000 | 208,000 | 16,000 | about 224,000 |

## Using the repository

The test command, which continuous integration runs, is `make ci`. It runs the
sign-off command's lock, design, bench, mutant and coverage checks, runs the bench on
each bad input of tests/cases/bench, which must fail, synthesizes the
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
