.. ====================================================================
.. index.rst
.. Contents of the Bauru-CLS documents
.. ====================================================================

==============================
Bauru-CLS Documents
==============================

Bauru-CLS is an electron-counting cluster labeler and overlap splitter
in IHP SG13G2 at 156.25 MHz. Its documents are listed below, the
contract first.

==================================================== ===========================================
Document                                             Content
==================================================== ===========================================
`Bauru-CLS Specification <specification.rst>`_       function, record format, frames, resets,
                                                     configuration and counters
`Bauru-CLS Interface <interface.rst>`_               ports, lane and record handshakes, APB3
                                                     register map
`Bauru-CLS Implementation <implementation.rst>`_     units, clocks, timing budgets, size,
                                                     floorplan, power grid and test
`Bauru-CLS Integration Notes <integration.rst>`_     pins, clocks, resets, port budgets, supply,
                                                     views, scan and the late change
`Bauru-CLS Design Review <design_review.rst>`_       review findings, their fixes and the runs
                                                     that cover them
`Bauru-CLS Model Statistics <model_statistics.rst>`_ reference model's queue and occupancy
                                                     figures on the sustained workload
==================================================== ===========================================
