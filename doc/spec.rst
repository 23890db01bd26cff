Tynset-EC specification
=======================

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
started. ``THRESH`` and ``CLIP`` are the 8-bit settings.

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
4. ``L <- L + ((|e0| - L) >>> 5)``, then ``L <- L + ((|e1| - L) >>> 5)``.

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
   Le    <- Le + ((|err| - Le) >>> 5)
   f[i]  <- sat_20(f[i] + ((gf * v[2n-1-i] + 32768) >>> 16))  for i = 0..N-1
   gf    <- sat_16((errc * MU_FFE + 128) >>> 8)

The update of pass ``n`` uses the step ``gf`` of pass ``n-1`` with that pass's
inputs, and ``y`` of pass ``n`` uses the coefficients before this update. The
soft decision ``y`` goes to the decision queue with the impulse flag (an
impulse recorded at sample ``2n`` or ``2n + 1``).

The 12-bit range holds 32 level units of 128, so the 16-PAM levels -15 to +15
lie at -1920 to +1920, and the wrap performs the modulo of the far end's
Tomlinson-Harashima precoder. The data slicer returns the nearest odd level.
``TRAIN`` selects a two-level slicer at -1024 and +1024 for the two-level
start-up signal, during which the far end does not precode.

Settings
~~~~~~~~

``MU_ECHO``, ``MU_FFE``, ``THRESH``, ``CLIP`` and ``TRAIN`` are copied at
the start of each pass and hold for every step of that pass and of the
equalizer work that follows it.
