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

Each finding is fixed in the specification or in Tickhill-SSU Ports and Registers,
whose section numbers are given in the fix column. The following table gives the
failing case, its severity, the fix and the test or run that covers it.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| ID  | Failing case                                 | Severity | Fix                                      | Covered by               |
+=====+==============================================+==========+==========================================+==========================+
| R1  | Four ports at full load with uniform channel | high     | Two iterations, fitted into the cycle by | make model (at least     |
|     | and bank. With one grant and accept          |          | request vectors registered a cycle       | 3,900), +test=workload,  |
|     | iteration, two channels that grant one port  |          | ahead. One transport stage instead of    | placed slack of the      |
|     | waste a grant, and the rate is estimated at  |          | two keeps the latency at six edges.      | allocation cycle         |
|     | about 3,600 elements per 1,000 cycles        |          |                                          |                          |
|     | against 3,800.                               |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R2  | A slot is gathered in the cycle in which     | high     | A loading entry is compared only with    | +test=collisions, select |
|     | another element of its line loads and marks  |          | entries that stay valid, and the gather  | pipeline model in make   |
|     | it as the same line. The slot is refilled    |          | is ANDed with valid.                     | model                    |
|     | with another line, and the next gather of    |          |                                          |                          |
|     | the first line merges the new element's      |          |                                          |                          |
|     | bytes into its write.                        |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R3  | A stream of addr += 8 into one bank, or two  | medium   | The refill waits one cycle on a meta     | +test=streams with the   |
|     | elements reaching an empty queue with an     |          | word match. The macro model returns X    | SRAM collision assertion |
|     | even head. The refill reads a meta word in   |          | and asserts on a collision.              |                          |
|     | the cycle in which its other half is         |          |                                          |                          |
|     | written, for which the macro defines no      |          |                                          |                          |
|     | result.                                      |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R4  | An entry loads against the old open row in   | medium   | Loads are compared with the next-state   | Window selection         |
|     | the cycle in which a selection opens another |          | open row. A notice clears its bank's hit | assertion,               |
|     | row of its bank, and keeps a hit that it no  |          | bits and is applied before a selection   | +test=collisions         |
|     | longer has. A precharge notice closes the    |          | in the same bank and cycle.              |                          |
|     | row but clears no hit bits.                  |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R5  | rst_n alone in mid-traffic returns the hash  | medium   | An enable bit, reset to 0, withholds the | +test=resets             |
|     | masks to their reset values while credits    |          | initial credits.                         |                          |
|     | resume, and elements are decoded to the      |          |                                          |                          |
|     | wrong channels and banks until software      |          |                                          |                          |
|     | reprograms the masks.                        |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R6  | One egress held low fills its partition and  | medium   | The statement is corrected and the bound | +test=held_egress        |
|     | then every input buffer, and all four ports  |          | is given (section 2.5).                  |                          |
|     | stop. The plan stated that the other         |          |                                          |                          |
|     | channels continue.                           |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R7  | Three macros in one column make the          | medium   | Two macros on the east edge in R0 and    | Utilization check at     |
|     | partition at least 100.8 um high, and it     |          | one on the west edge in MY. The size is  | placement                |
|     | starts at 39% to 45% utilization.            |          | set from the first synthesis at 53%.     |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R8  | An entry leaves the input buffer in the      | low      | Owed credits wait in a counter that      | +test=bad_addr           |
|     | cycle in which a bad address is dropped, and |          | sends at most one pulse a cycle.         |                          |
|     | one of the two credits is lost. Repeated,    |          |                                          |                          |
|     | this stops the port.                         |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S1  | Two writes from one port to one address wait | high     | In each input buffer only the oldest     | +test=backpressure       |
|     | for the same bank credit. A round-robin pick |          | waiting element of a channel and bank    |                          |
|     | sends the younger one first, and memory ends |          | may request the crossbar (section 2.4).  |                          |
|     | with the older data.                         |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S2  | Software clears and sets the enable bit to   | high     | The enable bit is set-only and cleared   | +test=registers          |
|     | change the hash. The initial credits are     |          | only by rst_n, the hash masks can be     |                          |
|     | issued a second time, and the host can       |          | written only while it is 0, and the      |                          |
|     | overrun a full input buffer.                 |          | initial credits are issued once per      |                          |
|     |                                              |          | rst_n (sections 2.2 and 4.4).            |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S3  | rst_n alone while a write of the enable bit  | high     | The pending access is completed without  | +test=resets             |
|     | is pending. The front end holds the request, |          | effect, and the clk side ignores the     |                          |
|     | and the clk side performs the write after    |          | request until it has seen it low         |                          |
|     | its reset, with reset-value hash masks.      |          | (section 4.3).                           |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S4  | A host that needs three more cycles to reuse | high     | A host turnaround of up to 4 cycles and  | make model and           |
|     | a credit makes the credit loop 9 cycles, and |          | input buffers of 12 entries (section     | +test=workload, both at  |
|     | 8 entries then carry at most 3,556 elements  |          | 2.2).                                    | a turnaround of 4 cycles |
|     | per 1,000 cycles.                            |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+

None of the covering tests or runs has been made yet. All of them are planned.
