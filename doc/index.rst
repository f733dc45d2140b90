=======================
Tickhill-SSU Documents
=======================

Tickhill-SSU is the bank-aware scatter scheduler of the HBM base die, built in the
ASAP7 PDK at 850 MHz. Its documents are listed in the following table.

==================  ================================  ==============================
File                Title                             Contents
==================  ================================  ==============================
interface.rst       Tickhill-SSU Ports and Registers  Ports, registers and visible
                                                      behaviour
specification.rst   Tickhill-SSU Specification        Architecture, floorplan,
                                                      clocking, timing targets and
                                                      verification plan
design_review.rst   Tickhill-SSU Design Review        Findings of the plan review
                                                      and changes made in the RTL,
                                                      with covering tests
integration.rst     Tickhill-SSU Integration Notes    Connections, bring-up, pins,
                                                      clocks, partition budgets,
                                                      hand-off constraints and
                                                      views
models.rst          Tickhill-SSU Protocol Models      Murphi models of the messages
                                                      and the select pipeline, and
                                                      the credit-loop model
==================  ================================  ==============================
