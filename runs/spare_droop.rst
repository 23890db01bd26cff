Spare cells and droop margin
============================

Release 1.2 had no spare cells, and nothing showed whether its setup slack
covers the droop that the decoupling plan estimates. This record covers the
spare cell stage and the droop margin check, on the layout of the tenth
whole run (the layout of commit 29790d1, recorded by commit 7a4aa14), which
gave SIGNOFF PASS with 29 checks passed.

Spare cells
-----------

The first layout tied the spare flops' clock pins low, as the plan first
had it. The sign-off's early run on the placed DEF failed all 80 of them:

.. code-block:: none

    FAIL  constrained  22 of 26 items passed, 46 s
            fail clock/func: 80 register clock pins have no clock: spare_lanes_a_0_flop_0/CLK, ...
            fail registers: 80 registers are clocked in no mode: spare_lanes_a_0_flop_0/CLK, ...

The timer's own setup check gave the same count ("There are 80 unclocked
register/latch pins"), and neither case analysis nor disabled arcs on the
flops removed it. The sign-off has no entry that allows a register without
a clock. The stage therefore connects each spare flop's clock pin to the
clock of most registers in its share of the group, or of the nearest
register where the share has none (the middle band), and ties only ``D``
and ``RESET_B`` low. The clock tree builds them in like other sinks (1,256
tree cells against 1,180), with the flops still dont_touch. The early run
then passed ``constrained`` with 26 of 26 items.

The sign-off's notes on closing, as of its version 1.6d, say that spare
flops and gates need no entry. On 24 December the early run was repeated
with that version on a placed DEF of the current flow with only the spare
flops' clock pins tied low (a scratch copy of ``flow/spare_cells.tcl``, not
committed): it failed ``constrained`` as before, with "80 registers are
clocked in no mode". The clock pins therefore stay connected.

The stage reported, and the final layout holds, the plan exactly:

.. code-block:: none

    spare_map: group        clusters  cells  ties  area_um2
    spare_map: lanes_a             5     70    20    1415.2
    spare_map: lanes_b             5     70    20    1415.2
    spare_map: ring_ports          3     42    12     849.1
    spare_map: side_a             11    154    44    3113.5
    spare_map: side_b             11    154    44    3113.5
    spare_map: middle_band         5     70    20    1415.2
    spare_map: all                40    560   160   11321.9
    spare_map: spare area is 1.35% of the 835854 um2 of the other standard cells, decap and fill left out
    spare_map: PASS 0 spare cells stand on an SRAM grown by 20 um, of 6 SRAMs
    spare_map: PASS 1320 of 1320 spare inputs and tie outputs on a tie net of their own cluster
    spare_map: PASS 640 of 640 spare outputs open
    spare_map: PASS 80 of 80 spare flops clocked from 57 clock nets, 0 from elsewhere
    spare_map: PASS 40 of 40 clusters within 60 um, the widest spare_lanes_b_4 spans 56.6 um

``spare_map.png`` shows the clusters by group, drawn from ``final.def`` by
``scripts/spare_map.py``. Half of the logic cells have a cluster within
74 um and 95% within 145 um, from a sample of 5,000 of them.

With the spare cells in, the sign-off's equivalence, LVS, structure and
crossing checks passed with no new entry, and the equivalence check in CI
proved the placed netlist equal to the RTL. The spare flops are no scan
flops, so the chains are unchanged (3,304 and 3,303 flops).

Droop margin
------------

``make droop-delay`` simulated eight stages with the kit's slow models at
125 C and its fast models at -40 C. At the Liberty views' own points it
read:

.. code-block:: none

    corner supply stage            spice_ns liberty_ns deviation_pct
    slow   1.08   inv_1            0.15232  0.16721    -8.90
    slow   1.08   nand2_1          0.19662  0.20810    -5.52
    slow   1.08   buf_2            0.16549  0.18126    -8.70
    slow   1.08   buf_8            0.13360  0.15349   -12.96
    slow   1.08   mux2_1           0.27533  0.28539    -3.53
    slow   1.08   slgcp_1          0.23418  0.24109    -2.87
    slow   1.08   sdfrbpq_1_clk_q  0.40789  0.43525    -6.29
    slow   1.08   sdfrbpq_1_setup  0.32593  0.33574    -2.92
    slow   1.35   buf_8            0.09693  0.10769    -9.99

The simulations are 3% to 13% faster than the Liberty views, because the
kit's cell netlists carry no wiring capacitance, most of all for the large
buffer. They do not agree within a few percent, so the check allows 15%.
The growth from 1.08 V to 1.35 V agrees with the two views within 2.4
points for every stage, and the factor is a ratio of the simulated delays,
so the offset drops out of it. The stage factors at 1.03 V were 1.083
(inverter) to 1.108 (flop clock to output) and 1.138 for the setup time.
Driven by a fixed ramp, a stage leaves out the slower input slew of a real
path. A chain of six inverters grew 1.119 at 1.03 V against 1.083, and
every stage's growth is scaled by that ratio.

``make droop-margin`` timed the sign-off's layout and parasitics with its
own session per mode and check. Undrooped, it read the sign-off's slacks
to the picosecond (+1.004 ns setup, +0.120 ns hold). The worst 200 setup
paths weighed the stages (buffers 44%, other gates 28%, SRAM access 15%,
clock pad 8%, flops and the clock gate 5%). The factor went on the late
cell derate of the data path and the launch clock, and the flop's setup
factor on the setup times:

.. code-block:: none

    droop_margin:  supply  factor   setup     func    mbist    ramp    slack
    droop_margin:   1.080  1.0000  1.0000    1.004    1.004  1.0000    1.004
    droop_margin:   1.050  1.0742  1.1124    0.499    0.499  1.0520    0.650
    droop_margin:   1.031  1.1271  1.1935    0.139    0.139  1.0885    0.401  predicted
    droop_margin:   1.030  1.1299  1.1979    0.120    0.120  1.0905    0.388
    droop_margin:   1.020  1.1596  1.2445   -0.083   -0.083  1.1110    0.248
    droop_margin:   1.000  1.2236  1.3439   -0.519   -0.519  1.1549   -0.051
    droop_margin: setup slack reaches 0 at 1.024 V, 56 mV below the slow corner
    droop_margin: with the fixed ramp's factors, at 1.003 V, 77 mV below
    droop_margin: worst path at 1.024 V in func, factor 1.1475: u_core.u_side_a.u_echo.x_filter[9]$_DFF_PP0_ to u_core.u_side_a.u_lane1.u_filter_mult.high_part[22]$_DFF_PP0_, slack 0.000 ns
    droop_margin:   func   hold 0.120 ns undrooped, zero at a capture clock factor of 1.277
    droop_margin:   shift  hold 0.120 ns undrooped, zero at a capture clock factor of 1.220
    droop_margin: hold, worst in shift: the capture clock may slow by 22.0%, a droop 105 mV deeper at the capture register than at the launch register
    droop_margin: PASS setup slack 0.139 ns at the predicted 1.031 V

Setup covers 56 mV below the slow corner, 116 mV of droop in all, against
the plan's estimate of 109 mV. The margin is 7 mV, and it rests on
estimates throughout. The plan's charge comes from release 1.1's power.
With this layout's figures (53.5 mW in the standard cells, 324 pC a cycle,
2.52 nF of decap and 0.38 nF in the held logic) the same estimate gives
about 112 mV, or 1.028 V, where the table gives about +0.08 ns. The binding
path runs from side A's echo history into a lane's filter multiplier, the
path that binds undrooped as well. With the supply taken 150 mV lower, the
check fails (-4.353 ns at 0.881 V), as it must.

Not run: no dynamic simulation of the supply, no package or bond wire
model, and no check of the SRAMs' or pads' own supply dependence, which take
the logic's factor as an estimate. Hold times of the flops were not
simulated under droop.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (ninth whole run)
     - with spare cells (tenth whole run)
   * - spare cells
     - none
     - 720 (560 gates and flops, 160 ties), 11,322 um2
   * - decap cells
     - 76,229, 2.55 nF
     - 75,336, 2.52 nF
   * - power at the virus draw
     - 87.71 mW
     - 88.66 mW (0.55 mW in the spare flops' clock pins, 0.32 mW more in
       the clock tree)
   * - idle standard-cell power
     - 7.2% of the virus run's
     - 6.84% (3.69 of 53.86 mW)
   * - setup, slow corner, func
     - +0.917 ns
     - +1.004 ns
   * - hold, fast corner, every mode
     - +0.120 ns
     - +0.120 ns
   * - static IR drop, VDD and VSS
     - 0.49% and 0.41%
     - 0.69% and 0.42%
   * - core utilization of the function's cells
     - 52.9%
     - 53.0% (53.4% with the spare cells)
   * - global route overflow, detailed route violations
     - 4 tracks, 0
     - 2 tracks, 0
   * - DRC, LVS
     - clean
     - clean
   * - current density, worst
     - 60.6% of the limit
     - not run (see below)

The VDD drop rose to 0.69% (8.31 mV) at ``clkbuf_0_u_core__0634_``, the
``sg13g2_buf_16`` root of a gated core clock's tree in the middle band,
which the tree builder placed differently with the spare flops among its
sinks. It stays within the specification's 1.6%.

First release attempt and the clock skew miss
---------------------------------------------

A release run from a clean clone of commit 400072b (``make signoff
RELEASE=1 THREADS=8``, 11:03 to 12:07 UTC on 24 December) rebuilt the same
layout and gave ``SIGNOFF PASS tynset: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, with the record compared. The own checks then
stopped at the clock skew check:

.. code-block:: none

    clock_skew: slow clk_afe  ungated AFE          104 registers  insertion 1.526 1.542 1.563 ns (at most 2.0)  skew 0.036 ns (at most 0.15)
    clock_skew: slow clk_afe  whole clock          280 registers  insertion 1.526 1.568 1.600 ns  skew 0.074 ns (at most 0.15)  subtree means 0.051 ns apart (at most 0.05)
    clock_skew: FAIL 1 limits missed: slow clk_afe spread of subtree means 0.051 ns, at most 0.050 ns

Release 1.2 had 100 registers on that subtree and 0.039 ns. Four spare
flops (``spare_ring_ports_2`` and ``spare_middle_band_1``) joined it. A
layout that kept the spare flops off the AFE clock met nothing better: its
setup slack fell to +0.449 ns before the repair on the routed database,
which would leave no droop margin, and it was stopped. Because the own
checks stop at the first failure, the current density, decap capacitance,
spare map and droop checks and the planted faults did not run in the
release run. They ran on the tenth whole run's layout as recorded above,
except current density, which was not run on this layout. Release 1.3 was
therefore not made from that commit, and the miss stood in
``signoff/pending`` until the next section closed it.

The ungated AFE subtree had 104 registers at 1.526 to 1.563 ns, side A's
gated AFE subtree 88 at 1.581 to 1.600 ns. The four spare flops sat at
1.541 and 1.549 ns, near the subtree's mean, so they moved the mean by well
under 1 ps: the gap came from the tree itself. Both AFE clock gates and the
two ungated branch buffers (an ``sg13g2_buf_8`` toward the south with 12
registers, an ``sg13g2_buf_16`` toward the north-east with 92) hang on one
net, and the tree builder had left the free branches about 0.05 ns ahead of
the gated ones, which carry the gate's own delay.

AFE subtree balance and the eleventh whole run
----------------------------------------------

Two repairs were tried on the routed database of the same layout, each
timed on the stage's extracted parasitics and then measured by ``make
clock-skew``:

- A buffer inserted in front of both branches at the split drove their long
  wires and added 0.25 ns (``sg13g2_buf_8``); one beside each branch
  buffer added 0.15 ns (``sg13g2_buf_4``, the smallest addition among
  ``sg13g2_buf_1`` to ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd1_1``). Both
  overshot the 0.04 ns gap: the subtree means came out 0.196 and 0.116 ns
  apart.
- Sizing the first buffer of each branch toward the gated subtrees' mean
  kept the 12-register branch as ``sg13g2_buf_8`` and took the
  92-register branch from ``sg13g2_buf_16`` to ``sg13g2_buf_8``:

.. code-block:: none

    tynset: AFE subtrees before balance: gated 1.593 and 1.574 ns, ungated 1.542 ns (104 registers on 2 branches)
    tynset: AFE balance: branch clkbuf_1_0_0__017_ (12 registers) kept as sg13g2_buf_8, tried sg13g2_buf_16 1.526, sg13g2_buf_4 1.636, sg13g2_buf_2 1.707
    tynset: AFE balance: branch clkbuf_1_1_0__017_ (92 registers) resized from sg13g2_buf_16 as sg13g2_buf_8, tried sg13g2_buf_8 1.586, sg13g2_buf_4 1.724, sg13g2_buf_2 1.884
    tynset: AFE balance: ungated 1.581 ns against 1.583 ns

The second is now a step of ``flow/eco.tcl`` (commit b042064), which also
reroutes the nets of every resized cell. The repair then added the same six
hold delay cells as before, and its timing after the repair was unchanged
(setup +1.004 ns, hold +0.120 ns in every mode). ``make clock-skew`` on the
final layout:

.. code-block:: none

    clock_skew: slow clk_afe  side A gated AFE      88 registers  insertion 1.580 1.592 1.599 ns (at most 2.0)  skew 0.019 ns (at most 0.15)
    clock_skew: slow clk_afe  side B gated AFE      88 registers  insertion 1.565 1.574 1.588 ns (at most 2.0)  skew 0.023 ns (at most 0.15)
    clock_skew: slow clk_afe  ungated AFE          104 registers  insertion 1.534 1.593 1.606 ns (at most 2.0)  skew 0.072 ns (at most 0.15)
    clock_skew: slow clk_afe  whole clock          280 registers  insertion 1.534 1.587 1.606 ns  skew 0.072 ns (at most 0.15)  subtree means 0.019 ns apart (at most 0.05)
    clock_skew: typ clk_afe  whole clock          280 registers  insertion 0.963 1.008 1.021 ns  skew 0.058 ns (at most 0.15)  subtree means 0.011 ns apart (at most 0.05)
    clock_skew: PASS

The ungated subtree's own skew rose from 0.036 to 0.072 ns, since the
12-register branch stays early, within the 0.15 ns budget.

The eleventh whole run (``signoff run`` on commit b042064, 15:26 to 16:11
UTC on 24 December) gave ``SIGNOFF PASS tynset: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` and renewed ``runs/signoff.csv``.
Every figure stayed within a few hundredths of a percent of the tenth
run's: setup +1.0036 ns, hold +0.1200 ns, 88.66 mW, cell area 847,154 um2
(22 um2 less), IR drop 0.69% (8.31 mV) on VDD and 0.42% (5.07 mV) on VSS,
DRC and LVS clean. Every own check passed on its layout and failed on its
planted fault (``make checks checks-fail``), as did the floorplan check,
the model check and the hand-off package. Current density, not run on the tenth run's layout,
read 59.0% of the limit at worst (Metal1 of a decap cell's VDD pin beside a
rail, against 60.6% in release 1.2), and ``make droop-margin`` gave the
same table as above: +0.139 ns at 1.031 V, zero at 1.024 V.
