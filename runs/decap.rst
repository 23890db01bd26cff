Decoupling and current density
==============================

Release 1.1 had no decoupling beyond the cells' own, and nobody had measured
the current density of its grid. This record covers the decap stage, the
plan that it is judged against and the first current density check, all on
the layout of the ninth whole run (commit 149f615).

Plan
----

``make decap-capacitance`` simulated the kit's netlists with the typical
models at 1.2 V and 25 C, small signal at 137.5 MHz:

.. code-block:: none

    sg13g2_decap_4   supplies only                   7.258   17.92   2.469      9.5    0.396            -       0.396
    sg13g2_decap_8   supplies only                  12.701   35.47   2.793      4.9    0.803            -       0.791
    sg13g2_inv_1     A low                           5.443    2.46   0.451    681.1    0.041        0.044       0.063
    sg13g2_nand2_1   A high, B high                  7.258    4.45   0.613    959.3    0.159        0.165       0.081
    sg13g2_buf_4     A high                         14.515   10.60   0.730    853.5    0.273        0.292       0.337
    sg13g2_dfrbp_1   CLK low, D low, RESET_B high   52.618   23.69   0.450    921.0    0.611        0.652       0.567
    decap_capacitance: PASS 9 runs of 6 cells in 2.8 s

The columns are area (um2), capacitance (fF), fF per um2, resistance in
series at 137.5 MHz (ohm), simulated leakage (nW) and the Liberty leakage of
that state and of the cell (nW). The decap cells reach 74% of their oxide
capacitance (48.0 fF for ``sg13g2_decap_8`` from 2.84 um2 of gate). Their
series resistance is mostly leakage seen as resistance, because the kit's
cell netlists run the devices without their gate and channel resistance.

``make decap-plan`` summed the per-instance power of the release 1.1
sign-off run at the virus draw by zone, for a droop of 60 mV within one
cycle (specification, *Decoupling*):

.. code-block:: none

    zone            cells     cell_um2  power_mw charge_pc  total_nf  logic_nf   need_nf
    lanes_a          7491       112437      7.75      47.0     0.783     0.051     0.732
    lanes_b          8039       117212      7.96      48.2     0.804     0.053     0.751
    serial_ports      818        14633      0.13       0.8     0.013     0.007     0.007
    middle_band     19173       332913     21.01     127.3     2.122     0.150     1.972
    test_corner        34          722      0.02       0.1     0.002     0.000     0.002
    core            15321       255179     15.64      94.8     1.580     0.115     1.465
    all                         833096     52.51     318.2     5.304     0.375     4.929

Placement
---------

The decap stage filled every zone, lane channels first, and left a room of
eight sites at least every 30 um of row (``reports/decap.rpt``):

.. code-block:: none

    zone             need_nf     free_um2  decap_8  decap_4    placed_nf  of_need
    lanes_a            0.732        84656     4781     1020        0.188    25.7%
    lanes_b            0.751        80135     4557      980        0.179    23.9%
    middle_band        1.972       349101    21569     3631        0.830    42.1%
    serial_ports       0.007        49704     3628      143        0.131  1875.0%
    test_corner        0.002        61980     4815       12        0.171  8550.2%
    core               1.465       423949    28222     2911        1.053    71.9%
    all                4.929                                       2.553    51.8%

The repair on the routed database removed 40 decap cells for its 24 new
and 2 resized cells, which leaves 76,229 cells and 2.551 nF. The rooms cost
0.20 nF: a trial without them placed 82,061 cells and 2.755 nF, which is
still 56% of the need. The shortfall lies in the rows. The lane channels
were sized at RTL freeze for 65% cell density, and the free rows of the
whole core hold no more than about 2.8 fF per um2 of decap. With the held
logic, 2.93 nF decouples the 318 pC of a virus cycle, about 109 mV of droop
against the 60 mV budget. This stays open.

``decap_map.png`` shows the decap capacitance per 18.9 um tile, from 0 to
3 fF per um2, drawn from ``final.def`` by ``scripts/decap_map.py``. The lane
channels and the middle band, dense with logic, hold the least, while the
serial ports in the north-east and the test corner in the south-west are
full.

The kit's Metal1 rules, run alone on the GDS of a trial layout with the same
decap placement, found no violation (``run_drc.py --table=metal1``, 535 s),
so the decap cells placed before routing did not break rule M1.b.

Current density
---------------

``make current-density`` read the currents of the ninth whole run's IR check
(86.80 mW of cells and SRAMs at 1.2 V, 72.3 mA on each rail). Every one of
the 317,000 and 313,000 resistors of ``VDD`` and ``VSS`` was assigned to a
drawn object. Worst places at the virus draw and at 1.25 times it:

.. code-block:: none

    VDD: Metal1     48.50%  60.62%  0.4850 mA/um of 1, at (480.585, 1780.750) in rails, a flop's VDD pin
    VDD: Via1        1.55%   1.94%  at (409.855, 1568.700) in via stacks
    VDD: Metal3      8.79%  10.99%  at (309.000, 1661.250) in pad connections
    VDD: Via4        2.48%   3.10%  at (430.777, 1831.820) in SRAM straps
    VDD: Metal5      8.79%  10.99%  at (289.000, 1661.250) in pad connections
    VDD: TopVia1     9.52%  11.90%  at (430.080, 1832.180) in SRAM straps
    VDD: TopMetal1   4.87%   6.09%  at (294.880, 1678.580) in pad connections
    VDD: TopVia2     4.03%   5.04%  at (288.020, 1751.995) in pad connections
    VDD: TopMetal2   5.08%   6.35%  at (357.580, 1810.440) in strap ends
    VSS: Metal1     40.36%  50.45%  at (1957.152, 589.666) in rails, a decap cell's VSS pin
    VSS: Metal5      6.28%   7.84%  at (1901.578, 853.660) in SRAM straps
    VSS: TopVia1     6.95%   8.69%  at (1900.080, 854.020) in SRAM straps
    current_density: PASS worst 60.6% of the limit at 1.25 times the virus draw, Metal1 on VDD at (480.585, 1780.750) in rails

The worst Metal1 figures lie on cell pin fingers 0.26 to 0.28 um wide, not
on the 0.44 um rails. The solver joins all shapes of a cell's supply pin
into one node, so some rail current passes through a finger and back, and
the check counts it at the finger's width. The 18 ``VDD`` strap ends held
short of the ring carry 0.12 to 0.43 mA in their last span, while the
drawn-on ends beside them carry 0.77 to 2.26 mA on to the ring at 6.35% of
TopMetal2's limit at most, so the short ends stay short. The 88 ``VDD`` and
104 ``VSS`` ring joins carry at most 2.3 mA and 1.7 mA.

The five pads of each rail share the current unevenly: the west and east
pads carry 26.7 and 25.7 mA of ``VDD`` and 23.4 and 27.1 mA of ``VSS``, the
north pad beside the serial ports only 1.4 and 5.8 mA. The kit's documents
give no current rating for ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, so
the pads were not checked against one, and the metal inside the pad cells is
not part of the solved grid.

The check failed on its planted fault, Metal1's limit taken at a tenth
(``make current-density-fails``), in the ninth whole run's own checks.

Before and after
----------------

The release 1.1 figures come from its release run (commit 3aeaa50), the
release 1.2 figures from the ninth whole run (commit 149f615) and the own
checks on its layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - decap cells
     - none
     - 76,229 (67,541 ``sg13g2_decap_8``, 8,688 ``sg13g2_decap_4``),
       920,879 um2
   * - decap capacitance, against the plan's 4.929 nF
     - none
     - 2.551 nF (52%)
   * - fill cells
     - 96,011, 1,045,114 um2
     - 25,255, 124,537 um2
   * - standard-cell area, decap and fill left out
     - 833,096 um2 (52.9%)
     - 832,795 um2 (52.9%)
   * - repair on the routed database
     - 27 cells added, 4 resized
     - 24 cells added, 2 resized, 40 decap cells removed
   * - power at the virus draw
     - 87.65 mW
     - 87.71 mW (decap leakage 0.057 mW)
   * - idle standard-cell power against the virus run
     - 3.74 of 52.85 mW, 7.08%
     - 3.80 of 52.91 mW, 7.18%
   * - static drop, ``VDD``
     - 5.95 mV (0.50%)
     - 5.84 mV (0.49%)
   * - static drop, ``VSS``
     - 5.08 mV (0.42%)
     - 4.90 mV (0.41%)
   * - setup at the slow corner, ``func`` and ``shift``
     - +0.926 ns, +15.71 ns
     - +0.917 ns, +15.58 ns
   * - hold at the fast corner, every mode
     - +0.120 ns
     - +0.120 ns
   * - DRC with the extra rules, LVS
     - clean, clean
     - clean, clean
   * - router violations
     - 0
     - 0
   * - signal wire
     - 2.331 m
     - 2.338 m
   * - worst current density at 1.25 times the virus draw
     - not checked
     - 60.6% (Metal1)
