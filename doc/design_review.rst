Tynset-EC design review
=======================

The plan of Tynset-EC was reviewed against the requirements before design
work started, by working concrete cases through it and recomputing its
budgets. Each row gives a fault shown by a failing case, the fix now in the
specification or the interface, and the bench run or layout run that covers
it. Rows R1 to R9 come from the review of the first plan, rows E1 to E5
from the review of the revised plan, rows M1 and M2 from the reference
model's runs, rows H1 to H9 from the review of the routed layout and its
tests before hand-off, rows H10 and H11 from the review of the supply
before release 1.2, rows H12 to H14 from the work on droop, spare cells
and the clock tree for release 1.3, rows G1 to G6 from the review of the
register-level clock gating plan for release 1.4, and rows C1 to C4 from the
review of the scan capture plan for release 1.5. Severity is high where the chip would
fail in normal use, medium where a mode, a corner case or the layout would
fail, and low where only a sign-off check would.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The far end precodes its 16-PAM signal, so the equalizer output is the
       symbol plus a multiple of 32 level units. A symbol of -13 with a
       postcursor sum of 6 is sent as 13 and arrives as 19, which a plain
       slicer decides as +15 while a saturating output clamps it. In a
       precoder model 12% to 44% of the symbols were misdecided, and
       decision-directed adaptation diverged.
     - high
     - The equalizer output is scaled so that 32 level units fill the 12-bit
       range, and it wraps instead of saturating. The slicer and the
       adaptation work on the wrapped value (specification, *Datapath
       arithmetic*).
     - bench run echo with a precoded far-end signal over a channel with
       postcursors, soft decisions compared bit for bit with the model
   * - R2
     - An impulse detected on phase 0 at ``S + 261`` came after the phase-1
       residual of the same symbol was formed at ``S + 260``. The template
       started one sample late, and the uncleaned phase-1 sample could
       trigger the detector a second time.
     - medium
     - Phase 0 is detected and clipped at ``S + 261``, its template term is
       formed at ``S + 262``, and phase 1 is cleaned and clipped at
       ``S + 263`` (specification, *Echo pass*).
     - bench run impulse with impulses on each phase, and the RTL assertion
       on the ``S + 263`` bound
   * - R3
     - Settings reached a side by a held word and a toggle. A side with its
       gate closed or in soft reset missed the toggle edge, so a write made
       then was lost, or was applied after the soft reset depending on the
       toggle's parity.
     - high
     - Each side has a settings register in ``tynset_core`` on the ungated
       ``clk_core``, reset by ``rst_n`` only. The side copies it as a level
       at every pass start (interface, *Register ring*).
     - bench run settings, with writes to an inactive side and during a soft
       reset at both toggle parities
   * - R4
     - A BIST started on an inactive side never ran, because its engine and
       SRAMs sat behind the closed gate and the start waited for a pass. Done
       never rose. Deactivating a side during a BIST run stopped the march
       with the multiplexer left on the BIST.
     - medium
     - A BIST start acts at once, and the request and the run are terms of
       the gate enable (interface, *Memory clear and BIST*).
     - bench run bist on an inactive side and with a deactivation during the
       run, both ending in done, pass and a clear
   * - R5
     - A pass that started as soon as the previous one ended could start at
       ``S + 261``, and its first updates then sampled ``g_p`` before
       ``S + 265`` and applied the previous step twice. ``PASS_CYCLES``
       always read 256 and showed neither this nor a late write-back.
     - medium
     - Passes start at least 264 cycles apart. An earlier symbol is held and
       sets ``OVERRUN``, and a second one is counted in ``LOST``. Write-back
       is fixed at 5 cycles, ``g_p`` at ``S + 265``, and RTL assertions
       hold both bounds. The workload run fails on an overrun or a lost
       symbol.
     - bench run early (ADC frame sync moved by one and two AFE clocks at
       random clock phases, checked against the model), and the workload run
   * - R6
     - In ``shift`` all clocks run at 40 ns, so the ring's 40 ns output
       budget on ``ring_dout`` and the alarms left about -6 ns.
     - low
     - The functional port budgets apply in ``func`` and ``mbist`` only.
       Every port is held to 12 ns each way in ``shift``.
     - ``shift`` timing of the first full sign-off run
   * - R7
     - One side's lanes, DOUT capture, SRAM input multiplexers and delay
       cells need about 107,000 um2 before the clock tree and repair. That
       is 76% of a 703 x 200 um channel and about 90% after growth, where
       the pin escapes and the power hot spot also lie. The plan also
       counted 280 driven SRAM inputs where March C- on both ports drives
       452.
     - medium
     - The channel height is set from the trial synthesis for at most 65%
       density, about 310 um between the macros. The residual and the
       equalizer moved out of the channel, and the input count is 452
       (specification, *Floorplan* and *SRAM timing*).
     - density map and global-route congestion of the trial placement, kept
       in the run records
   * - R8
     - The north-east corner beside side A's ``u_hist`` is about
       225 x 157 um. The ring register file and the framer port need about
       42,000 um2 after growth, 120% of the corner at the smallest core.
     - medium
     - Only the serial shifters stay in the corner. The ring register file
       and the settings registers moved to the middle band.
     - density map of the trial placement, kept in the run records
   * - R9
     - At 5 pF every output pad exceeds its Liberty limits at the slow corner
       (2.1 pF and 1.2 ns, with a 2.08 ns rise at 5 pF), so the electrical
       check fails on every output although timing passes.
     - low
     - None in the design. The 5 pF board load stays, because the pad tables
       reach past 10 pF. The output pad pins are listed as board loads in
       the sign-off configuration with that reason.
     - electrical check of the first full sign-off run
   * - E1
     - The equalizer could lock with every symbol decided as +1 or -1. Its
       coefficients started at zero and nothing selected training. With all
       decisions at +-1 the gain settles at 8/85, and the largest output,
       15 x 8/85 = 1.41 levels, stays below the slicer boundary at 2, so the
       lock holds.
     - high
     - The centre tap resets to a gain of one, and the ``TRAIN`` bit selects
       a two-level slicer at +-1024 for the two-level start-up signal
       (specification, *Datapath arithmetic*, and interface, *Registers*).
     - bench run train, and a long run of the model
   * - E2
     - No buffer stood between the equalizer on ``clk_core`` and the framer
       port on ``clk_afe``, and the phase between ``frm_sync`` and
       ``adc_sync`` is free. A decision arrives 40.95 to 41.07 AFE clocks
       after the edge that completes its symbol. At phases where that window
       holds the framer's load edge, decisions could be lost or sent
       twice.
     - high
     - Each side has a four-entry decision queue with Gray pointers. It
       fills until it holds two entries and then gives one entry per frame
       (interface, *Framer frames*).
     - bench run framer
   * - E3
     - Deactivation stopped the side's clocks during equalizer work and in
       the middle of a DAC frame. The DAC received a truncated word, and
       ``dac_sync`` could stay high.
     - medium
     - Equalizer busy and DAC frame busy are terms of the gate enable. Once
       inactive, the side starts no new pass or DAC frame, and ``dac_sync``
       stays low while it is stopped (interface, *Activation and
       deactivation*, and specification, *Idle power and clock gating*).
     - bench run deact
   * - E4
     - The result of a second impulse within 16 samples of the first was
       undefined. Its template could replace the first one's terms or add
       to them, so the model and the RTL could differ.
     - medium
     - The terms owed by one sample add, in 20-bit saturating pending words
       (specification, *Datapath arithmetic*).
     - bench run impulse, and the impulse case of the model
   * - E5
     - The equalizer's Huber clip used the echo residual's level, so its
       limit was near 2048 while the slicer error is at most 128. The clip
       never acted, and impulses reached the equalizer's adaptation.
     - medium
     - A separate level of the slicer error, ``Le``, sets the equalizer's
       limit with the same clip factor (specification, *Datapath
       arithmetic*).
     - bench runs train and settings, whose model cases clip 11 of 120 and
       17 of 60 equalizer errors, compared bit for bit
   * - M1
     - The tracked levels ``L`` and ``Le`` rounded their update down, so on
       a quiet line they settled below the mean residual and reached 0 once
       it stayed under about 32. Every non-zero sample was then flagged as
       an impulse and the clip limit was 0, which froze the echo update
       (712 of 1,000 symbols flagged in a silent phase of the model's long
       run).
     - high
     - Both updates add a rounding term of 16 before the shift, which keeps
       each level at 16 or above (specification, *Datapath arithmetic*).
     - the model's own check (level floor), and every bench run that
       compares ``LEVEL``
   * - M2
     - The plan left open what a BIST run does to the side's datapath words
       outside the SRAMs (levels, pending terms, equalizer, steps). The
       model kept them and the RTL reset them, so ``LEVEL`` after a BIST
       run differed.
     - low
     - The memory clear after a BIST run returns the whole datapath to its
       reset state, as after a reset (specification, *State after a BIST
       run*, and interface, *Memory clear and BIST*).
     - bench run bist
   * - H1
     - Hold was repaired on estimated wires only. On the extracted layout of
       the sixth whole run, ``shift`` kept +0.049 ns at the fast corner, less
       than the 50 ps hold uncertainty beyond zero, and ``func`` +0.102 ns.
     - medium
     - A repair stage on the routed database (``flow/eco.tcl``) extracts
       each corner, repairs slew, capacitance, fanout and setup, puts one
       delay cell in front of each endpoint under 0.12 ns of hold in any
       mode, and reroutes the changed nets. Hold is +0.120 ns in every mode,
       and setup +0.926 ns.
     - ``build/tynset/reports/eco_before.rpt`` and ``eco_after.rpt``, and the
       sign-off's slack check
   * - H2
     - The sign-off read 0.62 ns of clock skew where the tree builder
       reported 90 ps, and no budget said which was right.
     - low
     - The 0.62 ns pairs the lockup latches' falling edge, 0.6 ns later at
       the clock pad, with the registers' rising edge. The registers spread
       over 0.113 ns. The specification now budgets skew, subtree spread and
       insertion delay per clock and subtree (*Clock tree budget*). The tree
       needed no change.
     - ``make clock-skew`` at the slow and typical corners
   * - H3
     - The TopMetal2 straps ended 58 um inside the core, short of the east
       and west ring sides, which are TopMetal1. The ring fed the core only
       from the north and south, and the virus run dropped 9.07 mV.
     - low
     - The power grid stage draws the straps on to their ring side, 76 of
       94 ends, clear of the pads' joins. The drop is 5.95 mV on VDD and
       5.08 mV on VSS.
     - the sign-off's ir check, ``runs/power_grid.rst``
   * - H4
     - The pin edge straps' via stacks block vertical Metal2 and Metal4 in
       front of the SRAM pins, for 0.5 mV each.
     - low
     - Kept, group by group: side B's strips hold the chip's worst drop, and
       no strip uses more than 19% of its vertical tracks.
     - ``make ir-maps``, ``runs/power_grid.rst``
   * - H5
     - No test saw a BIST that never compares: with side A's ``op_read``
       inverted (a sign-off mutant) every run still passed, because the
       SRAM models hold no fault.
     - medium
     - A fault run forces one read bit of each SRAM and port in turn and
       expects exactly that SRAM's fail bit.
     - ``make bist-faults`` on the RTL and the final netlist
   * - H6
     - No test saw a side's gated clocks run on while the side is inactive:
       the impulse unit's ``busy`` held high survived every run.
     - low
     - An own run counts the edges of each side's gated core and AFE clocks
       while the side is inactive, which the bench cannot do from the pins.
     - ``make idle-clocks`` on the RTL and the final netlist
   * - H7
     - The qualified crossing of the symbol words assumes that they change
       only with their toggle, and nothing checked it (mutant 104 survived).
     - low
     - An RTL assertion in ``tynset_afe_port`` states the property.
     - every bench run on the RTL
   * - H8
     - Resets were tested at clean release times, and ``rst_n`` only over 8
       core cycles of one crossing.
     - medium
     - Open in release 1.0, closed after it. The ``reset`` run sweeps the
       assertion of ``rst_n`` and of each side's soft reset, alone and
       together, at the minimum length, over every core cycle of the
       settings toggle, the read request and snapshot, the symbol words and
       both ends of the decision queue, and fails on a bin it misses.
       Releases meet no transfer, so they are not swept.
     - bench run reset (``tb/README.rst``, Reset sweep)
   * - H9
     - The corner views carried nominal parasitics at every corner, and an
       empty placement-region pattern was passed over.
     - low
     - The slow and fast views are extracted with maximum and minimum RC,
       and an empty pattern stops the macro stage.
     - ``make handoff``, and the macro stage
   * - H10
     - The core had no decoupling beyond the cells' own. The fill stage
       put only fill cells into the 47% of the core that the logic leaves
       free, while a virus cycle draws 318 pC and all four echo lanes switch
       every cycle beside the SRAMs.
     - medium
     - The specification derives a decoupling plan per zone (*Decoupling*),
       and a decap stage after the clock tree fills the free rows, lane
       channels first. 2.55 nF fits against 4.93 nF needed for a 60 mV
       droop, so the droop of a virus cycle is estimated at about 109 mV.
       The shortfall is open and listed.
     - ``flow/decap.tcl`` (``reports/decap.rpt``), ``make decap-plan``,
       ``runs/decap.rst``
   * - H11
     - Current density was never checked on the grid, neither on rails,
       straps and via stacks nor at the ring joins, the 18 strap ends held
       short of the ring and the supply pads.
     - medium
     - An own check compares every resistor of the solved grid with the
       kit's limit for its layer or cut at 1.25 times the virus draw. The
       short strap ends carry little, so they stay short.
     - ``make current-density``, ``runs/decap.rst``
   * - H12
     - The decoupling plan estimates about 109 mV of droop within a virus
       cycle, 49 mV beyond what the slow corner's 1.08 V leaves for it, and
       nothing showed whether the setup slack covers that.
     - medium
     - Stage delays against supply, simulated with the kit's slow models,
       are added to the late derate of the data path and launch clock on
       the final layout. Setup holds down to 1.024 V, 56 mV below the slow
       corner, with +0.139 ns at the predicted 1.031 V, an estimate with a
       small margin.
     - ``make droop-margin`` and ``make droop-delay``,
       ``runs/spare_droop.rst``
   * - H13
     - The layout had no spare cells, so any logic fix after the masks
       are made needed every layer again.
     - medium
     - 40 clusters of 14 spare gates and flops with their ties are placed
       after global placement among the logic that a fix would touch, with
       every input tied and every cell dont_touch. The spare flops are
       clocked, because sign-off fails a register that no mode clocks.
     - ``flow/spare_cells.tcl``, ``make spare-map``,
       ``runs/spare_droop.rst``
   * - H14
     - With the spare cells in, the tree builder left the ungated AFE
       registers' mean clock arrival 0.051 ns before side A's gated AFE
       registers at the slow corner, over the 0.05 ns budget for the spread
       of subtree means, which falls on hold between the subtrees.
     - low
     - The repair on the routed database sizes the first buffer of each
       ungated AFE branch toward the gated subtrees' mean (one
       ``sg13g2_buf_16`` became ``sg13g2_buf_8``). The means lie 0.019 ns
       apart at the slow corner.
     - ``flow/eco.tcl``, ``make clock-skew``, ``runs/spare_droop.rst``
   * - G1
     - The tree was built as before, with nothing to balance the new gates.
       A gate adds its own delay, and its bank's tree ends later than the
       leaf buffers beside it. On the first layout with one gate for each
       enable, ``clk_core`` registers spread over 0.175 ns at the slow
       corner and the subtree means lay 0.054 ns apart, over the 0.15 ns
       and 0.05 ns of the budget. Hold paths into a gated bank also lose
       the enable multiplexer's delay.
     - medium
     - The tree is built to 0.10 ns of skew, and ``make clock-skew`` counts
       each gate's registers in its subtree and holds each gate's mean
       within 0.10 ns of that subtree's mean. Hold repair keeps 0.12 ns at
       the fast corner in every mode. On the twelfth and thirteenth whole
       runs' layouts the port B capture banks, one gate each along an SRAM
       pin edge, still came 0.109 ns late and ``clk_core`` spread over
       0.205 to 0.209 ns. The repair on the routed database now balances
       ``clk_core``: late gates move one level up the tree, leaf buffers
       outside a 0.13 ns window take new sizes, and a lone late or early
       register moves to a nearby leaf. On the fourteenth whole run's
       layout ``clk_core`` registers lie 0.136 ns apart at the slow corner
       and every bank within 0.052 ns of its subtree.
     - ``make clock-skew`` (passes on the fourteenth whole run), the
       sign-off's slack check, ``runs/power_recovery.rst``
   * - G2
     - A gate-level run that starts with the reset already low applies the
       reset only at a clock edge. A bank whose enable is low in reset, such
       as the status unit's BIST done and failed bits, sees no edge behind
       a closed gate and keeps its random start value, so BIST_STATUS reads
       a finished run after reset. A small bench showed this in 5 of 16
       random starts. The RTL four-state run cannot show it, since the RTL
       has no register-level gates.
     - medium
     - Adding the flops' reset to each gate's test enable, as the side gates
       have it, was built and then taken out: the gates' enables then differ
       from the RTL's while the reset is asserted, and the equivalence proof
       against the RTL failed on 3,250 gated registers. Instead the repair on
       the routed database gives the BIST done and failed bits, which the
       ring reads right after reset, their multiplexers back and puts a
       clock buffer in their gate's place, after ``make gate-bist`` read
       BIST_STATUS 0x0107 after reset on the twelfth whole run's layout.
       Leaving them ungated in synthesis gave a new placement with 0.43 ns
       of setup, and doing it before the clock tree a new tree. Every other
       gated bank is loaded before any bench reads it, and the
       specification states the hazard for gate-level simulation.
     - ``make gate-bist``, ``make bist-faults``, the sign-off's gate-level
       runs from three random starts and all ones
   * - G3
     - The four-bit rule alone gates banks that load in nearly every cycle
       of a pass. The echo control's pass counters (``since_start``,
       ``tap_address``, ``read_cycles``, ``hist_address``) load in 96% to
       99% of the cycles at the virus draw, and their gates cost about 19 uW
       more than their multiplexers. The plan's closed-gate figure also
       left out the gate's own clock pin load (about 1.0 uW).
     - low
     - Synthesis leaves these counters ungated, and the plan gives a closed
       gate as 3.0 uW.
     - ``runs/power_recovery.rst`` (load share of each gate)
   * - G4
     - The plan's table gave no gates to the AFE ports, the framer port and
       the register ring, while synthesis applies the four-bit rule to the
       whole design, which would contradict the one-tree budget of
       ``clk_ring``.
     - low
     - The netlist was counted: synthesis infers no gate in these units,
       since their enables come from ports or load on every clock, and the
       specification's table now gives the counts of the netlist.
     - ``make clock-skew`` (``clk_ring`` has one tree),
       ``runs/power_recovery.rst``
   * - G5
     - No mode times the fall of ``scan_en`` into the gates' test enables
       at the end of a shift, since every sign-off mode holds ``scan_en``
       constant. A gate whose test enable fell after its capture edge would
       let one pulse through.
     - low
     - Release 1.5 adds the ``capture`` mode, in which ``scan_en`` is an
       input with 0 to 12 ns of delay, so its rise and fall are timed into
       every gate's test enable and every scan flop's ``SCE`` pin at every
       corner. On the layout of release 1.4 the scan flops nearest the
       ``scan_en`` pad missed hold by up to 0.80 ns, and the clock tree
       stage now puts delay cells behind the pad (specification, *Capture
       cycle*).
     - the sign-off's slack check in ``capture`` (release 1.5 run),
       ``make clock-skew`` (the ``scan_en`` tree)
   * - G6
     - A spare flop hangs on the clock above the register-level gates, so a
       metal-only fix that adds a bit to a gated bank has no gate to use and
       must hold the bit with a multiplexer.
     - low
     - The specification says so under *Register-level clock gates*. A
       cluster holds one multiplexer.
     - ``make spare-map`` (no spare flop hangs behind a register-level gate)
   * - C1
     - The capture constraints held the three clock pins at exactly the
       same instant. The path from ``u_ring.u_regs.settings[28]``
       (``clk_ring``) to ``u_settings_a.settings[28]`` (``clk_core``) held
       +0.13 ns at the fast corner on the layout of release 1.4. A tester
       whose ``clk_core`` edge came 0.15 ns after its ``clk_ring`` edge
       would let the settings flop capture the ring flop's new bit, and a
       good die would fail. Re-timed with extra hold uncertainty between
       the clocks, 165 endpoints failed at 0.2 ns of pin skew and 336 at
       0.3 ns. The inputs' minimum delay of 0 had the same gap.
     - medium
     - The specification allows the tester 0.2 ns between clock pins and
       between a clock and an input. ``capture`` gives every path between
       two clocks 0.25 ns of hold uncertainty, and both test modes give the
       inputs and outputs a minimum delay of -0.2 ns, so the layout's hold
       repair covers them.
     - the sign-off's slack check in ``capture`` and ``shift`` (release
       1.5 run)
   * - C2
     - The planned capture simulation has no delays and two states. On the
       release 1.4 netlist, which has no delay cells on ``scan_en`` and
       misses capture hold by 0.80 ns, it passed 34 patterns with no
       mismatch, so it cannot stand for the timing of the cycle, and the
       SRAM outputs hold random contents rather than unknowns.
     - medium
     - The specification now says that the simulation checks the wiring and
       the capture rule, and that the timing of the cycle is checked by the
       ``capture`` mode of the sign-off alone. No timed simulation was run.
     - ``make scan-capture`` and its planted faults, the sign-off's slack
       check in ``capture``
   * - C3
     - The functional inputs of the SRAM wrappers' BIST multiplexers (for
       example ``u_side_a.u_coef0._178_/A2``, the sign bit of a coefficient
       write) drive only SRAM pins. One capture pulse never observes them,
       and the memory BIST selects the other input, so a stuck-at fault
       there passes both tests and every coefficient would be written with
       a wrong sign bit. About 280 such pins stand on the chip.
     - low
     - Not fixed in this release. A capture of several pulses with a model
       of the SRAMs would reach them, and ``capture`` already times
       consecutive capture cycles, but no pattern set exists yet. The
       specification states the gap.
     - not covered; listed in the README
   * - C4
     - The capture table gave no time for strobing the outputs. A
       functional output such as ``frm_rx_data`` changes a few nanoseconds
       after the capture edge, so a tester program that strobed at the end
       of the capture cycle would read the captured state and fail good
       dies.
     - low
     - The table gives the output strobe, in the last 12 ns before an
       edge, as the output budget of 12 ns allows.
     - specification, *Capture cycle*
