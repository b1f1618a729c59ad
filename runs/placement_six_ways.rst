Placement at six ways
=====================

All three levels were placed at ``WAYS`` = 6 with the final chain counts on
the tree of commit fc24b30 (the request partition from its working copy of
that hour). Timing is at SS in ``func`` with placement parasitics and an
ideal clock.

Trial placements at four ways had missed in the request partition by 8 ps
and in the top by 183 ps. The top's worst path ran from the learn port
registers at the bottom edge through the key hash into the learn queue
SRAM's write data, about 200 um away, and the record flop's output broke the
slew limit (466 ps against 320). The request partition's worst paths ran
through the parser's checksum trees. In both, synthesis had mapped XOR trees
onto the full-adder cell, whose sum output was 40 to 60 ps slower than a
tree of XOR gates.

The full-adder cell was barred in synthesis and layout for about 1% more
cell area:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
   * - agw_req
     - -60.5
     - -2.5
   * - agw_top
     - -14.6
     - +25.3
   * - agw_slice
     - +17.0
     - +56.1

The slice's scan pins moved from the north edge to the south edge, above the
top's scan pins at the die edge, and the request partition's to its west
edge. The scan-out paths in ``func``, which had missed by up to 55 ps over
220 um of top-level wire, now pass with 45 ps or more.

The placed check found 4,836 supply pins unconnected on the slice: cells
added after the power grid stage (the swapped scan flops and the chain-input
gates) were never joined to the supply nets. Every later stage now connects
them, and both supply nets show no open pin.

Still open after this run: the request partition's four reply data endpoints
at -2.5 ps, fed by the deferred queue's read pointer and the result tag
through a 46-load read mux, and the top's learn path, which keeps only
+25 ps. Neither clock tree nor routing was run.
