Top on the routed partitions of commit 3f62255
==============================================

The top was built on the views of the slice and the request partition of
commit 3f62255, with the H-tree whose clusters are matched to the
partitions' insertion (commit eaeeb2c), and routed to GDS. Three scratch
routes of the same top then tried the mends that its result called for.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after repair at global route (ps)
     - Router violations
     - Note
   * - the build, commit 3f62255
     - -102.1
     - 583
     - 579 M6 shorts at the flood ports, the four slice taps of the H-tree unrouted; final stage -188.9 ps setup, -29.5 ps hold
   * - flood ports inside the die
     - -267.1
     - 4 when stopped
     - the four slice taps open; stopped during the router's rounds
   * - flops kept in their fence groups
     - -428.0
     - 296,298 after the first pass
     - stations 600 um from the hub in one cycle; repair buffers fill the hub's area
   * - fences dropped again, M6 straps 0.5 um higher, slice taps on their pins
     - -116.2
     - 1,158
     - all at the flood ports (a short and an end-of-line fault each); none on the H-tree

The slice taps' fault: the last M6 run of each slice tap ended 0.4 um above
the slice's 0.48 um clock pin, under a top M6 strap, and dropped on M5
across the slice view's M5 blockage, so the router took the wires out. The
straps now start 0.5 um higher and the run takes the track nearest the pin.

The flood ports' fault is not mended. Their M6 pins lie on the notch's
vertical edge, and the router counts a short with the notch's blockage at
each whether the pin is centred on the edge or lies inside it.

The top's whole sign-off run was stopped by the machine's memory limit
(21.5 GB) after its gate-level runs, with the request partition's run and a
layout run beside it. Flat timing of the build's three layouts: -216.8 ps
setup and -2.4 ps hold at SS, -29.5 ps hold at FF, tap spread 25.6 ps,
insertion 841.9 ps and skew 227.0 ps at SS.

Not done: the top was not routed again in the build with the mended H-tree,
and no layout check of the top has a sign-off verdict.
