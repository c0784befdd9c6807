.. ----------------------------------------------------------------------------
.. index.rst  Contents of the Katun-AOE document set
.. ----------------------------------------------------------------------------

===================
Katun-AOE Documents
===================

Katun-AOE is the atomic read-modify-write coalescing engine of one slice of
the DPU's hot-counter path, hardened flat in ASAP7 at 850 MHz. Its documents
are listed below.

=============================================== ==============================================
Document                                        Contents
=============================================== ==============================================
`Katun-AOE Interface and Programming Model`_    ports, beats, registers, ordering, resets,
                                                memory BIST and scan, as seen from outside
`Katun-AOE Specification`_                      pipeline, latencies, queues and size,
                                                memories, floorplan, bumps and power grid,
                                                test, timing, verification and limits
`Katun-AOE Protocol Models`_                    the Murphi models of counter ordering and
                                                what they check
`Katun-AOE Design Review`_                      faults found in the plan and the design, their
                                                fixes and the runs that cover them
`Katun-AOE Integration Notes`_                  what the chip top provides and receives
=============================================== ==============================================

.. _Katun-AOE Interface and Programming Model: interface.html
.. _Katun-AOE Specification: specification.html
.. _Katun-AOE Protocol Models: protocol_models.html
.. _Katun-AOE Design Review: design_review.html
.. _Katun-AOE Integration Notes: integration.html
