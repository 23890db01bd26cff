Whole sign-off runs
===================

First run
---------

The first whole run (commit 4c7bebd, 2373 um die, 49.7% utilization) stopped
every netlist check at its start::

    error run: yosys exited with 1: .../layout/final.v:68071: ERROR: Cannot add
    cell `\reset_tree_725_0_0' because a signal with the same name was already
    created at .../layout/final.v:8857.7-8857.25!

The reset-tree stage had given each buffer and its output net the same name.
The nets now carry an ``_out`` suffix (commit e998959), and a check of the
routed DEF found no name shared by a cell and a net.

Second run, same outline
------------------------

The run on the layout of commit e998959 completed every check. Apart from
rows of ``signoff/pending`` that had gone stale, only three items were open:

.. code-block:: none

    OPEN  routing      5 of 6 items passed
          fail top_layer: 26 nets above Metal5: afe_a_adc_data on TopMetal2 at
          105.000 1372.000 um, afe_a_adc_sync on TopMetal2 at 105.000 1248.000 um ...
    drc   rule/AFil.g  1 of 'Min. global Activ density [%]: 35.00'
          rule/GFil.g  1 of 'Min. global GatPoly density [%]: 15.00'
          rule/M1Fil.h .. M5Fil.h  2, 9, 9, 7, 9 windows under 25% coverage
    record  runs/signoff.csv has no row for tynset

Structure, equivalence, the RTL check, crossings, gate simulation of every
bench run (the memory BIST run among them) on the synthesized and the final
netlist, placement, macros, grid, antennas, power, IR drop, LVS, parasitics,
every timing check in the three modes at the three corners, electrical rules,
coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func, mbist)
     - +1.086 ns
   * - setup slack, slow corner (shift)
     - +15.80 ns
   * - hold slack, fast corner (every mode)
     - +0.089 ns
   * - clock skew, clock slew at typical
     - 0.60 ns, 52 ps
   * - port skew
     - 59 ps
   * - power of the workload run
     - 87.1 mW (34.3 mW in the SRAMs, 14.4 mW in the clock)
   * - IR drop at that power
     - 0.66% on VDD (7.95 mV), 0.53% on VSS
   * - router violations, DRC markers
     - 0, 38 (density)
   * - utilization
     - 49.7%

The utilization was under the 53% that fixes the outline, because the
floorplan had allowed 20% growth for the tree and repair where 9.3% was
measured. The core was sized again from the measured growth (commit
9a8d8eb), which gave a 1587.8 um core in a 2328 um die. The same
change kept more hold margin at input ports, where the router's extraction had
hidden a 1 ps miss (see ``route.rst``).

The top-layer item is a conflict between the locked limit and the pad ring:
the ports are the bond pads' openings, on TopMetal2, while every signal wire
stands on Metal2 to Metal5. It stayed in ``signoff/pending`` until the
limit's reading was settled. The locked limits have since dropped the top
layer, which counted the ports, and hold the rule that signal wires stay on
Metal1 to Metal5 by goals of zero signal wire length on TopMetal1 and
TopMetal2; the row is gone. The density markers need Activ and GatPoly fill, which the
GDS stage had left out, and more metal fill.

The IR map of the uniform grid at the virus draw is in ``ir_before_vdd.png``
of the run on the final outline, with its worst tile at the SRAM pin edges of
side B's lane channel.

Third run, final outline
------------------------

The run on the layout of commit 9c08bba (1587.8 um core, 52.85%
utilization) passed every check but routing and drc. The GDS had been made
with an intermediate own fill, which left about 19,000 fill shapes off the
5 nm grid on Metal1 and Metal3 to Metal5 and 198 MxFil.b markers, for 19,522
markers in all. Setup slack was +0.804 ns at the slow corner in ``func`` and
``mbist``, hold +0.067 ns (``shift``, fast), and the IR drop 0.80% on VDD
(9.61 mV) and 0.57% on VSS. Its VDD map, ``ir_before_vdd.png``, is the map
of the uniform grid, with the worst tiles at the SRAM pin edges of side B's
lane channel.

The fill was changed to snap every fill array to the grid (commit e13c622),
and TopMetal1 straps were added along the SRAM pin edges (commit 60d1458).

Fourth run, pin edge straps and grid-snapped fill
-------------------------------------------------

Before the run, the kit's deck was run by hand on the new GDS. Its density,
off-grid and filler tables found no marker. The whole run on the layout of
commit e13c622 then found 11,341 DRC markers in rules that those tables do
not hold:

.. code-block:: none

    OPEN  drc          3 of 10 items passed, 4376 s
          fail rule/GFil.c: 1 of 'Min. GatPoly:filler space = 0.80'
          fail rule/M2Fil.b: 105 of 'Min. Metal2:filler space = 0.42'
          fail rule/M3Fil.b: 79 ..., M4Fil.b: 25 ..., M5Fil.b: 3 ...
          fail rule/Pad.gR: 1332 of 'Min. recommended TopMetal1 (within dfpad)
               enclosure of TopVia2 = 1.40'
          fail rule/Pad.kR: 9796 of 'TopVia2 under Pad not allowed ...'

Every Pad marker lay on one of the ten core supply bond pads. The pin edge
straps are joined to the grid as an existing grid, and that step also joined
the bond pads' own TopMetal1 and TopMetal2 by a 70 um TopVia2 array under
each pad opening. The power grid stage now removes any via that overlaps a
bond pad (10 arrays). The fill markers were pairs of squares 0.34 to 0.40 um
apart at their corners. The fill tool puts each part of a free polygon on a
grid of its own, so two parts of one polygon can meet closer than the rule.
``fill.py`` now removes the squares that break the spacing and fails if any
remain (commit f3b4757). A flat space check of the fill layers found 105, 79,
25 and 3 metal markers and one GatPoly marker on this run's GDS, as sign-off
did, and none on the next.

Everything else passed. Setup slack was +0.896 ns at the slow corner in
``func`` and ``mbist`` and +15.71 ns in ``shift``, hold +0.049 ns (``shift``,
fast) and +0.102 ns in ``func``. The IR drop fell to 0.75% on VDD (9.05 mV)
and 0.56% on VSS (6.70 mV) at 87.7 mW. With the straps, the worst VDD tile
moved from the pin edges to the middle of the core, where the drop follows
the distance to the pads.

Fifth run, DRC clean
--------------------

The run on the layout of commit f3b4757 found no DRC marker, and the drc
item failed only because its pending row had nothing left to hold:

.. code-block:: none

    FAIL  drc          3 of 4 items passed, 4314 s
          fail pending/*: nothing fails under the pending row tynset:drc: remove the row
          note: not counted: 853 markers inside black boxes, where a bond pad
          meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    SIGNOFF FAIL tynset (not signed off): 27 passed; failed: drc; open: routing

The row was removed. The one open item was the locked top layer against the
bond pads' openings, which the locked limits have since replaced by the
signal wire length goals on TopMetal1 and TopMetal2. The Pad.fR markers that sign-off
does not count are recommended rules for the metal that leaves a bond pad,
where the kit's bond pad meets the kit's I/O cell.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func, mbist; shift)
     - +0.896 ns; +15.71 ns
   * - hold slack, fast corner (func, mbist; shift)
     - +0.102 ns; +0.049 ns
   * - clock skew, clock slew, port skew
     - 0.62 ns, 52 ps, 53 ps
   * - power of the workload run
     - 87.7 mW (34.3 mW in the SRAMs, 14.8 mW in the clock)
   * - IR drop at that power
     - 0.76% on VDD (9.07 mV), 0.56% on VSS (6.71 mV)
   * - router violations, DRC markers
     - 0, 0
   * - utilization, logic cells
     - 52.88%, 41,143
   * - coverage of lines and branches, mutants caught (all, control)
     - 99.1%, 98.0%; 93%, 80%

The IR maps after the hot-spot work, ``ir_after_vdd.png`` and
``ir_after_vss.png``, are drawn from this run at the 12 mV scale of the maps
before it. The rtl check passed with a note that 625 of 21,423 compare points
(the top bits of each equalizer's ``error_level``) rest on 20,000 random
cycles rather than a proof. The bench changed while this run was under way,
so its bench, coverage and mutant figures are taken again on the final
commit.

Sixth run, final commit
-----------------------

The run on commit 43ece20, the same layout with the ``reset`` run that
catches mutant 21, ends with the top-layer item alone:

.. code-block:: none

    PASS  drc          3 of 3 items passed, 4230 s
    PASS  lvs          21 of 21 items passed, 1788 s
    PASS  mutants      2 of 2 items passed, 813 s
    SIGNOFF OPEN tynset (not signed off): 28 passed; open: routing

Every figure of the fifth run's table stands, and mutants caught rose to 28 of
30 (93%), with 16 of 20 (80%) in control logic. The twelve bench runs took
42.6 s in this run, which shared the machine with the project's own checks,
and 27.4 s alone.


Seventh run: new limits, routed-database repair, TopMetal2 straps
-----------------------------------------------------------------

The locked limits replaced the top layer by goals of zero signal wire on
TopMetal1 and TopMetal2 and made the die area a goal. The layout gained the
repair stage on the routed database (``flow/eco.tcl``) and the TopMetal2
straps drawn on to the east and west ring (``power_grid.rst``). The run on
commit a09a16d with ``--record`` passed every check:

.. code-block:: none

    PASS  slack        63 of 63 items passed, 196 s
    PASS  ir           2 of 2 items passed, 701 s
    PASS  lvs          21 of 21 items passed, 1454 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tynset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +0.919 ns and hold +0.144 ns in every mode, and the drop fell to
0.50% on VDD. The project's own utilization check then failed at 53.1%
against 53%: the resizer's hold repair in the repair stage had strung 672
buffers on 26 endpoints, since it read each new buffer's delay short on the
extracted nets. The stage now puts one delay cell in front of each endpoint
under 0.12 ns (commit dce2597), 27 cells in all, and the utilization is
52.9% again.

Record run on the final layout
------------------------------

The run on commit 6475531 (the layout of dce2597) with ``--record`` left out
DRC and LVS, which the release run repeats, and renewed
``runs/signoff.csv``:

.. code-block:: none

    PASS  slack        63 of 63 items passed, 193 s
    PASS  clocks       27 of 27 items passed, 311 s
    PASS  power        5 of 5 items passed, 467 s
    SIGNOFF PARTIAL tynset (not signed off): 27 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - figure
     - sixth run
     - record run
   * - setup slack, slow corner (func and mbist; shift)
     - +0.896; +15.71 ns
     - +0.926; +15.71 ns
   * - hold slack, fast corner (func and mbist; shift)
     - +0.102; +0.049 ns
     - +0.120; +0.120 ns
   * - clock skew, clock slew, port skew
     - 0.62 ns, 52 ps, 53 ps
     - 0.62 ns, 51 ps, 51 ps
   * - power of the workload run
     - 87.7 mW
     - 87.65 mW
   * - IR drop, VDD and VSS
     - 0.76%, 0.56%
     - 0.50% (5.95 mV), 0.42% (5.08 mV)
   * - standard-cell area, utilization
     - 832,900 um2, 52.88%
     - 833,100 um2, 52.89%
   * - signal wire on TopMetal1 and TopMetal2
     - none
     - none

The clock skew figure pairs the lockup latches' falling edge with the
registers' rising edge; the registers alone spread over 0.113 ns at the slow
corner (specification, *Clock tree budget*).

Worst paths
~~~~~~~~~~~

The worst setup path at the slow corner is the same in ``func`` and
``mbist``, a side B echo lane's multiply into its 38-bit accumulator:

.. code-block:: none

    Startpoint: u_core.u_side_b.u_lane0.u_filter_mult.product[1]$_DFF_PP0_
    Endpoint: u_core.u_side_b.u_lane0.accumulator[37]$_DFF_PP0_
         2.1021 ^ u_core.u_side_b.u_lane0.u_filter_mult.product[1]$_DFF_PP0_/CLK
         7.7968 v u_core.u_side_b.u_lane0.accumulator[37]$_DFF_PP0_/D
        -0.2190    8.8979   clock uncertainty
        -0.3483    8.7224   library setup time
                   0.9257   slack (MET)

The carry of the accumulator's adder sets it, 5.7 ns from clock to clock
pin. It has stood between 0.80 and 0.93 ns in every whole run since the
final outline, and the repair stage keeps 0.9 ns in hand, so it was left as
it is. In ``shift`` the worst setup path runs from a lockup latch through a
buffer to the ring's ``read_address[0]`` scan input, with 15.71 ns to spare
at 40 ns.

The worst hold paths at the fast corner are the ones the repair stage
mended to its 0.12 ns margin:

.. code-block:: none

    func, mbist:
    Startpoint: u_core.u_side_b.u_impulse.u_thresh_mult.b_shift[1]$_DFF_PP0_
    Endpoint: u_core.u_side_a.u_impulse.detect_limit[20]$_DFF_PP0_   (SCD)
         0.9335   data arrival time
         0.0500    0.9578   clock uncertainty
        -0.0943    0.8133   library hold time
                   0.1201   slack (MET)

    shift:
    Startpoint: u_core.u_ring.u_regs.settings[2]$_DFF_PP0_
    Endpoint: u_core.u_settings_a.settings[2]$_DFFE_PP0P_   (D)
         0.9581   data arrival time
         0.0500    0.9380   clock uncertainty
        -0.1000    0.8379   library hold time
                   0.1201   slack (MET)

Both are short paths between neighbouring registers: a scan path from one
chain member to the next in ``func``, where scan_en is held at 0 but the
path is still timed, and the settings word from the ring's register into a
side's settings in ``shift``, where every clock runs at 40 ns from one tester
clock. Each got one delay cell, which left it at the margin.

Eighth run: reset sweep, on a rebuilt layout
--------------------------------------------

The build folder was empty at the start, so ``make layout-final THREADS=8``
rebuilt the chip from commit 493a943 (the flow of release 1.0): synthesis
gave the same 42,946 cells, the repair stage added the same 27 cells, and
the views read +0.926 ns setup and +0.120 ns hold as before. The whole run
(``make signoff``) then took the testbench with the reset sweep, committed
as c2abef3, from the working tree:

.. code-block:: none

    PASS  bench        17 of 17 items passed, 174 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  gatesim      24 of 24 items passed, 521 s
    PASS  mutants      2 of 2 items passed, 839 s
            note: survivor 15 (all): rtl/tynset_afe_port.sv:71: u_core.u_side_a.u_afe_port.sym_r0 is never reset
            note: survivor 27 (all): rtl/tynset_coef_ram.sv:88: u_core.u_side_b.u_coef1.read_data is never reset
    PASS  lvs          21 of 21 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 4565 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tynset: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure lay within its 2% of ``signoff.csv``. Coverage was
99.05% of lines and 97.95% of branches, and the mutants caught 28 of 30
(93%) and 16 of 20 in control logic (80%). The sign-off version of this run
drew a mutant set that differs from the earlier runs' (``tb/README.rst``,
Surviving mutants). The twelve bench runs took 54 s while the run's other
groups shared the machine, against 42.6 s in the sixth run, above the 40 s
that the sign-off asks all runs to stay under together, since gate
simulation and mutants repeat them. Built as the sign-off builds them and
run one after another on a nearly idle machine (load 1.3), the twelve took
34.2 s, the ``reset`` run 10.9 s of it, against 27.4 s for all twelve alone
in the sixth run. DRC with the kit's extra rules took 76 minutes.

The project's own checks then passed on the same layout, the new register
reset check among them (428 register signals known), and each failed on
its planted fault; the hand-off package took its 12 views, found the
clock-to-output delays of the 10 outputs rising from the fast view to the
slow one, and refused both a missing view and the slow view packed as the
fast one.

Ninth run: decap cells, record renewed
--------------------------------------

The decap stage and the current density check were added to the flow
(commits ca8a020 and 149f615). ``make layout-final THREADS=8`` rebuilt the
layout from the floorplan on, since the settings had changed: the stages up
to the clock tree gave the same databases as before, the decap stage placed
76,269 cells, and the repair on the routed database removed 40 of them for
its 24 new and 2 resized cells. ``make signoff RECORD=1`` then ran the whole
sign-off and renewed ``signoff.csv``:

.. code-block:: none

    PASS  bench        17 of 17 items passed, 160 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        63 of 63 items passed, 209 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  power        5 of 5 items passed, 761 s
    PASS  mutants      2 of 2 items passed, 804 s
    PASS  ir           2 of 2 items passed, 1020 s
    PASS  routing      5 of 5 items passed, 1614 s
    PASS  lvs          21 of 21 items passed, 1825 s
    PASS  drc          3 of 3 items passed, 4229 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tynset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.917 ns in ``func`` and ``mbist`` and +15.58 ns in ``shift`` at
the slow corner, hold +0.120 ns at the fast corner in every mode. The virus
draw rose by the decap cells' leakage, 0.057 mW, to 87.71 mW. The static
drop fell to 5.84 mV on ``VDD`` and 4.90 mV on ``VSS``, because the decap
cells' Metal1 supply pins lie beside the rails and the solver counts them as
part of the grid. The standard-cell area, which counts no decap or fill
cell, is 832,795 um2 (52.9% with the macros). Coverage, the mutants and
their survivors are those of the eighth run, and DRC with the kit's extra
rules took 70 minutes with no marker.

The project's own checks then passed on the same layout and each failed on
its planted fault. Two are new: ``make current-density`` found the worst
place at 60.6% of its limit at 1.25 times the virus draw and failed with
Metal1's limit at a tenth, and ``make decap-capacitance`` gave 35.47 fF for
``sg13g2_decap_8`` and failed on a fill cell. The idle standard-cell power
was 3.80 mW, 7.18% of the virus run's 52.91 mW, with the decap cells'
leakage in both (``decap.rst``).
