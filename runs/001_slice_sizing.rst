.. ============================================================================
.. 001_slice_sizing.rst : finder setting against the slice estimate
.. ============================================================================

###############################
Run 001: Slice size per setting
###############################

The slice RTL was synthesized at each ``CLUSTERS_PER_CYCLE`` setting from 1 to
4, at the slow corner with the SRAM's slow view last, the kit's technology
LEF (so that no wire-load model applies), same-polarity registers and four
threads, against a scratch constraint file with 3% uncertainty, 5% derate and
40% port budgets. The figures are the synthesis tool's estimates before any
layout.

=========  ===========  ========  ====================  ==========  ==============
Setting    All cells    Buffers   Cells less buffers    Registers   Slack (ns)
=========  ===========  ========  ====================  ==========  ==============
1          14,472       875       13,597                2,617       +0.007
2          15,071       827       14,244                2,633       +0.10
3          15,959       836       15,123                2,651       +0.06
4          16,226       876       15,350                2,666       +0.06
=========  ===========  ========  ====================  ==========  ==============

The near-zero slacks are the tool trading spare time for area. Mapped for
speed, the SRAM read path sets the shortest period at 6.89 ns, with 1.04 ns
of slack at 8.316 ns, and the finder's first stage and the seed-carry terms
need about 6.1 ns.

Setting 4 comes nearest the estimate of 16,000 cells without buffers, the
count that sign-off uses for logic cells, and was made the default. The
planned setting was 2. The first full layout of the slice then counted
16,468 logic cells (sign-off's ``logic_cells``, scan flops included), 3% over
the estimate.
