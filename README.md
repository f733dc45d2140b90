# Tickhill-SSU

Tickhill-SSU is the bank-aware scatter scheduler of an HBM base die, one for each
eight-channel quadrant. It takes 8-byte scatter writes from four host credit links,
decodes each address to channel, bank, row and column under a programmable hash,
steers the elements through a 4x8 crossbar to eight channel partitions, and issues
row-grouped, byte-merged 32-byte line writes to the memory controllers. It is built
in the ASAP7 PDK at 850 MHz as one hardened partition (`ssu_channel`, placed eight
times) under the top level `ssu_top`.

![Routed ssu_top with its eight partitions](doc/images/ssu_top.png)

The design is **not signed off**. The partition `ssu_channel` gave SIGNOFF PASS in a
whole sign-off run. The top has a routed, assembled GDS but no whole sign-off run
yet, and flat timing across the levels misses some partition budgets. The table below gives each target against its measured figure and the run that
gave it, on the RTL of commit 34bd953. Open items stand in signoff/pending.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup at SS, 1.176 ns, 5% OCV | slack at least 0 | +151.9 ps | partition sign-off run (runs/partition_route.rst) |
| Partition hold at FF | slack at least 0 | +14.1 ps | partition sign-off run |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition sign-off run (runs/partition_route.rst) |
| Top setup and hold, routed, flow reports | slack at least 0 | +45.2 ps at SS, +3.9 ps hold at FF | make final-top (not a sign-off run) |
| Top sign-off | SIGNOFF PASS | not run whole | signoff/pending |
| Flat timing across both levels | slack at least 0, budgets met at all eight instances | slacks positive, budgets missed at several pins | make flat-timing (runs/runs.rst) |
| Ingest rate, workload run | at least 3,800 per 1,000 cycles | 3,933 | bench, +test=workload |
| Credit-loop model, 12 entries, host turnaround 4 | at least 3,900 per 1,000 cycles | 3,929 | make model |
| Ingress latency to the bank queue | at most 7 edges, equal for all channels | 6 edges, 7 when a bank of the channel is short of credits | bench, +test=streams |
| Partition cells | planned 26,000, WINDOW_DEPTH 8 to 24 | 26,627 at WINDOW_DEPTH 24 (synthesis) | runs/trial_synthesis.rst |
| Top cells | planned 16,000, ceiling 32,000 | 38,151 (over the ceiling) | runs/top_placement.rst |
| Partition utilization | 53% after halos at start | 53.0% at floorplan, 64.6% routed | make place-channel, partition sign-off run |
| Channels between partitions | at most 10 um | 10.08 um (missed) | make channel-widths |
| SLVT share | at most 35% at each level | 0% partition, 16.3% top | make slvt-share |
| Partition IR drop | 1% share of the 3% per rail | 0.27% | partition sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | runs/mutants_first.rst |

## Using the repository

The test command, which continuous integration runs, is `make ci`. It runs the
sign-off command's lock, design, bench and mutant checks, synthesizes the partition
and takes it through global placement with the floorplan check, proves its placed
netlist equal to the RTL, synthesizes the top, and runs the early sign-off checks of
both levels.

Other targets:

| Target | What it does |
|---|---|
| `make synth-channel`, `make synth-top` | Synthesis of one level |
| `make place-channel`, `make place-top` | Floorplan, grid, scan and placement |
| `make model` | Murphi models and the cycle-level credit model (not in CI) |
| `make signoff` | Every level from a clean checkout to GDS, then sign-off |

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
- runs/runs.rst: the run table and records
