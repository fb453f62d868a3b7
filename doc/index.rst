.. ============================================================================
.. index.rst : Nagara-SRC documentation contents
.. ============================================================================

########################
Nagara-SRC Documentation
########################

Nagara-SRC is a 256-strip dual-threshold strip readout chip in IHP SG13G2. Its
documents are listed in the following table.

=============================================  ============================================
Document                                       Content
=============================================  ============================================
Nagara-SRC Specification                       function, floorplan, clocking, resets,
                                               timing budgets and sizes
Nagara-SRC Interface                           ports, registers, word formats, port timing
                                               and the outcome of concurrent requests
Nagara-SRC Integration Notes                   pads, supplies, AFE views, clocks, start-up,
                                               hybrid wiring and hand-off views
Nagara-SRC Pad Tables                          pad order and positions, supply currents and
                                               power per clock domain, generated from the
                                               final layout
Nagara-SRC Design Review                       faults found in the plan, their fixes and
                                               the runs that cover them
Nagara-SRC Power Measurement                   power by kind and unit, register banks and
                                               their load duty on the workload, generated
Nagara-SRC Path Correlation                    slice and chip top paths on the layout's
                                               wire estimates against sign-off's
                                               extraction, generated
Nagara-SRC Fill Parasitics                     metal fill in extraction, the raised rules
                                               and timing on them
Nagara-SRC Layer Density                       layer density by region against the kit's
                                               density rules before fill, generated
Nagara-SRC Layer Density of the Finished Chip  the same after fill, and what the AFEs
                                               must bring, generated
Nagara-SRC-L Layer Density                     the long-latency chip's finished layout,
                                               and what its AFEs must bring, generated
Nagara-SRC Release Notes                       what each release changed and left open
=============================================  ============================================

.. toctree::
   :hidden:

   specification
   interface
   integration
   pads
   design_review
   power_measurement
   path_correlation
   fill_parasitics
   density
   density_filled
   density_long
   release_notes
