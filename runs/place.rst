Placement runs
==============

The first placement of the whole chip (24 equalizer taps, commit 2d55560)
missed the recovery check of each side's core reset by up to 3.5 ns. The
report showed the reset of 3,285 registers buffered by repair as a chain of
40 and more small buffers, one behind the other, from the reset synchronizer
to the far registers::

    ^ u_core.u_reset_core_b.stages[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ^ load_slew6664/X (sg13g2_buf_2)
    ^ load_slew9558/X (sg13g2_buf_8)
    ...

Each reset net with 64 registers or more is now left out of the buffering in
global placement and gets its own balanced tree of buffers with fanout 8
(``flow/global_place.tcl``). The 320 registers that capture SRAM outputs are
also held in front of their SRAM's pins during global placement, because a
read leaves only about 1.3 ns for the wire and the skew.

With 16 equalizer taps (commit 0cf351e) the placed design meets the core
clock in ``func`` and ``mbist`` with estimated wires:

.. list-table::
   :header-rows: 1

   * - path group
     - worst endpoint
     - slack (ns)
   * - ``clk_core``
     - ``u_side_a.u_ffe.accumulator[30]``
     - +0.90
   * - reset recovery
     - ``u_side_b.u_impulse.mult_high[3]``
     - +1.68
   * - ``clk_afe``
     - ``afe_b_dac_data`` output
     - +22.8
   * - ``clk_ring``
     - ``u_ring.u_shift.response[0]``
     - +46.6

Timing-driven global placement was 1.3 ns better than plain placement, so it
is the default. Hold and the ``shift`` mode were not timed at this stage.

Density of the lane channels and corners
----------------------------------------

The plan review (R7, R8) asked for the density of the lane channels and of
the north-east corner. Density is cell area over row area, from
``build/tynset/reports/7_place_density.txt`` of the same run.

.. list-table::
   :header-rows: 1

   * - area
     - density
   * - side A lane channel
     - 0.530
   * - side A strip under ``u_hist``
     - 0.173
   * - side B lane channel
     - 0.513
   * - side B strip above its ``u_hist``
     - 0.329
   * - north-east corner (framer and ring shifters)
     - 0.185
   * - middle band centre
     - 0.443
   * - south-west corner
     - 0.006

Both lane channels stay under the 65% density that set their height, and the
north-east corner holds only the serial shifters, as R8 asked. Placed
utilization is 48.8%, before the clock tree and repair. Global-route
congestion of the channels is in ``route.rst``.

Placement on the frozen outline
-------------------------------

After the core was sized from the measured growth (commit 9a8d8eb, 1587.8 um
core) and the scan stitch kept synchronizer stages together (commit
9c08bba), the placed design meets the core clock by +0.20 ns with estimated
wires (``u_core.u_side_b.u_lane1.u_filter_mult.low_part[24]``), and reset
recovery by +1.45 ns. The lane channels are 279.7 um tall.

.. list-table::
   :header-rows: 1

   * - area
     - density
   * - side A lane channel
     - 0.559
   * - side A strip under ``u_hist``
     - 0.303
   * - side B lane channel
     - 0.577
   * - side B strip above its ``u_hist``
     - 0.441
   * - north-east corner (framer and ring shifters)
     - 0.205
   * - middle band centre
     - 0.479
   * - south-west corner
     - 0.007

Both channels stay under 65%. The density maps of the two lane channels and
the north-east corner are ``density_lanes_a.png``, ``density_lanes_b.png``
and ``density_north_east.png`` (placement density, red high), drawn from
``7_place.def`` by ``flow/layout_image.tcl``. Global routing of this layout
leaves 2 tracks of overflow over the adjusted capacity, at the corner of side
A's ``u_coef1`` and the middle band, with no gcell edge short of tracks, and
detailed routing ends clean.
