Power recovery by register-level clock gating
=============================================

Release 1.3 signed off every target, but its supply was the weakest figure.
The standard cells drew 53.52 mW at the virus draw, and the decoupling plan
estimated about 109 mV of droop in a cycle against the 60 mV budget, with
2.52 nF of decap, 51% of the plan's need. The setup slack covered that droop
with 7 mV to spare. About 93% of the standard cells' power was clock: 34.79
mW in the 6,691 flops, nearly all at their clock pins, and 15.14 mW in the
tree. Only the four side gates near the roots stopped any of it.

The work below gates the register banks' clocks by their load conditions,
brings the standard-cell power at the virus draw within what the decap and
the held logic can supply with 60 mV of droop, and keeps the other targets.
The figures of the before-and-after table come from the fourteenth whole
sign-off run (commit 4c57065), which renewed ``runs/signoff.csv``, and the
project's own checks on the same layout. The unit table below was written
from the twelfth whole run (commit 30ad25a); the thirteenth and fourteenth
runs changed only the routed-database repair, where the BIST done and failed
bits are held and ``clk_core`` is balanced.

Where the clock power goes
--------------------------

The table below is written by ``scripts/clock_power_table.py`` from the
per-instance power of release 1.3's sign-off run (before) and of the twelfth
whole run (after), with the same run's activity of each gate's enable and
its netlist. Each gate's enable is high in the share of the cycles in which
its bank loads, and the table weighs that share by the flops behind the
gate. Flop power is the flops' whole power, so it also falls with the data
that no longer reaches a closed bank. Both sides are summed in each row.

.. Written by scripts/clock_power_table.py from before instances.tsv, after instances.tsv, activity activity.tcl, netlist tynset_chip.v

.. list-table:: Flop power by unit
   :header-rows: 1
   :widths: 22 8 12 14 14 12 14

   * - unit
     - flops
     - flops behind register-level gates
     - share of cycles that load (gated flops)
     - flop power before, release 1.3 (mW)
     - flop power after (mW)
     - saved (mW)
   * - equalizer
     - 1964
     - 1558
     - 6.0%
     - 10.03
     - 3.18
     - 6.85 (68%)
   * - impulse detector
     - 1600
     - 1130
     - 8.9%
     - 8.33
     - 3.68
     - 4.64 (56%)
   * - echo control
     - 710
     - 338
     - 0.27%
     - 3.92
     - 2.17
     - 1.75 (45%)
   * - echo lanes
     - 1144
     - 0
     - none gated
     - 7.42
     - 7.42
     - 0.00 (0%)
   * - SRAM wrappers
     - 326
     - 160
     - 0.00%
     - 2.11
     - 1.20
     - 0.91 (43%)
   * - AFE ports
     - 176
     - 0
     - none gated
     - 0.12
     - 0.12
     - 0.00 (0%)
   * - memory BIST
     - 54
     - 16
     - 0.00%
     - 0.33
     - 0.24
     - 0.09 (29%)
   * - register ring
     - 189
     - 0
     - none gated
     - 0.08
     - 0.08
     - 0.00 (0%)
   * - settings, status, snapshot and queues
     - 342
     - 230
     - 0.05%
     - 1.71
     - 0.51
     - 1.20 (70%)
   * - spare flops
     - 80
     - 0
     - none gated
     - 0.55
     - 0.55
     - 0.00 (0%)
   * - other
     - 108
     - 0
     - none gated
     - 0.17
     - 0.17
     - 0.00 (0%)
   * - **total**
     - 6693
     - 3432
     - 5.7%
     - 34.78
     - 19.34
     - 15.44 (44%)

.. list-table:: Clock tree and gates
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - part
     - count before
     - power before (mW)
     - count after
     - power after (mW)
   * - clock tree buffers
     - 1257
     - 15.14
     - 1286
     - 8.90
   * - side clock gates
     - 4
     - 0.02
     - 4
     - 0.02
   * - register-level gates
     - 0
     - 0.00
     - 67
     - 0.15

No register-level gate is enabled more than 50% of the time.

The banks that stay ungated load in nearly every cycle. The echo lanes'
multipliers, accumulators and coefficient delay lines, the equalizer's and
impulse detector's product pipelines and the SRAM read registers (port A)
load on every clock of a pass, and a pass takes 256 of the 265.7 cycles of a
symbol at the virus draw. The echo control's pass counters load in 96% to 99%
of the cycles, so a gate would cost more than their multiplexers, and
synthesis is told to leave them. The AFE ports' shift registers and the
register ring load on every clock of their own slow clocks, and the framer
port's banks take their enables from ports. The synchronizers and the banks
of fewer than four bits (34 bits in all) keep their flops as they were.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - standard cells at the virus draw
     - result
   * - 1, commit 0000a4e
     - synthesis infers a gate for every enable of four bits or more, each
       gate driving at most eight flops: 686 gates before 3,300 flops
     - 37.07 mW (flops 20.36, tree 11.73, gates 1.66, logic 3.26)
     - setup +0.900 ns, hold +0.119 ns. The tree builder put a buffer behind
       every gate, and the tree above the gates still ran.
   * - 2, scratch copy of attempt 1
     - synthesis with a weight on power puts each enable's whole bank behind
       one gate, with a tree behind it: 67 gates before 3,340 flops
     - 33.06 mW (flops 20.22, tree 9.40, gates 0.19, logic 3.19)
     - setup +1.002 ns, hold +0.120 ns, but ``clk_core`` registers spread
       over 0.175 ns at the slow corner and the subtree means lay 0.054 ns
       apart, over the 0.15 ns and 0.05 ns of the budget
   * - 3, scratch copies of attempt 2
     - a tree for less power: leaf clusters driven by ``sg13g2_buf_2``, and
       fuller clusters (120 um across at most)
     - not measured
     - both built larger trees (1,756 and 1,378 cells against 1,340) and left
       +0.246 ns and +0.091 ns of setup after the tree's repair, against
       +0.454 ns, so neither went on to routing. A tree built to 0.10 ns of
       skew met the budget (0.138 ns and 0.042 ns) with 1,286 cells.
   * - 4, commits 6f09d11 to c14c9eb
     - attempt 2 with the tree built to 0.10 ns, the echo control's pass
       counters ungated, and decap in the repair rooms before detailed
       routing (0.165 nF more)
     - 32.73 mW, against 31.76 mW that the decap then allowed
     - setup +1.005 ns, hold +0.115 ns. By the plan, about 61.7 mV of droop.
   * - 5, commit 30ad25a
     - port B's capture registers, which loaded on every clock though only
       the BIST reads them, load only after the BIST held the memory, so
       synthesis gates them (specification, *SRAM timing*)
     - 31.69 mW, of which 0.06 mW is the decap and fill leakage
     - the final layout, below. A first version took the BIST's select net
       as the enable, and the gates' load on it left +0.869 ns of setup in
       ``func``, under the 0.90 ns kept for droop; a flop of its own for the
       enable gave +0.961 ns.

Each gate's test enable was also tried as ``scan_en`` or the reset of its
flops, so that a gate-level run that starts in reset clocks every bank (review
row G2). The gates' enables then differ from the RTL's while the reset is
asserted, and the equivalence proof against the RTL failed on 3,250
registers, so the test enable is ``scan_en`` alone.

Own checks and a trial after the twelfth run
--------------------------------------------

The twelfth whole run gave SIGNOFF PASS with 29 checks, and the power goal
passed with 66.83 mW against 66.90 mW. Three of the project's own checks fail
on its layout, and stand in ``signoff/pending``:

- ``make clock-skew``: port B's capture banks stand in a row along each
  SRAM's pin edge, and behind one gate their tree ends late. ``clk_core``
  registers spread over 0.209 ns at the slow corner (side B 0.190 ns), and
  the banks of side B's coefficient SRAMs lie 0.109 ns after their subtree's
  mean.
- ``make gate-bist`` and the final netlist's run of ``make bist-faults``:
  BIST_STATUS reads 0x0107 after a reset that starts low, since the BIST
  done and failed bits sit behind a gate that is closed in reset (review
  row G2).

Leaving the BIST done and failed bits ungated in synthesis moved the whole
placement: that layout kept +0.427 ns of setup, one path running 820 um
from an echo control gate to its register, and the AFE tree missed its
insertion delay. A trial on the twelfth run's placement instead replaced
the two status gates by a multiplexer for each of the eight flops and split
each port B capture gate into a copy for every eight flops before the tree.
Its clock tree met the budget (0.137 ns, every bank within 0.071 ns of its
subtree), but its power at the virus draw was 67.21 mW, over the 66.90 mW
goal, and setup fell to +0.671 ns, the BIST's port multiplexer path to
side A's ``u_coef1`` strung through buffers of the drive-one size. That
trial is not in the flow.

Thirteenth whole run
--------------------

The repair on the routed database now gives the BIST done and failed bits a
multiplexer each on their gate's enable and puts an ``sg13g2_buf_2`` in the
gate's place, so that the eight flops keep their clock arrival (commit
9469f6a). The thirteenth whole run gives SIGNOFF PASS with 29 checks and
renews ``runs/signoff.csv``. ``make gate-bist`` and ``make bist-faults`` pass
on its final netlist, and the clock skew check is the one own check that
still fails (0.205 ns across ``clk_core`` at the slow corner, the same two
capture banks 0.109 ns late).

.. list-table:: Twelfth against thirteenth whole run
   :header-rows: 1

   * - figure
     - twelfth
     - thirteenth
   * - whole chip, standard cells at the virus draw
     - 66.83 mW, 31.69 mW
     - 66.89 mW, 31.75 mW (goal 66.90 mW)
   * - decap, held logic, droop of a virus cycle
     - 2.848 nF, 0.360 nF, 59.7 mV
     - 2.848 nF, 0.360 nF, 59.9 mV
   * - setup (slow, func), hold (fast, every mode)
     - +0.961 ns, +0.119 ns
     - +0.962 ns, +0.120 ns
   * - static IR drop, VDD and VSS
     - 0.56%, 0.32%
     - 0.56%, 0.32%
   * - idle standard-cell power and share
     - 1.86 mW, 5.83%
     - 1.93 mW, 6.03%
   * - own checks that fail
     - clock-skew, gate-bist, bist-faults
     - clock-skew

The power goal passes with 0.006 mW to spare: the multiplexers, the buffers
and seven more hold cells cost 0.07 mW.

Clock balance and the fourteenth whole run
------------------------------------------

A scratch trial after the thirteenth run hung the clock pins of side B's two
port B capture gates one tree level earlier, onto parent nets with one and
two loads. Every register-level gate then came within 0.051 ns of its
subtree, but ``clk_core`` still spread over 0.205 ns at the slow corner. The
clock skew check now lists every clock sink, latest first
(``sinks_slow.rpt``), and that list gave the second cause: 18 lane registers
of side B under three leaf buffers, all behind one ``sg13g2_buf_2`` that
drove five leaves, ended at 2.297 ns, 0.11 ns after the clock's mean, and
the reset synchronizer, the BIST status bits and four leaves of eight flops
lay 0.07 to 0.09 ns before it. Between them, 95% of the registers lay within
0.10 ns.

The repair on the routed database now balances ``clk_core`` (commit
4c57065, ``flow/README.rst``). It takes the 0.13 ns window that holds the
most clock pins, moves the two late capture gates up the tree, sizes the
late leaves' parent and the leaves still outside the window, and moves a
register left outside on a leaf of one or two to a nearby leaf. Three drafts
came before it, each judged by the clock skew check on its final layout:

.. list-table:: Clock balance drafts, slow corner, ``clk_core``
   :header-rows: 1

   * - draft
     - what it changed
     - register skew, whole clock
     - what limited it
   * - gates moved up, leaves sized by their own registers alone
     - 2 gates, 11 buffers resized
     - 0.165 ns
     - larger cells were moved up to 95 um by the resizer's legalization,
       and a larger leaf slowed its siblings by 0.03 ns
   * - sizes judged by every pin under the parent net, larger cells placed
       where they stand
     - 2 gates, 8 buffers
     - 0.164 ns
     - one reset synchronizer flop at 2.092 ns on a buffer boxed in by
       other cells, and an SRAM pin at 2.111 ns
   * - the worst pin under the parent net first, a register moved to a
       nearby leaf
     - 2 gates, 9 buffers, 1 register moved, 1 buffer removed
     - 0.136 ns
     - passes; setup +0.999 ns, hold +0.117 ns, 66.879 mW

The fourteenth whole run, on commit 4c57065, gives SIGNOFF PASS with 29
checks and renews ``runs/signoff.csv``. Every own check passes and fails on
its planted fault, and ``signoff/pending`` is empty.

.. list-table:: Thirteenth against fourteenth whole run
   :header-rows: 1

   * - figure
     - thirteenth
     - fourteenth
   * - whole chip, standard cells at the virus draw
     - 66.89 mW, 31.75 mW
     - 66.88 mW, 31.74 mW (goal 66.90 mW)
   * - decap, held logic, droop of a virus cycle
     - 2.848 nF, 0.360 nF, 59.9 mV
     - 2.848 nF (84,094 cells, 19 fewer), 0.360 nF, 59.9 mV
   * - setup (slow, func), hold (fast, every mode)
     - +0.962 ns, +0.120 ns
     - +0.999 ns, +0.117 ns
   * - setup at the 1.080 V that the droop leaves, and where it reaches 0
     - +0.962 ns, 1.028 V
     - +0.999 ns, 1.025 V
   * - ``clk_core`` register skew, slow corner: side A, side B, ungated,
       whole clock
     - 0.135, 0.190, 0.129, 0.205 ns
     - 0.126, 0.134, 0.097, 0.136 ns
   * - ``clk_core`` register skew, typical corner, whole clock
     - 0.151 ns
     - 0.127 ns
   * - register-level gates, largest offset from the subtree mean, slow
     - +0.109 ns
     - -0.052 ns
   * - idle standard-cell power and share
     - 1.93 mW, 6.03%
     - 1.92 mW, 5.99%
   * - own checks that fail
     - clock-skew
     - none

The goal now has 0.021 mW to spare. With the 2.8475 nF of decap that this
layout keeps, the plan's method allows 31.757 mW for the standard cells,
0.017 mW more than they draw.

Before and after
----------------

.. list-table:: Release 1.3 against the fourteenth whole run
   :header-rows: 1

   * - figure
     - release 1.3
     - fourteenth whole run
   * - standard cells at the virus draw
     - 53.52 mW
     - 31.74 mW
   * - of which flops (sign-off's sequential group)
     - 34.79 mW
     - 19.39 mW
   * - of which clock tree and gates
     - 15.16 mW
     - 9.08 mW
   * - of which other logic
     - 3.57 mW
     - 3.27 mW
   * - SRAMs, pads
     - 34.25 mW, 0.89 mW
     - 34.25 mW, 0.89 mW
   * - whole chip at the virus draw
     - 88.66 mW
     - 66.88 mW
   * - standard cells with both sides inactive (``make idle-power``), and its share of the virus draw
     - 3.68 mW, 6.84%
     - 1.92 mW, 5.99%
   * - charge of a virus cycle, decap, held logic
     - 318 pC, 2.52 nF, 0.38 nF
     - 192.0 pC, 2.848 nF, 0.360 nF
   * - decap that the plan needs for 60 mV
     - 4.93 nF
     - 2.84 nF
   * - droop of a virus cycle, plan's estimate
     - about 109 mV
     - about 59.9 mV
   * - setup slack at the supply that the droop leaves (``make droop-margin``)
     - +0.139 ns at 1.031 V
     - +0.999 ns at 1.080 V; slack reaches 0 at 1.025 V, 55 mV below the
       slow corner
   * - static IR drop, VDD and VSS
     - 0.69% and 0.42%
     - 0.56% and 0.32%
   * - setup at the slow corner, func and mbist
     - +1.004 ns
     - +0.999 ns
   * - hold at the fast corner, every mode
     - +0.120 ns
     - +0.117 ns
   * - clock gates, side and register-level
     - 4 and 0
     - 4 and 65 (synthesis infers 67; the repair on the routed database puts
       buffers in place of the two status units' gates)
   * - clock tree cells
     - 1,257
     - 1,287 (the clock skew check's count of buffers and delay cells)
   * - ``clk_core`` register skew, slow corner: side A, side B, ungated, whole clock
     - 0.081, 0.115, 0.088, 0.121 ns
     - 0.126, 0.134, 0.097, 0.136 ns
   * - subtree means apart, ``clk_core`` and ``clk_afe``, slow corner
     - 0.027 and 0.019 ns
     - 0.006 and 0.045 ns
   * - logic cells, synthesized cells
     - 41,143, 42,946
     - 35,986, 37,042
   * - standard-cell area, core utilization
     - 847,154 um2, 53.0%
     - 799,550 um2, 51.1%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Not checked
-----------

The droop figures are estimates from the plan's static charge model. No
simulation of the supply over time was run, and the decap is placed by zone
without matching each zone's own need: the lane channels hold about a
quarter of theirs, so the estimate rests on the core sharing the charge
within a cycle. The power goal's margin is 0.021 mW on the fourteenth whole
run's layout (0.006 mW on the thirteenth). The time at which ``scan_en``
falls into the gates' test enables after a shift is not timed in any mode
of release 1.4 (review row G5). Release 1.5 times it in its ``capture``
mode (``capture.rst``).
