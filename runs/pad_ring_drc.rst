Pad ring DRC
============

The sign-off's DRC reads no cut inside the kit's pad cells, and its release
bars leave the kit's extra rules out on a design of this size. Run on the
pad ring alone, the kit's decks found the core supply pads' TopVia2 cuts
crowded by the power grid's, and the core ring's TopMetal2 sides were 1 um
closer than the kit's TM2.bR allows. This record gives ``make
pad-ring-drc`` (``scripts/README.rst``, *Pad ring DRC*) on the layout
before and after the repair, and the sixteenth whole sign-off run on the
repaired layout.

Layout of release 1.5
---------------------

The layout that commit def66c8 builds (the flow of release 1.5; only
documents changed after it), checked by ``scripts/pad_ring_drc.py`` of
commit e427d4c on four processes (1,224 s in the kit's decks):

.. code-block:: text

   pad_ring_drc: 1 reports read, 8275 markers in them, 8275 in the top cell
   pad_ring_drc: TM2.bR measured here: 50 TopMetal2 spaces under 5.0 um over more than 50.0 um, 2 of them beside a line wider than 5.0 um
   pad_ring_drc: not counted: 575 M1Fil.a1 at the cut line
   ...
   pad_ring_drc: not counted: 1152 Pad.kR inside a pad and its bond pad
   pad_ring_drc: 2 TM2.bR at (1164.00, 1976.04); (1164.00, 352.44)
   pad_ring_drc: 1820 TV2.a at (366.64, 2044.94); (366.64, 2040.98); (366.64, 2037.02) and more
   pad_ring_drc: 2502 TV2.b at (289.00, 1715.42); (289.00, 1719.38); (289.00, 1707.50) and more
   pad_ring_drc: FAIL 4324 markers of 3 rules in the pad ring: TM2.bR, TV2.a, TV2.b

The markers at the cut line were 1,828 and those inside the pads' own cells
2,125, as on the repaired layout below.

TV2.a and TV2.b. The core supply pad (``sg13g2_IOPadVdd``) draws its supply
pin on TopMetal1 (80 by 18 um) and on TopMetal2 (65 by 15 um) and joins them
with 224 TopVia2 cuts of its own. The power grid's join of the existing grid
(``flow/power_grid.tcl``) took the two pin shapes for grid metal and laid a
TopVia2 array of 33 by 7 cuts on their overlap, on its own 1.96 um pitch, so
that its cuts overlapped and crowded the pad's: on all five core supply pads
(``vdd_north_0``, ``vdd_north_1``, ``vdd_west_0``, ``vdd_east_0``,
``vdd_south_0``). The other pads have no TopVia2 in their core supply bands,
and the grid's arrays where the pads' joins cross those bands stand alone.

TM2.bR. The ring's north and south sides are TopMetal2, 10 um wide and
4 um apart over 1,620 um, where the kit asks 5 um beside a line wider than
5 um over a run of more than 50 um. The kit's own deck did not flag them:
its TopMetal2 table, run by ``run_drc.py --table=topmetal2`` on the whole
``final.gds`` of this layout, passed with no marker, and so did a cut of
300 by 120 um around the ring in both its deep and flat modes. The check
therefore measures the rule itself on the frame.

Repair
------

Commit 8940e76. The power grid stage removes every grid TopVia2 array that
overlaps a pad's supply pin on TopMetal2 (five, one on each core supply
pad); the pads' own cuts join their two layers, and ``check_power_grid``
still finds every pad joined. The ring's sides stand 5 um apart
(``ring_spacing`` in ``flow/settings.tcl``). The 18 TopMetal2 strap ends held
short by the pads' joins and the 76 drawn on to the ring are unchanged in
number.

Sixteenth whole run's layout
----------------------------

``make pad-ring-drc`` and ``make pad-ring-drc-fails`` on the layout that the
flow of commit e427d4c builds (the layout of the sixteenth whole run), on
four processes (1,254 s in the kit's decks):

.. code-block:: text

   pad_ring_drc: 1 reports read, 4065 markers in them, 4065 in the top cell
   pad_ring_drc: TM2.bR measured here: 0 TopMetal2 spaces under 5.0 um over more than 50.0 um, 0 of them beside a line wider than 5.0 um
   pad_ring_drc: not counted: 12 AFil.a1 at the cut line
   pad_ring_drc: not counted: 4 GFil.b at the cut line
   pad_ring_drc: not counted: 611 M1Fil.a1 at the cut line
   pad_ring_drc: not counted: 288 M2Fil.a1 at the cut line
   pad_ring_drc: not counted: 22 M3.a at the cut line
   pad_ring_drc: not counted: 17 M3.d at the cut line
   pad_ring_drc: not counted: 339 M3Fil.a1 at the cut line
   pad_ring_drc: not counted: 1 M4.d at the cut line
   pad_ring_drc: not counted: 267 M4Fil.a1 at the cut line
   pad_ring_drc: not counted: 2 M5.a at the cut line
   pad_ring_drc: not counted: 11 M5.d at the cut line
   pad_ring_drc: not counted: 337 M5Fil.a1 at the cut line
   pad_ring_drc: not counted: 1 TM1Fil.a at the cut line
   pad_ring_drc: not counted: 28 TM2Fil.a at the cut line
   pad_ring_drc: not counted: 120 Pad.d1R inside a pad and its bond pad
   pad_ring_drc: not counted: 528 Pad.fR_M2 inside a pad and its bond pad
   pad_ring_drc: not counted: 56 Pad.fR_M3 inside a pad and its bond pad
   pad_ring_drc: not counted: 56 Pad.fR_M4 inside a pad and its bond pad
   pad_ring_drc: not counted: 56 Pad.fR_M5 inside a pad and its bond pad
   pad_ring_drc: not counted: 56 Pad.fR_TM1 inside a pad and its bond pad
   pad_ring_drc: not counted: 101 Pad.fR_TM2 inside a pad and its bond pad
   pad_ring_drc: not counted: 1152 Pad.kR inside a pad and its bond pad
   pad_ring_drc: PASS no marker in the pad ring (4065 read, 1940 at the cut, 2125 inside pads)

   pad-ring-drc: with its planted fault
   pad_ring_drc: fault: a 1.0 um TopVia2 cut at (289.00, 1707.00) on a supply pad's own cuts
   pad_ring_drc: fault: two TopMetal2 bars of 10 x 60 um, 4 um apart, from x = 669.50 um
   pad_ring_drc: 1 TM2.bR at (681.50, 105.00)
   pad_ring_drc: 2 TV2.a at (289.00, 1707.00); (289.00, 1707.00)
   pad_ring_drc: 20 TV2.b at (287.98, 1706.47); (290.02, 1707.53); (287.98, 1707.53) and more
   pad_ring_drc: FAIL 23 markers of 3 rules in the pad ring: TM2.bR, TV2.a, TV2.b
   pad-ring-drc: failed on the planted fault, as it must

The markers at the cut line lie within 1 um of it, in the 6 um between the
core ring and the core rows: fill squares, wires and via pads that the cut
leaves narrower or smaller than their rules. The sign-off's DRC reads that
gap in the whole layout. The markers inside the pads are the kit's pad rules
where each of the kit's bond pads abuts its I/O cell (README, *Closed and
open*).

Sign-off of the repaired layout
-------------------------------

The sixteenth whole sign-off run (``signoff run signoff/tynset.toml
--record -j 10``, commit 8940e76) renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 986 s
   PASS  lvs          21 of 21 items passed, 1603 s
   PASS  routing      5 of 5 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 3954 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tynset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its drc ran the main deck and the extra rules. The layout moved with the
ring: the repair stages placed and sized a little differently.

.. list-table::
   :header-rows: 1

   * - figure
     - fifteenth whole run (release 1.5 layout)
     - sixteenth whole run
   * - setup slack, slow corner, func and mbist
     - +0.958 ns
     - +1.010 ns
   * - hold slack, fast corner, every mode
     - +0.115 ns
     - +0.114 ns
   * - power at the virus draw, of it standard cells (goal 66.99 mW)
     - 66.92 mW, 31.78 mW
     - 66.95 mW, 31.81 mW
   * - IR drop, VDD and VSS
     - 0.40% (4.84 mV) and 0.32% (3.86 mV)
     - 0.42% (5.04 mV) and 0.32% (3.89 mV)
   * - standard-cell area
     - 805,699 um2
     - 804,920 um2
   * - wire length
     - 2,407,810 um
     - 2,373,215 um

Clock skew on the repaired layout
---------------------------------

``make clock-skew`` on the sixteenth whole run's layout:

.. code-block:: text

   clock_skew: slow clk_core side A gated core   2939 registers  insertion 2.118 2.181 2.238 ns (at most 2.5)  skew 0.121 ns (at most 0.15)
   clock_skew: slow clk_core side B gated core   2941 registers  insertion 2.114 2.175 2.273 ns (at most 2.5)  skew 0.159 ns (at most 0.15)
   clock_skew: slow clk_core ungated core         346 registers  insertion 2.119 2.166 2.217 ns (at most 2.5)  skew 0.098 ns (at most 0.15)
   clock_skew: slow clk_core whole clock         6226 registers  insertion 2.114 2.177 2.273 ns  skew 0.159 ns (at most 0.15)  subtree means 0.016 ns apart (at most 0.05)
   clock_skew: typ clk_core whole clock         6226 registers  insertion 1.326 1.379 1.461 ns  skew 0.135 ns (at most 0.15)  subtree means 0.015 ns apart (at most 0.05)
   clock_skew: fast clk_core whole clock         6226 registers  insertion 0.865 0.914 0.989 ns  skew 0.125 ns (at most 0.15)  subtree means 0.006 ns apart (at most 0.05)
   clock_skew: FAIL 2 limits missed: slow clk_core side B gated core skew 0.159 ns, at most 0.150 ns; slow clk_core skew 0.159 ns, at most 0.150 ns

The latest pins (``build/checks/clock_skew/sinks_slow.rpt``) are side B's
``u_coef0.read_data``, ``u_lane0.coef_next`` and ``u_echo.x_filter``
registers at 2.27 ns behind the leaf buffers ``clkbuf_leaf_171`` and
``clkbuf_leaf_173``, and ``u_lane1`` behind ``clkbuf_leaf_163`` at 2.26 ns.
The routed-database repair's balance reported, on its estimate before
rerouting, 0.235 ns between the ``clk_core`` pins before and 0.221 ns after
sizing twelve buffers; ``clkbuf_leaf_171`` and ``_173`` found no room for
``sg13g2_buf_8``.

One trial kept the outer ring where release 1.5 had it, with the core ring
5 um from the rows instead of 6 um (``ring_core_offset``), in a worktree of
commit e427d4c with that one setting changed; its placement differed from
release 1.5's as well, and ``make clock-skew`` on it gave 0.172 ns at the
slow corner (side B's gated core 0.169 ns) and 0.146 ns at the typical
corner. It was not taken further.
