Equalizer length from trial synthesis
=====================================

``FFE_TAPS`` was to be set so that the logic cells of the chip come nearest
33,000. The committed RTL of commit 2d55560 was synthesized five times, each
time with a copy of ``rtl/tynset_pkg.sv`` in ``build/`` that set another
length, through the synthesis rule of the Makefile::

   make build/front/ffe2/16/tynset_chip.v SYNTH_DIR=build/front/ffe2/16 \
        RTL_FILES="build/front/ffe2/16/tynset_pkg.sv <the other files of design.json>"

Logic cells are counted as sign-off counts them, with buffers, ties, pads
and macros aside (``units.txt`` of each run). At 24 taps the count equals
sign-off's ``logic_cells`` figure of the same netlist.

.. list-table::
   :header-rows: 1

   * - FFE_TAPS
     - logic cells
     - all cells
     - registers
     - cell area (um2)
     - estimated setup slack (ns)
   * - 16
     - 41,143
     - 42,982
     - 6,607
     - 1,966,510
     - 0.15
   * - 20
     - 42,329
     - 44,245
     - 6,895
     - 1,989,078
     - 0.13
   * - 24
     - 43,243
     - 45,262
     - 7,183
     - 2,009,233
     - 0.17
   * - 28
     - 44,487
     - 46,584
     - 7,471
     - 2,032,060
     - 0.14
   * - 32
     - 45,351
     - 47,604
     - 7,759
     - 2,053,101
     - 0.24

The cell area above holds the pads' area. The slack is the synthesis
estimate at the slow corner with 5% derate and the locked uncertainty.

Each tap costs about 260 logic cells on the chip (130 per side). The units
that do not depend on the length already hold about 37,000 logic cells, so
no length in the allowed range reaches 33,000, and 16 taps comes nearest.

.. list-table:: Logic cells of one side (side A) by unit
   :header-rows: 1

   * - unit
     - 16 taps
     - 24 taps
     - 32 taps
   * - ``u_ffe``
     - 6,230
     - 7,303
     - 8,243
   * - ``u_impulse``
     - 4,729
     - 4,725
     - 4,749
   * - ``u_lane0``
     - 2,823
     - 2,788
     - 2,821
   * - ``u_lane1``
     - 2,813
     - 2,803
     - 2,820
   * - ``u_echo``
     - 1,611
     - 1,635
     - 1,649
   * - ``u_mbist``
     - 304
     - 319
     - 300
   * - ``u_afe_port``
     - 308
     - 308
     - 304
   * - SRAM wrappers (three)
     - 272
     - 270
     - 266
   * - the side's own logic
     - 254
     - 308
     - 334

The rest of the chip (ring, framer port, decision queues, settings, status,
snapshot, synchronizers and clock gates) holds about 2,500 logic cells at
every length.

The recommended value is ``FFE_TAPS`` = 16. Even then the design holds about
25% more logic cells than the 33,000 planned, and most of it lies in the
equalizer's fixed part (about 4,200 cells a side beyond its taps) and in the
impulse detector (about 4,700 a side). These are the places to look for area.
At this commit the package still sets 24. The length is changed in
``rtl/tynset_pkg.sv`` alone, from which the reference model also reads it.
