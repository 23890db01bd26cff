Tynset-EC interface
===================

Tynset-EC connects to two line AFEs, one framer and one host over serial
lines. Everything you see of the chip is at these pins: the AFE frames, the
framer frames, the register ring and two alarm pins. This document gives each
frame bit by bit, every register with its reset value, and the outcome
wherever two requests can meet on one register or resource. The arithmetic
behind the soft decisions is given in the specification (section
*Datapath arithmetic*).

Pins
----

All pins are single-bit, except the scan buses. Every input is sampled on the
rising edge of its clock and every output changes only after a rising edge of
its clock, except that ``rst_n`` takes every output low as soon as it falls,
and a side's soft reset takes that side's ``dac_data`` and ``dac_sync`` low as
soon as it reaches the side (see `Reset`_).

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 137.5 MHz
   * - ``clk_afe``
     - in
     -
     - AFE and framer clock, 16.56 MHz (32 per symbol)
   * - ``clk_ring``
     - in
     -
     - register ring clock, 10 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``afe_a_adc_data``, ``afe_a_adc_sync``
     - in
     - ``clk_afe``
     - side A ADC frame
   * - ``afe_a_dac_data``, ``afe_a_dac_sync``
     - out
     - ``clk_afe``
     - side A DAC frame
   * - ``afe_b_adc_data``, ``afe_b_adc_sync``
     - in
     - ``clk_afe``
     - side B ADC frame
   * - ``afe_b_dac_data``, ``afe_b_dac_sync``
     - out
     - ``clk_afe``
     - side B DAC frame
   * - ``frm_sync``, ``frm_tx_data``
     - in
     - ``clk_afe``
     - framer frame start and transmit samples
   * - ``frm_rx_data``
     - out
     - ``clk_afe``
     - soft decisions and status to the framer
   * - ``ring_sync``, ``ring_din``
     - in
     - ``clk_ring``
     - register ring command frame
   * - ``ring_dout``
     - out
     - ``clk_ring``
     - register ring response frame
   * - ``alarm_a``, ``alarm_b``
     - out
     - ``clk_ring``
     - side alarms, high while the side's alarm condition holds
   * - ``test_mode``
     - in
     - static
     - opens the clock gates and bypasses the reset synchronizers; low in
       functional use
   * - ``scan_en``
     - in
     - static in functional use
     - scan shift enable
   * - ``scan_in[1:0]``
     - in
     - ``clk_core`` (shift)
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - ``clk_core`` (shift)
     - scan chain outputs, low unless ``test_mode`` is high

Frame position
--------------

Each serial port counts bit positions on its own clock. The bit sampled on
the edge at which the port's sync input is high is position 0, and each
following edge is the next position. On the AFE and framer ports the count
wraps from 31 to 0 without a sync, so a port that has once seen a sync keeps
its frame alignment. The register ring does not wrap: each command frame
needs its own ``ring_sync``. A sync at any position starts a new frame there.
A port that has seen no sync since its reset ignores its data input and
drives its outputs low. An AFE port also waits for a new ``adc_sync`` each
time its side becomes active.

An output frame is aligned to the input frame of its port: the value driven
after the edge that samples input position ``q`` is output bit ``q``.

AFE frames
----------

Each AFE line carries one 32-bit frame per symbol, as two 16-bit slots, most
significant bit first.

.. list-table:: ADC frame (``adc_data``)
   :header-rows: 1

   * - positions
     - content
   * - 0 to 13
     - phase 0 sample, bits 13 to 0 (two's complement)
   * - 14, 15
     - ignored
   * - 16 to 29
     - phase 1 sample, bits 13 to 0
   * - 30, 31
     - ignored

The symbol is complete on the edge that samples position 29. On that edge
the side takes the two samples, together with the transmit sample that its
DAC frame is carrying, as one symbol. A frame that is cut short by a sync
before position 29 gives no symbol. A sync that comes one or two clocks
early still gives a complete symbol, but an early one.

.. list-table:: DAC frame (``dac_data``, ``dac_sync``)
   :header-rows: 1

   * - positions
     - content
   * - 0 to 11
     - transmit sample, bits 11 to 0
   * - 12 to 15
     - 0
   * - 16 to 27
     - the same transmit sample, bits 11 to 0
   * - 28 to 31
     - 0

``dac_sync`` is high with output bit 0 and low otherwise. The transmit sample
of a DAC frame is the side's latest complete transmit slot from the framer
(see below) before the edge that drives bit 0. A slot that completes on that
same edge goes into the next DAC frame. This sample is the symbol's
``x[n]``: it goes to the DAC and into the echo canceller's transmit history.
Before the side has received any transmit slot, the sample is 0.

Framer frames
-------------

The framer lines carry one 32-bit frame per symbol, most significant bit
first, on ``clk_afe``, aligned by ``frm_sync``. Their phase against the ADC
frames is free.

.. list-table:: Transmit frame (``frm_tx_data``, from the framer)
   :header-rows: 1

   * - positions
     - content
   * - 0 to 11
     - side A transmit sample, bits 11 to 0
   * - 12 to 23
     - side B transmit sample, bits 11 to 0
   * - 24 to 31
     - ignored

Side A's slot is complete on the edge that samples position 11, and side B's
on the edge that samples position 23. A completed slot replaces that side's
latest transmit sample at once.

.. list-table:: Receive frame (``frm_rx_data``, to the framer)
   :header-rows: 1

   * - positions
     - content
   * - 0 to 11
     - side A soft decision, bits 11 to 0
   * - 12 to 23
     - side B soft decision, bits 11 to 0
   * - 24
     - side A valid
   * - 25
     - side A impulse
   * - 26
     - side B valid
   * - 27
     - side B impulse
   * - 28 to 31
     - 0

Each side passes its soft decisions to the framer port through a four-entry
decision queue. A side's queue starts in the filling state. Once it holds
two entries it is running, and at the start of every receive frame (the edge
that drives bit 0) it gives one entry to the frame, with the valid bit set.
If a running queue is empty at a frame start, the frame carries a zero slot
with valid low and the queue returns to filling. A decision that finds the
queue full is dropped and sets the side's sticky decision overflow status
bit. The impulse bit is set when the side detected an impulse on either phase
of that symbol. A side in reset gives zero slots with valid low. A side that
is deactivated still sends the decisions that its queue holds or that its
last pass produces, even while the queue is filling, and then zero slots with
valid low. If the side is activated again while its filling queue still
holds a decision, that decision waits until the queue holds two entries.

While the side stays active, and its ADC frames and the framer frames each
come every 32 clocks, a decision reaches the framer 69 to 101 AFE clocks (2.2
to 3.2 symbols) after the edge that samples position 29 of its ADC frame,
counted to the edge that drives bit 0 of its receive frame, at the nominal
clock rates. The framer's phase sets the value within that range.
With ``clk_afe`` fast against ``clk_core`` by more than 0.2%, up to the limit
of 0.26% in *Tynset-EC integration* (section *Clocks and resets*), the delay
can be one AFE clock longer. The two-entry fill is what lets the free phase
between the framer and ADC frames neither lose nor repeat a decision.

Register ring
-------------

The host sends 32-bit command frames on ``ring_din``, most significant bit
first, marked by ``ring_sync`` on the first bit.

.. list-table:: Command frame (``ring_din``)
   :header-rows: 1

   * - positions
     - content
   * - 0
     - write flag (1 write, 0 read)
   * - 1 to 7
     - address, bits 6 to 0
   * - 8 to 23
     - data, bits 15 to 0 (ignored on a read)
   * - 24 to 31
     - reserved, ignored

A command is carried out on the edge that samples position 31. A frame cut
short by a sync is dropped, except that a read of a read-clear register that
has passed position 7 has already cleared it. Data after position 31 and
before the next sync is ignored.

During each frame, ``ring_dout`` returns the response to the previous
complete command frame, most significant bit first.

.. list-table:: Response frame (``ring_dout``)
   :header-rows: 1

   * - positions
     - content
   * - 0
     - 1 if a complete command frame came before this one, else 0
   * - 1 to 7
     - that command's address, bits 6 to 0
   * - 8 to 23
     - read data, or the register's value after a write, bits 15 to 0
   * - 24 to 31
     - 0

From position 31 until the next ``ring_sync``, ``ring_dout`` is low.

A read takes the register's value at one point between the edge that
samples position 7 and the edge that samples position 31 of its command
frame. A read-clear register is cleared at that point, and an event at the
same core cycle counts after the clear, so it is reported by the next read.
Unmapped addresses read as 0 and ignore writes. Writes to read-only
registers are ignored.

A write to a setting reaches the side's settings register within 4 core
cycles of the command's position 31, and the side copies its settings at the
start of every echo pass. A setting written during a pass therefore applies
from the next pass. Settings of an inactive side, or of a side in soft reset,
are kept and apply at its first pass.

Registers
---------

Side A's registers are at addresses 0x00 to 0x07 and side B's at 0x10 to
0x17, with the same layout. ``RW`` registers are settings. ``RC`` fields are
read-clear.

.. list-table:: Side registers (offset from 0x00 for side A, 0x10 for side B)
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - function
   * - 0x0
     - ``CTRL``
     - RW
     - bit 0 ``ACTIVE``, bit 1 ``SOFT_RESET``, bit 2 ``TRAIN``, others 0
     - 0x0000
     - side active; side held in reset while 1; two-level slicer for
       training
   * - 0x1
     - ``MU_ECHO``
     - RW
     - 15:0
     - 0x1000
     - echo canceller step size
   * - 0x2
     - ``MU_FFE``
     - RW
     - 15:0
     - 0x0100
     - equalizer step size
   * - 0x3
     - ``THRESH``
     - RW
     - 7:0 (others 0)
     - 0x0040
     - impulse threshold, times 1/8 of the tracked level
   * - 0x4
     - ``CLIP``
     - RW
     - 7:0 (others 0)
     - 0x0018
     - Huber clip factor, times 1/8 of the tracked level
   * - 0x5
     - ``STATUS``
     - RO
     - see below
     - 0x0000
     - side status
   * - 0x6
     - ``PASS_CYCLES``
     - RC
     - 15:0
     - 0x0000
     - longest echo pass since the last read, in core cycles from its
       first to its last coefficient read, inclusive; a pass that a BIST
       start aborts at or before its last coefficient read does not count,
       and one that it aborts after that read counts
   * - 0x7
     - ``LEVEL``
     - RO
     - 15:0
     - 0x0200
     - tracked residual level of the impulse detector; changes once per
       pass, after both level steps

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - bits
     - name
     - access
     - function
   * - 0
     - ``OVERRUN``
     - RC
     - a symbol arrived less than 264 core cycles after a pass started
   * - 1
     - ``DEC_OVERFLOW``
     - RC
     - a decision was dropped at a full decision queue
   * - 2
     - ``ALARM``
     - RO
     - ``OVERRUN`` or ``DEC_OVERFLOW`` set, or ``LOST`` not zero
   * - 3
     - ``READY``
     - RO
     - the memory clear after the last reset or BIST run has ended
   * - 7:4
     - ``LOST``
     - RC
     - symbols dropped while another was held, saturating at 15
   * - 15:8
     - ``IMPULSES``
     - RC
     - impulses detected on either phase, saturating at 255

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x40
     - ``BIST_CTRL``
     - WO
     - bit 0 start side A, bit 1 start side B
     - 0x0000
     - a 1 starts the memory BIST of that side; reads as 0
   * - 0x41
     - ``BIST_STATUS``
     - RO
     - bits 5:0 done, bits 13:8 fail
     - 0x0000
     - per SRAM: bit 0 side A ``u_coef0``, 1 side A ``u_coef1``, 2 side A
       ``u_hist``, 3 to 5 the same for side B
   * - 0x42
     - ``CHIP_ID``
     - RO
     - 15:0
     - 0x7EC0
     - constant

``alarm_a`` and ``alarm_b`` follow their side's ``ALARM`` bit, delayed by
the synchronizer into ``clk_ring`` (at most four ring clocks). A read that
clears the sticky bits lowers the alarm.

Echo pass and symbol timing
---------------------------

A side accepts symbols once it is active and its memory clear has ended. Each
symbol starts one echo pass of 256 cycles. A pass never starts less than 264
core cycles after the previous pass started. A symbol that comes earlier is
held until then and sets ``OVERRUN``. A symbol that comes while another is
held is dropped and counts in ``LOST``; the held symbol is processed. A held
symbol whose side is deactivated before its pass starts is discarded.
Symbols that come while the side is inactive, in its memory clear or in a
BIST run are discarded without status.

Reset
-----

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves
     - minimum length
   * - ``rst_n`` low
     - every register of every clock domain; both sides then clear their
       memories
     - SRAM contents until the clear
     - 200 ns (two ring clocks)
   * - ``SOFT_RESET`` of a side
     - that side in its core and AFE clock domains: echo, impulse detector,
       equalizer, BIST engine, AFE port, decision queue, its latest transmit
       sample, its ``STATUS``, ``PASS_CYCLES``, ``LEVEL`` and its
       ``BIST_STATUS`` bits; the side then clears its memories
     - all registers of the ring, the settings of both sides, the other side,
       the framer port's frame alignment
     - one ring frame between the write of 1 and the write of 0

``rst_n`` is asserted asynchronously and released in each clock domain on
the second rising edge of that domain's clock after ``rst_n`` rises. The
first edge at which a port can take a sync is the third rising edge of its
clock after ``rst_n`` rises. Until then the ports ignore their inputs and
drive their outputs low, and ``ring_dout`` stays low until the response to
the first command frame.

With ``test_mode`` high the reset synchronizers pass ``rst_n`` straight
through, so every clock domain leaves reset as soon as ``rst_n`` rises and a
port can take a sync on the first rising edge of its clock after that.
``SOFT_RESET`` then has no effect on the side, although the bit is still
written and read back, so that every reset in test mode comes from the pin.

While a side is in soft reset its AFE port ignores ``adc_data`` and
``adc_sync`` and drives ``dac_data`` and ``dac_sync`` low, its framer slots
are zero with valid low, and its transmit slots are ignored. After the reset
ends the AFE port waits for the next ``adc_sync``. The soft reset reaches
the side within 4 core cycles of the edge that samples position 31 of the
command frame that writes it, and its release reaches the AFE port on the
second ``clk_afe`` edge after that. The side's AFE port therefore takes an
``adc_sync`` sampled on the fourth ``clk_afe`` edge after that position 31,
or any later one.

Memory clear and BIST
---------------------

After any reset of a side, and after each BIST run, the side writes zero to
every word of its three SRAMs in one 256-cycle pass. ``READY`` is low until
this clear ends, and the side takes no symbol before it.

A write of 1 to a side's bit of ``BIST_CTRL`` starts that side's memory BIST,
whether the side is active or not. The start crosses into ``clk_core`` through
a two-flop synchronizer and takes effect on the fourth core edge after the
edge that samples position 31 of its command frame, or on the fifth when the
first synchronizer flop resolves late: within 5 core cycles of that edge. It
aborts a memory clear in progress. A start that takes effect at or before
edge ``S + 260`` of a pass aborts that pass, where edge ``S`` reads tap 0
(specification, section *Echo pass*); the aborted pass gives no residual, no
coefficient update and no decision. A later start, and the equalizer work of
an earlier pass, still give their decisions, and decisions already in the
queue are sent. The BIST runs
March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with data words
of all zeros and all ones over all three SRAMs at once, first through port A
and then through port B. It clears the side's done and fail bits when it
starts, and sets done, and fail for each SRAM that read a wrong word, when it
ends. The memory clear follows, and it returns the whole datapath of the side
to its reset state, as after a reset: the tracked levels (``LEVEL`` reads 512
again), the pending impulse terms, the equalizer and the echo steps. A start
while that side's BIST runs is ignored.

Activation and deactivation
---------------------------

A write of ``CTRL`` reaches the side within 4 core cycles of the edge that
samples position 31 of its command frame. A cleared ``ACTIVE`` applies to
each symbol as it reaches the side, 2 to 3 core cycles after the edge that
samples its position 29: once the write of 0 has reached the side, every
symbol that reaches it is discarded, even one whose ADC frame began before
the write. A set ``ACTIVE`` passes a two-flop synchronizer into ``clk_afe``,
and the side's AFE port takes an ``adc_sync`` sampled on the third
``clk_afe`` edge after the write reaches the side, or a later one; one
sampled on the fourth ``clk_afe`` edge after the command's position 31, or
any later one, is always taken.

A side that is deactivated during a pass finishes the pass, its equalizer
update and its decision, and finishes the DAC frame that it is sending, with
``dac_sync`` low afterwards. An ``adc_sync`` during that frame ends it there,
and ``dac_data`` and ``dac_sync`` are low from there. It then starts no new
pass or DAC frame, and its clocks stop. Deactivation during a BIST run lets
the run and its clear finish.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring read of a read-clear field and an event in the same core cycle
     - the event counts after the clear, in the next read
   * - ring write to ``STATUS``, ``PASS_CYCLES``, ``LEVEL`` or
       ``BIST_STATUS``
     - ignored; the response carries the register's value
   * - setting written during a pass
     - applies from the next pass
   * - setting written while the side is inactive or in soft reset
     - kept, applies at the first pass after
   * - BIST start during a memory clear, or during a pass at or before its
       edge ``S + 260``
     - the clear or pass is aborted and the BIST runs
   * - BIST start after edge ``S + 260`` of a pass, or during the equalizer
       work of a pass
     - the pass and its equalizer work give their decision, and the BIST
       runs
   * - BIST start with decisions in the queue
     - they are sent
   * - BIST start while the side's BIST runs
     - ignored
   * - BIST start while the side is in soft reset
     - ignored
   * - soft reset during a BIST run
     - the run is aborted with done low; the memory clear follows the reset
   * - deactivation during a pass
     - the pass, its equalizer work and the DAC frame finish
   * - deactivation during a BIST run
     - the run and its clear finish
   * - symbol during a pass, less than 264 cycles after it started
     - held until then, ``OVERRUN`` set
   * - symbol while another is held
     - the new one is dropped, ``LOST`` counts
   * - soft reset during a ring frame
     - the ring frame completes normally
   * - ``rst_n`` during a ring frame
     - the frame is dropped
   * - decision at a full queue
     - dropped, ``DEC_OVERFLOW`` set
   * - transmit slot completing on the edge that starts a DAC frame
     - the slot goes into the next DAC frame
   * - deactivation with decisions in the queue
     - they are sent, one per frame
   * - deactivation while a symbol is held
     - the symbol is discarded, and ``OVERRUN`` stays set
   * - reactivation while a filling queue holds a decision
     - the decision waits until the queue holds two entries
   * - ``adc_sync`` during the last DAC frame of a deactivated side
     - the frame ends there
   * - two impulses within 16 samples
     - their template terms add
