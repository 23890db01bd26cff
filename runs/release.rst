Releases
========

Release 1.5
-----------

The release run rebuilt the chip from a clean clone of commit 9ddfe4c into an
empty build folder, with the command::

   make signoff RELEASE=1 THREADS=8

It ran synthesis, every layout stage with the ``capture`` mode in the clock
tree, routing and routed-database stages, the delay cells behind the
``scan_en`` pad, the closing of small gaps before the decap and the AFE leaf
balance, the GDS and the views, then ``signoff run signoff/tynset.toml
--release``, then every own check with its planted fault, ``make
scan-capture`` among them, and the hand-off package. It started at 11:07
UTC on 25 December and ended at 12:54 UTC, 107 minutes in all, on a machine
that ran the fifteenth run's own checks beside it for its first half hour;
its log ends with no error from make. The commit
titled "Release 1.5" (tag ``v1.5``) adds only documents and this record to
9ddfe4c. Against release 1.4 it brings the ``capture`` mode with
``scan_en`` timed, the tester's skew between pins in both test modes, the
``scan_en`` delay cells and held tree, the capture simulation, the clock
tree budget at the fast corner, the setup margin on the global routes, the
AFE leaf balance, the closing of small gaps before the decap, and the power
goal recomputed for that layout (``capture.rst``). The RTL, the testbench
and its cases are those of release 1.3 and 1.4, as the locked limits hold
them.

A first attempt, from a clean clone of commit cd1a47c, stopped twice. The
machine's disk filled during the GDS stage, and then ``make signoff
RELEASE=1 RECORD=1`` stopped at once, since the sign-off writes no record
in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

In that clone the fifteenth whole run (``signoff run signoff/tynset.toml
--record``) then renewed ``runs/signoff.csv``, and the release run started
from the commit that holds it. A first try of that run stopped on the
crossings check, which found the scan chain ends' path to ``scan_out`` in
``capture``; commit a88ae93 lists it, and the run was started again.

The layout came out as in the fifteenth whole run: its ``final.def`` is
equal byte for byte to that run's, and the record item passed 21 of 21
against the record that the fifteenth run wrote.

Sign-off
~~~~~~~~

.. code-block:: none

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  bench        17 of 17 items passed, 119 s
    PASS  crossings    15 of 15 items passed, 146 s
    PASS  slack        84 of 84 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  clocks       38 of 38 items passed, 273 s
    PASS  sdc          40 of 40 items passed, 273 s
    PASS  gatesim      24 of 24 items passed, 449 s
    PASS  power        5 of 5 items passed, 478 s
    PASS  ir           2 of 2 items passed, 707 s
    PASS  mutants      2 of 2 items passed, 753 s
    PASS  rtl          7 of 7 items passed, 820 s
            note: not a full proof: 616 of 21441 compare points rest on 20000 random cycles (u_core.u_side_a.u_ffe.error_level[10], u_core.u_side_a.u_ffe.error_level[11], u_core.u_side_a.u_ffe.error_level[12] and 613 more)
    PASS  routing      5 of 5 items passed, 904 s
    PASS  drc          3 of 3 items passed, 1300 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          21 of 21 items passed, 1424 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tynset: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release folder lies outside the shared tree, so the sign-off had no
lock to compare. The continuous integration compared it on the release
commit (``signoff lock``, LOCK PASS, 0 of 22 locked files missing or
changed).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup slack, slow corner (func and mbist; shift; capture)
     - +0.999 ns; +15.74 ns; not timed
     - +0.958 ns; +14.89 ns; +14.89 ns
   * - hold slack, fast corner, every mode
     - +0.117 ns (capture not timed)
     - +0.115 ns, capture included
   * - power at the virus draw (estimate on the SRAMs' typical view), of it
       standard cells
     - 66.88 mW, 31.74 mW (goal 66.90 mW)
     - 66.92 mW, 31.78 mW (goal 66.99 mW)
   * - IR drop, VDD and VSS
     - 0.56% and 0.32%
     - 0.40% and 0.32%
   * - standard-cell area (decap and fill not counted)
     - 799,550 um2, 11,322 um2 of it spare cells
     - 805,699 um2, 11,322 um2 of it spare cells
   * - logic cells, synthesized cells
     - 35,986; 37,042
     - 35,986; 37,042
   * - ``clk_core`` register skew, slow and fast corner
     - 0.136 ns and 0.121 ns
     - 0.128 ns and 0.086 ns
   * - ``scan_en`` tree, hold in capture at the slow and fast corner
     - 1,155 cells; -0.800 and -0.450 ns
     - 1,192 cells with six delay cells; +1.917 and +0.610 ns
   * - decap cells
     - 84,094, 2.848 nF
     - 84,708, 2.854 nF
   * - droop margin (``make droop-margin``)
     - +0.999 ns at 1.080 V
     - +0.958 ns at 1.080 V, zero at 1.027 V
   * - coverage of lines and branches, mutants caught (all, control)
     - 99.07%, 98.00%; 93%, 80%
     - 99.07%, 98.00%; 93%, 80%

The mutant survivors are those of release 1.4 (27, 33, 96, 100, 101 and
104).

Own checks
~~~~~~~~~~

.. code-block:: none

    scan: PASS chain 0, 3382 bits arrive after exactly 3318 shifts
    scan: PASS chain 1, 3405 bits arrive after exactly 3295 shifts
    scan_capture: PASS 66 patterns, 6613 flops compared in each, 325831 captured and 110627 held in all
    four_state: PASS 14 and 12 DAC frames, 9 and 7 valid decisions
    reset_clear: PASS all 434 register signals known after the minimum rst_n with the clocks stopped
    power: PASS idle 1.9158 mW is 5.98% of the power virus's 32.0568 mW, against at most 15%
    utilization: left out as spare cells, 720 cells of 11322 um2 (spare_*)
    utilization: PASS utilization 51.4% against at most 53%
    utilization: 51.8% with the spare cells, which the target does not count
    gate_bist: PASS sides A and B of build/tynset/views/tynset_chip.v, March C- finds no fault in the six SRAMs
    gate_bist: PASS RTL, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    gate_bist: PASS build/tynset/views/tynset_chip.v, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    idle_clocks: PASS RTL, each side's gated clocks stop while it is inactive and run while it is active
    idle_clocks: PASS build/tynset/views/tynset_chip.v, each side's gated clocks stop while it is inactive and run while it is active
    clock_skew: slow clk_core whole clock         6226 registers  insertion 2.126 2.185 2.255 ns  skew 0.128 ns (at most 0.15)  subtree means 0.018 ns apart (at most 0.05)
    clock_skew: slow scan_en hold slack in capture 1.917 ns at u_core.u_side_b.u_hist.bist_read_data[0]$_DFFE_PP0P_/SCE, 0 endpoints below zero
    clock_skew: typ clk_core whole clock         6226 registers  insertion 1.333 1.382 1.425 ns  skew 0.092 ns (at most 0.15)  subtree means 0.018 ns apart (at most 0.05)
    clock_skew: fast clk_core whole clock         6226 registers  insertion 0.866 0.915 0.951 ns  skew 0.086 ns (at most 0.15)  subtree means 0.008 ns apart (at most 0.05)
    clock_skew: fast scan_en hold slack in capture 0.610 ns at u_core.u_reset_ring.stages[0]$_DFF_PN0_/SCE, 0 endpoints below zero
    clock_skew: PASS at the slow, typical and fast corners
    current_density: PASS worst 46.1% of the limit at 1.25 times the virus draw, Metal1 on VDD at (477.180, 1568.700) in rails
    decap_capacitance: PASS 9 runs of 6 cells in 2.3 s, table in build/checks/decap_capacitance/decap_capacitance.csv
    spare_map: PASS 40 of 40 clusters hold the planned 18 cells (a21oi 1, buf 1, flop 2, inv 2, mux2 1, nand2 2, nand3 1, nor2 2, o21ai 1, tie 4, xor2 1)
    spare_map: PASS 0 spare cells stand on an SRAM grown by 20 um, of 6 SRAMs
    spare_map: PASS 80 of 80 spare flops take a clock that no register-level clock gate stops, 0 behind one, 0 not traced
    droop_delay: 50 passed, 0 failed
    droop_margin: setup slack reaches 0 at 1.027 V, 53 mV below the slow corner
    droop_margin: PASS setup slack 0.958 ns at the predicted 1.080 V
    scan-shift: failed on the planted fault, as it must
    scan-capture-flop: failed on the planted fault, as it must
    scan-capture-gate: failed on the planted fault, as it must
    scan-capture-order: failed on the planted fault, as it must
    scan-capture-clock: failed on the planted fault, as it must
    four-state: failed on the planted fault, as it must
    reset-clear: failed on the planted fault, as it must
    idle-power: failed on the planted fault, as it must
    utilization: failed on the planted fault, as it must
    gate-bist: failed on the planted fault, as it must
    bist-faults-rtl: failed on the planted fault, as it must
    bist-faults: failed on the planted fault, as it must
    idle-clocks-rtl: failed on the planted fault, as it must
    idle-clocks: failed on the planted fault, as it must
    clock-skew: failed on the planted fault, as it must
    clock-skew-gate: failed on the planted fault, as it must
    current-density: failed on the planted fault, as it must
    decap-capacitance: failed on the planted fault, as it must
    spare-map: failed on the planted fault, as it must
    droop-delay: failed on the planted fault, as it must
    droop-margin: failed on the planted fault, as it must
    check-floorplan-fails: the check failed both wrong floorplans, as it must
    model: 66 passed, 0 failed
    handoff: clock-to-output delays of 10 outputs rise from the fast view through the typical to the slow one
    handoff: PASS 13 views in build/handoff, listed in MANIFEST.txt
    handoff-fails: the package refused a missing view, as it must
    handoff-fails: the package refused a fast view with the slow corner's delays, as it must
    make exit 0

Skipped or unchecked
~~~~~~~~~~~~~~~~~~~~

- The release bars leave out the kit's extra DRC rules for a design of over
  10,000 cells; the fifteenth whole run ran them on the same layout and
  passed.
- The sign-off RTL comparison left 616 of 21,441 compare points on 20,000 random
  cycles rather than a proof.
- The capture simulation has no delays and two states, no test patterns
  exist, and one capture pulse does not observe the functional inputs of
  the SRAM wrappers' BIST multiplexers (design review C2 and C3).
- The droop figures are estimates from the plan's static charge model and
  static timing with simulated stage delays; the power goal has 0.066 mW to
  spare and the ``clk_core`` skew 0.022 ns, and both, like the setup slack,
  rest on the layout that was kept among the trials (``capture.rst``).
- The points of the earlier releases below on pad-rule markers, antennas at
  the pads, power, IR, delay-free gate simulation, the reset sweep, the echo
  step assertion and the bench's run time stand, listed in ``README.rst``.

Release 1.4
-----------

Release 1.4 was built again from a clean clone of its tag on 25 December,
after the locked limits had gained the ``capture`` mode, in a folder without
the shared tree, as the release 1.0 to 1.2 runs were, and with the same
command. Its limits file predates the ``capture`` mode, so beside today's
lock only the lock item differs, and without the shared tree the sign-off
has no lock to compare:

.. code-block:: none

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tynset: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its ``final.def`` equals that of the release 1.4 run byte for byte. The run
started at 08:44 UTC. The sign-off and every own check passed, but the
machine's disk filled while the planted faults ran, and the idle power
check's fault run stopped on a bench that did not build, 62 minutes in. The
rest of ``make signoff``'s list (every planted fault, the floorplan check
and its faults, the model check and the hand-off package) ran again in the
same folder in 26 minutes and passed: every planted fault failed on its
verdict, and the package held its 12 views.

The release run rebuilt the chip from a clean clone of commit 949c75b into an
empty build folder, with the command::

   make signoff RELEASE=1 THREADS=8

It ran synthesis with the register-level clock gates, every layout stage,
the repair on the routed database with the BIST status multiplexers and the
``clk_core`` balance, the GDS and the views, then ``signoff run
signoff/tynset.toml --release``, then every own check with its planted fault
and the hand-off package. It started at 03:25 UTC on 25 December and ended
at 04:41 UTC, 76 minutes in all, on a machine that ran the continuous
integration beside it for eight minutes of its first half hour; its log ends
with no error from make. The commit titled
"Release 1.4" (tag ``v1.4``) adds only documents and this record to 949c75b
and 7584d3c, which carried the fourteenth run's figures into the documents.
Against release 1.3 it brings register-level clock gating inferred in
synthesis (67 gates before 3,432 flops), the enable flop of port B's capture
registers in the SRAM wrappers (``rtl_freeze.rst``), the decap in the
repair rooms, the tree built to 0.10 ns, the BIST status multiplexers and
the ``clk_core`` balance in the repair on the routed database, the
droop-based power goal in ``signoff/tynset.toml``, and the record that the
fourteenth whole run renewed (``power_recovery.rst``). The testbench and its
cases are those of release 1.3, as the locked limits hold them.

The layout came out as in the fourteenth whole run: its ``final.def`` is
equal byte for byte to that run's, and the clock balance made the same nine
resizes, one register move and two gate moves. The record item passed 21 of
21, and all 244 figures of the run's ``report.json`` equalled the
fourteenth run's except the RTL simulation's time.

Sign-off
~~~~~~~~

.. code-block:: none

    PASS  bench        17 of 17 items passed, 149 s
    PASS  slack        63 of 63 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  clocks       27 of 27 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 404 s
    PASS  power        5 of 5 items passed, 410 s
    PASS  ir           2 of 2 items passed, 609 s
    PASS  rtl          7 of 7 items passed, 652 s
            note: not a full proof: 618 of 21441 compare points rest on 20000 random cycles (u_core.u_side_a.u_ffe.error_level[10], u_core.u_side_a.u_ffe.error_level[11], u_core.u_side_a.u_ffe.error_level[12] and 615 more)
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  routing      5 of 5 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1109 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          21 of 21 items passed, 1220 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tynset: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup slack, slow corner (func and mbist; shift)
     - +1.004 ns; +15.66 ns
     - +0.999 ns; +15.74 ns
   * - hold slack, fast corner, every mode
     - +0.120 ns
     - +0.117 ns
   * - power at the virus draw (estimate on the SRAMs' typical view), of it
       standard cells
     - 88.66 mW, 53.52 mW
     - 66.88 mW, 31.74 mW (goal 66.90 mW)
   * - IR drop, VDD and VSS
     - 0.69% and 0.42%
     - 0.56% and 0.32%
   * - standard-cell area (decap and fill not counted)
     - 847,154 um2, 11,322 um2 of it spare cells
     - 799,550 um2, 11,322 um2 of it spare cells
   * - logic cells, synthesized cells
     - 41,143; 42,946
     - 35,986; 37,042
   * - clock gates, side and register-level
     - 4 and 0
     - 4 and 65
   * - ``clk_core`` register skew, slow corner
     - 0.121 ns
     - 0.136 ns
   * - decap cells
     - 75,335, 2.52 nF
     - 84,094, 2.848 nF
   * - droop margin (``make droop-margin``)
     - +0.139 ns at 1.031 V
     - +0.999 ns at 1.080 V
   * - coverage of lines and branches, mutants caught (all, control)
     - 99.05%, 97.95%; 93%, 80%
     - 99.07%, 98.00%; 93%, 80%

The mutant survivors are those of release 1.3 (27, 33, 96, 100, 101 and
104).

Own checks
~~~~~~~~~~

.. code-block:: none

    scan: PASS chain 0, 3382 bits arrive after exactly 3318 shifts
    scan: PASS chain 1, 3405 bits arrive after exactly 3295 shifts
    four_state: PASS 14 and 12 DAC frames, 9 and 7 valid decisions
    reset_clear: PASS all 434 register signals known after the minimum rst_n with the clocks stopped
    power: PASS idle 1.9166 mW is 5.99% of the power virus's 32.0091 mW, against at most 15%
    utilization: left out as spare cells, 720 cells of 11322 um2 (spare_*)
    utilization: PASS utilization 51.1% against at most 53%
    utilization: 51.6% with the spare cells, which the target does not count
    gate_bist: PASS sides A and B of build/tynset/views/tynset_chip.v, March C- finds no fault in the six SRAMs
    gate_bist: PASS RTL, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    gate_bist: PASS build/tynset/views/tynset_chip.v, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    idle_clocks: PASS RTL, each side's gated clocks stop while it is inactive and run while it is active
    idle_clocks: PASS build/tynset/views/tynset_chip.v, each side's gated clocks stop while it is inactive and run while it is active
    clock_skew: slow clk_core whole clock         6226 registers  insertion 2.120 2.181 2.256 ns  skew 0.136 ns (at most 0.15)  subtree means 0.006 ns apart (at most 0.05)
    clock_skew: typ clk_core whole clock         6226 registers  insertion 1.322 1.382 1.449 ns  skew 0.127 ns (at most 0.15)  subtree means 0.009 ns apart (at most 0.05)
    clock_skew: PASS
    current_density: PASS worst 44.9% of the limit at 1.25 times the virus draw, Metal1 on VSS at (1956.840, 642.438) in rails
    decap_capacitance: PASS 9 runs of 6 cells in 1.5 s, table in build/checks/decap_capacitance/decap_capacitance.csv
    spare_map: PASS 40 of 40 clusters hold the planned 18 cells (a21oi 1, buf 1, flop 2, inv 2, mux2 1, nand2 2, nand3 1, nor2 2, o21ai 1, tie 4, xor2 1)
    spare_map: PASS 0 spare cells stand on an SRAM grown by 20 um, of 6 SRAMs
    spare_map: PASS 80 of 80 spare flops take a clock that no register-level clock gate stops, 0 behind one, 0 not traced
    droop_delay: 50 passed, 0 failed
    droop_margin: setup slack reaches 0 at 1.025 V, 55 mV below the slow corner
    droop_margin: PASS setup slack 0.999 ns at the predicted 1.080 V
    scan-shift: failed on the planted fault, as it must
    four-state: failed on the planted fault, as it must
    reset-clear: failed on the planted fault, as it must
    idle-power: failed on the planted fault, as it must
    utilization: failed on the planted fault, as it must
    gate-bist: failed on the planted fault, as it must
    bist-faults-rtl: failed on the planted fault, as it must
    bist-faults: failed on the planted fault, as it must
    idle-clocks-rtl: failed on the planted fault, as it must
    idle-clocks: failed on the planted fault, as it must
    clock-skew: failed on the planted fault, as it must
    clock-skew-gate: failed on the planted fault, as it must
    current-density: failed on the planted fault, as it must
    decap-capacitance: failed on the planted fault, as it must
    spare-map: failed on the planted fault, as it must
    droop-delay: failed on the planted fault, as it must
    droop-margin: failed on the planted fault, as it must
    check-floorplan-fails: the check failed both wrong floorplans, as it must
    model: 66 passed, 0 failed
    handoff: clock-to-output delays of 10 outputs rise from the fast view through the typical to the slow one
    handoff: PASS 12 views in build/handoff, listed in MANIFEST.txt
    handoff-fails: the package refused a missing view, as it must
    handoff-fails: the package refused a fast view with the slow corner's delays, as it must
    make exit 0

Skipped or unchecked
~~~~~~~~~~~~~~~~~~~~

- The release bars leave out the kit's extra DRC rules for a design of over
  10,000 cells; the fourteenth whole run ran them on the same ``final.def``
  and passed.
- The sign-off RTL comparison left 618 of 21,441 compare points on 20,000
  random cycles rather than a proof.
- The droop figures are estimates from the plan's static charge model and
  static timing with simulated stage delays; the power goal has 0.021 mW to
  spare and the ``clk_core`` skew 0.014 ns (``power_recovery.rst``).
- The clock skew check covers the slow and typical corners, not the fast
  one, and two leaves of the tree are delay cells.
- No mode times the fall of ``scan_en`` into the register-level gates' test
  enables (design review G5).
- The points of the earlier releases below on pad-rule markers, antennas at
  the pads, power, IR, delay-free gate simulation, the reset sweep, the echo
  step assertion and the bench's run time stand, listed in ``README.rst``.

Release 1.3
-----------

Release 1.3 was built again from a clean clone of its tag on 25 December,
after release 1.4, with the same command, in 77 minutes: SIGNOFF PASS with
30 checks under the release bars, the record item 20 of 20 against release
1.3's own record, every own check passing and failing on its planted fault,
and the hand-off package. Its ``final.def`` equals that of the release 1.3
run below byte for byte.

The release run rebuilt the chip from a clean clone of commit 90725c5 into an
empty build folder, with the command::

   make signoff RELEASE=1 THREADS=8

It ran synthesis, every layout stage with the spare cell stage, the decap
stage and the repair on the routed database with the AFE subtree balance,
the GDS and the views, then ``signoff run signoff/tynset.toml --release``,
then every own check with its planted fault and the hand-off package. It
started at 16:32 UTC on 24 December and ended at 18:00 UTC, 88
minutes in all, on a machine that ran the continuous integration and the
eleventh whole run's own checks beside it for its first 15 minutes; its log
ends with no error from make. The commit
titled "Release 1.3" (tag ``v1.3``) adds only documents and this record to
90725c5. Against release 1.2 it brings the spare cell stage
(``flow/spare_cells.tcl``) and its map, the droop delay simulation and the
droop margin check, the AFE subtree balance in the repair on the routed
database, and the record that the eleventh whole run renewed, with the RTL,
constraints and locked limits of release 1.2 (``spare_droop.rst``). The
first release attempt, on commit 400072b, stopped at the clock skew check
(``spare_droop.rst``).

The layout came out as in the eleventh whole run: its ``final.def`` is
equal byte for byte to that run's, the balance step took the same buffer
from ``sg13g2_buf_16`` to ``sg13g2_buf_8``, and the repair added the same
six delay cells. The record item passed 20 of 20, and every figure of the
run's ``report.json`` equalled the eleventh run's except the RTL
simulation's time.

Sign-off
~~~~~~~~

.. code-block:: none

    PASS  bench        17 of 17 items passed, 98 s
    PASS  slack        63 of 63 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  clocks       27 of 27 items passed, 179 s
    PASS  gatesim      24 of 24 items passed, 326 s
    PASS  power        5 of 5 items passed, 410 s
    PASS  ir           2 of 2 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 624 s
            note: not a full proof: 624 of 21423 compare points rest on 20000 random cycles (u_core.u_side_a.u_ffe.error_level[10], u_core.u_side_a.u_ffe.error_level[11], u_core.u_side_a.u_ffe.error_level[12] and 621 more)
    PASS  routing      5 of 5 items passed, 670 s
    PASS  drc          3 of 3 items passed, 1141 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          21 of 21 items passed, 1447 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tynset: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, slow corner (func and mbist; shift)
     - +0.917 ns; +15.58 ns
     - +1.004 ns; +15.66 ns
   * - hold slack, fast corner, every mode
     - +0.120 ns
     - +0.120 ns
   * - power at the virus draw (estimate on the SRAMs' typical view)
     - 87.71 mW
     - 88.66 mW
   * - IR drop, VDD and VSS
     - 0.49% and 0.41%
     - 0.69% and 0.42%
   * - standard-cell area (decap and fill not counted)
     - 832,795 um2
     - 847,154 um2, 11,322 um2 of it spare cells
   * - logic cells, synthesized cells
     - 41,143; 42,946
     - 41,143; 42,946
   * - spare cells
     - none
     - 40 clusters, 560 gates and flops and 160 ties
   * - decap cells
     - 76,229, 2.55 nF
     - 75,335, 2.52 nF
   * - coverage of lines and branches, mutants caught (all, control)
     - 99.05%, 97.95%; 93%, 80%
     - 99.05%, 97.95%; 93%, 80%

The mutant survivors are those of release 1.2 (27, 33, 96, 100, 101 and
104), and mutant 15 was again proved equivalent. Mutant 33's proof log
again ends without a verdict under the sign-off's CPU-time limit of 20 s.

Own checks
~~~~~~~~~~

.. code-block:: none

    scan: PASS chain 0, 3368 bits arrive after exactly 3304 shifts
    scan: PASS chain 1, 3369 bits arrive after exactly 3303 shifts
    four_state: PASS 14 and 12 DAC frames, 9 and 7 valid decisions
    reset_clear: PASS all 428 register signals known after the minimum rst_n with the clocks stopped
    power: PASS idle 3.6840 mW is 6.84% of the power virus's 53.8583 mW, against at most 15%
    utilization: left out as spare cells, 720 cells of 11322 um2 (spare_*)
    utilization: PASS utilization 53.0% against at most 53%
    utilization: 53.4% with the spare cells, which the target does not count
    gate_bist: PASS sides A and B of build/tynset/views/tynset_chip.v, March C- finds no fault in the six SRAMs
    gate_bist: PASS RTL, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    gate_bist: PASS build/tynset/views/tynset_chip.v, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    idle_clocks: PASS RTL, each side's gated clocks stop while it is inactive and run while it is active
    idle_clocks: PASS build/tynset/views/tynset_chip.v, each side's gated clocks stop while it is inactive and run while it is active
    clock_skew: PASS
    current_density: PASS worst 59.0% of the limit at 1.25 times the virus draw, Metal1 on VDD at (491.298, 1742.243) in rails
    decap_capacitance: PASS 9 runs of 6 cells in 2.1 s, table in build/checks/decap_capacitance/decap_capacitance.csv
    spare_map: PASS 40 of 40 clusters hold the planned 18 cells (a21oi 1, buf 1, flop 2, inv 2, mux2 1, nand2 2, nand3 1, nor2 2, o21ai 1, tie 4, xor2 1)
    spare_map: PASS 0 spare cells stand on an SRAM grown by 20 um, of 6 SRAMs
    droop_delay: 50 passed, 0 failed
    droop_margin: setup slack reaches 0 at 1.024 V, 56 mV below the slow corner
    droop_margin: PASS setup slack 0.139 ns at the predicted 1.031 V
    scan-shift: failed on the planted fault, as it must
    four-state: failed on the planted fault, as it must
    reset-clear: failed on the planted fault, as it must
    idle-power: failed on the planted fault, as it must
    utilization: failed on the planted fault, as it must
    gate-bist: failed on the planted fault, as it must
    bist-faults-rtl: failed on the planted fault, as it must
    bist-faults: failed on the planted fault, as it must
    idle-clocks-rtl: failed on the planted fault, as it must
    idle-clocks: failed on the planted fault, as it must
    clock-skew: failed on the planted fault, as it must
    current-density: failed on the planted fault, as it must
    decap-capacitance: failed on the planted fault, as it must
    spare-map: failed on the planted fault, as it must
    droop-delay: failed on the planted fault, as it must
    droop-margin: failed on the planted fault, as it must
    check: 8 passed, 0 failed (check-floorplan on build/tynset/placed.def)
    check-floorplan-fails: the check failed both wrong floorplans, as it must
    model: 66 passed, 0 failed
    handoff: clock-to-output delays of 10 outputs rise from the fast view through the typical to the slow one
    handoff: PASS 12 views in build/handoff, listed in MANIFEST.txt
    handoff-fails: the package refused a missing view, as it must
    handoff-fails: the package refused a fast view with the slow corner's delays, as it must
    release: make signoff RELEASE=1 exit 0 after 5303 s

Skipped or unchecked
~~~~~~~~~~~~~~~~~~~~

- The release bars leave out the kit's extra DRC rules for a design of over
  10,000 cells; the eleventh whole run ran them on the same ``final.def``
  and passed.
- The sign-off RTL comparison left 624 of 21,423 compare points on 20,000
  random cycles rather than a proof.
- The droop margin is an estimate from static timing with simulated stage
  delays, with 7 mV to spare against the plan's droop estimate
  (``spare_droop.rst``).
- The points of release 1.0's list below on pad-rule markers, antennas at
  the pads, power, IR and delay-free gate simulation stand, and those of
  release 1.2 on the reset sweep, the echo step assertion and the bench's
  run time, listed in ``README.rst``.

Release 1.2
-----------

The release run rebuilt the chip from a clean clone of commit 69cf599 into an
empty build folder, with the command::

   make signoff RELEASE=1 THREADS=8

It ran synthesis, every layout stage with the decap stage and the repair on
the routed database, the GDS and the views, then ``signoff run
signoff/tynset.toml --release``, then every own check with its planted
fault and the hand-off package. It started at 05:59 UTC on 24 December and
ended at 07:13 UTC, about 74 minutes in all, on a machine that ran only the
continuous integration beside it; its log ends with no error from make.
The commit titled "Release 1.2" (tag ``v1.2``) adds only documents and this
record to 69cf599. Against release 1.1 it brings the decap stage
(``flow/decap.tcl``), the current density check, the decap capacitance
simulation and the decoupling plan (``decap.rst``), with the RTL,
constraints and sign-off configuration of release 1.1 and the record that
the ninth whole run renewed. The decap stage placed 76,269
cells, of which the repair on the routed database removed 40 for its 24 new
and 2 resized cells, as in the ninth whole run (``signoff.rst``), and the
record item compared the run's figures with those that the ninth run wrote
to ``signoff.csv``: it passed 20 of 20. Rounded to the six digits that
``signoff.csv`` holds, each of its 18 figures measured the same in this run,
as read from the run's ``report.json``. The ninth run's
build folder is no longer on the machine, so its ``final.def`` and this
run's were not compared byte for byte here; an earlier rebuild from a clean
clone of 614552b, whose own checks a machine stop cut off, gave a
``final.def`` equal byte for byte to the ninth run's.

Sign-off
~~~~~~~~

.. code-block:: none

    PASS  bench        17 of 17 items passed, 93 s
    PASS  slack        63 of 63 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  gatesim      24 of 24 items passed, 310 s
    PASS  power        5 of 5 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 508 s
            note: survivor 27 (all): rtl/tynset_coef_ram.sv:88: u_core.u_side_b.u_coef1.read_data is never reset
            note: survivor 33 (all): rtl/tynset_serial_mult.sv:30: u_core.u_side_a.u_ffe.u_limit_mult.a_hold[13] stuck at 0 (Yosys's $aldff, pin Q, bit 13 of 16)
            note: survivor 96 (control): rtl/tynset_impulse.sv:381: 'assign busy = residual_valid | slot_run | (work_stage1 != WORK_NONE) | (work_stage2 != WORK_NONE)' stuck at 1, in the logic of u_core.u_side_a.u_impulse.busy
            note: survivor 100 (control): rtl/tynset_mbist.sv:62: 'state == MARCH' inverted, in the logic of u_core.u_side_a.u_mbist.op_read
            note: survivor 101 (control): rtl/tynset_impulse.sv:381: u_core.u_side_b.u_impulse.drop_second inverted in 'assign busy = residual_valid | slot_run | (work_stage1 != WORK_NONE) | (work_stage2 != WORK_NONE)', in the logic of u_core.u_side_b.u_impulse.busy
            note: survivor 104 (control): rtl/tynset_afe_port.sv:77: u_core.u_side_a.u_afe_port.symbol_edge inverted as the condition of 'end else if (symbol_edge) begin', in the logic of u_core.u_side_a.u_afe_port.sym_x
    PASS  ir           2 of 2 items passed, 539 s
    PASS  rtl          7 of 7 items passed, 633 s
    PASS  routing      5 of 5 items passed, 656 s
    PASS  drc          3 of 3 items passed, 1043 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          21 of 21 items passed, 1271 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tynset: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the ninth whole run stands: setup +0.917 ns (func and
mbist) and +15.58 ns (shift) at the slow corner, hold +0.120 ns at the fast
corner in every mode, 87.71 mW at the virus draw, IR drop 5.84 mV (0.49%) on
``VDD`` and 4.90 mV (0.41%) on ``VSS``, 832,795 um2 of standard cells (52.9%, decap and
fill cells not counted), 42,946 synthesized cells, 2.338 m of wire, coverage
99.05% and 97.95%, mutants 93% and 80%. The bench runs gave no note on their
time this run, where the ninth run's note gave 53 s against 40 s.

The mutant survivors differ from the ninth run's in one place: mutant 15
(side A's ``u_afe_port.sym_r0`` never reset), a survivor there, was proved
equivalent here, and mutant 33 (side A's ``u_limit_mult.a_hold[13]`` stuck
at 0) survived. The sign-off's proof logs of this run show each proof run
under a CPU-time limit of 17 to 20 s: 15's property was proved in 8 s, and
33's proof did not end within its limit, so the verdict on these two can
change with the machine's speed. Why no bench run can see 33 is in
``tb/README.rst`` (Surviving mutants); no own check catches it.

Own checks
~~~~~~~~~~

.. code-block:: none

    scan: PASS chain 0, 3368 bits arrive after exactly 3304 shifts
    scan: PASS chain 1, 3369 bits arrive after exactly 3303 shifts
    four_state: PASS 14 and 12 DAC frames, 9 and 7 valid decisions
    reset_clear: PASS all 428 register signals known after the minimum rst_n with the clocks stopped
    power: PASS idle 3.7977 mW is 7.18% of the power virus's 52.9056 mW, against at most 15%
    utilization: left out as physical-only, 76229 decap cells of 920879 um2 and 25255 fill cells of 124537 um2
    utilization: PASS utilization 52.9% against at most 53%
    gate_bist: PASS sides A and B of build/tynset/views/tynset_chip.v, March C- finds no fault in the six SRAMs
    gate_bist: PASS RTL, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    gate_bist: PASS build/tynset/views/tynset_chip.v, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    idle_clocks: PASS RTL, each side's gated clocks stop while it is inactive and run while it is active
    idle_clocks: PASS build/tynset/views/tynset_chip.v, each side's gated clocks stop while it is inactive and run while it is active
    clock_skew: PASS
    current_density: PASS worst 60.6% of the limit at 1.25 times the virus draw, Metal1 on VDD at (480.585, 1780.750) in rails
    decap_capacitance: PASS 9 runs of 6 cells in 1.4 s, table in build/checks/decap_capacitance/decap_capacitance.csv
    scan-shift: failed on the planted fault, as it must
    four-state: failed on the planted fault, as it must
    reset-clear: failed on the planted fault, as it must
    idle-power: failed on the planted fault, as it must
    utilization: failed on the planted fault, as it must
    gate-bist: failed on the planted fault, as it must
    bist-faults-rtl: failed on the planted fault, as it must
    bist-faults: failed on the planted fault, as it must
    idle-clocks-rtl: failed on the planted fault, as it must
    idle-clocks: failed on the planted fault, as it must
    clock-skew: failed on the planted fault, as it must
    current-density: failed on the planted fault, as it must
    decap-capacitance: failed on the planted fault, as it must
    check: 8 passed, 0 failed (check-floorplan on build/tynset/placed.def)
    check-floorplan-fails: the check failed both wrong floorplans, as it must
    model: 66 passed, 0 failed
    handoff: clock-to-output delays of 10 outputs rise from the fast view through the typical to the slow one
    handoff: PASS 12 views in build/handoff, listed in MANIFEST.txt
    handoff-fails: the package refused a missing view, as it must
    handoff-fails: the package refused a fast view with the slow corner's delays, as it must

Release 1.1
-----------

The release run rebuilt the chip from a clean clone of commit 3aeaa50 into an
empty build folder, with the command::

   make signoff RELEASE=1 THREADS=4

It ran synthesis, every layout stage with the repair on the routed database,
the GDS and the views, then ``signoff run signoff/tynset.toml --release``,
then every own check with its planted fault and the hand-off package. It
started at 23:00 UTC on 23 December and ended at 00:58 UTC, about 118
minutes in all, while other runs shared the machine; its log ends with no
error from make. The commit titled "Release 1.1" (tag ``v1.1``) adds only
documents, the layout picture and this record to 3aeaa50. Against release 1.0 it brings the
reset sweep of the ``reset`` run, the register reset check, and the corner
order check of the hand-off views; the RTL, constraints, sign-off
configuration and layout scripts are those of release 1.0 (only the
hand-off package's rule in ``flow/route_stages.mk`` changed), and the layout
came out the same: the repair stage
added the same 27 cells, and its ``final.def`` equals byte for byte the one
that the eighth whole run (``signoff.rst``) signed off.

Sign-off
~~~~~~~~

.. code-block:: none

    PASS  bench        17 of 17 items passed, 146 s
    PASS  slack        63 of 63 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  rtl          7 of 7 items passed, 1092 s
    PASS  lvs          21 of 21 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 1939 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tynset: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of release 1.0's table below stands: setup +0.926 ns (func and
mbist) and +15.71 ns (shift) at the slow corner, hold +0.120 ns at the fast
corner in every mode, 87.65 mW at the virus draw, IR drop 0.50% and 0.42%,
833,096 um2 of standard cells at 52.9%, 41,143 logic cells and 42,946
synthesized cells, coverage 99.05% and 97.95%, mutants 93% and 80%.

Own checks
~~~~~~~~~~

.. code-block:: none

    scan: PASS chain 0, 3368 bits arrive after exactly 3304 shifts
    scan: PASS chain 1, 3369 bits arrive after exactly 3303 shifts
    four_state: PASS 14 and 12 DAC frames, 9 and 7 valid decisions
    reset_clear: PASS all 428 register signals known after the minimum rst_n with the clocks stopped
    power: PASS idle 3.7400 mW is 7.08% of the power virus's 52.8452 mW, against at most 15%
    utilization: PASS utilization 52.9% against at most 53%
    gate_bist: PASS sides A and B of build/tynset/views/tynset_chip.v, March C- finds no fault in the six SRAMs
    gate_bist: PASS RTL, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    gate_bist: PASS build/tynset/views/tynset_chip.v, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    idle_clocks: PASS RTL, each side's gated clocks stop while it is inactive and run while it is active
    idle_clocks: PASS build/tynset/views/tynset_chip.v, each side's gated clocks stop while it is inactive and run while it is active
    clock_skew: PASS
    scan-shift: failed on the planted fault, as it must
    four-state: failed on the planted fault, as it must
    reset-clear: failed on the planted fault, as it must
    idle-power: failed on the planted fault, as it must
    utilization: failed on the planted fault, as it must
    gate-bist: failed on the planted fault, as it must
    bist-faults-rtl: failed on the planted fault, as it must
    bist-faults: failed on the planted fault, as it must
    idle-clocks-rtl: failed on the planted fault, as it must
    idle-clocks: failed on the planted fault, as it must
    clock-skew: failed on the planted fault, as it must
    check-floorplan-fails: the check failed both wrong floorplans, as it must
    model: 66 passed, 0 failed
    handoff: clock-to-output delays of 10 outputs rise from the fast view through the typical to the slow one
    handoff: PASS 12 views in build/handoff, listed in MANIFEST.txt
    handoff-fails: the package refused a missing view, as it must
    handoff-fails: the package refused a fast view with the slow corner's delays, as it must

Skipped or unchecked
~~~~~~~~~~~~~~~~~~~~

- The release bars leave out the kit's extra DRC rules; the eighth whole run
  ran them on the same ``final.def`` and passed.
- The sign-off RTL comparison left 622 of 21,423 compare points on 20,000
  random cycles rather than a proof, as in release 1.0.
- The points of release 1.0's list below on pad-rule markers, antennas at
  the pads, power, IR and delay-free gate simulation stand.
- The reset sweep's weaknesses, the echo step assertion that fires from one
  random start, and the bench's run time over the sign-off's 40 s guidance
  under load are listed in ``README.rst``.

Release 1.0
-----------

The release run rebuilt the chip from a clean clone of commit b01f418 into an
empty build folder, with the command::

   make signoff RELEASE=1 THREADS=8

It ran synthesis, every layout stage with the repair on the routed database,
the GDS and the views, then ``signoff run signoff/tynset.toml --release``,
then every own check with its planted fault and the hand-off package. It
started at 19:27 UTC and ended at 21:05 UTC, 98 minutes in all. The
commit bbae4fd (tag ``v1.0``) adds only documents and this record to b01f418.

Sign-off
~~~~~~~~

.. code-block:: none

    PASS  slack        63 of 63 items passed, 199 s
    PASS  clocks       27 of 27 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 747 s
    PASS  ir           2 of 2 items passed, 782 s
    PASS  rtl          7 of 7 items passed, 904 s
    PASS  lvs          21 of 21 items passed, 1658 s
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tynset: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout came out as in the record run (``signoff.rst``): the repair stage
added the same 27 cells, and every recorded figure lay within its 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup slack, slow corner (func and mbist; shift)
     - +0.926 ns; +15.71 ns
   * - hold slack, fast corner, every mode
     - +0.120 ns
   * - power at the virus draw
     - 87.65 mW (estimate on the SRAMs' typical view)
   * - IR drop, VDD and VSS
     - 0.50% and 0.42% (estimate)
   * - standard-cell area, utilization
     - 833,100 um2, 52.9%
   * - die area
     - 5,419,584 um2
   * - signal wire on TopMetal1 and TopMetal2
     - none
   * - logic cells, synthesized cells
     - 41,143; 42,946
   * - coverage of lines and branches, mutants caught (all, control)
     - 99.1%, 98.0%; 93%, 80%

Own checks
~~~~~~~~~~

.. code-block:: none

    scan: PASS chain 0, 3368 bits arrive after exactly 3304 shifts
    scan: PASS chain 1, 3369 bits arrive after exactly 3303 shifts
    four_state: PASS 14 and 12 DAC frames, 9 and 7 valid decisions
    power: PASS idle 3.7400 mW is 7.08% of the power virus's 52.8452 mW, against at most 15%
    utilization: PASS utilization 52.9% against at most 53%
    gate_bist: PASS sides A and B of build/tynset/views/tynset_chip.v, March C- finds no fault in the six SRAMs
    gate_bist: PASS RTL, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    gate_bist: PASS build/tynset/views/tynset_chip.v, each of the 24 held read bits sets exactly its own SRAM's fail bit, and the clean runs pass
    idle_clocks: PASS RTL, each side's gated clocks stop while it is inactive and run while it is active
    idle_clocks: PASS build/tynset/views/tynset_chip.v, each side's gated clocks stop while it is inactive and run while it is active
    clock_skew: PASS

Each check then failed on its planted fault, as it must (``make
checks-fail``), as did the floorplan check on both wrong floorplans; the
reference model's check passed and failed on its planted error, and the
hand-off package took its 12 views and refused a missing one:

.. code-block:: none

    scan-shift: failed on the planted fault, as it must
    four-state: failed on the planted fault, as it must
    idle-power: failed on the planted fault, as it must
    utilization: failed on the planted fault, as it must
    gate-bist: failed on the planted fault, as it must
    bist-faults-rtl: failed on the planted fault, as it must
    bist-faults: failed on the planted fault, as it must
    idle-clocks-rtl: failed on the planted fault, as it must
    idle-clocks: failed on the planted fault, as it must
    clock-skew: failed on the planted fault, as it must
    check-floorplan-fails: the check failed both wrong floorplans, as it must
    model: 66 passed, 0 failed
    handoff: PASS 12 views in build/handoff, listed in MANIFEST.txt
    handoff-fails: the package refused a missing view, as it must
    release: make signoff RELEASE=1 exit 0 after 5908 s

Skipped or unchecked
~~~~~~~~~~~~~~~~~~~~

- The release bars leave out the kit's extra DRC rules for a design of over
  10,000 cells. The seventh whole run, on the same grid with the earlier hold
  repair, ran them and passed.
- The sign-off RTL comparison left 622 of 21,423 compare points on 20,000
  random cycles rather than a proof.
- The sign-off does not count the 853 recommended pad-rule markers inside the
  kit's cells, nor check the inputs of the bond pads and output pads for
  antennas, whose LEF gives no gate area.
- Power and IR rest on the SRAMs' typical Liberty view and on activity
  without cell delays. IOVDD and IOVSS were not analysed, and current density
  on the grid was not checked.
- Every gate-level simulation ran without delays.
- The reset sweep over every core cycle of each crossing transfer is not in
  this release (``README.rst``).
