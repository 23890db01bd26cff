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
stands on Metal2 to Metal5. It stays in ``signoff/pending`` until the limit's
reading is settled. The density markers need Activ and GatPoly fill, which the
GDS stage had left out, and more metal fill.

The IR map of the uniform grid at the virus draw is in ``ir_before_vdd.png``
of the run on the final outline, with its worst tile at the SRAM pin edges of
side B's lane channel.
