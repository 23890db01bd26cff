Tynset-EC specification
=======================

Tynset-EC is the echo and impulse canceller of a span-powered SHDSL
regenerator. It serves the regenerator's two line sides, A (network) and B
(customer), which are identical and each run 1.552 Mb/s as 517.33 kbaud of
16-level TC-PAM. Each side takes two 14-bit ADC samples per symbol from its
line AFE, cancels the echo of its own transmit signal with a 512-tap T/2
canceller, removes impulse noise, and equalizes the result with a T/2
feed-forward equalizer and slicer. It sends one 12-bit soft decision per
symbol to the framer. The framer returns 12-bit precoded transmit samples,
which the chip forwards to each side's DAC and keeps in that side's transmit
history.

The chip is one flat implementation level on IHP SG13G2, with top module
``tynset_chip`` (pads and core) inside a ring of 56 pads. What you see at the
pins and registers is specified in *Tynset-EC interface*, and this document
does not repeat it.

.. list-table:: Units
   :header-rows: 1

   * - module
     - instances
     - function
   * - ``tynset_chip``
     - 1
     - pads and the core instance
   * - ``tynset_core``
     - 1
     - both sides, framer port, register ring, settings registers, clock
       gates, reset synchronizers, alarms
   * - ``tynset_side``
     - 2 (``u_side_a``, ``u_side_b``)
     - one line side
   * - ``tynset_afe_port``
     - 1 per side
     - ADC deserializer and DAC serializer on ``clk_afe``
   * - ``tynset_echo``
     - 1 per side
     - pass sequencer, transmit history pointer, memory clear, residual
   * - ``tynset_echo_lane``
     - 2 per side
     - filter and coefficient update of one sample phase
   * - ``tynset_impulse``
     - 1 per side
     - level tracking, detection, Huber clip, template subtraction
   * - ``tynset_ffe``
     - 1 per side
     - equalizer of ``FFE_TAPS`` taps, slicer and adaptation
   * - ``tynset_mbist``
     - 1 per side
     - March C- over the side's three SRAMs, both ports
   * - ``tynset_framer_port``
     - 1
     - time-shared serial framer interface on ``clk_afe``
   * - ``tynset_ring``
     - 1
     - serial register ring and register file on ``clk_ring``
   * - ``tynset_coef_ram``, ``tynset_hist_ram``
     - 2 and 1 per side
     - SRAM macro with its BIST multiplexer
   * - ``tynset_clock_gate``, ``tynset_sync``, ``tynset_reset_sync``
     - many
     - wrappers of ``sg13g2_slgcp_1``, two-flop synchronizer, reset
       synchronizer

``FFE_TAPS`` is a package parameter with a range of 16 to 32. It is set to
16, the length that brings the logic cell count (buffers and ties aside)
nearest the first estimate of about 33,000. The echo canceller and the
throughput do not change with it.

The planned size of the chip is 41,143 logic cells, as measured at 16 taps by
the trial synthesis of the equalizer length and by the sixth whole sign-off
run (commit 43ece20). The first estimate of about 33,000 left out most of the
fixed units, which hold about 37,000 logic cells by themselves, so no allowed
length reaches it.

.. list-table:: Memories of each side
   :header-rows: 1

   * - instance
     - macro
     - port A
     - port B
   * - ``u_coef0``, ``u_coef1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - coefficient read
     - coefficient write and clear
   * - ``u_hist``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - history read
     - history write and clear

SRAM contents at power-up are unknown, and no output may depend on them.

Clocks, rates and modes
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - frequency
     - period
     - logic
   * - ``clk_core``
     - 137.5 MHz
     - 7.272 ns
     - echo lanes, residual, impulse detector, equalizer, memory BIST,
       settings registers
   * - ``clk_afe``
     - 16.56 MHz
     - 60.38 ns
     - AFE ports of both sides, framer port
   * - ``clk_ring``
     - 10 MHz
     - 100 ns
     - register ring and register file, alarm outputs

The three clocks are asynchronous to each other. The symbol rate is 517.33
kbaud, and each AFE line carries two 16-bit slots per symbol at one bit per
AFE clock, so a symbol lasts 32 AFE clocks. The AFE clock is constrained at
16.56 MHz (60.38 ns), and a symbol then lasts 32 x 60.38 ns = 1932 ns, which
is 265.7 core cycles.

The side learns of a symbol through a toggle that is synchronized into
``clk_core``, and it sees the toggle on the second or third core edge after
the AFE edge that completed the symbol. Symbols 265.7 cycles apart are
therefore seen 265 or 266 cycles apart, and one cycle more or less when only
one of the two needs the third edge. The synchronized strobe spacing is 264 to
267 cycles. It stays at 264 or more while the AFE clock runs no more than
0.26% fast against the core clock, because 265.7 x (1 - 0.0026) is still 265.

Each side needs 256 cycles for the reads of an echo pass and starts passes no
less than 264 cycles apart, which is the shortest strobe spacing. The reason
for the 264-cycle interval is given in `Echo pass`_. With nominal clocks no
strobe is ever held, and the 1.7 cycles per symbol between 264 and 265.7 are
the slack of the schedule.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - port budgets (against the clock pin)
   * - ``func``
     - as in the table above
     - AFE inputs 24 ns and outputs 30 ns, framer 27 ns each way, ring and
       alarms 40 ns each way, all on the port's own clock
   * - ``shift``
     - all three clock pins driven in phase by the tester at 40 ns (25 MHz)
     - every port, scan or functional, 12 ns each way
   * - ``capture``
     - as in ``shift``, with one pulse of all three clocks together after
       each load (`Scan and test`_)
     - as in ``shift``, ``scan_en`` included
   * - ``mbist``
     - as in ``func``, memory BIST at speed on ``clk_core``
     - as in ``func``

Setup uncertainty is 3% of each period (0.219 ns on ``clk_core``, 1.812 ns on
``clk_afe``, 3.0 ns on ``clk_ring`` and 1.2 ns in ``shift`` and ``capture``), and hold
uncertainty is 50 ps in every mode. Setup is checked at the slow corner
(``slow_1p08V_125C``), and hold at the slow and fast (``fast_1p32V_m40C``)
corners. The functional budgets do not apply in the test modes, because the ring's
40 ns output budget on a 40 ns clock would leave about -6 ns on ``ring_dout``
and the alarms. Every input is driven by ``sg13g2_buf_4`` and every output
drives 5 pF.

Clock tree budget
~~~~~~~~~~~~~~~~~

Each clock is one tree from its input pad. ``clk_core`` passes a root buffer
at the centre of the middle band, and beside it each side's ``clk_core`` and
``clk_afe`` subtree starts at its clock gate (see `Idle power and clock
gating`_). The rest of ``clk_core`` and ``clk_afe`` is ungated, and
``clk_ring`` has no gate. The budget holds on the routed layout at the slow
corner with maximum RC, at the typical corner with nominal RC and at the fast
corner with minimum RC, extracted as the sign-off extracts. A sink's insertion delay is the late arrival of its
active edge from the clock pin, with the derates of the constraints.
Registers are timed on the rising edge and include the SRAM clock pins, and
the lockup latches are counted apart on the falling edge that opens them.
``scripts/clock_skew.sh`` measures the three corners and holds them to this
table.

.. list-table:: Clock tree budget
   :header-rows: 1

   * - limit
     - ``clk_core``
     - ``clk_afe``
     - ``clk_ring``
   * - register skew, within each subtree and across the clock
     - 0.15 ns
     - 0.15 ns
     - 0.15 ns
   * - spread between the mean insertion delays of the subtrees
     - 0.05 ns
     - 0.05 ns
     - one tree
   * - insertion delay of the latest register, slow, typical and fast
       corner
     - 2.5, 1.6 and 1.2 ns
     - 2.0, 1.3 and 0.9 ns
     - 2.0, 1.3 and 0.9 ns
   * - lockup latch falling-edge latency, slow, typical and fast corner
     - 3.2, 2.1 and 1.4 ns
     - 3.2, 2.1 and 1.4 ns
     - no latch
   * - SRAM clock pin against the mean of its port's DOUT capture registers
     - 0.10 ns
     -
     -

The register skew is the 0.15 ns that the tree is built to. The skew and
spread limits hold at every corner. The fast corner's limits on the latest
register and latch are the figures of the fourteenth whole run's layout,
0.982, 0.762, 0.707 and 1.154 ns, grown by 15% and rounded up, as the others
were set. The fast corner matters for hold, where the tree's skew counts in
full against the 0.05 ns of hold uncertainty. Within that, the
tree's own skew is counted by every timing run after the tree, which
propagates the clocks, and the budget keeps the routed tree from drifting
past what it was built for. The subtree means must lie within the 0.05 ns
hold uncertainty of each other, because that offset falls on every path
between the ungated settings and ring-side registers and a side, and counts
against hold at the fast corner. The insertion delay of the latest register
may grow by about 15% over the measured figure before the port budgets,
which are given at the clock pin, lose their margin.

The lockup latches open on the falling edge, which leaves the clock pad
about 0.6 ns later than the rising edge at the slow corner, because the
input pad's falling delay is longer. Their falling-edge latency therefore
lies about 0.6 ns above their rising-edge latency, which matches the
registers next to them. A skew figure that sets the latches' falling edge
beside the registers' rising edge reads about 0.6 ns on ``clk_core``, which
is not the skew of the tree. The latches matter only in ``shift``, where a
latch must open within half the 40 ns period, less the 1.2 ns setup
uncertainty. The budget keeps them about 15% above their measured latency,
so that a change at the pad or in the tree shows long before that.

Each SRAM clock pin must stay within 0.10 ns of the mean clock arrival of the
registers that capture its port's DOUT, because the read leaves only about
1.28 ns for the DOUT wire and the skew (see `SRAM timing`_).

The registers behind a register-level clock gate (see `Register-level clock
gates`_) belong to the subtree of the clock that reaches their gate, and the
register skew and the spread between subtree means hold with them included.
Each such gate is also a small subtree of its own. The mean insertion delay of
its registers must stay within 0.10 ns of the mean of the subtree that it
hangs on, so that no bank drifts toward the edge of the 0.15 ns register skew
on its own. ``make clock-skew`` reports every gate against this limit.

.. list-table:: Clock tree on the layout of the fifteenth whole sign-off run, commit a88ae93 (``make clock-skew``)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``clk_core`` register skew, side A, side B, ungated, whole clock
     - 0.128, 0.114, 0.099, 0.128 ns
     - 0.074, 0.078, 0.065, 0.092 ns
     - 0.059, 0.069, 0.047, 0.086 ns
   * - ``clk_core`` subtree means apart
     - 0.018 ns
     - 0.018 ns
     - 0.008 ns
   * - register-level gates, largest offset of a bank's mean from its
       subtree's
     - +0.064 ns
     - +0.036 ns
     - -0.029 ns
   * - ``clk_afe`` register skew, whole clock, and subtree means apart
     - 0.114 and 0.025 ns
     - 0.105 and 0.031 ns
     - 0.091 and 0.029 ns
   * - ``clk_ring`` register skew
     - 0.017 ns
     - 0.016 ns
     - 0.019 ns
   * - latest register, ``clk_core``, ``clk_afe``, ``clk_ring``
     - 2.255, 1.819, 1.633 ns
     - 1.425, 1.163, 1.039 ns
     - 0.951, 0.777, 0.692 ns
   * - lockup latches, falling edge, latest
     - 2.729 ns
     - 1.735 ns
     - 1.152 ns

On the layout of the sixteenth whole run (commit 8940e76), the ``clk_core``
registers spread over 0.159 ns at the slow corner, all within side B's gated
core subtree (2.114 to 2.273 ns), which misses this budget by 9 ps; the
typical corner gives 0.135 ns and the fast 0.125 ns, and the subtree means
lie 0.016 ns apart (README, *Closed and open*).

The tree builder alone does not meet this budget with the register-level
gates. Port B's capture flops of each SRAM stand in a row along its pin edge,
and with one clock gate for the bank their tree ended up to 0.11 ns after
the leaf buffers of port A's capture flops beside them; a cluster of side
B's lane registers behind a weak buffer ended 0.11 ns after the clock's
mean, and a few early leaves 0.09 ns before it. On the thirteenth whole
run's layout ``clk_core`` registers spread over 0.205 ns at the slow corner.
The repair on the routed database therefore balances ``clk_core``: it takes
the 0.13 ns window that already holds the most clock pins, moves a
register-level gate whose registers all come late one level up the tree,
sizes the buffers of leaves outside the window where the larger cell fits,
and moves a register left outside on a leaf of one or two to a nearby leaf
(``flow/README.rst``). A copy of the gate for every eight capture flops
also met the budget on a trial layout, but cost the power goal or 0.3 ns of
setup (``runs/power_recovery.rst``).

Datapath arithmetic
-------------------

This section fixes every word format, rounding and saturation of one side,
so that the reference model and the RTL agree bit for bit. All words are two's
complement unless called unsigned. ``sat_w(v)`` clamps ``v`` to a ``w``-bit
signed range, ``wrap_w(v)`` keeps its low ``w`` bits as a signed value,
``>>>`` is an arithmetic shift right (rounding towards minus infinity), and
every other operation is exact on integers. Symbol ``n`` carries the ADC
samples ``r0[n]`` and ``r1[n]`` (14 bits) and the transmit sample ``x[n]``
(12 bits, stored in 16). Sample ``s = 2n + p`` is phase ``p`` of symbol
``n``.

Echo canceller
~~~~~~~~~~~~~~

Lane ``p`` holds 256 coefficients ``c_p[k]`` of 32 bits. The filter uses the
upper 18 bits, ``h_p[k] = c_p[k] >>> 14``.

.. code-block:: none

   acc_p[n]  = sum over k = 0..255 of h_p[k] * x[n-k]            (38 bits, exact)
   echo_p[n] = sat_16((acc_p[n] + 2048) >>> 12)
   d_p[n]    = sat_16(4 * r_p[n] - echo_p[n] - q_p[n])

``q_p[n]`` is the pending impulse term of sample ``2n + p`` (see below).
Symbols count only the passes that the side completes: a dropped, discarded
or aborted symbol moves neither the history nor any other state.
``x[m]`` for ``m`` before the first symbol after a memory clear is 0, and every
coefficient is 0 after the clear.

The coefficients of pass ``n`` are updated with the previous pass's step:

.. code-block:: none

   c_p[k] <- sat_32(c_p[k] + g_p * x[n-1-k])       for k = 0..255

where ``g_p`` is the step from pass ``n-1`` (0 for the first pass after a
memory clear). The filter of pass ``n`` uses the coefficients before this
update.

Impulse detector
~~~~~~~~~~~~~~~~

The detector keeps the tracked level ``L`` (16 bits unsigned, reset 512).
All comparisons and limits of a pass use ``L`` as it was when the pass
started. ``THRESH`` and ``CLIP`` are the unsigned 8-bit settings.

.. code-block:: none

   detect(v)  = 8 * |v| > THRESH * L
   lim        = (CLIP * L) >>> 3
   clip(v)    = min(max(v, -lim), lim)

Each pass handles its two samples in order:

1. ``e0 = d_0[n]``. If ``detect(e0)``, an impulse of amplitude ``A = e0`` is
   recorded at sample ``2n``.
2. ``t0`` is that impulse's first template term (0 without an impulse), and
   ``e1 = sat_16(d_1[n] - t0)``. If ``detect(e1)``, an impulse of amplitude
   ``A = e1`` is recorded at sample ``2n + 1``.
3. The clipped residuals are ``u0 = clip(e0)`` and ``u1 = clip(e1)``.
4. ``L <- L + ((|e0| - L + 16) >>> 5)``, then
   ``L <- L + ((|e1| - L + 16) >>> 5)``. The rounding term keeps ``L`` at 16
   or above once it has been there, so the detection threshold and the clip
   limit never collapse to zero on a quiet line.

An impulse of amplitude ``A`` recorded at sample ``s`` has the template
terms

.. code-block:: none

   t_j = (A * T[j] + 16384) >>> 15          for j = 0..15

with the constant template

.. code-block:: none

   T = 29491, 22938, 16384, 11469, 8192, 5734, 4096, 2867,
       2048, 1434, 1024, 717, 512, 358, 256, 179

Term ``t_j`` is owed by sample ``s + 1 + j``. Terms owed by one sample add,
whatever impulse they come from. ``q_p[n]`` is the sum of all terms owed by
sample ``2n + p`` from impulses recorded before that pass, kept as a 20-bit
word that saturates at each addition (``P <- sat_20(P + t)``). The first term
of a phase-0 impulse is the ``t0`` of step 2 and never enters ``q``.

Echo step
~~~~~~~~~

.. code-block:: none

   g_p = sat_16((u_p * MU_ECHO + 32768) >>> 16)        MU_ECHO unsigned

Equalizer
~~~~~~~~~

The equalizer has ``N = FFE_TAPS`` coefficients ``f[i]`` of 20 bits. Its input
stream is the cleaned residual ``v[2n] = e0`` and ``v[2n+1] = e1`` of each
pass (before the clip). After a reset of the side, every ``f[i]`` is 0 except
``f[N/2] = 262144`` (a gain of one), every stored ``v`` is 0, the previous
step ``gf`` is 0 and the slicer level ``Le`` (16 bits unsigned) is 64.

For the pass of symbol ``n``:

.. code-block:: none

   yfull  = sum over i = 0..N-1 of f[i] * v[2n+1-i]           (exact)
   y      = wrap_12((yfull + 524288) >>> 20)                 soft decision
   D      = TRAIN ? (y >= 0 ? 1024 : -1024)
                  : 256 * (y >>> 8) + 128                     slicer
   err    = D - y
   limf   = (CLIP * Le) >>> 3
   errc   = min(max(err, -limf), limf)
   Le    <- Le + ((|err| - Le + 16) >>> 5)
   f[i]  <- sat_20(f[i] + ((gf * v[2n-1-i] + 32768) >>> 16))  for i = 0..N-1
   gf    <- sat_16((errc * MU_FFE + 128) >>> 8)              MU_FFE unsigned

The update of pass ``n`` uses the step ``gf`` of pass ``n-1`` with that pass's
inputs, and ``y`` of pass ``n`` uses the coefficients before this update. The
soft decision ``y`` goes to the decision queue with the impulse flag (an
impulse recorded at sample ``2n`` or ``2n + 1``).

The 12-bit range holds 32 level units of 128, so the 16-PAM levels -15 to +15
lie at -1920 to +1920, and the wrap performs the modulo of the far end's
Tomlinson-Harashima precoder. The data slicer returns the nearest odd level.
``TRAIN`` selects a two-level slicer at -1024 and +1024 for the two-level
start-up signal, during which the far end does not precode.

State after a BIST run
~~~~~~~~~~~~~~~~~~~~~~

A BIST run leaves every datapath word of the side (coefficients, history,
``g_p``, ``L``, pending terms, equalizer coefficients, stored ``v``, ``gf``
and ``Le``) at its reset value once the memory clear that follows has ended,
exactly as after a reset of the side.

Settings
~~~~~~~~

``MU_ECHO``, ``MU_FFE``, ``THRESH``, ``CLIP`` and ``TRAIN`` are copied at
the start of each pass and hold for every step of that pass and of the
equalizer work that follows it.

Word formats
------------

The formulas are in `Datapath arithmetic`_. The table gives the width of each
word of a side and what happens at its limit. Words are two's complement
unless the table says unsigned. A word marked as bounded can't reach its
limit, so it needs no saturation logic.

.. list-table:: Datapath words
   :header-rows: 1

   * - word
     - bits
     - at the limit
   * - ADC sample ``r_p``
     - 14
     - input
   * - transmit sample ``x``
     - 12, sign-extended to 16 in the history SRAM
     - input
   * - coefficient ``c_p[k]``
     - 32
     - saturates at the update
   * - filter coefficient ``h_p[k]``
     - 18 (upper bits of ``c_p[k]``)
     - bounded
   * - accumulator ``acc_p``
     - 38
     - bounded, 256 products of at most 2^28 stay below 2^36
   * - echo estimate ``echo_p``
     - 16
     - saturates
   * - residuals ``d_p``, ``e0``, ``e1``
     - 16
     - saturate
   * - pending template word ``q_p``
     - 20
     - saturates at each addition, but at most one impulse is recorded per
       sample, so its magnitude stays within the template sum of 107,699
   * - tracked level ``L``
     - 16, unsigned
     - bounded, never above 32,768
   * - clip limit ``lim``
     - 20, unsigned
     - bounded
   * - clipped residual ``u_p``
     - 16
     - bounded by the residual
   * - echo step ``g_p``
     - 16
     - saturates
   * - equalizer coefficient ``f[i]``
     - 20
     - saturates
   * - equalizer sum ``yfull``
     - 41 at ``FFE_TAPS`` = 32
     - bounded
   * - soft decision ``y``
     - 12
     - wraps
   * - slicer error ``err``
     - 13
     - bounded, at most 3072 in magnitude with ``TRAIN`` set and 128
       without
   * - slicer level ``Le``
     - 16, unsigned
     - bounded by the slicer error
   * - equalizer step ``gf``
     - 16
     - saturates

The soft decision is the only word that wraps. Its wrap performs the modulo of
the far end's Tomlinson-Harashima precoder, so a saturating output would
misdecide every symbol that the precoder folded.

Echo pass
---------

A side starts an echo pass when it holds a symbol, is active, has finished its
memory clear, and at least 264 cycles have passed since its previous pass
started. A symbol that arrives earlier is held until then. In the pass, cycle
``k`` (``k`` = 0 to 255) reads tap ``k`` of both coefficient SRAMs and entry
``k`` of the transmit history, all on port A. The history holds ``x[n-1]`` to
``x[n-256]``. The newest sample ``x[n]`` is held in a register, and is written
over ``x[n-256]`` after the pass has read that entry.

Lane ``p`` multiplies ``h_p[k]`` by ``x[n-k]``, which is the history word read
in the previous cycle, or the ``x[n]`` register at ``k`` = 0. The same lane
updates the coefficient with ``g_p`` times ``x[n-1-k]``, the history word of
the current cycle, and writes it back on port B five cycles after its read.

.. list-table:: Pass schedule (edge ``S`` reads tap 0)
   :header-rows: 1

   * - edge
     - stage
   * - ``S + k``
     - read of tap ``k`` and history entry ``k`` on port A
   * - ``S + k + 1``
     - DOUT capture
   * - ``S + k + 2``, ``S + k + 3``
     - filter and update multiplier stages
   * - ``S + k + 4``
     - accumulate, and add of the coefficient update
   * - ``S + k + 5``
     - write-back of tap ``k`` on port B
   * - ``S + 255``
     - last read
   * - ``S + 259``
     - last accumulate
   * - ``S + 260``
     - rounding, and subtraction of the echo estimate and the pending
       template terms from both phases (``d_0``, ``d_1``), last write-back
   * - ``S + 261``
     - detection and clip of phase 0 (``u0``)
   * - ``S + 262``
     - first template term ``t0`` of a new phase-0 impulse
   * - ``S + 263``
     - subtraction of ``t0`` from phase 1, detection and clip of phase 1
       (``u1``)
   * - ``S + 265``
     - both steps ``g_p`` registered

The clipped residual of both phases must be registered at most 8 cycles after
the last read, and the schedule uses all 8. Phase 1 can't be cleaned in
parallel with phase 0, because an impulse detected on phase 0 must already be
removed from the phase-1 sample of the same symbol.

The next pass starts at ``S' >= S + 264``. Its first update multiplier stage
samples ``g_p`` at ``S' + 2``, which is ``S + 266`` at the earliest, one cycle
after ``g_p`` is registered. This closes the loop with one cycle to spare, and
it sets the minimum start interval. A pass that started at ``S + 263`` would
update its first tap with the previous step a second time. RTL assertions
hold the residual at ``S + 263`` or earlier and ``g_p`` at ``S + 265`` or
earlier. The tracked level and the pending template words of the next pass are
ready long before they are needed.

Reads and writes of one pass never meet on one address. In every cycle the
write address is five below the read address, and an address is not read
again in a pass after its write. The last write-back of a pass is at
``S + 260``, four cycles before the next pass can read tap 0, and the
``x[n]`` write follows the last history read at ``S + 255``. The macros have
no conflict handling between their ports, so this order is what keeps every
read defined. The memory clear uses port B alone, and the BIST uses one port
at a time.

``PASS_CYCLES`` counts a pass from its first to its last coefficient read.
The pass never stalls, so the count is 256 for every pass. The testbench's
workload run prints the larger count of the two sides as ``FIGURE
echo_pass_cycles N``, and the run fails if either side reports ``OVERRUN`` or
a lost symbol.

Equalizer and decision
~~~~~~~~~~~~~~~~~~~~~~

The equalizer takes ``e0`` and ``e1`` at ``S + 263``. It uses one filter and
one update multiplier per side, and it finishes within 80 cycles at
``FFE_TAPS`` = 32, well before the next residual at ``S + 527`` or later. Its
work overlaps the start of the next pass, which copies new settings. The
equalizer therefore keeps its own copy of ``MU_FFE``, ``CLIP`` and ``TRAIN``,
taken with the settings of the pass whose residual it filters. Its soft
decision then enters the side's decision queue (see `Clock-domain
crossings`_).

Memory clear and BIST
~~~~~~~~~~~~~~~~~~~~~

After any reset of a side and after each BIST run, the side writes zero to
address ``k`` of its three SRAMs in cycle ``k`` of one 256-cycle pass on port
B. The clear takes 1.86 us. The BIST runs March C- with 10 operations per
word, through port A and then through port B, which is 5,120 cycles, and a
BIST run with its clear lasts about 40 us.

SRAM timing
-----------

The coefficient macro measures 702.83 x 136.97 um and the history macro
419.95 x 136.97 um. All their signal pins lie on one long edge. The figures
below come from the kit's Liberty of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` at
the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -55 C). The kit
has no SRAM model at -40 C, so the -55 C model stands in for the chip's fast
corner. Slews are 0.11 ns unless stated. The history macro is about 0.18 ns
faster on DOUT and has 0.76 ns of DIN hold at the slow corner, so the
coefficient macro sets the budgets.

.. list-table:: SRAM timing
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clock to DOUT (clock slew 0.11 to 0.19 ns, 10 to 34 fF)
     - 5.32 to 5.40 ns
     - 1.93 ns
   * - ADDR hold
     - 0.85 ns
     - 0.34 ns
   * - DIN hold
     - 0.98 ns
     - 0.36 ns
   * - ADDR setup
     - -0.73 ns
     - -0.23 ns
   * - DIN setup
     - -0.86 ns
     - -0.25 ns

.. list-table:: DOUT budget at the slow corner
   :header-rows: 1

   * - item
     - ns
   * - ``clk_core`` period
     - 7.272
   * - clock to DOUT, 5.40 ns with 5% derate
     - -5.670
   * - setup uncertainty (3%)
     - -0.218
   * - capture flop setup
     - -0.100
   * - left for the DOUT wire and clock skew
     - 1.284

About 1.28 ns is too little for logic or a long wire after a DOUT pin. Every
DOUT bit, on both ports, is therefore captured by a flop placed beside its pin
with no logic in between. Port B is read only by the BIST, so its capture
flops load only while the BIST holds the memory. Their enable is a clock gate
(see `Register-level clock gates`_), which leaves the data inputs free.

Input setup is negative, but input hold is long. The flop that drives an input
gives about 0.35 ns of clock-to-output at the slow corner, so about 0.6 ns must
be added on every input that logic drives. Hold repair places a delay cell
(about one ``sg13g2_dlygate4sd3_1``, 0.54 ns or more at the slow corner) on
each of them, and the negative setup leaves room for it. The BIST drives
ADDR, DIN, MEN, REN and WEN of both ports. That is 43 inputs per port of a
coefficient macro and 27 of the history macro, so 226 per side and 452 on the
chip, with about 7,400 um2 of delay cells.

The wrapper of each macro holds the multiplexer through which the BIST engine
drives the functional ports. The macro's own BIST pins are tied off
(``A_BIST_EN`` and ``B_BIST_EN`` low), ``A_BM`` and ``B_BM`` are tied high, and ``A_DLY`` and
``B_DLY`` are tied high as the kit's datasheet requires. The BIST engine keeps
MEN low in the cycle before and the cycle after it takes or releases the
ports.

Floorplan
---------

The core is square and its size is set by 53% utilization, counted as
standard-cell and macro area over core area. The six SRAMs cover
4 x 96,267 + 2 x 57,521 = 500,108 um2. The standard-cell areas below are
estimates made before synthesis. The trial synthesis figures replace them, and
the outline is fixed from those at RTL freeze.

.. list-table:: Core outline (estimate)
   :header-rows: 1

   * - standard cells
     - core area at 53%
     - core side
   * - 0.55 mm2
     - (0.50 + 0.55) / 0.53 = 1.98 mm2
     - 1.41 mm
   * - 0.85 mm2
     - (0.50 + 0.85) / 0.53 = 2.55 mm2
     - 1.60 mm

The outline was fixed at RTL freeze from the synthesized netlist and the
first whole layout run. The netlist holds 756,109 um2 of standard cells with
every flip-flop counted as its scan twin, and the clock tree and repair grew
that by 9.3% up to the routed layout. With 10% growth the standard cells take
831,720 um2, so the core is (0.832 + 0.500) / 0.53 = 2.513 mm2, or 1587.8 um
a side. The die adds 370 um on each side for the seal ring (70 um), the bond
pads (70 um), the pads (180 um) and the core ring (50 um), which gives
2328 um. The routed layout measures 52.8%.

.. list-table:: Core outline at RTL freeze
   :header-rows: 1

   * - item
     - value
   * - die
     - 2328 x 2328 um
   * - core
     - 1587.84 x 1587.60 um, lower left corner at 370.08, 370.44 um
   * - lane channel, between the facing macros
     - 279.7 um
   * - middle band
     - 927.0 to 1398.6 um above the die's lower edge

Two 703 um coefficient macros side by side with a channel between them don't
fit in a 1.41 mm core. Side A therefore takes the north band of the core and
side B the south band. Each band stacks its side's two coefficient macros
around the lane channel, which joins the two lanes to the pin edges of both
macros.

.. list-table:: Macro placement
   :header-rows: 1

   * - macro
     - place
     - orientation
     - pins face
   * - side A ``u_coef0``
     - against the north core edge, west end
     - R0
     - south
   * - side A ``u_hist``
     - against the north core edge, 40 um east of ``u_coef0``
     - R0
     - south
   * - side A ``u_coef1``
     - below side A's ``u_coef0``, across the lane channel
     - MX
     - north
   * - side B ``u_coef0``
     - against the south core edge, east end
     - MX
     - north
   * - side B ``u_hist``
     - against the south core edge, 40 um west of ``u_coef0``
     - MX
     - north
   * - side B ``u_coef1``
     - above side B's ``u_coef0``, across the lane channel
     - R0
     - south

Side B's band is side A's band turned 180 degrees, but its macros are
mirrored instead of rotated, because only R0 and MX are allowed. Every macro
keeps a 20 um halo, so macros that face each other across a gap are 40 um
apart. The floorplan script places every macro and pin from object queries.

The lane channel holds both lanes of its side, the DOUT capture flops, the
SRAM input multiplexers and delay cells, and the history registers. The lane
logic alone is about 107,000 um2 per side. With 15% more for the clock tree
and hold repair, and at most 65% placement density over the 703 um width of
the channel, it needs 107,000 x 1.15 / 0.65 / 703 = 269 um of rows. With the
two halos the channel is about 310 um between the macros. The trial synthesis
gives the real lane area, and you set the channel height from it with the same
density. At RTL freeze the lane logic of the larger side, grown by 10%, is
108,891 um2, which gives 108,891 / 0.65 / 703 = 238 um of rows and a channel
of 279.7 um between the macros.

A band is then 137 + 310 + 137 + 20 = 604 um tall, including the halo on its
inner side. At the smallest core side of 1,408 um, the middle band is
1408 - 2 x 604 = 200 um tall. The north-east corner beside side A's ``u_hist`` is
1408 - 703 - 40 - 420 - 20 = 225 um wide and 137 + 20 = 157 um tall. Its
35,000 um2 can't hold the ring register file and the framer port, which need
about 42,000 um2 after growth, so only their serial shifters stay there.

.. list-table:: Logic regions
   :header-rows: 1

   * - region
     - logic
   * - lane channel of each side
     - lanes, DOUT capture, SRAM input multiplexers and delay cells, history
       registers
   * - below side A's ``u_hist``, beside its ``u_coef1``, and the north half
       of the middle band
     - side A's residual, impulse detector, equalizer and BIST engine
   * - west end of the middle band
     - side A's AFE port
   * - north-east corner
     - framer and ring serial shifters
   * - centre of the middle band
     - ring register file, settings registers, clock root with the side
       clock gates
   * - east end of the middle band
     - side B's AFE port
   * - above side B's ``u_hist``, beside its ``u_coef1``, and the south half
       of the middle band
     - side B's residual, impulse detector, equalizer and BIST engine
   * - south-west corner
     - clock, reset and test logic

Pad ring
--------

The ring has 14 pads a side. It holds 26 signal pads, 5 ``VDD`` and 5
``VSS`` pads (two of each on the north side, one on each other side), and 20
``IOVDD`` and ``IOVSS`` pads in the remaining places, which also carry the
return current of the output drivers. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. The supply pads are ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

The 14 pads of 80 um take 1,120 um of a side, while the room between the
180 um corner cells is longer than the core side of 1.41 mm or more. The die
is core-limited, so the pads are spaced with fillers. The seal ring and fill
surround the pad ring.

.. list-table:: North side, west to east
   :header-rows: 1

   * - position
     - pad
   * - 1
     - ``VDD``
   * - 2
     - ``VSS``
   * - 3
     - ``IOVDD``
   * - 4
     - ``IOVSS``
   * - 5
     - ``frm_sync``
   * - 6
     - ``frm_tx_data``
   * - 7
     - ``frm_rx_data``
   * - 8
     - ``VDD``
   * - 9
     - ``VSS``
   * - 10
     - ``ring_sync``
   * - 11
     - ``ring_din``
   * - 12
     - ``ring_dout``
   * - 13
     - ``IOVDD``
   * - 14
     - ``IOVSS``

.. list-table:: West side, north to south
   :header-rows: 1

   * - position
     - pad
   * - 1
     - ``IOVDD``
   * - 2
     - ``IOVSS``
   * - 3
     - ``VDD``
   * - 4
     - ``IOVDD``
   * - 5
     - ``IOVSS``
   * - 6
     - ``afe_a_adc_data``
   * - 7
     - ``afe_a_adc_sync``
   * - 8
     - ``afe_a_dac_data``
   * - 9
     - ``afe_a_dac_sync``
   * - 10
     - ``IOVDD``
   * - 11
     - ``IOVSS``
   * - 12
     - ``VSS``
   * - 13
     - ``IOVDD``
   * - 14
     - ``IOVSS``

.. list-table:: East side, north to south
   :header-rows: 1

   * - position
     - pad
   * - 1
     - ``IOVDD``
   * - 2
     - ``IOVSS``
   * - 3
     - ``VDD``
   * - 4
     - ``IOVDD``
   * - 5
     - ``IOVSS``
   * - 6
     - ``afe_b_adc_data``
   * - 7
     - ``afe_b_adc_sync``
   * - 8
     - ``afe_b_dac_data``
   * - 9
     - ``afe_b_dac_sync``
   * - 10
     - ``IOVDD``
   * - 11
     - ``IOVSS``
   * - 12
     - ``VSS``
   * - 13
     - ``IOVDD``
   * - 14
     - ``IOVSS``

.. list-table:: South side, west to east
   :header-rows: 1

   * - position
     - pad
   * - 1
     - ``test_mode``
   * - 2
     - ``scan_en``
   * - 3
     - ``scan_in[0]``
   * - 4
     - ``scan_in[1]``
   * - 5
     - ``rst_n``
   * - 6
     - ``clk_ring``
   * - 7
     - ``clk_afe``
   * - 8
     - ``clk_core``
   * - 9
     - ``VDD``
   * - 10
     - ``VSS``
   * - 11
     - ``scan_out[0]``
   * - 12
     - ``scan_out[1]``
   * - 13
     - ``alarm_a``
   * - 14
     - ``alarm_b``

The AFE pads of each side sit in the middle of their side of the die, at the
height of the middle band, next to that side's AFE port. The framer and ring
pads face side A's ``u_coef0`` and ``u_hist`` rather than the north-east
corner, and most south pads face side B's macros. Their nets run along the
core edge in the space between the core and the pads, where the core ring
uses only TopMetal1 and TopMetal2, and enter the core in the corners. From
the south-west corner the clock nets run north to the clock root through side
B's logic region above its ``u_hist``, which holds no macro.

At 5 pF the output pads exceed their own Liberty limits at the slow corner
(2.1 pF and 1.2 ns), while their tables reach 10 pF and more. The 5 pF load
stays, and the output pad pins are listed as board loads in the sign-off
configuration with that reason.

Power grid and IR drop
----------------------

The pad ring carries ``VDD`` and ``VSS`` to a core ring on TopMetal1 and
TopMetal2. The core grid has TopMetal1 vertical and TopMetal2 horizontal
straps over the whole core, and standard-cell rails on Metal1 joined to
TopMetal1 by via stacks. Over each SRAM, Metal5 horizontal straps cross the
macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Signals route on
Metal1 to Metal5.

The limit is a static drop of 2% per rail at 1.25 times the power-virus
draw. Static drop scales with current, so it is held as 1.6% at the virus
draw itself (19.2 mV of the nominal 1.2 V). The chip is one level, so the
whole budget is its own. The power-virus run keeps both sides active with
full-scale random transmit and receive data and the impulse detector firing
every symbol. All four echo lanes are then busy in every cycle, each with its
filter and update multiplier, right beside SRAMs that block Metal1 to
Metal4.

The hot spots are therefore expected at the SRAM pin edges, where the grid's
lower layers stop. Metal5 there also carries the SRAM pin escapes and the
lane buses, so every strap and via added for a hot spot costs tracks those
nets need. The first grid is uniform, and its IR map of the virus run is kept.
The hot spots are then cleared by local straps and via stacks, placed between
the pin groups of the macro edge to keep the Metal5 tracks of the pin escapes
and lane buses free. The IR map after this work is kept beside the first.

Decoupling
----------

Every core cycle the standard cells draw their charge from the supply in a
burst after the clock edge. The bond wires and the package cannot deliver it
within one 7.27 ns cycle, so the plan takes the whole cycle's charge from
capacitance on the die. Decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) fill the free rows of the core for this. Every figure
in this section is an estimate from a static model. No dynamic analysis of
the supply was run.

The droop budget is 60 mV (5% of 1.2 V) within one cycle. Timing is signed
off at the slow corner's 1.08 V, 10% below nominal. Of that 10%, the static
drop takes 2% at its limit, and the board supply is given 3%, which the
requirements leave open and the integration notes state as a condition of
use. The remaining 5% is the droop budget.

The charge comes from the per-instance power of the twelfth whole sign-off
run at the virus draw, on the layout of release 1.4 with register-level clock
gates. The standard cells draw 31.62 mW of the 66.83 mW (SRAMs 34.25 mW, pads
0.89 mW, decap and fill leakage 0.06 mW). Release 1.1's cells drew 52.51 mW,
and release 1.3's 53.52 mW. One cycle's charge is P / (V f), 191.6 pC in all.
Each cell counts in the zone that holds its centre. The zones are the
placement regions of the floorplan, with the middle band taken over the
whole core width between the two rows across the lane channels, and the
rest of the core. ``make decap-plan`` writes the table below
(``scripts/decap_plan.tcl``).

.. list-table:: Decoupling plan at the virus draw, twelfth whole run
   :header-rows: 1

   * - zone
     - standard cells
     - power
     - charge per cycle
     - capacitance for 60 mV
     - held logic
     - decap needed
   * - side A lane channel (``lanes_a``)
     - 7,617
     - 7.35 mW
     - 44.5 pC
     - 0.742 nF
     - 0.052 nF
     - 0.690 nF
   * - side B lane channel (``lanes_b``)
     - 7,991
     - 7.21 mW
     - 43.7 pC
     - 0.728 nF
     - 0.054 nF
     - 0.675 nF
   * - middle band (``middle_band``)
     - 16,560
     - 9.92 mW
     - 60.1 pC
     - 1.002 nF
     - 0.144 nF
     - 0.858 nF
   * - serial ports (``serial_ports``)
     - 842
     - 0.13 mW
     - 0.8 pC
     - 0.014 nF
     - 0.007 nF
     - 0.007 nF
   * - test corner (``test_corner``)
     - 31
     - 0.02 mW
     - 0.1 pC
     - 0.002 nF
     - 0.000 nF
     - 0.002 nF
   * - rest of the core (``core``)
     - 12,228
     - 6.98 mW
     - 42.3 pC
     - 0.705 nF
     - 0.103 nF
     - 0.602 nF
   * - all
     - 45,269
     - 31.62 mW
     - 191.6 pC
     - 3.194 nF
     - 0.360 nF
     - 2.834 nF

The cells that do not switch in a cycle decouple the supply through their
own devices. The kit gives no figure for this. The cell Liberty files and
datasheets have no supply capacitance, and the cell netlists have no well or
junction diodes, so the n-well capacitance is missing from any simulation
of them. ``make decap-capacitance`` simulates the kit's netlists of four
logic cells held still with the kit's typical models (1.2 V, 25 C, small
signal at 137.5 MHz) and gets 0.41 to 0.73 fF per um2 of cell area. The plan
takes 0.45 fF per um2, the flop's and the inverter's figure, over every
standard cell, since few of them switch in any one cycle. Three sources are
not counted: the SRAMs' supply capacitance, which their Liberty, LEF and
datasheet do not give; the n-well capacitance; and the wires of nets that
hold their level (322 pF of signal wire in all at the typical corner, of
which an unknown share lies between the rails). They are margin.

The same simulation gives the decap cells. ``sg13g2_decap_8`` has an NMOS of
0.84 by 1.0 um and a PMOS of 2.0 by 1.0 um, 2.84 um2 of gate, and gives
35.5 fF, 74% of its oxide capacitance. ``sg13g2_decap_4`` is half of it and
gives 17.9 fF. Their leakage is 0.80 nW and 0.40 nW, as the Liberty file
gives.

A stage of its own places the decap cells after the clock tree and before
routing (``flow/decap.tcl``). It first closes the gaps of one to three sites
between cells, which no decap cell fits: within each run of cells that such
gaps separate, every cell moves left to meet the cell before it, by 4 um at
most, so that the gaps join the free span at the run's end. On the
release 1.5 layout this moved about 6,000 cells and gave 22 pF more
decap. Limits of 2 and 6 um gave the same decap, but the layouts that
followed kept only +0.66 and +0.69 ns of setup in ``func`` after the repair
on the routed database, against +0.96 ns with 4 um. The setup margin
therefore rests on the layout that was kept rather than on the limit. It
fills the zones in the order of the table,
each from the rows nearest the SRAM pin edges, where the lanes draw most
and the grid's lower layers stop. Along each row it leaves a room of eight
sites free at least every 30 um, so that the repair cells of routing and of
the repair on the routed database find sites next to the cells that they
serve. Once the routing stage's repair has placed its cells, what is left of
the rooms takes decap as well, before detailed routing. The repair on the
routed database removes a decap cell where a new or resized cell needs its
site, and says how many. Fill cells take what is left at the end. Decap
cells are physical-only, like fill cells, so the core utilization counts
neither, and their leakage counts in every power figure.

The layout of the twelfth whole run holds 84,117 decap cells (76,404
``sg13g2_decap_8`` and 7,713 ``sg13g2_decap_4``) with 2.848 nF, of which
0.165 nF stands in the repair rooms. With the 0.360 nF of held logic, 3.208
nF decouples the 191.6 pC of a virus cycle, which is about 59.7 mV of droop
if the whole core shares the charge, within the 60 mV budget. The decap
placed is 100.5% of the plan's 2.834 nF over the whole core, but not in
every zone: the lane channels hold about a quarter of their own need, and
the serial ports and the test corner far more than theirs. The estimate
therefore rests on the core's grid sharing the charge between zones within
the cycle. In release 1.3 the standard cells drew 53.52 mW, and 2.52 nF of
decap with the held logic left about 109 mV. The register-level clock gates
(see `Register-level clock gates`_) took the standard-cell power down, and
the rooms and the smaller netlist gave the decap room.

Release 1.5 added the cells of the scan capture timing (`Capture cycle`_),
which took rows from the decap. The layout of the fifteenth whole run holds
84,708 decap cells (76,148 ``sg13g2_decap_8`` and 8,560 ``sg13g2_decap_4``)
with 2.854 nF, of which 0.170 nF stands in the repair rooms, and 0.363 nF of
held logic. Its standard cells draw 31.72 mW at the virus draw (192.2 pC a
cycle, decap and fill leakage aside), about 59.7 mV of droop. The layout of
the sixteenth whole run, with the core ring's sides 5 um apart, holds 84,686
decap cells (76,219 ``sg13g2_decap_8`` and 8,467 ``sg13g2_decap_4``) with
2.856 nF, of which 0.170 nF stands in the repair rooms, and 0.362 nF of held
logic; its standard cells draw 31.75 mW at the virus draw (192.4 pC a
cycle), about 59.8 mV of droop, and its 3.218 nF allow 31.86 mW. The power goal
of the sign-off configuration holds the whole chip's power at the virus draw
to 66.99 mW, which is the 31.85 mW that 3.217 nF allows the standard cells
within 60 mV, plus the SRAMs' 34.25 mW and the pads' 0.89 mW. Before the
gaps were closed, the trial layout that met the other targets held
2.833 nF, which allowed 31.64 mW against the 31.74 mW drawn. ``flow/decap.tcl`` writes the
decap stage's placement, before the rooms, into
``build/tynset/reports/decap.rpt``, against the zone needs of the release 1.1
plan, which set the order in which the stage fills the zones.

The droop that timing covers is found by static timing with a delay factor
against supply. ``make droop-delay`` simulates the kit's netlists of the
stages that the worst setup paths are built from (``sg13g2_inv_1``,
``sg13g2_nand2_1``, ``sg13g2_buf_2``, ``sg13g2_buf_8``, ``sg13g2_mux2_1``,
the clock gate ``sg13g2_slgcp_1``, and clock to output and setup of the scan
flop ``sg13g2_sdfrbpq_1``) with the kit's slow models at 125 C, from 1.08 V
down to 0.86 V in 10 mV steps. Each stage is driven by a 0.097 ns ramp into
23.4 fF (39 fF for ``sg13g2_buf_8``). The simulated delays lie 3% to 13%
below the slow Liberty views at 1.08 V and at 1.35 V, because the cell
netlists carry no wiring capacitance, and the check allows 15%. The growth
from 1.08 V to 1.35 V agrees with the two Liberty views within 2.4 points,
which is what the factor rests on. A fixed ramp understates the growth in
a path, where every input slew slows as well. A chain of six inverters grows
about 45% more than the lone inverter, so every stage's growth is scaled by
that ratio.

``make droop-margin`` weighs the stages by their delay in the worst 200
setup paths in ``func`` (on the twelfth whole run's layout buffers 49%, other
gates 30%, SRAM access 9%, the clock pad 7%, flops and clock gates 5%). The SRAMs and pads take the factor
of the logic, as an estimate, since their views are given at 1.08 V only.
On the final layout with the sign-off's parasitics, the factor is added to
the late derate of every cell delay, so it slows the data path and the
launch clock, while the capture clock keeps its early derate. The setup
times take the flop's own factor.

.. list-table:: Setup slack at the slow corner under droop, fifteenth whole run (estimate)
   :header-rows: 1

   * - supply
     - delay factor
     - worst setup slack
   * - 1.080 V, predicted by the plan
     - 1.000
     - +0.958 ns
   * - 1.050 V
     - 1.074
     - +0.449 ns
   * - 1.030 V
     - 1.130
     - +0.060 ns
   * - 1.027 V
     - 1.138
     - 0 ns
   * - 1.000 V
     - 1.223
     - -0.595 ns

The plan's droop of about 59.7 mV lies within the 60 mV that the slow corner
leaves for it, so the cells see the corner's 1.080 V, where the setup slack
is the corner's own +0.958 ns on the layout of the fifteenth whole run.
Timing then covers another 53 mV of droop below the corner (release 1.3:
+0.139 ns at its predicted 1.031 V, 7 mV of margin). Without the scaling for
the input slew it would cover 73 mV. The binding path at the lowest supply
runs in side B's impulse detector, from ``work_stage1`` to ``step0``. For
hold, a droop that is deeper at the capture register than at the launch
register slows the capture clock alone. The +0.115 ns of hold slack at the
fast corner covers a capture clock 22.8% slower in ``func``, ``shift`` and
``mbist``, which the fast models give for a droop about 109 mV deeper at the
capture register. On the layout of the sixteenth whole run the setup slack
at 1.080 V is +1.010 ns and reaches 0 at 1.025 V, 55 mV below the corner,
and its +0.114 ns of hold covers a capture clock 22.3% slower, about 106 mV
of deeper droop at the capture register (``make droop-margin``). Every
figure here is an estimate from static timing with factors from single
stages. No dynamic simulation of the supply was run.

Current density
---------------

The kit's technology LEF gives the average current that each layer may
carry, per um of width on a metal layer and per cut on a via layer (1 mA/um
on Metal1, 2 mA/um on Metal2 to Metal5, 15 and 16 mA/um on TopMetal1 and
TopMetal2, 0.4 mA per cut on Via1 to Via4, 1.4 and 10 mA on TopVia1 and
TopVia2). The kit's process specification gives the same figures, for 11
years of use at 105 C. Every rail, strap, via array, ring segment, ring join
and pad connection must stay within its limit at 1.25 times the virus draw,
the draw at which the IR limit is set. ``make current-density`` takes the
current of every resistor of the grid that the sign-off's IR check solved,
assigns it to the drawn wire, via array or pin, and compares it with the
limit. A via array that the solver joins by several resistors shares its
cuts equally among them. The metal inside the pad cells is not part of the
solved grid and is not checked.

On the final grid the worst place is a Metal1 pin finger of a cell beside a
rail, at 61% of the limit at 1.25 times the virus draw. The solver joins the
shapes of a cell's supply pin into one node, so some rail current passes
through the 0.26 um finger, and the check counts it at the finger's width.
Every other layer and cut stays under 12%. The 18 TopMetal2 strap ends that
stay short of the ring where the pads' joins cross it carry 0.12 to 0.43 mA
in their last span, while the ends beside them carry 0.77 to 2.26 mA on to
the ring at 6% of TopMetal2's limit at most. The short ends are therefore
kept. The kit gives no current rating for the supply pads, so the pads'
currents are given in the integration notes but not judged.


Idle power and clock gating
---------------------------

A down span must draw almost nothing from the central office. With both sides
inactive (clocks running, ring alive), the standard-cell power must be no more
than 15% of the power-virus figure. Only the clock roots, the framer port, the
ring, the settings registers and the synchronizers may toggle then.

Each side's ``clk_core`` and ``clk_afe`` subtrees sit behind a
``tynset_clock_gate`` placed near the root, so a closed gate stops the whole
subtree, its buffers included. The gates pull the clock buffers toward the
root, in the centre of the middle band. The buffers of each subtree are spread
away from the hot spots at the SRAM pin edges without giving up skew or
timing.

A side's gates open while any of these holds:

- the side is active
- a BIST start is requested or a BIST run is in progress
- a memory clear is pending or in progress
- an echo pass is busy
- the equalizer is busy
- the DAC frame is busy
- the side is in reset

The last term keeps the side's clocks running while its reset is held. The
registers reset asynchronously without a clock, but a simulation in which the
reset is already low when it starts applies it only at a clock edge, and the
gate-level runs of the testbench start that way.

A gate therefore closes only when its side is idle. A deactivation during a
pass, its equalizer work or a DAC frame takes effect when that work ends, and
a deactivation during a BIST run takes effect after the run and its clear.
Once inactive, the side starts no new pass or DAC frame, and ``dac_sync``
stays low while it is stopped. Each gate's enable is formed in its own clock
domain, from terms synchronized into it. In ``test_mode`` the gates are forced
open.

Register-level clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside and beside the side subtrees, synthesis turns the load condition of
each register bank into an integrated clock gate (``sg13g2_slgcp_1``). A bank
is the set of register bits that the RTL loads under one condition, such as a
coefficient word, a delay line or a settings word. The gate takes the place of
the bank's enable multiplexers, and the RTL is unchanged. Each enable gets one
gate, however many bits share it, and the clock tree builder puts a buffer
tree behind a gate whose bank is wider than a cluster of eight flops. A closed
gate therefore also stops its own tree. The equivalence checks read the gates
as enables and prove the gated netlist against the RTL.

A bank gets a gate when at least four bits share its enable. A gate draws
about 2.0 uW at its clock pin, plus 1.0 uW for the pin's load on the tree,
while it is closed, and about 2.0 uW more while it is open, by the kit's
typical Liberty file. A flop drew 5.2 uW at the virus draw in release 1.3.
A gate over N flops that load in a share d of the cycles therefore saves
about N x 5.2 x (1 - d) - 3.0 - 2.0 x d uW, less the buffers of its own tree
while it is open. Below four bits the saving no longer covers the gate's
31 um2, its enable path and the extra sink in the tree, so banks of one to
three bits keep their multiplexers. A bank that loads in nearly every cycle
of a pass saves nothing and costs the open gate's power. The echo control's
pass counters (``since_start``, ``tap_address``, ``read_cycles`` and
``hist_address``) load in 96% to 99% of the cycles at the virus draw, and
synthesis is told to leave them ungated. The repair on the routed database
takes the BIST done and failed bits out of their gate again (see below).

.. list-table:: Register-level clock gates of each side
   :header-rows: 1

   * - unit
     - flops
     - gates
     - flops behind them
   * - equalizer (``u_ffe``)
     - 982
     - 10
     - 779
   * - impulse detector (``u_impulse``)
     - 800
     - 9
     - 565
   * - echo control (``u_echo``)
     - 355
     - 4
     - 169
   * - echo lanes (``u_lane0``, ``u_lane1``)
     - 572
     - 0
     - 0
   * - SRAM wrappers (``u_coef0``, ``u_coef1``, ``u_hist``)
     - 163
     - 3
     - 80
   * - memory BIST (``u_mbist``)
     - 27
     - 1
     - 8
   * - AFE port (``u_afe_port``)
     - 88
     - 0
     - 0

Beside the sides, the settings words take one gate each (50 of 54 flops),
each decision queue four (52 of 71) and the snapshot one (18 of 20). The
status units, the register ring and the framer port have none on the final
layout. In all, 65 gates stand before 3,424 of the 6,613 flops of the
function.

Registers that load on every clock have no enable and stay ungated. These
are the echo lanes' multipliers, accumulators and coefficient delay lines,
the equalizer's and impulse detector's product pipelines, the SRAM read
registers, the AFE ports' shift registers and the register ring. The
synchronizers and reset synchronizers are never gated, since each must sample
on every clock. ``runs/power_recovery.rst`` gives the gates and flops of each
unit and the share of cycles in which the gated banks load.

A gate of a side's bank hangs on that side's gated clock, behind the side
gate, so a closed side gate also stops it. The gates of the settings, status,
snapshot and queue banks hang on the ungated ``clk_core``. The clock tree
budget counts each gate's registers in the subtree that the gate hangs on
(see `Clock tree budget`_).

The test enable (``SCE``) of every register-level gate is driven by
``scan_en``. In ``shift`` every such gate is therefore open, and every flop
takes the chain's data on every shift clock. In capture (``scan_en`` low,
``test_mode`` high) the gates follow their enables as in functional use, so a
closed gate holds its flops exactly as the design does. The four side gates
keep ``test_mode``. The layout connects the test enables when it swaps in the
scan flops, and removes the tie cells that synthesis left on them.

Unlike the side gates, a register-level gate has no reset term, and a bank
whose enable is low while it is in reset sees no clock then. The registers
reset asynchronously, so this changes nothing in silicon. A simulation that
starts with the reset already low, however, applies that reset only at a
clock edge, and such a bank keeps its random start value until it first
loads. The status units' BIST done and failed bits, which the ring reads
right after reset, therefore get their multiplexers back: the repair on the
routed database gives each of the eight flops an ``sg13g2_mux2_1`` that holds
it while the enable is low, and puts an ``sg13g2_buf_2`` in the place of
their gate, so that the flops keep their clock arrival. Every other gated
bank loads before any bench reads it, and the sign-off's gate-level runs of
the testbench pass from three random starts and from all ones. Adding the
bank's reset to the test enable would remove the hazard everywhere, but it
changes each gate's enable while the reset is asserted, and the equivalence
proof against the RTL then fails on every gated register.

A bank that must load during a memory clear or a BIST run has those
conditions in its own enable, which becomes the gate's enable unchanged. While
a side gate is closed, the register-level gates behind it see a low clock, so
their latches stay transparent and follow their enables, and the first edge
after the side gate opens takes the enable of that cycle. The enable must
settle before the clock rises at the gate, which is earlier than at the
gate's flops by the gate's delay and its tree. The sign-off times this gating
check in every mode at the slow and fast corners. In ``capture`` it also
times ``scan_en`` into every gate's test enable and every scan flop's
``SCE`` pin, on both edges (`Scan and test`_).

A spare flop hangs on the clock above the register-level gates (see `Spare
cells`_), so it keeps its clock when a fix uses it. A fix that adds a bit to
a gated bank therefore needs a multiplexer to hold the bit, as the bank's
flops had before gating.

Resets
------

*Tynset-EC interface* (section *Reset*) gives what each reset clears and its
minimum length. ``rst_n`` resets every domain through its own
``tynset_reset_sync``. A side's ``SOFT_RESET`` bit, taken from its settings
register on the ungated ``clk_core``, joins ``rst_n`` at that side's reset
synchronizers in ``clk_core`` and ``clk_afe``. It therefore resets that side
in both of its clock domains and nothing else. Both resets are asserted
asynchronously and released on the second rising edge of the domain's clock.
The side's reset synchronizers run on the ungated clocks, so they release the
side even while its gates are closed. In ``test_mode`` the reset synchronizers
are bypassed.

The minimum lengths follow from this.

- ``rst_n`` (200 ns). Assertion is asynchronous, so every register is
  cleared while ``rst_n`` is low without waiting for a clock edge. The pulse
  only has to pass the input pad and the reset tree with its width intact,
  which needs a few nanoseconds. The 200 ns minimum, two periods of the
  slowest clock, covers that with a wide margin.
- ``SOFT_RESET`` (one ring frame). Two ring commands are at least one frame,
  32 ring clocks or 3.2 us, apart, so every soft reset has this length. The
  bit reaches the side's settings register within 4 core cycles of each
  write, and the side's AFE domain is released within two AFE clocks after
  that (150 ns in all), which the frame covers many times over.

No crossing can carry a stale value out of a reset. After ``rst_n`` rises,
the domains are released within 14.5 ns (core), 121 ns (AFE) and 200 ns
(ring), in either order. The toggles and Gray pointers of every crossing are
reset on both of their sides, so they start equal, and no port takes a sync
before its third edge. After a soft reset, the side's core domain is released
within six core cycles of the write of 0 and starts its memory clear
(1.86 us). Its AFE port waits for the next ``adc_sync``, and the symbol of that
frame completes 29 AFE clocks (1.75 us) later. No symbol, decision or pointer
can cross between the two halves of a side until both are out of reset.

Clock-domain crossings
----------------------

A single-bit level crosses through a ``tynset_sync``. A word crosses only as a
held word, which stays unchanged while a toggle or pointer that qualifies it
is synchronized on the other side. The receiving side takes the word in the
cycle after it sees the qualifier change.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - direction
     - method
     - margin
   * - symbol (``r0``, ``r1``, ``x[n]``)
     - ``clk_afe`` to ``clk_core``
     - held words and a toggle per side
     - the core reads the words within 4 core cycles of the AFE edge that
       completes the symbol, and they change again no earlier than 30 AFE
       clocks later
   * - settings
     - ``clk_ring`` to ``clk_core``
     - held word and a toggle per side, into the settings register on the
       ungated ``clk_core``, reset by ``rst_n`` only
     - the word reaches the settings register within 4 core cycles and is
       held for at least one ring frame
   * - BIST start
     - ``clk_ring`` to ``clk_core``
     - a toggle per side
     - the side's request is set on the third core edge after the ring edge
       that samples position 31 of the command frame (the fourth when the
       first flop resolves late); it opens the side's core gate, and the side
       acts on the start on the next core edge, within 5 core cycles of that
       ring edge
   * - register read
     - ``clk_ring`` to ``clk_core`` and back
     - request toggle after position 7, snapshot of the word in one core
       cycle (read-clear fields cleared in the same cycle), acknowledge toggle
     - the round trip takes at most 4 core and 3 ring clocks, against 24 ring
       clocks to position 31
   * - soft decisions
     - ``clk_core`` to ``clk_afe``
     - four-entry decision queue per side, with Gray-coded pointers that each
       cross through ``tynset_sync``
     - an entry is written before the write pointer moves, so it is stable
       when the framer port sees it
   * - alarms
     - ``clk_core`` to ``clk_ring``
     - level, then a ring register at the pad
     - at most four ring clocks
   * - ``ACTIVE``
     - ``clk_core`` to ``clk_afe``
     - level per side
     - drives the AFE gate enable and the AFE port's frame start
   * - resets
     - ``rst_n`` and ``SOFT_RESET`` into every domain of their scope
     - ``tynset_reset_sync``
     - asynchronous assertion, release on the second edge

The decision queue is written on ``clk_core`` when the equalizer finishes,
and read on ``clk_afe`` at the start of each receive frame. Its pointers
carry a wrap bit beside the two index bits, so the write side tells full from
empty from the synchronized read pointer, and the read side counts entries
from the synchronized write pointer. The decision arrives at a fixed delay
after its ADC frame, but the framer frame's phase against the ADC frame is
free. Without the queue, a phase at which the arrival falls on the framer's
load edge would lose some decisions and repeat others. The queue first fills
to two entries and then gives one per frame, which absorbs that phase and the
synchronizer delay of the pointers.

Scan and test
-------------

Every flip-flop of the logic is a mux-D scan flop in one of two chains. Chain 0 runs from
``scan_in[0]`` to ``scan_out[0]`` through side A's band and the north-east
corner, and chain 1 from ``scan_in[1]`` to ``scan_out[1]`` through the rest.
The chains are stitched by placement and balanced, so that the shorter chain
has at least 95% of the flops of the longer. Where the two regions differ by
more, flops of the middle band next to side A's band join chain 0.

In ``shift`` the tester drives all three clock pins in phase, but the three
trees reach their flops at different times. A chain therefore crosses from
one clock domain to the next only through a lockup latch. No chain ends on the
first stage of a synchronizer. ``scan_out`` is driven low unless ``test_mode``
is high. In ``test_mode`` the side clock gates are forced open and the reset
synchronizers are bypassed, so ``rst_n`` reaches every flop directly.
``test_mode`` also masks each side's ``SOFT_RESET`` bit, so a load may put
any value into the settings registers without resetting a side.

Capture cycle
~~~~~~~~~~~~~

Each pattern is loaded, captured in one cycle and unloaded while the next
pattern is loaded. The tester keeps ``test_mode`` and ``rst_n`` high for the
whole test, and drives the functional inputs with the pattern's values from
the start of the load to the end of the capture cycle. Every edge of the
table falls on the 40 ns test clock, and the three clock pins move together,
at most 0.2 ns apart. An input may also change up to 0.2 ns before the edge
that it follows, and the tester strobes each output in the last 12 ns before
an edge.

.. list-table:: Capture cycle
   :header-rows: 1

   * - step
     - ``scan_en``
     - clock pins
   * - load
     - high
     - one rising edge per bit of the longer chain
   * - end of the load
     - falls 0 to 12 ns after the last shift edge
     - low for the rest of the cycle
   * - output strobe
     - low
     - the functional outputs show the loaded state 28 to 40 ns after the
       last shift edge
   * - capture
     - low
     - one rising edge on all three pins together, 40 ns after the last shift
       edge
   * - start of the unload
     - rises 0 to 12 ns after the capture edge
     -
   * - unload
     - high
     - one rising edge per bit of the longer chain, which also loads the next
       pattern

All three clocks capture on the same edge, so one pattern set covers every
domain, and the paths between ``clk_core``, ``clk_afe`` and ``clk_ring``
become synchronous paths of the test clock. ``capture`` times them like any
other path, with each tree's own insertion delay in its setup and hold
checks, and has no false path or clock group. Pulsing one clock per pattern
would leave the crossings to be masked instead. The tester's 0.2 ns between
clock pins adds to the hold uncertainty of every path between two clocks
(0.25 ns in all), and the inputs' minimum delay is -0.2 ns in both test
modes. At zero skew about 165 paths between the clocks held less than 0.2 ns
at the fast corner, so a tester whose clock pins drifted apart would have
failed good dies. The 1.2 ns of setup uncertainty covers the skew.

In capture each flop takes its functional data if its clock is enabled and
keeps its loaded value if not. The side gates are open, because their test
enable is ``test_mode``. The test enable of every register-level gate is
``scan_en``, which is low, so each gate passes the capture edge exactly when
its functional enable, as loaded into the chains, is high. A bank whose
enable is low holds its loaded values, as a bank does in functional use, and
the expected response must follow the same rule. The lockup latches lie on
the scan path alone, between one domain's last flop and the next domain's
``SCD`` pin, so nothing reads them in capture. Each ``scan_out`` shows its
chain's last flop.

The SRAMs are not in the chains. Their clocks come from ``clk_core`` with
every capture and shift edge, and they read and write whatever their wrapper
and BIST registers command, so a shift leaves their contents unknown. The
DOUT capture registers take the output of the read that the last shift edge
made, which a pattern generator that sees the SRAMs as black boxes must take
as unknown.

``scan_en`` passes six delay cells (``sg13g2_dlygate4sd3_1``) behind its
pad and then a buffer tree that the load repair of placement builds, to the
``SCE`` pins of the scan flops and of the register-level gates (6,678 pins,
1,192 cells in all, 6 to 27 levels). The tester
moves it up to 12 ns after an edge, which leaves it 26.8 ns of the 40 ns
cycle less the setup uncertainty, so setup has room to spare. Hold is the
limit: ``scan_en`` may move right at an edge, while the clock trees reach
the flops 1 to 2.3 ns after the clock pads at the slow corner. Without the
delay cells the pins nearest the pad missed hold by up to 0.80 ns at the slow
corner and 0.45 ns at the fast one. The clock tree stage adds the cells one
at a time until every path from ``scan_en`` has 0.3 ns of hold in
``capture`` at both corners, on the placement's estimate, with the tester's
-0.2 ns of input delay. On the release 1.5 layout ``scan_en`` reaches its
pins 3.80 to 9.38 ns after the tester's edge at the slow corner (1.62 to
3.68 ns at the fast corner), and holds +1.92 and +0.61 ns of hold. ``make
clock-skew`` reports the tree and its arrival against the test clock at each
pin.

A pattern has one capture pulse. The functional inputs of the SRAM
wrappers' BIST multiplexers drive only SRAM pins, which no capture observes,
and the memory BIST selects the other input, so neither test reaches them.
A capture of several pulses with a model of the SRAMs would, and
``capture`` already times consecutive capture cycles, but it is not part of
this release.

``make scan-capture`` simulates the capture cycle on the final netlist. It
loads both chains with random data, then all zeros and all ones, applies the
capture as the table gives it and unloads the chains. The value that each
flop should capture is worked out without the chains, from the netlist's
data pins and register-level gate enables sampled just before the capture
edge, and every flop's unloaded value is compared with it. The simulation
has no delays and two states, so it checks the wiring (every ``SCE`` pin,
the gates' test enables, the chain order and the capture pulse of every
domain) and the capture rule. The SRAM outputs hold the simulator's random
contents, not unknowns. The timing of the cycle, ``scan_en`` included, is
checked by ``capture`` in the sign-off alone.

Spare cells
-----------

The layout carries spare cells in its base layers, so that a logic fix found
after the masks are made needs new metal and vias only. The cells are placed
in clusters of 18, each with the parts that a small fix in this design most
often needs: an extra enable, a decode, a status bit, an inversion, a select
or a register stage.

.. list-table:: One spare cluster
   :header-rows: 1

   * - cell
     - count
     - for
   * - ``sg13g2_inv_2``
     - 2
     - inversions, a polarity fix
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - an enable or a qualifier
   * - ``sg13g2_nand3_1``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - a decode term or a gated enable
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or a status bit
   * - ``sg13g2_mux2_2``
     - 1
     - a select or a bypass
   * - ``sg13g2_dfrbp_1``
     - 2
     - a register stage with reset
   * - ``sg13g2_buf_8``
     - 1
     - a long net or a high fanout
   * - ``sg13g2_tielo``
     - 4
     - the cluster's ties

The clusters stand among the cells that a fix would touch. Each group's
clusters are placed at the median places of equal shares of its cells after
global placement, so that a group's logic has a cluster within about 150 um
and most of it within 75 um.

.. list-table:: Spare clusters per group
   :header-rows: 1

   * - group
     - cells matched
     - clusters
     - pitch between clusters
   * - side A lane channel (``lanes_a``)
     - lanes, coefficient and history wrappers
     - 5
     - 106 to 138 um
   * - side B lane channel (``lanes_b``)
     - as side A
     - 5
     - 98 to 134 um
   * - control logic of side A (``side_a``)
     - the rest of ``u_side_a`` and ``u_queue_a``
     - 11
     - 100 to 193 um
   * - control logic of side B (``side_b``)
     - the rest of ``u_side_b`` and ``u_queue_b``
     - 11
     - 89 to 195 um
   * - register ring and serial ports (``ring_ports``)
     - ``u_ring``, ``u_framer``, settings, status and snapshot
     - 3
     - 226 to 660 um
   * - middle band (``middle_band``)
     - any other cell that stands in the middle band
     - 5
     - 255 to 339 um

The 40 clusters hold 560 spare gates and flops and 160 tie cells, 720 cells
of 11,322 um2. That is 1.1% of the 51,377 logic cells of the final layout
(1.4% with the ties), and 1.35% of their area. The share follows from the
likely fixes rather than from a rule of thumb. A metal-only fix takes a few
gates and at most a register or two, and a cluster holds that. One cluster
per 1,300 logic cells keeps the nearest one within a short wire of every
unit. More clusters would take rows from the decap cells, which already fall
short (*Decoupling*).

Every spare input is tied low through a ``sg13g2_tielo`` of its own cluster,
each tie driving at most eight pins, the library's fanout limit. Outputs are
left open. The spare flops are not scan flops and are in no chain. Their
``D`` and ``RESET_B`` are tied low, so each flop is held in reset with ``Q``
low, and their clock pins take the clock of most registers around them, on
the clock tree. A flop whose clock pin is tied is a register that no mode
clocks, which the sign-off's timing fails, so the clock pins are connected
instead (80 spare flops, 0.55 mW of clock power at the virus draw). A fix
that uses a spare flop then needs no new clock wire, which a metal-only
change could route only with difficulty. Four of
them joined the ungated AFE subtree. On the layout with spare cells the tree
builder left the ungated AFE registers' mean arrival 0.051 ns before side A's
gated ones at the slow corner, 1 ps over the *Clock tree budget*. The repair
on the routed database now sizes the first buffer of each ungated AFE branch
toward the gated subtrees' mean, and the means lie 0.019 ns apart (slow) and
0.011 ns apart (typical) on the final layout.

Every spare cell is named ``spare_GROUP_CLUSTER_KIND_N`` (for example
``spare_side_a_4_mux2_0``), and each tie net ``spare_GROUP_CLUSTER_tie_N_low``,
so a query by name finds them. The stage ``flow/spare_cells.tcl`` runs after
global placement and before scan stitching and the clock tree, and marks
every spare cell and tie net dont_touch, so that the resizer and the repairs
neither size, buffer nor remove them. Detailed placement makes them legal,
the decap stage fills around them, and none stands on an SRAM or its halo.
``make spare-map`` checks the final layout for this and draws the map.

The spare cells are not logic cells. The planned size and the sign-off's
count of the synthesized netlist leave them out, and the core utilization
target counts only the function's cells (53.0%, and 53.4% with the spare
cells, which ``make utilization`` reports beside it). Their leakage and the
spare flops' clock power count in every power figure.

To use a spare cell, disconnect its inputs from the tie net and connect them
and the output to the nets of the fix, then route the changed nets again.
A spare flop keeps its clock. Its ``RESET_B`` must join the reset of the
registers around it, and the flop is not in a scan chain.

Sign-off targets
----------------

The locked limits stand in the sign-off configuration
(``signoff/tynset.limits.toml``) and are not relaxed. Every timing exception
carries a written reason.

.. list-table:: Locked limits
   :header-rows: 1

   * - target
     - limit
   * - corners
     - ``slow_1p08V_125C`` for setup and hold, ``fast_1p32V_m40C`` for hold,
       ``typ_1p20V_25C``
   * - ``clk_core`` in ``func`` and ``mbist``
     - 7.272 ns, uncertainty 0.219 ns setup and 0.05 ns hold
   * - ``clk_afe`` in ``func`` and ``mbist``
     - 60.38 ns, uncertainty 1.812 ns setup and 0.05 ns hold
   * - ``clk_ring`` in ``func`` and ``mbist``
     - 100 ns, uncertainty 3.0 ns setup and 0.05 ns hold
   * - every clock in ``shift`` and ``capture``
     - 40 ns, uncertainty 1.2 ns setup and 0.05 ns hold
   * - ``afe_*`` in ``func`` and ``mbist``
     - input 24 ns, output 30 ns
   * - ``frm_*`` in ``func`` and ``mbist``
     - input 27 ns, output 27 ns
   * - ``ring_*`` and ``alarm_*`` in ``func`` and ``mbist``
     - input 40 ns, output 40 ns
   * - every port in ``shift`` and ``capture``
     - input 12 ns, output 12 ns
   * - port driver and load
     - ``sg13g2_buf_4``, 5 pF
   * - static IR drop at the virus draw
     - 1.6% per rail
   * - routing
     - signals up to Metal5, supply up to TopMetal2
   * - ``echo_pass_cycles`` of the workload run
     - at most 256

The sign-off command measures the locked limits. It does not measure the
targets below, which the project's own scripts check. A miss stands in
``signoff/pending`` under a key without a colon until it is met.

.. list-table:: Project targets
   :header-rows: 1

   * - target
     - limit
   * - core utilization, standard-cell and macro area over core area
     - 53% at RTL freeze, which fixes the outline
   * - standard-cell power with both sides inactive
     - at most 15% of the power-virus figure
   * - decoupling (`Decoupling`_), an estimate
     - each zone's decap need of the plan, 2.83 nF in all
   * - standard-cell power at the virus draw (`Decoupling`_), an estimate
     - at most what the decap and held logic supply within 60 mV of droop
       (31.85 mW on the release 1.5 layout), held by the sign-off's
       goal on the whole chip's power
   * - setup at the slow corner in ``func`` and ``mbist``
     - at least +0.90 ns, so that the slack keeps covering droop
   * - hold at the fast corner in every mode
     - at least +0.10 ns
   * - current density of every supply wire, via array and pad connection
       (`Current density`_)
     - at most the kit's limit for its layer or cut at 1.25 times the
       power-virus draw
   * - scan chain balance
     - shorter chain at least 95% of the longer
   * - scan shift simulation
     - a pattern passes through both chains
   * - scan capture simulation (`Capture cycle`_)
     - every flop of both chains captures or holds as its data pin and gate
       enables give, in every pattern
   * - four-state simulation after reset
     - no control output unknown
   * - registers after ``rst_n`` alone, from an all-X start with every
       clock stopped (`Resets`_)
     - every register of the RTL holds a known value by the end of the
       200 ns minimum
   * - memory BIST on the final netlist
     - March C- passes on both sides in gate simulation
   * - BIST failure path, on the RTL and the final netlist
     - a read bit held on any SRAM port sets exactly that SRAM's fail bit
   * - idle side clocks, on the RTL and the final netlist
     - no edge of a side's gated core or AFE clock while it is inactive
   * - clock tree
     - within `Clock tree budget`_ at the slow, typical and fast corners
   * - floorplan
     - 20 um macro halos, R0 and MX only, pads on the sides given in
       `Pad ring`_, signal routing on Metal1 to Metal5
