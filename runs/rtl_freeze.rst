RTL freeze
==========

The RTL is frozen as it stands at commit 0cf351e, the last change to
``rtl/`` (the equalizer length set to 16 taps). No report of the whole
sign-off runs called for another RTL change: the RTL check, equivalence,
structure, crossings, gate simulation of every bench run on both netlists,
coverage (99.1% of lines, 98.0% of branches) and mutants (27 of 30, 16 of 20
in control logic) all passed. The cell count misses its estimate, and no
allowed equalizer length reaches it (``ffe_taps.rst``), so the freeze keeps
16 taps.

The freeze fixes the outline from the measured utilization of the routed
layout:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2328 x 2328 um
   * - core
     - 1587.84 x 1587.60 um, lower left corner at 370.08, 370.44 um
   * - utilization, standard cells and SRAMs over the core
     - 52.8% (``make utilization`` on the routed DEF of commit 9a8d8eb)
   * - standard-cell area, SRAM area
     - 830,703 and 500,108 um2

After the freeze, a change to ``rtl/`` needs a reason from a report, a review
or a failing test, named in its commit and in this folder.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - an assertion in ``tynset_afe_port`` that the symbol words change only
       with their toggle
     - mutant 104 of the sixth whole sign-off run (side A's ``sym_x`` enable
       inverted) survived every bench run, although the qualified crossing of
       the symbol words rests on this property. The assertion adds no logic.
   * - port B's capture register in ``tynset_coef_ram`` and
       ``tynset_hist_ram`` (``bist_read_data``) loads only in the cycle after
       one in which ``bist_select`` was high, from a flop of its own
       (``bist_capture``)
     - the power recovery of release 1.4 (``power_recovery.rst``). Synthesis
       gates every bank by the enable that the RTL gives it, and this bank of
       160 flops had none: it loaded port B's DOUT on every clock, though only
       the BIST reads it, and the plan gates it. Each capture follows its
       read by one cycle, and the BIST holds the memory through two drain
       cycles after its last read, so the BIST compares the same words. A
       first version took ``bist_select`` itself as the enable, and the
       gates' load on that net cost the BIST's port multiplexer paths 0.14 ns
       of setup (+0.869 ns in ``func``, against the 0.90 ns kept for droop).
       The bench, coverage and mutants were run again on the changed RTL in
       the twelfth whole run.
