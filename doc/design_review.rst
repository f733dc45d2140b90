===============================
Tickhill-SSU Design Review
===============================

The architecture plan was reviewed by reading it against the requirements. A first
reading looked in turn at ordinary operation, at limits and mode changes, and at
budgets, and found R1 to R8. A second reading found the cases S1 to S4. The first
reading also checked the partition's edge pin capacity, the wiring of the channel under
the notch, the depth of the select loop once the comparisons were moved out of it,
the port budgets with registers at the pins, the IR shares and the SLVT limit, and
found them holding.

1 Findings
==========

Each finding is fixed in Tickhill-SSU Ports and Registers or in Tickhill-SSU
Specification. Section numbers in the fix column refer to Tickhill-SSU Ports and
Registers unless the Specification is named. The following table gives the failing
case, its severity, the fix and the test or run that covers it.

+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by               |
+=====+==============================================+==========+============================================+==========================+
| R1  | Four ports at full load with uniform channel | high     | Two iterations, fitted into the cycle by   | make model (at least     |
|     | and bank. With one grant and accept          |          | request vectors and first-iteration grants | 3,900, with the offer    |
|     | iteration, two channels that grant one port  |          | registered a cycle ahead. One transport    | rule), +test=workload,   |
|     | waste a grant, and the rate is estimated at  |          | stage instead of two keeps the latency at  | placed slack of the      |
|     | about 3,600 elements per 1,000 cycles        |          | six edges. The bank offer rule keeps the   | allocation cycle         |
|     | against 3,800.                               |          | current cycle's grants out of the request  |                          |
|     |                                              |          | path (Specification, section 4.2).         |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| R2  | A slot is gathered in the cycle in which     | high     | A loading entry is compared only with      | +test=collisions, select |
|     | another element of its line loads and marks  |          | entries that stay valid, and the gather is | pipeline model in make   |
|     | it as the same line. The slot is refilled    |          | ANDed with valid. A freed slot is loaded   | model, same-line and     |
|     | with another line, and the next gather of    |          | again two cycles after its gather at the   | refill margin assertions |
|     | the first line merges the new element's      |          | earliest, so either measure alone would    |                          |
|     | bytes into its write.                        |          | suffice. Both are kept (Specification,     |                          |
|     |                                              |          | section 5.3).                              |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| R3  | A stream of addr += 8 into one bank, or two  | medium   | On a meta word match the refill skips that | +test=streams with the   |
|     | elements reaching an empty queue with an     |          | bank for one cycle and serves another      | SRAM collision assertion |
|     | even head. The refill reads a meta word in   |          | non-empty bank (Specification, section     |                          |
|     | the cycle in which its other half is         |          | 5.2). The macro model returns X and        |                          |
|     | written, for which the macro defines no      |          | asserts on a collision.                    |                          |
|     | result.                                      |          |                                            |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| R4  | An entry loads against the old open row in   | medium   | Loads are compared with the next-state     | Window selection and     |
|     | the cycle in which a selection opens another |          | open row. A notice clears its bank's hit   | hit-bit assertions,      |
|     | row of its bank, and keeps a hit that it no  |          | bits, and a selection in the same bank and | +test=collisions         |
|     | longer has. A precharge notice closes the    |          | cycle wins, so its row stays open.         |                          |
|     | row but clears no hit bits.                  |          |                                            |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| R5  | rst_n alone in mid-traffic returns the hash  | medium   | An enable bit, reset to 0, withholds the   | +test=resets             |
|     | masks to their reset values while credits    |          | initial credits.                           |                          |
|     | resume, and elements are decoded to the      |          |                                            |                          |
|     | wrong channels and banks until software      |          |                                            |                          |
|     | reprograms the masks.                        |          |                                            |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| R6  | One egress held low fills its partition and  | medium   | The statement is corrected and the bound   | +test=stall              |
|     | then every input buffer, and all four ports  |          | is given (section 2.5).                    |                          |
|     | stop. The plan stated that the other         |          |                                            |                          |
|     | channels continue.                           |          |                                            |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| R7  | Three macros in one column make the          | medium   | Two macros on the east edge in R0 and one  | Utilization check at     |
|     | partition at least 100.8 um high, and it     |          | on the west edge in MY. The size is set    | placement                |
|     | starts at 39% to 45% utilization.            |          | from the first synthesis at 53%.           |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| R8  | An entry leaves the input buffer in the      | low      | Owed credits wait in a counter that sends  | +test=badaddr            |
|     | cycle in which a bad address is dropped, and |          | at most one pulse a cycle.                 |                          |
|     | one of the two credits is lost. Repeated,    |          |                                            |                          |
|     | this stops the port.                         |          |                                            |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| S1  | Two writes from one port to one address wait | high     | Each input buffer sends the oldest         | +test=backpressure       |
|     | for the same bank credit. A round-robin pick |          | requesting entry of the matched channel.   |                          |
|     | sends the younger one first, and memory ends |          | Entries of one channel and bank share a    |                          |
|     | with the older data.                         |          | bank credit, so an older entry always      |                          |
|     |                                              |          | requests with a younger one                |                          |
|     |                                              |          | (Specification, section 4.2).              |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| S2  | Software clears and sets the enable bit to   | high     | The enable bit is set-only and cleared     | +test=registers          |
|     | change the hash. The initial credits are     |          | only by rst_n, the hash masks can be       |                          |
|     | issued a second time, and the host can       |          | written only while it is 0, and the        |                          |
|     | overrun a full input buffer.                 |          | initial credits are issued once per rst_n  |                          |
|     |                                              |          | (sections 2.2 and 4.4).                    |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| S3  | rst_n alone while a write of the enable bit  | high     | The front end drops the request and        | +test=resets             |
|     | is pending. The front end holds the request, |          | completes the access without effect, and   |                          |
|     | and the clk side performs the write after    |          | the clk side ignores the request until it  |                          |
|     | its reset, with reset-value hash masks.      |          | has seen it low (section 4.3).             |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+
| S4  | A host that needs three more cycles to reuse | high     | A host turnaround of up to 4 cycles and    | make model and           |
|     | a credit makes the credit loop 9 cycles, and |          | input buffers of 12 entries (section 2.2). | +test=workload, both at  |
|     | 8 entries then carry at most 3,556 elements  |          |                                            | a turnaround of 4 cycles |
|     | per 1,000 cycles.                            |          |                                            |                          |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------+

2 Changes made in the RTL
=========================

The RTL departs from the plan in the points below, and the first synthesis gave the
sizes of both levels. Each change is recorded in Tickhill-SSU Specification, in the
section named in the first column. The following table gives the change, its reason,
its cost and the test or run that covers it.

+--------------------------------------+--------------------------------+------------------------------------+------------------------+
| Change                               | Reason                         | Cost                               | Covered by             |
+======================================+================================+====================================+========================+
| Bank offer rule (section 4.2). A     | The plan's rule, the credits   | A bank whose counter stands at 1   | make model with the    |
| bank is offered for the next cycle   | less the grants of the current | waits for a free pulse. RTL runs   | offer rule,            |
| when it holds at least 2 credits, or | cycle, missed timing by about  | made during design, outside the    | +test=workload         |
| when a free pulse for it arrives in  | 280 ps in its exact form.      | testbench, gave 3,928 to 3,935     |                        |
| the current cycle.                   |                                | elements per 1,000 cycles at a     |                        |
|                                      |                                | host turnaround of 4 cycles and    |                        |
|                                      |                                | 3,986 at 0.                        |                        |
+--------------------------------------+--------------------------------+------------------------------------+------------------------+
| Refill on a meta word collision      | The plan's refill held for the | None.                              | +test=streams with the |
| (section 5.2). The colliding bank is | cycle, which left every other  |                                    | SRAM collision         |
| skipped for the cycle, and another   | bank waiting too.              |                                    | assertion              |
| non-empty bank is served.            |                                |                                    |                        |
+--------------------------------------+--------------------------------+------------------------------------+------------------------+
| Empty lines (section 5.5). A line    | A transfer cannot carry a zero | None. The elements' credits return | +test=collisions,      |
| whose elements all have byte enable  | mask.                          | as usual.                          | egress assertion       |
| zero is dropped without a write.     |                                |                                    |                        |
+--------------------------------------+--------------------------------+------------------------------------+------------------------+
| eg_ready is not registered (section  | A registered ready cannot meet | One partition input reaches logic  | Flat timing of the     |
| 5.6). It drives only the load        | the egress handshake.          | before a register, within its 600  | partition boundary     |
| enables of the egress and skid       |                                | ps budget.                         | paths                  |
| registers.                           |                                |                                    |                        |
+--------------------------------------+--------------------------------+------------------------------------+------------------------+
| Partition reset and starvation limit | The transport stage stands     | Their partition budget is 300 ps,  | Flat timing of the     |
| (section 9.2). Both come from        | beside the partition and       | the same as the element inputs,    | partition boundary     |
| registers in the transport stage.    | already holds the element      | instead of 700 ps.                 | paths                  |
|                                      | register.                      |                                    |                        |
+--------------------------------------+--------------------------------+------------------------------------+------------------------+
| WINDOW_DEPTH of 24 (section 1.1).    | The first synthesis counted    | The partition's size is set from   | Utilization check at   |
|                                      | 16,728 partition cells at a    | the cell area at a depth of 24     | placement              |
|                                      | depth of 16, and a trial about | (section 7.2).                     |                        |
|                                      | 26,000 at 24, which is nearest |                                    |                        |
|                                      | the planned 26,000.            |                                    |                        |
+--------------------------------------+--------------------------------+------------------------------------+------------------------+
| Top cell count (section 1.1). The    | The credit lookup of each of   | About 19,000 cells more than       | Size check at sign-off |
| first synthesis counted 35,322       | the 48 input buffer entries    | planned in the northwest region.   |                        |
| cells, 9,361 of them registers,      | and the 128 bank credit        |                                    |                        |
| against a plan of 16,000.            | counters.                      |                                    |                        |
+--------------------------------------+--------------------------------+------------------------------------+------------------------+

The RTL carries the assertions named in both tables. The results of the covering tests
and runs are not yet recorded in this review.

3 Release 1.1: register-file clock gating
==========================================

The plan of release 1.1 gates the register files' clocks and was read against the
RTL, the layout flow and the sign-off rules in the same way. It also considered an
earlier clock for the top's ingress capture registers. The reading found the
following five cases, and found that read data stays as it was while the read enable
is low, which no consumer relies on otherwise. The following table gives the failing
case, its severity, the fix and the test or run that covers it.

+-----+----------------------------------------------+----------+--------------------------------------------+-----------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by                  |
+=====+==============================================+==========+============================================+=============================+
| P1  | The partition's clock stage takes every      | high     | The stage takes each gate's clock input    | make regfile-clock-gates on |
|     | macro clock pin off the clock before the     |          | off the clock instead, hangs it where the  | the final netlist, which    |
|     | tree is built and hangs it on the ungated    |          | macro pins hung, and leaves the gate's     | fails on release 1.0's      |
|     | register tree afterwards. With gated clocks  |          | output on its macro pin                    | netlist, and the equiv      |
|     | the six gates would keep no load, and the    |          | (flow/common/timing.tcl).                  | check of sign-off           |
|     | files would be clocked ungated again.        |          |                                            |                             |
+-----+----------------------------------------------+----------+--------------------------------------------+-----------------------------+
| P2  | In release 1.0 the register files are        | medium   | The gates hang one level above the leaves, | Hold buffers by class,      |
|     | clocked one buffer level ahead of the        |          | as the files' buffers did, and the enables | register-file inputs at     |
|     | leaves, against their 50 ps input hold. A    |          | meet the gates' setup at SS against that   | most 374, and the clock     |
|     | gated clock balanced on the registers' mean, |          | earlier clock.                             | arrival at each macro pin   |
|     | plus the gate's own delay, would raise the   |          |                                            | against release 1.0         |
|     | 374 register-file input hold buffers.        |          |                                            |                             |
+-----+----------------------------------------------+----------+--------------------------------------------+-----------------------------+
| P3  | An earlier clock for the ingress capture     | medium   | None in this release. The ingress hold     | Hold buffers by class at    |
|     | registers is bounded by sign-off's 5% of the |          | buffers stay, with the host's hold budget  | the top                     |
|     | period for a port register at every corner   |          | of 0 as their cause.                       |                             |
|     | (58.8 ps, while about 100 ps are needed at   |          |                                            |                             |
|     | SS), and the payload entries behind them     |          |                                            |                             |
|     | would take the offset, so the buffers would  |          |                                            |                             |
|     | move and not go.                             |          |                                            |                             |
+-----+----------------------------------------------+----------+--------------------------------------------+-----------------------------+
| P4  | A check that a file is clocked exactly when  | medium   | A clock edge if and only if the enable or  | make regfile-gating, and    |
|     | its enable is set fails in shift mode, where |          | scan_en is set, once the enables are       | its func-mode case with one |
|     | scan_en clocks every file in every cycle,    |          | known. The bad input is a func-mode run.   | read gate's enable held at  |
|     | and before reset. A stuck enable looks like  |          |                                            | 1                           |
|     | shift mode.                                  |          |                                            |                             |
+-----+----------------------------------------------+----------+--------------------------------------------+-----------------------------+
| P5  | Correcting the top's planned cell count must | low      | The specification gives the corrected      | Specification, section 1.1; |
|     | not turn a miss into a pass. The ceiling is  |          | estimate beside the first, and 38,127      | the README's targets        |
|     | 32,000 and the top has 38,127 cells.         |          | stays a miss against 32,000.               |                             |
+-----+----------------------------------------------+----------+--------------------------------------------+-----------------------------+
