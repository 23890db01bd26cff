Clock tree and routing runs
===========================

The first route from the placed database (commit 0cf351e) overflowed by
4,232 tracks in global routing and missed setup by 0.98 ns at SRAM inputs.
The picture and the overflow map showed repair buffers far outside the lane
channels, some behind an SRAM, with nets detouring up to 1.7 mm. The cause
was the placement regions: the legalizer keeps every cell that belongs to no
region out of all regions, so each buffer that repair added was pushed out of
the channel it served. 498 such cells were already out of place in the
placed database.

The tree stage now removes the regions once placement is done, moves any
cell that serves an SRAM pin and stands behind the SRAM or more than 100 um
from its pin, and fails if one is left (commit 4c7bebd). The route then had
no overflow.

.. list-table::
   :header-rows: 1

   * - point
     - func setup (ns)
     - func hold, slow (ns)
     - hold, fast (ns)
   * - after the tree
     - +0.80
     - -1.04
     - -0.54
   * - after repair after the tree
     - +0.64
     - +0.26
     - +0.07
   * - global route
     - +0.80
     - +0.05
     - -0.03
   * - after repair at global route
     - +1.10
     - +0.30
     - +0.06
   * - routed and extracted
     - +1.10
     - +0.35
     - +0.10

``mbist`` equals ``func``; ``shift`` has +15.9 ns of setup. TNS is 0 in every
mode after repair. Detailed routing ends with no router violation, the
antenna check finds no net after one diode, and the GDS carries the kit's
seal ring and metal fill on Metal1 to TopMetal2 (no Activ or poly fill).

.. list-table:: Clock tree
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency (ns)
     - skew (ps)
   * - ``clk_core``
     - 6,148
     - 1,078
     - 1.61 to 1.70
     - 90
   * - ``clk_afe``
     - 278
     - 68
     - 1.38 to 1.40
     - 20
   * - ``clk_ring``
     - 197
     - 42
     - 1.22 to 1.23
     - 6

Each SRAM's clock arrives 10 to 60 ps ahead of its DOUT capture registers,
and no tree buffer stands in the 30 um strips along the SRAM pin edges.

The router's own extraction counts each pad's pin metal as about 1.5 pF of
wire on top of the pad's Liberty capacitance, which showed -2.7 ns on the
``rst_n`` path and moved every port by about 2 ns. The per-corner views and
the final timing reports are therefore made by the open tool from
``final.def``, whose figures match the global-route estimate. The three corner
SPEF files share one set of extraction rules, since the kit has one.

Not checked in these runs: the stricter antenna deck, the density rule (Activ
fill is left out) and anything that only the sign-off command measures.
