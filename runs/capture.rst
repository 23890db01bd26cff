Scan capture timed
==================

Release 1.4 timed scan test only in ``shift``, where ``scan_en`` and
``test_mode`` are held high by case analysis. The capture cycle that follows
each load, and the rise and fall of ``scan_en`` itself, were timed in no
mode (review row G5). Release 1.5 adds the ``capture`` mode
(``constraints/tynset_capture.sdc``): the three test clocks at 40 ns, pulsed
together, so the paths between the clock domains are timed as synchronous
ones, and ``scan_en`` an input with 0 to 12 ns of delay against the clock
pins. The specification gives the cycle under *Capture cycle*. The figures of
the tables come from the fifteenth whole sign-off run (commit a88ae93, on
the layout that a clean clone of commit cd1a47c built), which renewed
``runs/signoff.csv``, and from the project's own checks on the same layout,
unless a row names a trial. The release 1.5 run rebuilt the same layout
(``release.rst``).

What the new mode found
-----------------------

The capture constraints were first read on the layout of release 1.4 with
``signoff run --only slack``. Setup held everywhere, the least +15.74 ns at
the slow corner from a ``clk_core`` lockup latch, open on the falling edge,
into a ring register, and hold missed on ``scan_en`` alone:

.. code-block:: text

   fail hold/capture/slow_1p08V_125C: -0.80032 ns (at least 0), scan_en to
     u_core.u_side_a.u_impulse.below_low1[3]$_DFFE_PP0P_/SCE; 62 of 20414 endpoints miss
   fail hold/capture/typ_1p20V_25C: -0.58117 ns ... 146 of 20414 endpoints miss
   fail hold/capture/fast_1p32V_m40C: -0.44975 ns ... 288 of 20414 endpoints miss

The worst pin sits one ``sg13g2_buf_1`` behind the ``scan_en`` pad, so
``scan_en`` reached it 0.96 ns after the tester's edge at the slow corner,
while the clock reached its flop through the side gate, a register-level
gate and three buffers 2.15 ns after it. The ``scan_en`` tree that the load
repair of placement built has 1,155 cells (784 ``sg13g2_buf_1`` and 371
``sg13g2_inv_1``) in 1 to 20 levels, and its pins see ``scan_en`` between
0.96 and 8.77 ns after the edge at the slow corner. The paths between the
clocks held hold, the worst +0.13 ns at the fast corner (from the ring's
settings into ``clk_core``).

The review of the capture plan (rows C1 to C4 of ``doc/design_review.rst``)
then showed that those paths rest on the three clock pins switching at one
instant: with extra hold uncertainty between the clocks, 165 endpoints
failed at 0.2 ns of pin skew and 336 at 0.3 ns.

Fixes
-----

- Tester skew. The specification allows the tester 0.2 ns between clock
  pins and between a clock and an input or output strobe. ``capture`` gives
  every path between two clocks 0.25 ns of hold uncertainty, and both test
  modes give the ports a minimum delay of -0.2 ns.
- ``scan_en`` hold. The clock tree stage puts delay cells
  (``sg13g2_dlygate4sd3_1``) between the ``scan_en`` pad and its tree, one
  at a time, until every path from ``scan_en`` holds 0.3 ns of hold in
  ``capture`` at the slow and fast corners on the placement's estimate. Six
  cells went in. The estimate read -1.48 ns before the first, with the
  tester's -0.2 ns of input delay.
- The ``scan_en`` tree. Once ``capture`` timed ``scan_en``, the load repair
  of the clock tree stage rebuilt its tree for slews that the Liberty limits
  already allow, with 314 more buffers (1,469 cells). On that trial the side
  B clock branch of the lane channel came 0.04 ns later, ``clk_core`` spread
  over 0.193 ns against 0.15 ns, and the clock balance upsized 47 buffers
  for 0.19 mW more clock power. The stage now holds every net of the tree.
- Setup. With capture in the repairs, the routing stage's repair stopped at
  its first slack above zero and left +0.59 to +0.77 ns in ``func`` on the
  trial layouts, against the specification's +0.90 ns. It now keeps 1.0 ns
  in hand, as the routed-database repair does.
- AFE subtree means. With the hold cells of ``capture`` the two AFE gates
  hang on different nets of the tree, and the routed-database repair's AFE
  balance, which needed both gates on one net, stood aside: the subtree
  means lay 0.058 ns apart. Sizing the first buffer of each ungated branch
  overshot, because the router lays a resized buffer's long wire anew, and
  left them 0.101 ns apart. The balance now sizes the ungated registers'
  leaf buffers, no wider than they are, which left 0.025 to 0.033 ns.
- Hold in the routed-database repair counts the slow corner too, where the
  paths between the clocks grow with the trees' delays. A margin of 0.15 ns
  in place of 0.12 put in 499 delay cells in place of about 70, and setup
  fell to +0.55 ns, so it stays at 0.12 ns.
- Decap. The cells for capture took rows from the decap: on the trial that
  met every other target the layout held 2.833 nF, and the power goal,
  recomputed by the specification's method, allowed the standard cells
  31.64 mW against the 31.74 mW that they draw. Three attempts followed. The
  ``scan_en`` tree's cells made smallest gave no decap back (2.831 nF) and
  left +0.86 ns of setup. Closing the gaps of one to three sites between
  cells before the decap stage, which no decap cell fits, gave 22 pF more
  with limits of 2, 4 and 6 um on a cell's move. The layouts that followed
  kept +0.66, +0.96 and +0.69 ns of setup, so the 4 um layout was kept:
  2.854 nF, a bound of 31.85 mW, and 31.78 mW drawn.

Trials
------

Each trial is the flow from the clock tree stage on, with the changes of
its row. Setup is ``func`` at the slow corner and hold the least of all
modes at the fast corner, both from the routed-database repair's own
extraction; skew and spread are ``make clock-skew`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - setup (ns)
     - hold (ns)
     - ``clk_core`` skew (ns)
     - AFE subtree means apart (ns)
     - decap (nF)
   * - capture in every repair, four ``scan_en`` delay cells
     - +0.742
     - +0.119
     -
     -
     - 2.843
   * - with 1.0 ns of setup in hand on the global routes
     - +0.959
     - +0.115
     - 0.193
     - 0.039
     - 2.835
   * - ``scan_en`` tree held, no setup margin on the global routes
     - +0.607
     - +0.119
     - 0.152
     - 0.031
     - 2.840
   * - ``scan_en`` tree held, 1.0 ns on the global routes
     - +1.017
     - +0.120
     - 0.160
     - 0.040
     - 2.840
   * - and the tester's 0.2 ns of pin skew
     - +1.011
     - +0.119
     - 0.130
     - 0.058
     - 2.833
   * - and the AFE branches' first buffers sized
     - +1.017
     - +0.094
     - 0.128
     - 0.101
     - 2.833
   * - and 0.15 ns of hold in hand
     - +0.612
     - +0.136
     - 0.159
     - 0.061
     - 2.823
   * - AFE leaves sized, 0.15 ns of hold in hand
     - +0.550
     - +0.140
     - 0.158
     - 0.033
     - 2.823
   * - AFE leaves sized, 0.12 ns of hold in hand
     - +1.013
     - +0.119
     - 0.127
     - 0.028
     - 2.833
   * - and the ``scan_en`` tree's cells made smallest
     - +0.859
     - +0.115
     -
     -
     - 2.831
   * - gaps closed before the decap, 6 um limit
     - +0.688
     - +0.105
     -
     -
     - 2.852
   * - gaps closed, 2 um limit
     - +0.664
     - +0.118
     -
     -
     - 2.849
   * - gaps closed, 4 um limit (kept)
     - +0.958
     - +0.115
     - 0.128
     - 0.025
     - 2.854

The trials move the layout by small steps, and each step shifts the routed
clock wires and the critical paths by a few tens of picoseconds, which is
the size of the margins that they are held to. The setup column shows it
most: the same decap step with three limits gave +0.66 to +0.96 ns.

Before and after
----------------

The release 1.4 column comes from the fourteenth whole run, whose layout
release 1.4 rebuilt byte for byte, with its capture figures from the trial
above on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup, slow corner: ``func`` and ``mbist``; ``shift``; ``capture``
     - +0.999; +15.74; +15.74 ns (trial)
     - +0.958; +14.89; +14.89 ns
   * - setup, fast corner: ``func`` and ``mbist``; ``shift``; ``capture``
     - +3.448; +17.64; +17.64 ns (trial)
     - +3.448; +17.58; +17.58 ns
   * - hold, slow corner: ``func`` and ``mbist``; ``shift``; ``capture``
     - +0.332; +0.332; -0.800 ns (trial)
     - +0.312; +0.312; +0.312 ns
   * - hold, fast corner: ``func`` and ``mbist``; ``shift``; ``capture``
     - +0.117; +0.117; -0.450 ns (trial)
     - +0.115; +0.115; +0.115 ns
   * - power at the virus draw, of it standard cells, and the goal
     - 66.88 mW, 31.74 mW, goal 66.90 mW
     - 66.92 mW, 31.78 mW, goal 66.99 mW
   * - decap and held logic
     - 84,094 cells with 2.848 nF, 0.360 nF
     - 84,708 cells with 2.854 nF, 0.363 nF
   * - standard-cell area, decap and fill not counted
     - 799,550 um2
     - 805,699 um2
   * - logic cells, synthesized cells
     - 35,986; 37,042
     - 35,986; 37,042
   * - ``scan_en`` tree: cells, levels, largest fanout
     - 1,155 (784 ``sg13g2_buf_1``, 371 ``sg13g2_inv_1``), 1 to 20, 8
     - 1,192 (six ``sg13g2_dlygate4sd3_1`` among them), 6 to 27, 8
   * - ``scan_en`` at its pins after the tester's edge, slow; fast
     - 0.96 to 8.77 ns; 0.36 to 3.29 ns
     - 3.80 to 9.38 ns; 1.62 to 3.68 ns
   * - ``scan_en`` hold in ``capture``, slow; fast
     - -0.800; -0.450 ns (trial)
     - +1.917; +0.610 ns
   * - ``clk_core`` register skew, slow; typical; fast
     - 0.136; 0.127; 0.121 ns
     - 0.128; 0.092; 0.086 ns
   * - ``clk_afe`` subtree means apart, slow
     - 0.045 ns
     - 0.025 ns
   * - clock-pin slew at the typical corner, skew at port registers
     - 73 ps, 71 ps
     - 127 ps, 90 ps
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Not checked
-----------

The capture simulation (``make scan-capture``) has no delays and two states
(review row C2), so the cycle's timing rests on the sign-off's ``capture``
mode alone, and no timed simulation was run. No test patterns exist: the
fault coverage of the chains is unknown, random loads leave the gates of
about 160 flops closed in every pattern, and the functional inputs of the
SRAM wrappers' BIST multiplexers are observed by no single-pulse capture
(review row C3). The setup margin in ``func`` and the ``clk_core`` skew rest
on the layout that was kept among the trials above.
