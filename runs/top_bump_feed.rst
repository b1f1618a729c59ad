The top fed from its bump sites, and its M9 straps
==================================================

This record covers trials in a scratch build on the layouts of commit
29df805 (before the header reads changed), with the SRAM power of the
specification's estimates counted (1.5 mW per 256x128 and 1.8 mW per
64x256), and the top laid out again with its supply pins at the bump sites.
The bump pins went into the project as commit 311d184 with the M8 and M9
straps unchanged; the whole sign-off run of that top read 13.97% on VDD and
13.59% on VSS. The wider M9 straps below were not taken into the project in
this round. Every power and drop figure below rests on those SRAM estimates
and is an estimate.

Cause
-----

Until now every M9 strap of the top was a supply pin (109 for each net), and
sign-off's drop analysis feeds a net over its block pins on their highest
layer, so the top was fed along the whole length of every M9 strap. That
hides the path of the current along M9 from the bumps.

With the SRAM power counted, the top fails its 1.7% even so (2.03% on VDD,
2.08% on VSS). The top's own cells see at most 3.1 mV. The drop lies at the
slices, whose current sign-off puts into each M5 supply pin at its midpoint.
From there it runs 2 to 3 um along the 0.12 um pin to the top's M6 straps,
through two-cut V5 vias, and up through M6 and M7. Followed along its
largest currents, the analysis's current file puts roughly 5 mV of the
14.2 mV in the pin's M5, 2 mV in the V5 vias and the rest in M6 to M8.

Fix
---

``flow/agw_top/pdn.tcl`` no longer makes the M9 straps pins. After pdngen it
places the bump array of the plan (130 um pitch, VDD and VSS in a
checkerboard, first site half a pitch in from the die's lower-left corner),
keeps the 22 sites whose 16 um pad lies wholly over the die, and draws at
each site a pin of its net on every M9 strap of that net under the pad,
found by query on the net's special wires.

Fed from the bump sites alone, VDD dropped 14.06% (98.4 mV at the request
partition). The sites carry 34 to 109 mA each. Near each pad the M9 straps
that leave it carry 10 to 11 mA and the M8 straps up to 12 mA. A 1.6 um strap
at 0.401 ohm a square is 0.25 ohm/um, so the first 10 um from a pad lose
about 25 mV, and the top's cells have a median drop of 33 mV. The request
partition is worst, because the upright square holds only two sites of each
net, both below it at y 325 and 455 um. The fifth row (y 585 um) would put
its pads across the die's top edge.

Two changes of the M8 and M9 straps were measured:

* M8 and M9 at 2.0 um on a 6.0 um pitch (the layers' maximum width at the
  wide-wire spacing): 6.93% and 7.75%. The denser M8 raised the H-tree's
  extracted capacitance from 0.470 pF (the layout before the change) to
  0.516 pF, and the flow's final setup fell to -180.4 ps (TNS -52,994 ps),
  against -134.0 ps with bump pins on the old straps. That change was not
  kept.
* M9 alone at 2.0 um on 6.0 um, M8 as before: 9.91% and 10.88%. The flow's
  final setup is -139.1 ps (TNS -19,129 ps), hold +5.3 ps. This change was
  not taken into the project in this round.

No change of M8 and M9 brings the top to 1.7%. Even with those straps at
their limit, the current of each site spreads over about 39,000 um2 of die
through metal of 1.2 ohm a square or more. The top's drop is a miss, and
its remedy lies in the bump array (a finer pitch) or in a thicker top metal,
neither of which the layout can change.

Results
-------

Sign-off's ``ir`` items, at 571 mW (estimate):

.. list-table::
   :header-rows: 1

   * - Top layout
     - VDD
     - VSS
     - Worst point
   * - every M9 strap a pin (before)
     - 2.03%
     - 2.08%
     - slices 1 and 2
   * - bump sites, M8 and M9 at 1.6 um on 10.8 um
     - 14.06%
     - not measured
     - request partition
   * - bump sites, M8 and M9 at 2.0 um on 6.0 um
     - 6.93%
     - 7.75%
     - request partition
   * - bump sites, M9 at 2.0 um on 6.0 um (not taken)
     - 9.91%
     - 10.88%
     - request partition

::

    FAIL  ir           0 of 2 items passed, 3268 s
            fail drop/VDD: 9.9093 % (at most 1.7), 69.4 mV at u_req (147.291, 528.304)
            fail drop/VSS: 10.877 % (at most 1.7), 76.1 mV at u_req (147.291, 530.08)
            note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9

The partitions' own runs (``--only power,ir,lvs``) pass, and the top's grid
does not change them:

.. list-table::
   :header-rows: 1

   * - Partition
     - Power
     - VDD
     - VSS
   * - request partition
     - 65.51 mW
     - 0.36%
     - 0.28%
   * - slice
     - 121.73 mW
     - 0.25%
     - 0.21%

The top counts a partition's power only from a run of its own that read
that partition's GDS, so the partitions' runs include ``lvs``. Run with
``--only power,ir`` alone, they left the partitions at 0 mW in the top.

On that scratch layout, ``--only grid,lvs`` passes at the top (7 of 7 items
each).

Not checked
-----------

The VSS drop of the bump-fed top with the old straps was not measured. Its
run ended without a verdict after the VDD analysis, at about the time a
second sign-off run of the top started on the machine, and the cause was
not found. The figure of 14.06% comes from that analysis's log. DRC, routing, timing and the other sign-off checks were not run on the
new top, and its timing is known only from the flow's final report. Other
bump pitches and other origins of the array were not tried, and the
request partition's drop depends on where the array's rows fall.
