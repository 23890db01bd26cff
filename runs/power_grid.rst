Power grid: TopMetal2 straps and pin edge straps
================================================

Three IR runs of the sign-off (``power`` and ``ir`` only, the commands that
``make ir-maps`` runs) at the power-virus draw, all at the typical corner
(1.2 V) on the same floorplan:

- **uniform**: the grid of the first layouts, built with ``UNIFORM_GRID=1`` on
  commit 33a5dfa (the ``before`` run), 88.5 mW
- **sixth run**: the pin edge straps, TopMetal2 straps as generated, from the
  sixth whole sign-off run on commit 43ece20, 87.7 mW
- **final**: the pin edge straps and the TopMetal2 straps drawn on to the
  ring, on commit 33a5dfa (the ``after`` run), 87.7 mW

Cause
-----

On the uniform grid the worst drop lay in side B's lane channel, and the map
was nearly flat, 8.3 mV on average against 9.6 mV at worst. A flat map with a
high floor points at the feed, not at a local hot spot. The DEF of the grid
showed why: every TopMetal2 strap began and ended at the first and last
TopMetal1 strap of its own net, 58 um inside the core, because the grid
generator trims a strap back to its last via. The east and west sides of the
ring are TopMetal1, so the horizontal straps never met them, and the ring
fed the core only through the TopMetal1 straps from the north and south.

Fix
---

``power_grid.tcl`` draws each TopMetal2 strap on to the outer edge of its own
net's ring side, and the existing-grid join puts TopVia2 arrays on the ring.
The first attempt extended every TopMetal2 stripe in the core, the pads'
joins to the ring among them, and drew joins across the whole core; the
router's checker then found 20 spacing and short markers on TopMetal2. The
second attempt skipped those joins but ran the straps past pad joins that
cross the ring on TopMetal2, which left 40 markers at the ring. The stage
now holds an end short where another net's join passes within the spacing,
and widens an end that would leave a notch against its own net's join. 76
of the 94 ends reach the ring, and routing and the router's checker are
clean.

Results
-------

Worst and mean drop in mV in each strip along an SRAM pin edge (the halo and
60 um of rows), from ``scripts/ir_strips.py``:

.. list-table:: VDD
   :header-rows: 1

   * - pin edge of
     - uniform
     - sixth run
     - final
   * - side A ``u_coef0``
     - 8.30 / 7.71
     - 7.74 / 7.33
     - 3.70 / 3.18
   * - side A ``u_coef1``
     - 8.88 / 8.20
     - 8.27 / 7.83
     - 4.12 / 3.65
   * - side A ``u_hist``
     - 8.19 / 7.77
     - 7.70 / 7.34
     - 3.74 / 3.52
   * - side B ``u_coef0``
     - 9.55 / 9.05
     - 8.90 / 8.62
     - 5.89 / 5.68
   * - side B ``u_coef1``
     - 9.63 / 9.18
     - 9.07 / 8.73
     - 5.84 / 5.56
   * - side B ``u_hist``
     - 9.31 / 9.03
     - 8.83 / 8.57
     - 5.82 / 5.58
   * - whole chip, worst
     - 9.63 (0.80%)
     - 9.07 (0.76%)
     - 5.95 (0.50%)

.. list-table:: VSS
   :header-rows: 1

   * - pin edge of
     - uniform
     - sixth run
     - final
   * - side A ``u_coef0``, ``u_coef1``, ``u_hist``, worst
     - 6.62, 6.82, 6.60
     - 6.34, 6.43, 6.36
     - 4.85, 4.82, 4.87
   * - side B ``u_coef0``, ``u_coef1``, ``u_hist``, worst
     - 5.22, 5.79, 5.16
     - 4.90, 5.48, 4.89
     - 3.53, 3.84, 3.53
   * - whole chip, worst
     - 6.82 (0.57%)
     - 6.71 (0.56%)
     - 5.08 (0.42%)

The maps ``ir_before_vdd.png`` and ``ir_before_vss.png`` (uniform) and
``ir_after_vdd.png`` and ``ir_after_vss.png`` (final) share one colour
scale, with the 1.6% limit (19.2 mV) as full scale.

Pin edge straps
---------------

Each SRAM pin edge has its own group of TopMetal1 straps with via stacks down
to the rails. The stacks take vertical Metal2 and Metal4 tracks in front of
the pins, so each group was judged by what it gains against the tracks that
the router uses there. The use below is the routed signal wire length on each
layer inside the strip over its track length at the 0.48 um pitch, on the
final layout.

.. list-table::
   :header-rows: 1

   * - group
     - VDD gain, worst
     - Metal2 use
     - Metal4 use
     - decision
   * - side A ``u_coef0``
     - 0.56 mV
     - 15.2%
     - 9.0%
     - keep
   * - side A ``u_coef1``
     - 0.61 mV
     - 16.1%
     - 10.2%
     - keep
   * - side A ``u_hist``
     - 0.49 mV
     - 11.3%
     - 19.0%
     - keep
   * - side B ``u_coef0``
     - 0.65 mV
     - 13.0%
     - 8.6%
     - keep
   * - side B ``u_coef1``
     - 0.56 mV
     - 15.2%
     - 10.7%
     - keep
   * - side B ``u_hist``
     - 0.48 mV
     - 12.4%
     - 12.6%
     - keep

The gain is the uniform grid against the sixth run, where the pin edge
straps were the only change. Side B's three strips still hold the chip's
worst drop on the final grid, within 0.1 mV of it, so their groups set the
chip figure. Side A's strips lie about 2 mV under it, so their groups do not
move the chip figure but keep 0.5 mV in hand where the DOUT capture
registers draw most. No group costs the router anything measurable: at most
19% of the vertical tracks in any strip carry a signal, global routing has
no overflow, and the router's checker is clean. Every group is kept. Moving
a group would not free tracks that are needed, and dropping side A's would
give back half a millivolt for nothing.

Not checked: current density in the new TopVia2 arrays at the ring, and the
18 strap ends held short, which were not redrawn on another layer.
