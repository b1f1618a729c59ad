First synthesis and the choice of six ways
==========================================

The first synthesis of every level ran on the RTL of commits 8f249c9 (slice,
top) and the request partition's working copy of that hour, at four ways, at
SS with all three Vt flavours and the registers kept one for one.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Synthesis estimate at 833 ps
   * - ``agw_slice``
     - 14,859
     - 3,790
     - 7
     - met, 0 ps to spare
   * - ``agw_req``
     - 55,888
     - 22,644
     - 149
     - met, 1 ps to spare
   * - ``agw_top`` (own cells)
     - 14,963
     - 6,959
     - 30
     - met, 3 ps to spare

At four ways the design totals 55,888 + 4 x 14,859 + 14,963 = 130,287 cells,
far below the plan's 300,000, because the slice needs about a quarter of the
55,000 cells it was planned at. A trial synthesis of the slice at six ways
gave 20,789 cells, for a total of about 154,000. Six is the largest value in
the accepted range and the one whose total lies nearest 300,000, so ``WAYS``
is six. No logic was added to reach a size.

The flop counts also set the scan chains, at most 400 flops each: 16 per
slice, 60 in the request partition and 20 in the top, 144 in all at the top's
ports. The first request-partition and top placements stopped at scan
stitching because the package still had 24 and 16 chains there.
