====================================
Whitethroat-STR design specification
====================================

Whitethroat-STR recovers symbol timing for the burst carriers of the hub
demodulator. The channelizer delivers one complex sample per cycle of ``clk``
(115.2 MHz), carriers interleaved in frequency order. The top writes each
sample into a two-port bank of the partition that owns the carrier and
estimates the coarse timing of every new burst. Four identical partitions
interpolate, cancel the spectral skirts of adjacent carriers, track timing
with a Gardner loop and slice, and the top merges their soft decisions onto
one output link.

This document is the specification. It is exact wherever a result can be
observed at the ports, because the Python reference model and the RTL are
written from it independently and must agree bit for bit, symbol order
included. Ports and registers are in *Whitethroat-STR interface*
(``doc/interface.rst``); the review of this plan is in
``doc/design_review.rst``.

Sizes and names
===============

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - carriers per partition, ``C`` (``CARRIERS`` in ``str_pkg``)
     - 6 (6 to 8 allowed)
   * - carriers in total
     - 4C, numbered 0 to 4C-1 in frequency order
   * - sample clock ``clk``
     - 8.680 ns, one accepted sample per cycle at most
   * - register clock ``clk_reg``
     - 20 ns, asynchronous to ``clk``
   * - samples per symbol
     - 2
   * - symbol rate per carrier
     - 115.2 / (4C x 2) MHz, 2.4 Msym/s at C = 6 (1.8 Msym/s at C = 8)
   * - aggregate symbol rate
     - one symbol every two cycles on average

Carrier ``c`` belongs to partition ``p = c div C`` as local carrier
``l = c mod C``. Its lower neighbor is ``c-1`` and its upper neighbor
``c+1``. Carrier 0 has no lower neighbor and carrier 4C-1 no upper one.

Numbers
-------

All arithmetic is on two's complement integers. ``x >>> n`` is an arithmetic
shift right, which rounds towards minus infinity. ``rnd(x, n)`` divides by
2^n and rounds to nearest with halves up: it is ``(x + 2^(n-1)) >>> n`` for
n > 0 and ``x`` for n = 0. ``sat_n(x)`` clamps ``x``
to the range of an n-bit signed number. Positions are unsigned 32-bit
numbers in units of 2^-16 sample (16 integer and 16 fraction bits) and wrap
modulo 2^32. Sample indices are 16-bit and wrap modulo 2^16. A comparison
``a >= b`` of two indices means that ``(a - b) mod 2^16`` is below 2^15.

Cycles
------

"Cycle x" is one period of ``clk``. A value registered "at the end of x" is
visible "in x+1". Cycle 0 is the first cycle after reset in which
``smp_ready`` is 1. Every timing rule below counts from there, and the
reference model reproduces the design cycle by cycle at the level of jobs,
memory ports and link transfers.

Top level
=========

Sample writer
-------------

``smp_ready`` is 1 in every cycle after the sample domain has left reset, so
a sample is accepted in every cycle with ``smp_valid`` at 1.

The writer keeps an expected carrier ``e`` (0 after reset) and a round index
``k`` (16-bit, 0 after reset). For each accepted sample:

#. The carrier is ``c = 0`` if ``smp_first`` is 1, else ``c = e``.
#. If ``smp_first`` differs from ``(e == 0)``, the order-error counter
   (``ORDER_ERRORS``) increments, saturating at 65535. The sample is still
   written, as carrier ``c``.
#. If ``c`` is 0 and this is not the first sample after reset, ``k``
   increments. The sample's index is ``k``.
#. The sample goes to bank ``2p + (k mod 2)`` at address
   ``64 l + ((k div 2) mod 64)``, as the word ``{8'b0, smp_q, smp_i}``.
#. ``e`` becomes ``(c + 1) mod 4C``.

A sample accepted in cycle ``t`` is written into its bank at the end of
``t+2``. In the same cycle ``t+2`` the partition sees the sample notify
(``sn_valid``, ``sn_carrier = l``, ``sn_index = k``, ``sn_start``,
``sn_last``) at its port. The partition's scheduler counts the sample as
written from cycle ``t+4``.

Each bank holds 64 samples of each of its carriers, so a carrier keeps its
last 128 samples. A read and a write on one address in one cycle would
return an undefined word. The overrun rule below keeps every read at least
eight samples behind the newest write, so it never happens.

Timing estimator
----------------

The estimator runs in input order on every accepted sample, with one state
per carrier: window open, sample count ``j``, accumulators ``P`` and ``Q``
(24-bit), previous sample and start index ``k0``. The window length is
``W = min(64, max(2, CONTROL.window))``.

For a sample ``(I, Q)`` of carrier ``c`` with index ``k``:

* ``smp_start`` at 1 opens the window: ``j = 0``, ``P = (I*I + Q*Q) >> 8``,
  ``Q = 0``, ``k0 = k``. A window that was still open is abandoned.
* Otherwise, with the window open: ``j = j + 1``, the sign ``s`` is +1 for
  even ``j`` and -1 for odd ``j``, and

  * ``P = P + s * ((I*I + Q*Q) >> 8)``
  * ``Q = Q + s * ((I*I_prev + Q*Q_prev) >>> 8)``

* The previous sample becomes ``(I, Q)``.
* The window closes after this sample when ``j + 1 == W`` or ``smp_last``
  is 1. The closed window is sent to the vectoring CORDIC.

Both accumulators stay within 23 bits for any input, so they never wrap.
The CORDIC turns ``(P, Q)`` into the angle ``a`` (16-bit, 65536 is one
turn):

.. code-block:: text

   x = P; y = Q; a = 0                       (27-bit x and y)
   if x < 0: x = -x; y = -y; a = 32768
   for i in 0..13:
       if y >= 0: x, y, a = x + (y >>> i), y - (x >>> i), a + ATAN[i]
       else:      x, y, a = x - (y >>> i), y + (x >>> i), a - ATAN[i]
   ATAN = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

The coarse-timing load carries ``ct_phase = (65536 - a) mod 65536``, the
timing phase as a fraction of a symbol, and ``ct_index = k0``. When the
window of carrier ``c`` closes on a sample accepted in cycle ``t``,
``ct_valid`` is at the port of partition ``p`` in cycle ``t+24`` with
``ct_carrier = l``.

Symbol merge
------------

The top holds one input register for each partition and a 16-entry output
FIFO. ``sym_ready`` towards partition ``p`` is 1 in a cycle exactly when the
input register of ``p`` is empty in that cycle. A symbol offered by the
partition in a cycle with ``sym_ready`` at 1 fills the register at the end
of that cycle.

In each cycle the merge looks at the full input registers in round-robin
order, starting at a pointer (0 after reset). It moves the first one into
the output FIFO if the FIFO holds fewer than 16 entries in that cycle and,
when it moves one, sets the pointer to the next partition after it;
otherwise the pointer stays. The FIFO's head is offered
on the output link (``sym_valid``, ``sym_carrier = pC + l``, ``sym_soft``,
``sym_first``) from the cycle after it enters an empty FIFO, and leaves at
the end of a cycle with ``sym_valid`` and ``sym_ready`` both 1. So the link
can carry one symbol in every cycle, twice the average rate, which lets all
carriers catch up after simultaneous burst starts.

Register port and blocks
------------------------

The register port, its reset behavior and the register map are in
*Whitethroat-STR interface*. The top decodes words 768 to 1023 itself and
relays the others to the partitions: response-table writes go to all four
partitions, and so do writes to ``CONTROL``, since each partition keeps its
own copy of ``CONTROL.skirts``. Table reads go to the partition selected by
``CONTROL.readback``,
and per-carrier words to the carrier's partition with the local carrier
number in the address. The relay is one request at a time. A partition
answers each request with one ``rr_rvalid`` pulse, at least two cycles
later, with the read data (zero for a write).

Skirt relay
-----------

Each skirt link between neighboring partitions passes through one register
stage in the spine, in both directions. The links below partition 0 and
above partition 3 are tied to zero.

Partition
=========

A partition serves its ``C`` local carriers with one job pipeline. A job
computes one interpolant of one carrier. Jobs alternate between on-time
interpolants, which give a symbol, and mid interpolants halfway between,
which feed only the Gardner detector.

Partition ports
---------------

All partition ports are on the long edge that faces the spine. Every port
is driven by a flop and captured by a flop, apart from clock, reset and the
static test inputs.

.. list-table::
   :header-rows: 1

   * - group
     - ports
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
   * - bank reads
     - ``bk0_rd_en``, ``bk0_rd_addr[8:0]``, ``bk0_rd_data[31:0]``, and the
       same for ``bk1_``
   * - sample notify
     - ``sn_valid``, ``sn_carrier[2:0]``, ``sn_index[15:0]``, ``sn_start``,
       ``sn_last``
   * - coarse-timing load
     - ``ct_valid``, ``ct_carrier[2:0]``, ``ct_phase[15:0]``,
       ``ct_index[15:0]``
   * - register relay
     - ``rr_valid``, ``rr_write``, ``rr_addr[9:0]``, ``rr_wdata[31:0]``,
       ``rr_rvalid``, ``rr_rdata[31:0]``
   * - symbols
     - ``sym_valid``, ``sym_ready``, ``sym_carrier[2:0]``,
       ``sym_soft[23:0]``, ``sym_first``
   * - skirts
     - for each of ``skirt_lo_in_``, ``skirt_lo_out_``, ``skirt_hi_in_`` and
       ``skirt_hi_out_``: ``valid``, ``pos[4:0]``, ``data[31:0]``,
       ``state[42:0]``

The sample index is 16 bits wide on ``sn_`` and ``ct_`` so that the
partition compares indices without tracking laps of the bank. The top
drives the partitions' ``rst_n`` straight from its reset synchronizer. That
output rises one cycle before cycle 0, since ``smp_ready`` is a flop behind
it, so the partition's slot counter resets to 15 and reads 0 in cycle 0.

Carrier context
---------------

Each local carrier has a context in flops. Its fields, and their values
after reset, are:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``active``
     - 1
     - a burst is being processed (0)
   * - ``pos``
     - 32
     - position of the next interpolant
   * - ``ontime``
     - 1
     - the next interpolant is on-time (1)
   * - ``rate``
     - 12
     - timing rate in 2^-16 sample per interpolant (0)
   * - ``integ``
     - 12
     - loop integrator (0)
   * - ``z_prev``
     - 2 x 14
     - last cancelled on-time interpolant (0)
   * - ``y_mid``
     - 2 x 14
     - last mid interpolant (0)
   * - ``count``
     - 7
     - on-time symbols completed in this burst, modulo 128 (0)
   * - ``first``
     - 1
     - the next on-time symbol is the burst's first (0)
   * - ``burst``
     - 2
     - burst number, modulo 4 (0)
   * - ``tracking``
     - 1
     - result of the tracking test of the last job (0)
   * - ``end``, ``end_valid``
     - 16 + 1
     - last sample index of the current burst (0)
   * - ``pend``, ``pend_end``, ``pend_end_valid``
     - 1 + 16 + 1
     - a following burst has started, and its end (0)
   * - ``newest``
     - 16
     - newest written sample index (0)

Sample notify updates ``newest``, ``end`` and the pending burst:

* ``newest`` becomes ``sn_index``.
* ``sn_start`` with ``active`` at 1 and ``end_valid`` at 0 sets
  ``end = sn_index - 1`` and ``end_valid``. Then, whatever ``active`` is, it
  sets ``pend`` and clears ``pend_end_valid``.
* ``sn_last`` sets ``pend_end = sn_index`` and ``pend_end_valid`` if
  ``pend`` is 1, else ``end = sn_index`` and ``end_valid``.

A coarse-timing load of local carrier ``l`` seen at the port in cycle ``x``
rewrites the context at the end of ``x+1``: ``active = 1``,
``pos = ((ct_index + 2) << 16) + (ct_phase << 1)``, ``ontime = 1``,
``rate = integ = 0``, ``z_prev = y_mid = 0``, ``count = 0``, ``first = 1``,
``burst = burst + 1``, ``tracking = 0``, ``end = pend_end``,
``end_valid = pend_end_valid``, ``pend = pend_end_valid = 0``. It also
clears the carrier's skirt valid bits. A burst that was still active is cut
short; its remaining symbols are lost and ``cut`` in ``COUNTERS``
increments, counted when ``active`` is 1 in cycle ``x+1`` even if the slot
ends the burst in that cycle. Every job of the carrier still in flight at
the load loses its write-back, while its symbol and skirt words still go
out. Where a load and a sample notify change one context at the same edge,
the load comes first. A sample with both ``sn_start`` and ``sn_last`` is
taken as a start followed by a last.

The offset of two samples in ``pos`` puts the first on-time interpolant
at the symbol centre that the estimator found. With one sample it would
sit half a symbol off, the Gardner detector's unstable point, and the
loop did not settle in the model.

Scheduling
----------

The scheduler has a 4-bit slot counter, 0 in cycle 0 and incremented in
every cycle. In a cycle where the counter is even, slot ``s = counter / 2``
belongs to local carrier ``s``; slots ``C`` to 7 stay idle. So each carrier
gets a slot every 16 cycles, and the partition starts at most one job every
2 cycles.

In its slot, with ``b = pos >> 16`` and the context as visible in that
cycle, carrier ``l``:

#. does nothing if ``active`` is 0;
#. ends its burst (``active = 0`` at the end of the cycle) if ``end_valid``
   is 1 and ``b + 2 > end``;
#. drops its burst (``active = 0``, ``overrun`` in ``COUNTERS`` increments)
   if ``newest - (b - 1)``, taken as a signed 16-bit number, exceeds 120;
#. otherwise starts a job if ``newest >= b + 2`` and, for an on-time job,
   fewer than 8 symbols are reserved and, if the job is tracking, no
   tracking on-time job started in the previous slot (two cycles earlier).
   Mid jobs are never blocked by the symbol path.

Only tracking on-time jobs send skirt words, so only they are spaced, which
keeps the skirt buffer's write port below one word per cycle. A carrier
that is catching up is never held back by its neighbor. With the spacing
applied to every on-time job, a carrier at C = 6 that fell behind a
tracking lower neighbor lost its one spare slot in three to the rule and
never caught up.

Nothing in the rule depends on a neighbor, so no job ever waits for another
carrier. A job writes back ``pos``, ``ontime``, ``rate``, ``integ``, ``z_prev``,
``y_mid``, ``count``, ``first`` and ``tracking`` at the end of J+13, so they
are visible from J+14, before the carrier's next slot. Notify, load and the
slot own the other fields. Starting an on-time job reserves one symbol; a
symbol leaving the partition's output link frees it.

The job is tracking if ``newest - b <= 3`` when it starts; the
context's ``tracking`` takes this value at the write-back.

Job pipeline
------------

A job started in cycle ``J`` (the job register holds it in ``J``) runs as
below. A step listed in cycle X has its result captured at the end of X.
The one exception is the write-back, whose values are visible from J+14.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - J
     - context read; bank addresses formed
   * - J+1
     - bank read of samples ``b-1`` and ``b`` on ``bk0_`` and ``bk1_``
   * - J+2
     - bank read of samples ``b+1`` and ``b+2``; neighbor state sampled
   * - J+4, J+5
     - read data registered in the partition
   * - J+7
     - skirt buffer read of the word from the lower neighbor (on-time)
   * - J+8
     - skirt buffer read of the word from the upper neighbor (on-time);
       response table read for the lower neighbor
   * - J+9
     - response table read for the upper neighbor
   * - J+10
     - cancelled interpolant ``z`` registered
   * - J+11
     - Gardner error
   * - J+12
     - decision registered; symbol enters the output queue at the end
   * - J+13
     - skirt words registered; context written back at the end
   * - J+14
     - local skirt words start to be written; link words leave

Sample ``s`` lies in ``bk0_`` if ``s`` is even and ``bk1_`` if odd, at
address ``64 l + ((s >> 1) mod 64)``. The top registers the bank's read
data next to the bank, and the partition registers it again at its port.

Interpolator
------------

The Farrow interpolator evaluates the cubic Lagrange polynomial through the
samples ``x_m1, x_0, x_1, x_2`` at indices ``b-1`` to ``b+2``, for I and Q
alike, with ``mu = (pos & 0xffff) >> 6``:

.. code-block:: text

   c3 = -x_m1 + 3*x_0 - 3*x_1 + x_2
   c2 = 3*x_m1 - 6*x_0 + 3*x_1
   c1 = -2*x_m1 - 3*x_0 + 6*x_1 - x_2
   c0 = 6*x_0
   t  = c3
   t  = ((t * mu) >>> 10) + c2
   t  = ((t * mu) >>> 10) + c1
   t  = ((t * mu) >>> 10) + c0
   y  = (t * 10923) >>> 16

The coefficients are scaled by 6 to keep them integer, and the last line
divides by 6. For 12-bit samples every ``c`` fits in 16 bits, ``t`` in 19
bits and ``y`` in 14 bits.

Skirt cancellation
------------------

On an on-time job with count ``S``, the canceller reads the word from the
lower neighbor at address ``{l, 0, S[4:0]}`` in cycle J+7 and the word from
the upper neighbor at ``{l, 1, S[4:0]}`` in J+8 (the address is
``64 l + 32 side + S[4:0]``). A word counts when its valid bit
``valid[l][side][S mod 8]``, as it stands in the read cycle, is 1 and its tag
equals ``{burst, S[6:5]}``; the valid bit is cleared at the end of the read
cycle. Then

.. code-block:: text

   zI = sat14(yI - wI_lo - wI_hi)       (a word that does not count is 0)
   zQ = sat14(yQ - wQ_lo - wQ_hi)

A skirt word is ``{tag[3:0], wQ[13:0], wI[13:0]}``. Mid interpolants are not
cancelled: ``z = y``.

Gardner detector and loop filter
--------------------------------

A mid job only stores ``y_mid = y``. An on-time job computes

.. code-block:: text

   e     = (zI_prev - zI) * yI_mid + (zQ_prev - zQ) * yQ_mid
   es    = sat16(e >>> 12)
   integ = clamp(integ + rnd(es, ki), -2048, 2047)
   rate  = clamp(integ + rnd(es, kp), -2048, 2047)
   z_prev = z; count = count + 1; first = 0

with ``kp`` and ``ki`` from the carrier's ``CTRL`` word. Every job then
advances ``pos = pos + 65536 + rate``, with the rate after the update, and
toggles ``ontime``. A late sampling instant gives a negative error, so the
rate shrinks the step and the next interpolants move earlier.

Both gain terms are rounded to nearest. The Gardner error of random data
spreads far wider than 2^ki, so a floor shift would take about half a unit
from the integrator every symbol, and the loop could only hold that with a
standing timing error, which grows as a carrier gets weaker (the detector's
gain goes with the square of the amplitude). The shift of ``e`` by 12 stays
a floor on purpose: its bias of half a unit in ``es`` cancels the half unit
that the rounding of halves up adds, so the loop settles where the mean
Gardner error is zero. In case ``weak_qpsk``, noiseless QPSK at +-300 per
axis, at ``kp`` 0 and ``ki`` 5, settles within 0.015 samples of the symbol
centre and decides every symbol from its 150th on right. Other bursts at
that level can settle farther off, and one that the estimator starts near
half a symbol off can take longer.

Slicer
------

For QPSK (``CTRL.psk8`` = 0) the soft values are
``soft0 = sat8(zI >>> 4)``, ``soft1 = sat8(zQ >>> 4)`` and ``soft2 = 0``,
and the decision is ``d = (±91, ±91)`` with the signs of ``zI`` and ``zQ``
(0 counts as positive). For 8PSK ``soft2 = sat8((|zI| - |zQ|) >>> 4)`` is
added, and the decision is the nearest of the eight points at odd
multiples of 22.5 degrees with amplitude 127:
``dI = ±(|zI| >= |zQ| ? 117 : 49)`` and ``dQ = ±(|zI| >= |zQ| ? 49 : 117)``.
The symbol is ``{soft2, soft1, soft0}``, with ``sym_first`` equal to the
context's ``first``.

Skirt regeneration
------------------

A decision makes at most one word for each neighbor. The regenerator sends
a word to a neighbor only if, for this on-time job:

* ``CONTROL.skirts`` is 1,
* the job is tracking,
* the neighbor exists, and its state sampled in J+2 shows it active and
  tracking.

The target is the neighbor's first on-time interpolant at least two symbols
after this one, predicted at the nominal symbol period. From this job's
position ``t`` and the neighbor's sampled state (next on-time position
``pn``, count ``Sn``, burst ``Bn``):

.. code-block:: text

   d = signed32(t + 4*65536 - pn)
   k = 1 if d <= 0 else max(1, (d + 131071) >> 17)
   r = signed32(pn + k*131072 - t - 4*65536)
   send only if k < 8 and r < 131072
   phase  = r >> 9                     (0 to 255; r is never negative)
   target = (Sn + k) mod 128
   tag    = {Bn, target[6:5]}

The neighbor's next on-time position is its ``pos`` if its ``ontime`` is 1,
else ``pos + 65536 + rate``. The table is read at ``phase`` for each
neighbor, bits 63:32 for the lower one and bits 31:0 for the upper one, each
half ``{hQ[15:0], hI[15:0]}``. The word is

.. code-block:: text

   wI = sat14((dI*hI - dQ*hQ) >>> 10)
   wQ = sat14((dI*hQ + dQ*hI) >>> 10)

The delay from the decision to its target is therefore always between two
and three symbols, and ``phase`` tells the table where in that symbol the
target lies.

A word for a neighbor in the same partition goes into the local write queue
at the end of J+13, the lower neighbor's first. A word from carrier 0 to its
lower neighbor leaves on ``skirt_lo_out_``, and one from carrier ``C-1`` to
its upper neighbor on ``skirt_hi_out_``, registered at the end of J+13, with
``pos = target[4:0]`` and the tag in the word. It reaches the receiving
partition's port in J+15 and its input register in J+16.

Skirt buffer write port
-----------------------

In every cycle port A writes the first pending word of: the word in the
``skirt_lo_in_`` register, the word in the ``skirt_hi_in_`` register, the
head of the local queue. A link word stays pending until written. A word
for receiving carrier ``r`` and side ``side`` with full count ``target``
(its ``pos`` and the lap in its tag) is accepted only if
``(target - count_r) mod 128 < 8``, with ``count_r`` as visible in the write
cycle. An accepted word is written at address ``64 r + 32 side + pos`` and
sets ``valid[r][side][target mod 8]`` at the end of the cycle; a word that
is not accepted is dropped and writes nothing, but still takes its cycle
of the port. If a set and a clear of one valid bit fall in one cycle, the
bit is cleared.

When two decisions aim at one position, the later word replaces the
earlier one.

Deadline
--------

A decision registered in J+12 must be written by the end of J+20. Local
words are written in J+14 and J+15 unless link words come first, and a
link word in J+16 or J+17. The design asserts on every word that it is
written within the deadline.

Why words are always in time
----------------------------

The sender is tracking, so when its job starts in ``J`` the sample
``b+4`` is not yet written, where ``b`` is the integer part of the
decision's position ``t``. The target lies at least four samples after
``t``, so the receiver's job for it needs sample ``b+6``. Samples of one
carrier are written at least 4C cycles apart (24 at C = 6), so that job
cannot read the buffer before ``J + 8C + 7`` (``J + 55`` at C = 6), well
after the deadline at ``J+20``.

Edge state
----------

Each partition drives ``skirt_lo_out_state`` with the state of local
carrier 0 and ``skirt_hi_out_state`` with that of carrier ``C-1``, from a
register loaded in every cycle with the context as visible in that cycle.
The receiving partition's input register therefore shows the sender's
context as it was three cycles earlier. The state is
``{active, tracking, burst[1:0], count[6:0], pn[31:0]}`` (43 bits), with
``pn`` the next on-time position as defined above.

Output queue
------------

The partition queue holds 8 symbols, output register included. A symbol
entering an empty queue at the end of a cycle is offered on ``sym_`` in the
next cycle. It transfers at the end of a cycle in which ``sym_valid`` and
``sym_ready`` are both 1. The partition captures ``sym_ready`` in a flop
like every other input, so it sees the transfer one cycle later: the queue
pops, and the symbol's reservation is freed, at the end of the cycle after
the transfer, and the next symbol is offered from the cycle after that. The
top's ``sym_ready`` is 0 in that cycle anyway, because its input register
has just filled. The reservation rule keeps the queue from overflowing.

Response table port
-------------------

The regenerator reads the table in J+8 and J+9 of every on-time job,
whether or not it then sends a word. A
register access to the table uses the port in a cycle without a regenerator
read. A write sets the bit mask of the addressed 32-bit half only, so the
other half keeps its value.

Every pin of the table is formed from flops that change only at clock
edges: the read enables ``read_lower`` and ``read_upper``, registered from
J+7, the address ``phase_8`` of each side, the relay's held request
(``request_write``, ``request_address``, ``request_data``) and
``access_request``. The held request has no reset and the others are
cleared by ``table_rst_n`` (Resets), so ``rst_n`` never changes a table pin
inside a cycle and the table keeps every entry. A register access that waits when ``rst_n`` is
asserted is either carried out whole in the first cycles of the reset or
dropped. The register port carries it out again after the reset in both
cases.

Squelch
=======

The squelch stops a carrier's skirts while its loop is far from lock, so
that decisions which are likely wrong are not subtracted from its
neighbors. Each partition has one squelch for its local carriers
(``str_squelch``). With every ``SQUELCH.length`` at 0 it stops nothing.

The filtered timing error is the loop filter's output, the carrier's
``rate`` after the update of an on-time job, which is the value written back
to the context and read in ``RATE``. Its magnitude ``|rate|`` runs from 0 to
2,048 and is compared with the carrier's 12-bit unsigned
``SQUELCH.threshold``, strictly: the symbol is *above* when
``|rate| > threshold``. A threshold of 2,048 or more is never exceeded.

Each local carrier has two settings, ``threshold`` (12 bits) and ``length``
(8 bits), and two state fields, ``run`` (8 bits) and ``squelched``
(1 bit). All four reset to 0 with ``rst_n``. ``length`` at 0 turns the
squelch off.

Update
------

The state changes only at the end of J+13 of an on-time job that writes
back (its burst still equals the context's burst in J+13), with the
settings as visible in J+13:

.. code-block:: text

   if length == 0:              run = 0; squelched = 0
   elif |rate| > threshold:     run = min(run + 1, 255)
                                squelched = squelched or (run >= length)   (the new run)
   else:                        run = 0; squelched = 0

So the squelch engages at the ``length``-th consecutive on-time symbol
above the threshold, and releases at the first on-time symbol that is not
above it. With a threshold of 100 and a length of 2, for example, a
squelched carrier whose next symbol has ``|rate|`` 80 is released, and its
next on-time job sends its skirt words again. A squelched carrier given a
threshold of 2,048 or more is released by its next symbol, at any rate.

Mid interpolants and jobs that lose their write-back change nothing. A
coarse-timing load of the carrier clears ``run`` and ``squelched`` at the
end of ``x+1``, the edge at which it rewrites the context, and wins over an
update at the same edge. The state otherwise holds, also after the burst
ends, until the next load. A write of ``SQUELCH`` changes the settings only:
the state keeps its value and the next update uses the new settings, so a
carrier that is squelched when ``length`` is written to 0 stays squelched
until its next on-time symbol.

Skirts of a squelched carrier
-----------------------------

An on-time job of a carrier whose ``squelched`` is 1 in the job's J+11
sends no skirt word, to either neighbor, local or across a link: the
regenerator's send decisions, taken in J+3, are dropped in J+11. Every
other step of the job is unchanged. The table is still read in J+8 and
J+9, so register accesses to the table see the same port usage, and the
edge state on ``skirt_lo_out_state`` and ``skirt_hi_out_state`` still
follows the context. Only the sender is squelched: the carrier still
receives and subtracts its neighbors' words.

The update that engages the squelch happens in J+13, after that job's own
J+11, so the job that engages it still sends its words, and the next
on-time job is the first without. Likewise the job that releases the
squelch sends none, and the next one sends again.

A squelched job writes nothing into any skirt buffer, so each buffer and
its valid bits hold exactly the words that were sent, and the rule that a
later word aimed at one position replaces an earlier one applies among
those alone. Words of jobs checked before the squelch engaged, the engaging
job's own among them, are still subtracted at their targets, even where
they are written after the engaging update. Where nothing was sent for a
position, the valid bit stays 0 and the word counts as zero. For carrier 0
of a partition the words concerned are those on ``skirt_lo_out_``, and for
carrier ``C-1`` those on ``skirt_hi_out_``, so a squelch at a partition edge
acts on the neighboring partition in the same way.

The squelched carrier's own job steps are unchanged, but its neighbors now
slice without its skirts, so their decisions, their loops and the words
they send back can change. The skirts that the squelched carrier receives,
and with them its own soft values, rate and squelch count, can therefore
change too. Only the reference model tells what the outcome is.

Registers
---------

The settings and state sit in the carrier's reserved words 516 + 8c and
517 + 8c (*Whitethroat-STR interface*, Register map), which the top relays
to the carrier's partition. A write reaches the settings at the end
of the cycle in which the partition holds the relayed request, and a read
returns the state as it stands in that cycle.

Logic
-----

The squelch reads registers that the partition has anyway: the loop
filter's J+13 rate register, which holds the rate before its final clamp
and is clamped to 12 bits again in the squelch, so that the compared value
is exactly the written-back ``rate``; the job pipeline's J+11 and J+13
stages; the contexts' burst numbers; the coarse-timing load register; and
the relay's held request, whose squelch words it decodes itself. It drops
the regenerator's two J+11 send decisions and adds its words to the relay's
read data. Every path starts and ends at a flop in one cycle of ``clk``,
with no exception, and its flops are stitched into the partition's chains
and clocked by its tree like every other flop.

Catch-up and overrun
====================

A carrier starts at the first sample of its burst when its coarse timing
loads, about ``W`` samples behind the writer. It gets a slot every 16
cycles and needs one job per sample, while a sample arrives every 4C
cycles, so at C = 8 it catches up at twice the nominal rate, less the slots
lost to the on-time spacing rule. A 64-sample window leaves it about 65
samples behind, which clears in about 70 samples. At the design's C = 6
a sample arrives every 24 cycles, the ratio is about 1.6, and the lag
clears in about 120 samples. The bank holds 128
samples, and the overrun rule drops a burst whose oldest needed sample is
more than 120 samples behind the newest, which keeps reads clear of the
writer. Dropped bursts are counted in ``COUNTERS``.

Resets
======

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. In test mode the synchronizers pass the
reset port straight through. The partitions use the sample domain's
synchronized reset from the top. What each reset does at the ports, alone
and in mid-traffic, is stated in *Whitethroat-STR interface*.

An asynchronous assertion can fall just before a clock edge. A flop of
another reset domain, a flop without a reset or a memory pin that it reaches
through logic in the same cycle can then take a mix of old and new values.
We avoid this by clearing the flops that drive such inputs with a copy of
the reset that asserts at a clock edge: a two-flop synchronizer of the reset
without a clear (``str_sync``), which asserts one or two edges after the
reset and is released with it.

.. list-table::
   :header-rows: 1

   * - copy
     - clock and reset
     - clears
   * - ``host_rst_n``
     - ``clk_reg``, ``rst_reg_n``
     - the register port's host state (``request_seen``, ``pending``,
       ``owned``)
   * - ``crossing_rst_n``
     - ``clk_reg``, ``rst_n``
     - the request level ``cross_request``
   * - ``table_rst_n``
     - ``clk`` in each partition, ``rst_n``
     - the response table's read enables and address and the waiting
       register access (Response table port)

The register port's held request (``held_write``, ``held_addr``,
``held_wdata``) and read data (``held_rdata``) have no reset, and neither do
the relay's held fields in the partition. Two flops sample the other
domain's asynchronous reset on purpose, because the interface requires an
answer in the same cycle. ``cross_request`` rises only while the
asynchronous copy of ``rst_reg_n`` is released, so no access starts from
inputs that a host in reset may be changing. ``reg_ack`` rises only while
the asynchronous ``clk_reg`` copy of ``rst_n`` is released, and
``reg_rdata`` takes ``held_rdata`` in that cycle whether or not it rises.
The access stays pending until the cycle after ``reg_ack`` rises, so an
acknowledge held back by ``rst_n`` leads to the access being launched again
after the reset. When an assertion meets the edge, each of the two flops
either changes or does not, and the fields that go with it are whole in
both cases.

The banks and the skirt buffer are written and read from flops that
``rst_n`` clears at once, so a reset can corrupt a word in them. Neither
holds anything that is used after a reset. A carrier reads only samples of
a burst that started after the reset, from the burst's first sample on,
and the reset clears every skirt valid bit. Their read ports cannot write.

Scan and clock gating
=====================

Both levels use full scan. The partition has four chains and the top four
of its own, and the partition chains reach the top through its scan ports.
Chains never mix clocks. Each carrier context has its own clock gate
(``sg13g2_slgcp_1`` behind ``str_clock_gate``), enabled in the cycles that
write the context, with the test enable on ``scan_en``.

Size
====

The first synthesis at ``CARRIERS`` = 8 (run ``synth-1`` in ``runs/``)
gave 31,147 logic cells in the partition and 29,254 in the top's own
logic, about twice the 16,000 and 14,000 of the first estimate. The shared
job datapath is about 22,000 cells whatever the carrier count, so the
carrier count moves the partition by only about 1,100 cells per carrier.
We set ``CARRIERS`` = 6, the setting nearest 16,000 per partition, after
re-pipelining: the partition then has 26,438 logic cells (3,724 flops)
against 28,738 at 8 (run ``synth-2``). The design therefore serves 24
carriers at 2.4 Msym/s each, and the aggregate rate is unchanged.

The requirements count the size as placed, which adds the clock trees,
port buffers, hold and antenna repair to the synthesized count. The planned
size is therefore corrected from about 78,000 cells to four times the
partition's placed count plus the top's, without fill (sign-off's
``placed_cells``), with the same 16 SRAMs. The partition places 35,049
cells (run ``repair-p1``) and the top 39,498 (run ``repair-t1``), so the
block is 4 x 35,049 + 39,498 = 179,694 cells. The locked limits keep their
own planned sizes for synthesis (``cells`` = 32,000 in the partition,
28,000 at the top), which the synthesized netlists meet.

The skirt writer's local queue is four entries deep, but legal traffic
never puts more than two words in it (*Verification*, Skirt queue depth).
Entries 2 and 3 are dead area. In the synthesized partition of the RTL
at its freeze they hold 82 flops (41 bits each), and 284 more cells drive
nothing else, so 366 cells and 6,618 um2 in all. A trial synthesis with a
two-entry queue, on a copy of the RTL and recorded in no run, gave 27,148
cells against 27,509 and 398,046 um2 of cell area against 405,637, so 361
cells and 1.9% of the cell area per partition, and about 1,450 cells over
the four. Dead area alone is no reason for an RTL change (RTL freeze), so
the entries stay.

Floorplan
=========

Sizes are those of the floorplans of the released layouts, from the
synthesized netlists at ``CARRIERS`` = 6 with flops counted at their scan
size (the layouts of runs ``repair-p1`` and ``repair-t1``).

.. list-table::
   :header-rows: 1

   * - level
     - cells + macros (um2)
     - outline (um)
     - utilization at floorplan
   * - partition
     - 478,958 + 243,831
     - 1,685.76 x 842.94 (2:1), core 1,662.72 x 820.26
     - 53.0%
   * - spine
     - 568,315 + 1,205,201
     - 3,401.52 x 990.36
     - 52.6%
   * - top die
     -
     - 3,401.52 x 2,676.24
     -

The outlines are those fixed at RTL freeze, and ``make
check-released-floorplan`` holds both levels to release 1.2's floorplans
(die, rows, tracks, pins, macros, blockages and grid). The squelch's cells
take the partition to 53.0% of its core, one point over the planned 52%,
and its placement check bounds the figure at 54%.

.. list-table::
   :header-rows: 1

   * - outline
     - size (um)
     - area (um2)
   * - partition die
     - 1,685.76 x 842.94
     - 1,420,995
   * - partition core
     - 1,662.72 x 820.26, from (11.52, 11.34)
     - 1,363,863
   * - top die
     - 3,401.52 x 2,676.24
     - 9,103,284
   * - top core
     - 3,401.28 x 2,676.24, the whole die on the site grid
     - 9,102,642
   * - top rows (the core as sign-off counts it)
     - 3,401.28 x 982.80, from (0, 846.72)
     - 3,342,778
   * - spine (top rows)
     - 3,401.52 x 990.36
     - 3,368,729

The top's core is the whole die, so that its TopMetal2 grid crosses the
partitions, and its rows are cut back to the spine's two logic bands.

The die is two partitions wide plus one 30 um channel
(2 x 1,685.76 + 30 = 3,401.52 um), and two partitions plus the spine tall.
The spine's height is its area at 53% over the die's width, rounded up to
an even number of 3.78 um rows.

In the partition (R0, spine to the south) the response table lies along the
north edge in the west, and the skirt buffer in the east one step lower,
both R0 with their pins facing south. The region east of the table along
the north edge, 868 x 119 um, carries a partial blockage at 35%, which keeps
room there for a later change to the skirt path. Pins run along the south edge
west to east: symbols, register relay, coarse-timing load, sample notify,
bank 0 reads, clock, reset and test, bank 1 reads, skirts. The two bank
groups are centred over the banks that serve them at the top, so the read
wires run straight down.

At the top, partition 0 is at the north-west (R0), partition 1 north-east
(MY), partition 2 south-east (R180) and partition 3 south-west (MX). The
spine holds two rows of banks back to back, 4 um apart in a row: banks 0,
1, 3, 2 in the upper row with pins up, and 6, 7, 5, 4 in the lower row with
pins down, so each bank lies under the pins that read it. A 40 um gap on
the centre line between banks 1 and 3 and between 7 and 5 carries the
skirt links between partitions 1 and 2 on Metal2, Metal4 and TopMetal1.

The partition's grid is Metal1 rails, Metal5 straps that also cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps, which are its supply pins.
The top adds TopMetal2 over the whole die, joining the partitions' pins,
TopMetal1 straps in the spine's logic bands, and Metal5 over the banks.

Spare cells
-----------

Both levels carry groups of spare gates, so that a later logic change can be
made on the metal layers alone. A group holds the gates that small ECO logic
needs: inverters and a buffer for polarity and repeating, NAND2 and NOR2 for
gating, an AOI21 and an OAI21 for a select or a carry, XOR2 and XNOR2 for a
comparison or an adder bit, and MUX2 for a select or a ripple compare. A
datapath bit of a compare or an add takes one XOR and one MUX2, so a group
has three of each kind. Every cell is the kit's smallest drive except the
buffer, which may have to drive a long wire. No spare flop is provided,
because a new register would also need a clock pin on the tree, and a
state change needs an all-layer change.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
   * - inverter
     - ``sg13g2_inv_1``
     - 2
   * - buffer
     - ``sg13g2_buf_2``
     - 1
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 2 and 1
   * - MUX2
     - ``sg13g2_mux2_1``
     - 3
   * - tie-low
     - ``sg13g2_tielo``
     - 4

The 15 gates have 32 inputs. They are held low by four tie cells, because
the kit's Liberty allows a fanout of 8, and their outputs are left open.

The grid pitch follows from the reach that a typical path can afford. At
the slow corner the median slack of the partition's register data pins was
2.71 ns on release 1.1's routed partition (a quarter of them had less than
2.01 ns). A patch on such a path may spend half of it, 1.35 ns. Two gate
levels in one group take about 0.6 ns at the slow corner, which leaves
0.75 ns for the wire into the group and the wire out of it. An X1 gate of
the kit drives 4.3 ps/fF at the slow corner (``sg13g2_xor2_1`` about
9 ps/fF), and a Metal2 or Metal3 wire is about 0.175 fF/um, so a wire costs
up to 1.6 ps/um. The reach is then 0.75 ns / (2 x 1.6 ps/um), about 230 um.
On a square grid no point is further than one pitch from a group (half a
pitch in each direction), so the pitch is at most 230 um.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch (um)
     - furthest point (um)
     - cells
   * - partition
     - 8 columns x 4 rows over the core
     - 207.8 x 205.1
     - 206
     - 608, 1.9% of release 1.1's 32,174
   * - top
     - 20 columns along the middle of each logic band
     - 170.1
     - 222
     - 760, 1.9% of release 1.1's 39,181

The top's logic bands are 273 um tall, so one row of groups along the middle
of each band is within 137 um of both edges, and the columns are 170 um
apart to stay within the reach.

The groups are placed after global placement (``flow/common/spares.tcl``),
each packed into two rows around its grid point. A point whose group would
touch a macro's halo (12 um in the partition, 20 um at the top, which keeps
the groups off the bank pins) or leave the rows is moved to the nearest
place where the group fits. At the top the 40 um crossing gap with 20 um
either side is kept free as well, and no group lies in a partition channel,
since the spine's rows do not reach them. The detailed placer then
legalizes the groups with the other cells, and they are fixed from then on.
Spare cells and their tie nets are marked dont_touch, so timing repair
neither resizes nor buffers them, and fill goes round them.

A spare instance is named ``spare_r<row>c<column>_<kind><n>``, for example
``spare_r3c5_mux21``, a tie cell ``spare_r<row>c<column>_tie<n>`` and its
net ``spare_r<row>c<column>_low<n>``. A spare is free while every input is
on a tie net of its group, its output has no net, and no kept wire on
Metal1 or Metal2 covers one of its pins. The last condition matters,
because the router is free to run wires over the groups, and a spare under
a kept wire cannot be wired without moving that wire.

The reach above holds for a patch on a path of typical slack. Logic whose
paths have much less can find no spare within the room that its drivers
allow, as a change on the squelch's compare, with its X1 operand drivers,
did (``runs/13_metal_eco.rst``; *Design review*, Spare cells and release
review). A later provision would differ in three ways:

* near logic whose paths have under 1 ns of slack and which a change is
  likely to read (a compare, a state decode), a group within about 50 um
  of its operand drivers, with an XOR2 and a MUX2 for each bit it may read;
* a routing blockage on Metal1 and Metal2 over each group until detailed
  routing is done, so that no kept wire lies over a spare's pins;
* two buffers a group, so that a tapped X1 net can be isolated next to
  its driver.

Timing budgets
==============

Every partition port runs from a flop to a flop, with one exception: the
partition's ``rst_n`` comes from the top's synchronizer and is timed as a
recovery path. The top's side of a port carries the spine wires, up to
2.8 mm, about 1.1 ns when repeated, so it gets 60% of the period:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - input and output delay at a partition port, max
     - 0.6 x 8.680 = 5.208 ns, min 0
   * - left inside the partition, after 0.26 ns uncertainty
     - 8.680 - 5.208 - 0.26 = 3.21 ns
   * - scan shift, both levels
     - 40% of 40 ns outside

Flat timing across both levels (run ``flat-repair-1``) confirms the split.
At the slow corner the worst path into a partition input has 1.086 ns of
setup slack and the worst path out of a partition output 1.493 ns. At the
fast corner hold across the edge is at least 0.134 ns in both modes, on a
path out of a partition output. The budgets are kept as they are.

The bank's clock-to-output time at the slow corner is 6.6 to 6.9 ns. With
0.26 ns uncertainty and 5% derate on the data path, about 1.17 ns is left
for the wire and the capture flop's setup, so the read data is captured
in flops at the bank's pins, and no logic sits between any memory output
and its first flop.

Clocking
========

``clk`` enters on the west edge and is the only clock of the partitions.
The top balances its own tree against the partitions' insertion delay,
taken from their timing views. Each carrier context has its own clock
gate; the other partition registers are clocked directly. ``clk_reg``
clocks only the register port's handshake side at the top. The two clocks
are asynchronous: every crossing goes through a two-flop synchronizer or
is held data qualified by one, and each is bounded by a maximum delay of
one ``clk`` period with hold checks removed. Uncertainty is 0.26 ns for
setup and 0.05 ns for hold in both modes.

Insertion delay and skew
------------------------

``make clock-tree-report`` times both levels flat, from the sign-off runs'
netlists and parasitics, at the slow and the fast corner, and groups the
clock sinks: the top's registers on each clock, each partition's
registers, response table and skirt buffer, and the two clock pins of each
bank. A sink's arrival is taken midway between its early and late arrival,
as sign-off takes it, so the 5% derates cancel. The offset is a group's
mean against the mean of the top's registers. On the netlists and
parasitics of runs ``repair-t1`` (top) and ``repair-p1`` (partition), the
trees are (ns):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - slow mean
     - slow skew
     - slow offset
     - fast mean
     - fast skew
     - fast offset
   * - top registers
     - 5630
     - 2.356
     - 0.189
     -
     - 1.001
     - 0.151
     -
   * - top registers, ``clk_reg``
     - 90
     - 0.548
     - 0.004
     -
     - 0.225
     - 0.005
     -
   * - partition 0 registers
     - 3902
     - 2.215
     - 0.082
     - -0.142
     - 0.932
     - 0.035
     - -0.069
   * - partition 1 registers
     - 3902
     - 2.193
     - 0.082
     - -0.163
     - 0.927
     - 0.035
     - -0.074
   * - partition 2 registers
     - 3902
     - 2.197
     - 0.082
     - -0.159
     - 0.927
     - 0.035
     - -0.074
   * - partition 3 registers
     - 3902
     - 2.172
     - 0.082
     - -0.185
     - 0.911
     - 0.035
     - -0.089
   * - bank 0
     - 2
     - 2.386
     - 0.001
     - +0.029
     - 0.999
     - 0.001
     - -0.001
   * - bank 1
     - 2
     - 2.349
     - 0.001
     - -0.008
     - 0.973
     - 0.000
     - -0.027
   * - bank 2
     - 2
     - 2.306
     - 0.000
     - -0.050
     - 0.937
     - 0.000
     - -0.064
   * - bank 3
     - 2
     - 2.280
     - 0.001
     - -0.076
     - 0.962
     - 0.001
     - -0.039
   * - bank 4
     - 2
     - 2.286
     - 0.000
     - -0.070
     - 0.977
     - 0.000
     - -0.023
   * - bank 5
     - 2
     - 2.329
     - 0.001
     - -0.028
     - 0.968
     - 0.001
     - -0.033
   * - bank 6
     - 2
     - 2.293
     - 0.001
     - -0.063
     - 0.968
     - 0.001
     - -0.032
   * - bank 7
     - 2
     - 2.296
     - 0.000
     - -0.060
     - 0.980
     - 0.000
     - -0.021

Inside every partition the response table is clocked 0.044 ns (slow) and
0.027 ns (fast) before the partition's registers, and the skirt buffer
0.022 and 0.020 ns before, the same in every copy. At the slow corner
the partitions' registers arrive 0.142 to 0.185 ns before the top's, and
at the fast corner 0.069 to 0.089 ns before, well inside the 0.3 ns that
flat timing allows.

The top's own registers spread from 2.260 to 2.448 ns at the slow corner
and from 0.925 to 1.075 ns at the fast one, which matches sign-off's clock
skew of 0.189 ns (run ``repair-t1``). The top repairs hold on the
extracted wires alone, where a repair on the global routes would pad paths
against skew that the routed tree does not have. The banks hang on the
same trunk, from 0.076 ns before to 0.029 ns after the top's registers at
the slow corner, with bank 0 the latest at both corners. A late
bank clock costs hold into the bank's write pins, where the SRAM's own
hold time is 0.35 ns at the fast corner, and setup of the read data,
which leaves the bank 6.6 to 6.9 ns after its clock at the slow corner.

The table is timed with the kit's Liberty files, as the layout, flat
timing and sign-off are.

Static IR drop
==============

The 3% limit is split between the levels, since their drops add: 1.5% in a
partition measured from its TopMetal1 pins, and 1.5% at the top from its
TopMetal2 grid to the partitions' pins and the spine's cells.

RTL freeze
==========

The RTL of both levels was frozen at commit ``92e4d5f``, and the outlines
above and the west-edge pin order (Integration notes, Placement and pins)
were fixed at the same time. An RTL change needs a reason from a report, a
review or a failing test, written in its commit. ``make pin-table`` checks
the pins of every new layout against the frozen list, and ``make
check-released-floorplan`` the floorplans against release 1.2's.

``rtl/`` holds the released function, the squelch included, and the
released layouts are built from it. The layouts of earlier releases were
made by ECO flows on the frozen partition: the squelch ECO
(``runs/09_squelch_eco.rst``), the metal-only attempt
(``runs/13_metal_eco.rst``) and the all-layer release ECO
(``runs/14_release_eco.rst``). Their scripts, patches and sign-off
configurations stay in the tree and build at commit ``41eb8ac``.

128 MHz grade
=============

The grade is release 1.2 laid out again for a sample clock of 128 MHz
(7.8125 ns), 10/9 of 115.2 MHz, which carries 2.667 Msym/s per carrier at
six carriers a partition. It carries release 1.2's function, not the one
this specification describes: the RTL frozen at ``92e4d5f`` with
``eco/01_squelch_rtl.patch`` and ``eco/02_squelch_release.patch``,
synthesized whole at the grade's period. It is built and signed off at
commit ``41eb8ac``, where the make targets and configurations named in
this section run, and in this section the released block is release
1.2. Every latency in cycles, the 8-cycle skirt budget among them, is that
of release 1.2. The levels are ``str_partition_g128`` and
``str_top_g128``, with the clocks, modes and port prefixes of the released
block.

Budgets and margins
-------------------

The grade's functional constraints (``constraints/str_partition_g128.func.sdc``,
``constraints/str_top_g128.func.sdc``) set the period once each; every
budget below is computed from it. Shift mode is the released one.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` in ``func``
     - 7.8125 ns; ``clk_reg`` 20 ns; every clock 40 ns in ``shift``
   * - uncertainty, derates
     - 0.26 ns setup, 0.05 ns hold; 0.95 early and 1.05 late on cells and
       wires, as released
   * - partition port, max
     - 0.6 x 7.8125 = 4.688 ns on the top's side, min 0
   * - left inside the partition
     - 7.8125 - 4.688 - 0.26 = 2.87 ns from flop to pin or pin to flop
       (3.21 ns at 115.2 MHz)
   * - top's scan ports in ``func``
     - 0.4 x 7.8125 = 3.125 ns outside
   * - sample, symbol and register ports
     - 3.5, 3.9 and 9.0 ns, the specification's, as released
   * - resets and ``clk``/``clk_reg`` crossings
     - bounded to one sample period, 7.8125 ns
   * - hold
     - repaired with 0.1 ns on extracted wires at both levels, and the
       top's ECO stage gives input ports and bank pins 0.15 ns at the fast
       corner's wires, as released

Sign-off judges the partition's port budgets as percentages of the
period (``input_pct``, ``output_pct``), so they follow it. The top's scan
ports are given in ns, 3.125, because chain 19 is timed on ``clk_reg`` and
a percentage would be taken of that clock.

Paths
-----

Each path class, what it had at 115.2 MHz, what the released layout gives
at 7.8125 ns, and the slack at the slow corner that the grade aims for at
sign-off. "Released at 7.8125 ns" is flat timing of the released pair
(runs ``release-p2`` and ``release-t1``) with only the clock's period cut,
a reading and not a layout; the global-route figure is the released
partition's own.

.. list-table::
   :header-rows: 1

   * - class
     - released
     - released at 7.8125 ns
     - aim
     - how
   * - two-port reads, skirt buffer (partition)
     - flop behind a buffer, macro clocked 0.12 ns after it
     - -0.03 ns at sign-off's derates, 0.00 ns flat
     - +0.10 ns
     - capture flops at the data pins, macro clocked ahead (below)
   * - two-port reads, eight banks (top)
     - read into the top's ``u_bankN.read_data`` flops
     - +0.089 ns (bank 6)
     - +0.10 ns
     - the same at the top
   * - response table reads
     - 5.0 to 5.5 ns access
     - +1.32 ns
     - +1.0 ns
     - the same rules; it has margin
   * - memories' own inputs (address, data, enables)
     - met with margin
     - +2.79 ns (banks), +1.83 ns (skirt buffer), +3.65 ns (table)
     - +1.0 ns
     - checked as every endpoint; the earlier clock costs 0.1 to 0.2 ns
   * - Farrow to Gardner datapath
     - +0.845 ns at global route (8.68 ns)
     - -0.02 ns
     - +0.15 ns
     - synthesis at the tool's high effort
   * - spine's bank and skirt links (partition ports)
     - +0.92 ns into a partition input, +1.41 ns out of one (flat, ``route-t2``)
     - each side's budget 0.35 to 0.52 ns shorter
     - +0.10 ns at each level and flat
     - budgets of 60/40 from the period; resynthesis of both sides
   * - register relay (``rr_rdata``)
     - met
     - -0.46 ns
     - +0.10 ns
     - resynthesis at the period
   * - scan shift
     - 40 ns
     - unchanged
     - hold +0.10 ns in the flow
     - the released chains and constraints
   * - hold, fast corner
     - +0.115 ns (partition), +0.103 ns (top), +0.079 ns flat
     - unchanged by the period
     - +0.05 ns at sign-off and flat
     - repair on extracted wires with 0.1 ns, as released

The two-port macro bounds the grade. Its read access at the slow corner is
6.45 to 6.86 ns over its Liberty table, 6.96 ns with the 5% late derate at
the load of one flop. With 0.26 ns of uncertainty and 0.34 ns of scan-flop
setup, a flop at the read-data pins keeps 7.8125 - 6.96 - 0.26 - 0.34 =
0.25 ns when the macro and the flop are clocked together. In the released
partition a buffer (``rebuffer149``, 0.25 ns) sat on that wire and the
macro's clock came from a leaf of its own, 0.12 ns after its flops'; the
same layout at 7.8125 ns misses by about 0.03 ns.

Every memory therefore keeps three rules, at both levels
(``flow/common/macro_reads.tcl``, through the grade's settings):

* *Capture flops at the data pins.* A memory's capture flop is a flop whose
  D pin is the only load of one of its ``DOUT`` pins. After global
  placement each is put beside its pin, just outside the memory's halo on
  the side that the pin faces, and legalization moves it onto sites. The
  buffers and inverter pairs that placement left alone on those wires are
  taken out (84 in the grade partition, none at the top), the nets are
  kept from repair (``setDoNotTouch``), and the stage fails if any read
  data pin then drives more than its flop. The response table follows
  this rule too.
* *The two-port memory's clock no later than its flops'.* After the clock
  tree each clock pin of a two-port memory (``A_CLK``, ``B_CLK``) is moved
  from its own leaf to the net above the leaf buffers of its capture
  flops, at the level that most of them share, and higher while that net
  has no room for the pins within the fanout limit of 8 or has the other
  polarity. The memory is then clocked one to three tree levels ahead of
  its flops. A leaf left without a load is removed, and the stage fails if
  a net ends over the limit. The response table keeps its own leaf, since
  it has over 1.5 ns to spare and, moved, its pin's slew came near
  sign-off's 0.15 ns.
* *The memory's own input setup is checked.* Address, data and enable pins
  are ordinary endpoints of the layout's repair and of sign-off, and the
  earlier clock shortens their paths by as much as it leads.

Hold into a memory gains from the earlier clock, and hold from its data
pins to the capture flops has the memory's fast-corner access of about
2 ns. ``make check-macro-reads-g128`` holds both levels to these rules on
the sign-off runs' layouts and parasitics: every read data pin drives one
flop within 50 um (under 10 fF), every two-port memory is clocked no later
than the earliest of its capture flops at the slow and the fast corner,
and every memory's inputs keep 1 ns of setup slack, which bounds what the
lead may cost them. The released partition fails it, on its buffered
reads and on flops up to 166 um from their pins.

Synthesis
---------

Synthesis reads the grade's functional constraints, so it builds for the
period and the port budgets that layout and sign-off use; its own estimate
of the layout (``FLOW-040``) is its guide. The partition is built at the
tool's high effort (``tools/`` names the option), which also builds at the
default and keeps the better: at the default the Gardner's product path
(``u_gardner.left_q`` to ``error_shifted`` and ``addend``, some 30 gates)
ended at -0.005 ns on extracted wires in the flow and +0.089 ns at
sign-off (trial ``g128-x1``); at high effort it is +0.234 and +0.249 ns
(trial ``g128-x2``), with 4% fewer cells. The top is built at the default
effort against the grade partition's slow view.

Floorplan, spares and layout
----------------------------

The layout runs the released stage scripts with the grade's settings read
after the released ones (``flow/str_partition_g128/``,
``flow/str_top_g128/``). The outline is given rather than derived from the
cell area: 1,685.76 x 842.94 um for the partition, and the released
262-row spine for the top. Pins, pin order, macro places, rows, the
partial blockage and the grid then come from the same rules, and
``make check-floorplan-partition-g128`` and ``check-floorplan-top-g128``
compare them with the released floorplans element by element
(``scripts/same_floorplan.py``). The grade's cells start at 52.8% of the
partition's core, and so miss the specification's starting utilization of
52% by 0.8 points: the outline is the released one by definition, and
synthesis at the tool's highest effort gives the same area as at high.
The floorplan check holds the grade to 55% and reports the figure. Spares
follow the released rule (8 x 4 groups in the partition,
20 along each logic band at the top).

Sign-off keeps the released layouts' ports, pins, pin order and outline
through ``[frozen]``. Flat timing on the grade pair, its failing inputs at
the grade's period, the hand-off views and the strict antenna deck are run
as for release 1.2.

As built
--------

This section was written after the exploratory builds ``g128-x1`` and
``g128-x2`` (whose figures it quotes under Synthesis) and before the
recorded layouts. The recorded runs give, against the aims under Paths
(*Runs*, 128 MHz grade, for the paths and their clock arrivals):

.. list-table::
   :header-rows: 1

   * - class
     - aim (ns)
     - worst, grade (ns)
   * - two-port reads, skirt buffer
     - +0.10
     - +0.604, the memory clocked 0.28 ns ahead of the capture flop
   * - two-port reads, eight banks
     - +0.10
     - +0.264 (bank 6); the top's worst path, sign-off +0.264
   * - response table reads
     - +1.0
     - +1.679
   * - memories' own inputs
     - +1.0
     - +1.862 (skirt buffer), +3.730 (table), +2.422 (banks)
   * - Farrow to Gardner datapath
     - +0.15
     - +0.430 (Gardner), +0.420 (Farrow, from the reset port)
   * - spine's bank and skirt links
     - +0.10
     - +0.369 into a partition, +1.303 out of one; +0.621 and +1.018 at
       the top
   * - register relay
     - +0.10
     - +0.205, the partition's worst path (sign-off +0.209)
   * - hold, fast corner
     - +0.05
     - +0.072 (partition), +0.112 (top); flat in run ``flat-g128-1``
   * - scan shift
     - hold +0.10 in the flow
     - the flow's hold +0.114 ns on its routed estimate, with the scan
       enable free; at sign-off shift setup +13.67 ns and hold +0.072 ns
       (partition)

Every class meets its aim; the figures are the flow's timer on the
sign-off runs' parasitics (``make path-classes``) beside sign-off's own
worst slacks. No RTL change and no third patch were needed.
