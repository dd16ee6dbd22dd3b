.. ============================================================================
.. index.rst : Paisley-SSW documents
.. ============================================================================

=======================
Paisley-SSW Documents
=======================

Paisley-SSW is a 16-port hybrid circuit and packet AXI4-Stream switch in ASAP7
at 1,200 MHz. Its documents are listed below.

======================================================================= ==============================================================
Document                                                                Contents
======================================================================= ==============================================================
`Paisley-SSW Interface Specification <interface.html>`__                ports, registers and behaviour seen from outside
`Paisley-SSW Design Specification <specification.html>`__               levels, clocking, data path, arbitration, ring, test,
                                                                        floorplan, budgets and power
`Paisley-SSW Design Review <design_review.html>`__                      findings against the architecture, their fixes and cover
`Paisley-SSW Verification <verification.html>`__                        testbench, results and open checks
`Paisley-SSW Integration Notes <integration.html>`__                    hand-off views, outline, pins, clocks, test, budgets and
                                                                        power for the chip integrator
`Paisley-SSW Pin and Budget Tables <partition_pins.html>`__             every level's pins, supply pins and port budgets, generated
                                                                        from the hand-off
======================================================================= ==============================================================
