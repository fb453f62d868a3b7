.. ============================================================================
.. 002_reset_bypass.rst : pad reset reaching core flops in functional mode
.. ============================================================================

#########################################
Run 002: Reset bypass built from gates
#########################################

The first crossing search on the synthesized top (sign-off's crossing check,
run on the early database) failed one item.

.. code-block:: text

   FAIL  crossings  reset/rst_n: rst_n reaches 1,391 core flops and the slice
         reset pins in func mode

The test bypass of each reset synchronizer was written as ``test_mode ? rst_n
: synchronized``. Synthesis built it from gates and kept a consensus term that
passes ``rst_n`` while ``test_mode`` is held at 0, so the search found an
unsynchronized path from the pad to every flop of the core trees.

The four selects (the three synchronizers and the three core-tree outputs of
the reset unit) now instantiate one kit mux cell through a wrapper, which
synthesis keeps whole. A scratch run with the mux cells gave 11 of 11 crossing
items passing, and the slice's whole sign-off run 2 below passes its crossing
check.

=======================  ===============  ===============
Figure                   Before           After
=======================  ===============  ===============
crossings, top (early)   1 failing item   11 of 11 pass
flops reached by rst_n   1,391            0
=======================  ===============  ===============
