==========================================
Run record: window mutant 20 equivalence
==========================================

1 Design
========

Each entry of the partition's scheduling window holds its payload (bank, row,
column, slot, byte mask and data) in registers behind an integrated clock gate
(``ssu_clock_gate``), enabled by ``load_valid && load_entry[k]``. Mutant 20 of the
partition's draw holds ``load_valid`` at 1 in that enable for entry 14 only, so the
entry reloads its payload from the refill's load register and the queue memory's
read register in every cycle in which ``load_entry[14]`` is set. It survived the
bench, and the reading in the mutant run record was reasoning from the RTL only.

The refill keeps ``load_entry`` after a load and changes it only when it reads the
queue memory, and the memory's read register changes only on a read. An extra load
into a valid entry therefore writes the payload it already holds. A different
payload can be written only while entry 14 is vacant, for example after a reset
that arrives while the refill picks entry 14 (the refill may pick an entry in reset,
but the memory is not read then). The merge reads an entry only while it is gathered
or selected, so such a payload is overwritten by the next real load before any
output can see it.

The mutant does change an output of ``ssu_window`` on its own (``entry_data[14]``
and the other payload fields while entry 14 is vacant), so it is not equivalent at
the window's ports. It is equivalent at the partition's ports, which is what the
mutant check observes.

2 Result
========

The mutant was proven to change no output of ``ssu_channel`` (WINDOW_DEPTH 24) in
any cycle, from a start of zeros and under any inputs. The runs are given in the
following table (run 35).

=======================  ============================================  ==========  ========
Target                   Check                                         Result      Run time
=======================  ============================================  ==========  ========
proof-gate-lemma         Clock gate wrapper equal to a register        PASS        under 1 s
                         enable
proof-mutant-window      Mutant 20 against the original partition      PASS        4 min 6 s
                         (runs the lemma first)
proof-cases              Entry 0 gate enabled by any load              rejected    2 min 10 s
=======================  ============================================  ==========  ========

The lines printed by ``make proof-mutant-window`` were as follows.

::

   PASS proof_gate_lemma: gated register equal to an enabled one
     mutated: .enable    ((k == 14 || load_valid) && load_entry[k]),
     model: i/o =  680/   14  lat = 7465  and = 123426  lev =159
     model: i/o =  680/   14  lat =    0  and =      0  lev =  0
     UNSATISFIABLE  Time =     0.01 sec
   PASS proof_mutant_window window_entry_14: outputs towards the rest of the partition equal in every cycle, 245 s

The bad input (``tests/cases/proof_mutant_window/window_entry_0_any_load.sed``)
enables the gate of entry 0 on every load. The proof rejected it with a
counterexample in frame 3, as follows.

::

   PASS proof_window_entry_0_any_load: FAIL proof_mutant_window window_entry_0_any_load: counterexample, 130 s

3 Method
========

3.1 Model
---------

The mutated copy of ``rtl/ssu_window.sv`` is made at run time by
``tests/proofs/window_entry_14.sed``, which also renames its module to
``ssu_window_mutant``. A checker (``tests/proofs/window_mutant_check.sv``) is bound
into ``ssu_channel``. It instantiates the mutated window and a second
``ssu_merge`` on the partition's own nets, beside the original window and merge,
and asserts that every signal that the rest of the partition reads from the window
and the merge is equal in both, in every cycle. Since the rest of the partition then
sees the same values, the partition built with the mutated window has the same
state and outputs as the original.

The signals compared are listed in the following table.

==================================  ============================================
Signal                              Read by
==================================  ============================================
select_valid, select_bank,          Open rows and line buffers
select_row
entry_valid                         Refill
line_valid, line_data, line_mask,   Line buffers
line_command, line_has_bytes
merge_entries                       Refill
==================================  ============================================

The induction is strengthened by four invariants, asserted and so proven in the
same run: all window and merge state other than entry 14's payload and hit bit is
equal, entry 14's payload is equal or the entry is neither valid, gathered nor
selected, entry 14's hit bit is equal while the entry is valid, and while entry 14
is valid and named by an idle load register, the load register and the memory's
read register hold entry 14's payload.

3.2 Clock gates
---------------

The proof runs on one clock. Every register behind a kit clock gate
(``ICGx1_ASAP7_75t_R``) is given an enable of ENA or SE on the ungated clock by
``tests/proofs/window_mutant_model.py``, which fails if a gated clock reaches
anything other than a register's clock pin, or if a second clock is left. The
lemma (``tests/proofs/gate_lemma.sby``) shows this exact for the wrapper. It
proves, on a clock with both edges and inputs that may change at any edge, that a
register behind ``ssu_clock_gate`` with the kit gate's simulation model (latch
open while the clock is low) always equals a register with that enable.

3.3 Engine
----------

The model is written as AIGER with Yosys and proven in ABC: a 12-frame BMC first,
then register correspondence (``scorr``), which removed all 7465 registers and left
every property constant, and ``dprove``.

4 Assumptions and limits
========================

The proof assumes or leaves out the following:

* The start state is all zeros, as in the sign-off mutant check's own proofs. Every
  input is free from then on, including ``rst_n``, ``test_mode`` and ``scan_en``,
  so resets in mid-run and test clock enables are covered. A power-up into any
  other state is not covered.
* The queue memories' reads, the ingest, the open rows, the line buffers and the
  egress are cut to free values. This only adds behaviour, so a pass holds for the
  real blocks. The memory read register and the refill are kept.
* The design's own assertions are removed, as in the mutant runs. The memory's
  unknown result for a read of the word being written is free.
* The clock gate is the project's simulation model of the kit cell, the same that
  the bench uses. Gate-level netlists were not checked.
* The top holds eight instances of the partition, and its outputs depend on the
  partition only through the partition's ports, so the result carries to the top.

5 Runs that did not finish
==========================

The runs in the following table gave no answer and were stopped.

=====================================================  =============
Run                                                    Stopped after
=====================================================  =============
Equivalence checker, reset mode, whole partition       10 min, twice
against a lowered mutated copy
SymbiYosys, k-induction in Z3, both clock edges        25 min
modelled, whole partition
SymbiYosys, k-induction in Z3, and ABC PDR, one        20 min
clock, cut model
ABC dprove without register correspondence first       10 min
=====================================================  =============

Register correspondence is what makes the proof finish, because it finds the
thousands of equal register pairs of the two windows and merges at once.
