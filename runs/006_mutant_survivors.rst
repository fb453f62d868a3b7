.. ============================================================================
.. 006_mutant_survivors.rst : mutants that survive the chip testbench
.. ============================================================================

###################################
Run 006: Mutant survivors and tests
###################################

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the chip testbench on each. The first draws left
eight survivors in all. Three were answered with better tests, and the five
that remain change no value at a pad, by the reasoning below. None of the
five was proved by a tool; the reasoning was read from the RTL, and for two
of them a hash of every output change over all runs was equal with and
without the mutant.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Mutant
     - Outcome
     - Test or reason
   * - event_buffer line 355, handshake stuck busy
     - caught
     - ``rclk_stop``: RCLK stopped two edges after a record while the writer waits on a full buffer
   * - cluster_finder line 291, width bit of a lane
     - caught
     - ``finder``: seeded words at local strip 7, three and four strips wide, on every lane
   * - window_buffer line 165, carry latch timer
     - caught
     - ``finder``: open-ended runs over the east chip edge behind a filled FIFO
   * - edge_exchange line 97, late sample stuck
     - survives
     - feeds only edge-ring bits 15:12, which no logic reads back
   * - window_buffer line 151 in slice 0
     - survives
     - changes only the buffer being filled, before its neighbor bits are sampled
   * - nagara_slice line 70, read strobe not reset
     - survives
     - the strobe's source is held low by the same reset, and every reader is in reset meanwhile
   * - window_buffer line 210, high bit and select
     - survives (two)
     - change only the high bits of ``nbr_west_out``, which the east neighbor reads only at the chip edge, where slice 0's output is not connected

The catch figures of the last whole runs are 27 of 30 and 20 of 20 control
mutants for the slice, and 30 of 30 and 18 of 20 for the chip, against bars
of 26 and 14. The ``finder`` catch of the carry latch timer depends on cycle
timing: a change in the builder's or sequencer's timing could move the test
off the cycles where the mutant shows, while it still passes against the
model.
