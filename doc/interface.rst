==================================================
Delayed-jet timing combiner: ports and registers
==================================================

The block (``djc_top``) takes up to four calorimeter hits per compute cycle
from the link block to the north and returns one frame of three 48-bit words
for every bunch crossing. A crossing lasts three compute cycles. Each hit is
calibrated through its lane's mapping table, weighted into energy moments and
summed into one of ``NUM_CONES`` cones. At the end of the crossing the three
most energetic cones are ranked, their mean time and time variance are
computed, and the thresholds selected by the pileup index are applied. A host
loads the tables through a register port on its own clock.

The reference model (``model/``) defines every bit. Where the model and this
document disagree, one of them is wrong and must be fixed.

``NUM_CONES`` is fixed when the block is built. It is 8 in this design, and
you can read it in the ``INFO`` register.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - compute-domain reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - configuration-domain reset, active low
   * - ``hit_valid``
     - in
     - 4
     - ``clk``
     - bit n is high when lane n holds a hit
   * - ``hit_data``
     - in
     - 128
     - ``clk``
     - lane n in bits 32n+31 to 32n (see `Hit word`_)
   * - ``hit_crossing_start``
     - in
     - 1
     - ``clk``
     - marks the first of the three cycles of a crossing
   * - ``frame_valid``
     - out
     - 1
     - ``clk``
     - a frame word is on ``frame_data``
   * - ``frame_start``
     - out
     - 1
     - ``clk``
     - word 0 of a frame is on ``frame_data``
   * - ``frame_data``
     - out
     - 48
     - ``clk``
     - frame word (see `Frame word`_), 0 while ``frame_valid`` is low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - write when high, read when low
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access done, driven by a ``cfg_clk`` register
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data while ``cfg_ack`` is high, 0 otherwise, driven by
       ``cfg_clk`` registers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held at 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, held at 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - ``clk`` or ``cfg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk`` or ``cfg_clk``
     - scan chain outputs, tied low in the RTL until the chains are stitched

The clock frequencies and the port timing budgets are given under "Clocks and
modes" and "Timing budgets" in the document "Delayed-jet timing combiner:
specification".

Hit input
=========

Hit word
--------

Each lane carries one 32-bit hit word. The word is ignored while the lane's
``hit_valid`` bit is low.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - unit
   * - [8:0]
     - crystal index
     - address into the lane's table
   * - [18:9]
     - ET
     - 0.5 GeV, unsigned
   * - [26:19]
     - time
     - 100 ps, unsigned
   * - [31:27]
     - quality
     - flags, compared with ``QUALITY_REJECT``

Crossings
---------

A crossing is three consecutive compute cycles, called phases 0, 1 and 2. The
link block raises ``hit_crossing_start`` in the phase-0 cycle of every
crossing. Up to four hits arrive in each phase, so a crossing holds at most 12
hits. There is no backpressure, and every cycle can carry hits on all four
lanes. How the block follows the markers is given under `Crossing control`_.

Processing
==========

Lane-table word
---------------

Each lane has its own table of 512 words of 16 bits, addressed by the crystal
index.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - [8:0]
     - offset
     - signed time offset, two's complement, in units of 100 ps
   * - [12:9]
     - cone id
     - cone that the crystal belongs to
   * - [13]
     - mask
     - 1 rejects every hit on the crystal
   * - [15:14]
     - spare
     - stored and read back, otherwise unused

The tables are SRAM. Neither reset clears them, and their content is unknown
until the host has written them.

Calibration and accept rule
---------------------------

The calibrated time is ``t = clamp(time + offset, 0, 255)``.

A hit is accepted when all of the following hold:

* its ``hit_valid`` bit is high,
* its crossing is functional (see `Crossing control`_),
* the mask bit of its table word is 0,
* ``quality & QUALITY_REJECT`` is 0.

``QUALITY_REJECT`` and ``PILEUP_SHIFT`` are copied once per crossing, in its
phase-0 cycle, and every hit of the crossing uses that copy.

Moments, cone sums and region sum
---------------------------------

An accepted hit has the moments ``E = ET`` (10 bits), ``E*t`` (18 bits) and
``E*t*t`` (26 bits). It always adds its ET to the region sum. It adds its
moments to cone ``cone id`` only when the cone id is below ``NUM_CONES``, and
to no cone otherwise.

Every cone sums over one crossing and starts from zero in the next. The sums
are E (14 bits), S1 = sum of ``E*t`` (22 bits) and S2 = sum of ``E*t*t`` (30
bits). The region sum is 14 bits. Twelve hits of ET 1023 at t = 255 fit in
every sum, so no sum saturates.

Pileup index
------------

The pileup index of a crossing is ``min(15, region_sum >> PILEUP_SHIFT)``. It
selects the entry ``THRESHOLD[index]`` that every word of the crossing's frame
is judged against, and it is reported in every word.

Mean time and variance
----------------------

For a cone with E > 0, let ``p = floor(log2 E)`` (0 to 13), and let ``k`` be
the seven bits below the leading one of E::

    k = (E >> (p - 7)) & 127      when p >= 7
    k = (E << (7 - p)) & 127      when p < 7

The reciprocal table has 128 entries of two 16-bit fields, rounded up so that
the reciprocal is never below 1/E::

    R[k] = ceil(2^22 / (128 + k))          R[0] = 32768, R[127] = 16449
    Q[k] = ceil(2^29 / (128 + k)^2)        Q[0] = 32768, Q[127] = 8257

The mean time m and the variance v are::

    m_raw = floor(S1 * R[k] / 2^(15 + p))         m = min(255, m_raw)
    D     = S2 * E - S1 * S1                      (never negative, 44 bits)
    v_raw = floor(D * Q[k] / 2^(15 + 2p))         v = min(1023, v_raw)

A cone with E = 0 gives m = 0 and v = 0. The variance is formed from D rather
than as the difference of two means, because the table's error in a mean of
``t*t`` would swamp a 10-bit variance.

The arithmetic gives these bounds, which the model's unit tests check:

* ``m_raw`` is never below ``floor(S1 / E)``, and ``v_raw`` is never below
  ``floor(D / E^2)``.
* With ``a = floor(S1 / E)``, ``m_raw`` is at most ``a + floor(8 * a / 1000)
  + 1``. With ``b = floor(D / E^2)``, ``v_raw`` is at most
  ``b + floor(16 * b / 1000) + 1``. Below saturation the largest excess is
  2 LSB for m and 16 LSB for v.
* A single hit with E below 256 gives m equal to its own t exactly, and v = 0.

Thresholds
----------

Each of the 16 threshold entries is one 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - test
   * - [7:0]
     - delay
     - ``delay_pass = m > delay``
   * - [17:8]
     - variance
     - ``variance_pass = v <= variance``
   * - [31:18]
     - energy
     - ``energy_pass = E > energy``

``delayed_jet`` is the AND of the three results. A cone with E = 0 never
passes the energy test. While ``CONTROL.JET_MASK`` is 1, ``delayed_jet`` is
sent as 0 (see `Delayed-jet mask`_).

Ranking
-------

The frame reports the three cones with the largest E, most energetic first.
Of two cones with equal energy, the lower id ranks first. A crossing without
accepted hits still
sends a frame, naming cones 0, 1 and 2.

Frame output
============

Frame word
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [3:0]
     - cone id
   * - [17:4]
     - cone energy E
   * - [25:18]
     - mean time m
   * - [35:26]
     - variance v
   * - [36]
     - ``delay_pass``
   * - [37]
     - ``variance_pass``
   * - [38]
     - ``energy_pass``
   * - [39]
     - ``delayed_jet``
   * - [43:40]
     - pileup index
   * - [45:44]
     - rank (0 is the most energetic)
   * - [47:46]
     - crossing count modulo 4

With eight cones the cone id is at most 7, so bit 3 is always 0.

The crossing count is the number of crossings since the phase counter was
last aligned, modulo 4. The first aligned crossing is 0. Crossings in load
mode are counted too, but leaving load mode aligns the counter again, so the
first functional crossing after load mode is always 0.

Frame timing and latency
------------------------

Latency is fixed at 16 compute cycles for every crossing. It is counted from
cycle c, in which the crossing's last hit word (phase 2) is on ``hit_data``,
to the cycle in which word 0 of its frame is on ``frame_data``. Each register
stage adds one cycle. The ``INFO`` register reports the value.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - cycle
     - ``hit_*``
     - ``frame_*``
   * - c - 2
     - phase 0, ``hit_crossing_start`` high
     -
   * - c - 1
     - phase 1
     -
   * - c
     - phase 2, last hit word
     -
   * - c + 16
     -
     - word 0 (rank 0), ``frame_valid`` and ``frame_start`` high
   * - c + 17
     -
     - word 1 (rank 1), ``frame_valid`` high
   * - c + 18
     -
     - word 2 (rank 2), ``frame_valid`` high

Frames of consecutive crossings follow each other without a gap, so under
steady traffic ``frame_valid`` stays high and ``frame_start`` is high every
third cycle. Only functional crossings send frames.

Crossing control
================

A phase counter (modulo 3) follows the markers as they leave the input
register. It is either aligned or not aligned.

The counter is not aligned after either reset and after the block leaves load
mode. While it is not aligned, the first cycle with a marker becomes phase 0
of an aligned crossing, and the crossing count starts at 0. From then on the
phase advances every cycle. ``STATUS.ALIGNED`` shows the state. It rises at
the ``clk`` edge after the one that takes in the aligning marker. After a
write that clears ``LOAD`` at edge P, it falls at edge P + 3, unless a marker
taken in at edge P + 2 aligns the counter again.

A crossing is functional when, in its phase-0 cycle, the counter is aligned
or aligns, ``CONTROL.LOAD`` is 0, and the crossing is not cut by a
realignment. The crossing control sees ``LOAD`` two compute cycles after the
register changes, which you cannot observe at the register port. After a
write that clears ``LOAD`` at edge P, the first marker taken in at edge P + 2
or later aligns the counter and begins the first functional crossing. Only hits of
functional crossings are accepted, and only functional crossings send frames.
A crossing that started functional completes, and its frame is sent whole,
even when load mode is entered during it.

While the counter is aligned, the markers are checked in every mode:

* A marker in phase 1 or 2 (stray) sets ``STATUS.MARKER_ERROR``.
* A phase 0 without a marker (missing) sets ``STATUS.MARKER_ERROR``.
* A stray marker realigns the counter when the latest earlier stray marker
  came exactly three cycles before it, so both fell in the same phase of two
  crossings in a row. The realigning marker's cycle becomes phase 0 of a new
  crossing, the crossing count restarts at 0, and both ``STATUS.REALIGNED``
  and ``STATUS.MARKER_ERROR`` are set. The crossing that was in progress is
  cut and sends no frame. The crossing before it was complete and sends its
  frame.

Apart from that, a stray or missing marker changes nothing. Stray markers in
different phases never realign the counter, and an alignment or realignment
forgets every earlier stray marker.

A lasting slip (markers one cycle late from crossing K on) therefore gives
one missing and one stray marker in each of two crossings, then a
realignment. The last complete crossing before the realignment covers the
wrong three cycles but sends its frame, and the cut crossing sends nothing.
Frames are correct again from the first crossing after the realignment, and
the latency of every crossing stays at 16 cycles.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - mode
     - entered by
     - behaviour
   * - functional
     - ``CONTROL.LOAD`` = 0
     - hits are processed and frames are sent, and the lane tables serve
       hit lookups
   * - load
     - ``CONTROL.LOAD`` = 1, set by either reset
     - no new crossing is functional and no frame is sent, and the host can
       load and read the tables
   * - scan shift
     - ``scan_en`` = 1 and ``test_mode`` = 1
     - both clocks run at the scan shift rate and the chains shift,
       without the SRAMs

Load mode has the same clocks and timing as functional mode.

Load mode for the host
----------------------

A lane SRAM serves either the hits or the register port, and no crossing in
flight may see a table or setting change. The accesses that change them
therefore wait until no functional crossing is left in the pipeline.
``STATUS.LOAD_ACTIVE`` rises in cycle c + 25, where c - 2 is the phase-0
cycle of the last crossing that started functional, also when a realignment
then cut it. It never rises earlier than the third cycle after ``LOAD`` is set.
While the counter is aligned, every crossing is functional until ``LOAD``
takes effect, so ``LOAD_ACTIVE`` follows ``LOAD`` by 25 to 27 compute cycles.
It falls one cycle after ``LOAD`` is cleared. After ``rst_n`` both are 1 at
once.

The accesses that only load mode accepts are lane-table reads and writes, and
writes to ``THRESHOLD``, ``QUALITY_REJECT`` and ``PILEUP_SHIFT``. They are
handled as follows:

* While ``LOAD_ACTIVE`` is 1 they are performed.
* While ``LOAD`` is 1 and ``LOAD_ACTIVE`` is still 0, they wait. The wait
  ends at most 27 compute cycles after ``LOAD`` was set, so you need not poll
  ``LOAD_ACTIVE`` before the first table access.
* While ``LOAD`` is 0 they are acknowledged without effect, a read returns 0,
  and ``STATUS.REJECTED_ACCESS`` is set.

To load the block, you set ``CONTROL.LOAD``, write the lane tables, the
threshold table, ``QUALITY_REJECT`` and ``PILEUP_SHIFT``, and clear
``CONTROL.LOAD``. The counter then aligns to the next marker, and frames
start with the crossing that marker begins.

Register port
=============

Handshake
---------

The port uses a four-phase handshake on ``cfg_clk`` and serves one access at
a time::

               (1)                      (2)        (3)   (4)   (5)
    cfg_req    ___/-----------------------------------\___________/----
    cfg_we,
    cfg_addr,
    cfg_wdata  ===X===================================X===========X====
    cfg_ack    ___________________________/-----------------\__________
    cfg_rdata  000000000000000000000000000X read data       X0000000000

1. You raise ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
   stable, and hold them until you see ``cfg_ack``.
2. The block raises ``cfg_ack`` at a ``cfg_clk`` edge when the access is
   done. For a read, ``cfg_rdata`` holds the data while ``cfg_ack`` is high.
   For a write, and for an access refused outside load mode, ``cfg_rdata``
   stays 0.
3. You lower ``cfg_req``.
4. At the first ``cfg_clk`` edge that samples ``cfg_req`` low, the block
   lowers ``cfg_ack``, and ``cfg_rdata`` returns to 0.
5. You may raise ``cfg_req`` again.

The time from (1) to (2) is not fixed, because the request and the answer
each cross a two-flop synchronizer between ``cfg_clk`` and ``clk``, and an
access that only load mode accepts may wait for ``LOAD_ACTIVE``. Your host
must wait for ``cfg_ack`` rather than count cycles. A new request is captured
only when the previous access has finished on both sides, so two accesses
never overlap and never meet on one address. Outside a reset, and as long as
you hold ``cfg_req`` until ``cfg_ack``, ``cfg_ack`` rises only while
``cfg_req`` is high and falls only after ``cfg_req`` has fallen. The resets,
and what they do to an access in progress, are given under `Resets`_.

Handshake timing
----------------

The port is built from two-flop synchronizers, so its timing is fixed in
edges of the two clocks even though the clocks are asynchronous. In the table,
an edge counts after an event when it comes later than the event. An edge that
coincides with an event of the other clock, within the resolving time of a
flip-flop, may count or not. In a zero-delay simulation that is an edge in the
same time step, and the testbench then accepts both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - step
     - edge
   * - capture
     - the first ``cfg_clk`` edge at which ``cfg_req`` is high, ``cfg_ack``
       is low and the port is idle
   * - port idle
     - from the third ``cfg_clk`` edge after the request flag falls, and
       from the edge after the port has seen done fall, but not while the
       port is in reset or sees the compute reset
   * - register access performed
     - fourth ``clk`` edge after the capture edge, where the register
       changes and done rises, and a read returns the registers as they
       stand before that edge
   * - lane-table access
     - the macro is accessed on the fifth ``clk`` edge after the capture
       edge, and done rises on the seventh
   * - load-only access while ``LOAD`` is 1 and ``LOAD_ACTIVE`` is 0
     - performed at the first ``clk`` edge after the one at which
       ``LOAD_ACTIVE`` rises. A lane-table access reaches its macro at the
       second and raises done at the fourth.
   * - ``cfg_ack`` rises, request flag falls
     - third ``cfg_clk`` edge after done rises
   * - ``cfg_ack`` falls
     - first ``cfg_clk`` edge that samples ``cfg_req`` low
   * - done falls
     - third ``clk`` edge after the request flag falls
   * - port sees done fall
     - second ``cfg_clk`` edge after done falls

For example, a read of ``STATUS`` captured at ``cfg_clk`` edge C is
performed at the fourth ``clk`` edge after C, and ``cfg_ack`` rises at the
third ``cfg_clk`` edge after that, which is C + 4 at 40 MHz and 120.24 MHz
unless a ``clk`` edge falls within about 50 ps after C. The next access can
be captured from C + 7.

Withdrawing a request
---------------------

You must hold ``cfg_req`` until ``cfg_ack`` rises. Lowering it earlier does
not cancel an access that the port has captured:

* Lowered before its capture edge, the request is not performed and gets no
  ``cfg_ack``.
* Lowered after its capture edge, the access is performed in full.
  ``cfg_ack`` rises at the edge given above, with the read data on
  ``cfg_rdata``, and falls at the next edge, so it is high for exactly one
  ``cfg_clk`` cycle while ``cfg_req`` is low.
* A new request that you raise before that ``cfg_ack`` is not captured.
  The withdrawn access's ``cfg_ack`` answers it, with the withdrawn access's
  read data, and the new request is never performed.

Your host cannot see the capture edge, so after withdrawing a request it
should wait for the ``cfg_ack`` pulse, or for 16 ``cfg_clk`` cycles, before it
raises the next one. The longest access, a lane-table access that waits for
``LOAD_ACTIVE``, is answered within 14 cycles of its capture.

Register map
------------

Addresses count 32-bit words. Unused data bits read 0. Any address not listed
reads 0 and ignores writes, without an error.

.. list-table::
   :header-rows: 1
   :widths: 18 17 22 9 34

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``LOAD``, 1 selects load mode, and [1] ``JET_MASK``, 1 clears
       ``delayed_jet`` in every frame word (see `Delayed-jet mask`_)
   * - 0x0001
     - ``STATUS``
     - R, write 1 to clear [2:0]
     - 0
     - sticky bits [0] ``MARKER_ERROR``, [1] ``REALIGNED`` and
       [2] ``REJECTED_ACCESS``, live bits [3] ``ALIGNED`` and
       [4] ``LOAD_ACTIVE``
   * - 0x0002
     - ``QUALITY_REJECT``
     - RW, write in load mode only
     - 0
     - [4:0] quality flags that reject a hit
   * - 0x0003
     - ``PILEUP_SHIFT``
     - RW, write in load mode only
     - 0
     - [3:0] right shift of the region sum
   * - 0x0004
     - ``INFO``
     - R
     -
     - [3:0] ``NUM_CONES``, [12:8] latency (16), so 0x00001008 in this
       design
   * - 0x0008
     - ``JET_COUNT``
     - RW
     - 0
     - [31:0] count of delayed-jet frame words (see `Delayed-jet count`_)
   * - 0x0010 to 0x001F
     - ``THRESHOLD[0..15]``
     - RW, write in load mode only
     - 0
     - threshold word (see `Thresholds`_)
   * - 0x1000 + 0x200 L + i
     - ``LANE_TABLE[L][i]``
     - RW, load mode only
     - none
     - [15:0] table word of lane L (0 to 3), entry i (0 to 511)

The reset value of ``STATUS`` is that of its sticky bits. Its live bits show
the state at the time of the read.

Delayed-jet count
-----------------

``JET_COUNT`` is a compute-domain register that counts the frame words sent
with ``delayed_jet`` set, that is the cycles in which ``frame_valid`` and
``frame_data[39]`` are both high. At most one word is sent per cycle. Only
functional crossings send frames, so nothing is counted in load mode. You can
read and write the register in every mode. The register came in release 1.1;
in release 1.0 the address 0x0008 reads 0 and ignores writes.

The count is defined in rising ``clk`` edges. A frame word is loaded at the
edge that begins the cycle in which it is on ``frame_valid`` and
``frame_data`` (for word 0 of a frame, the edge that begins cycle c + 16 in
`Frame timing and latency`_). An access is performed at edge P, the
"register access performed" edge of `Handshake timing`_.

* A read performed at edge P returns the count of every delayed-jet word
  loaded at edge P - 3 or earlier, since the last write or ``rst_n``. A word
  loaded at edge P - 2 or later is not included and is left to the next
  read.
* A write performed at edge P loads the written value. The word loaded at
  edge P - 2 is added to it at edge P, and every later word is counted on
  top of it. Words loaded at edge P - 3 or earlier are replaced by the
  written value.

The three edges come from the count path. An event register takes in the
word one edge after it is loaded, and the counter adds it one edge later.

Your host does not see edge P, so a read under traffic can include or miss
the words of the last few cycles. Consecutive reads still divide the words
between them, and each word is counted in exactly one difference.

The count wraps from 0xFFFFFFFF to 0. You take the difference between two
reads modulo 2^32, and you never need to clear the register. At one word per
8.316 ns cycle, 2^32 words take 35.7 s, so you must read ``JET_COUNT`` at
least once every 35 s. A write is meant for a start value or a test preset.

Delayed-jet mask
----------------

``JET_MASK`` (``CONTROL[1]``) silences the delayed-jet flag of the whole
region without a change of thresholds. It is a compute-domain register bit
beside ``LOAD``, and you can read and write it in every mode. While it is 1,
bit 39 (``delayed_jet``) of every frame word is sent as 0. Bits 36 to 38 are
sent unchanged, so you can still see which tests a cone passed, and so is
every other field. ``JET_COUNT`` counts the words as they are sent, so a
masked word is not counted.

``CONTROL`` reads ``{30'b0, JET_MASK, LOAD}``, for example 0x3 in load mode
with the mask set. Every ``CONTROL`` write writes both bits, so you must give
``JET_MASK`` its intended value also in the writes that enter and leave load
mode.

The mask is defined in rising ``clk`` edges, as ``JET_COUNT`` is. A write
performed at edge W (the "register access performed" edge of `Handshake
timing`_, the fourth ``clk`` edge after the capture edge) changes the
register at W. The frame register takes the mask in with each word, so the
word loaded at edge W is sent with the old mask and every word loaded from
edge W + 1 on is sent with the new one. In the port's cycles, a write
captured at ``cfg_clk`` edge C masks or unmasks every word loaded from the
fifth ``clk`` edge after C on. The edge at which a word is loaded is given
under `Delayed-jet count`_.

A change can fall between two words of one frame, which is then sent partly
masked. Your host does not see edge W, so which word is the first to change
is free as seen from the host.

``rst_n`` clears ``JET_MASK`` and ``cfg_rst_n`` alone never changes it, as
given under `Compute reset`_ and `Configuration reset`_.

The bit came in release 1.5. In earlier releases ``CONTROL[1]`` reads 0 and
ignores writes.

Resets
======

Each clock domain has its own reset, which asserts asynchronously and is
released through a reset synchronizer on its own clock. Its registers leave
reset at the second edge of their clock after the reset rises. Each domain
also sees the other domain's reset, through a reset synchronizer followed by
two plain flip-flops on its own clock, and uses that copy only
synchronously. Counted in rising edges of the receiving clock, the copy falls
at the second edge after the reset falls and rises at the fourth edge after
the reset is released, and registers that the copy controls change one edge
later. As in `Handshake timing`_, an edge that coincides with the reset edge
may count or not, so each of these can come one edge later.

Compute reset
-------------

``rst_n`` alone resets the compute domain. In the table, edges are rising
edges of ``cfg_clk`` counted from the named edge of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - outcome
   * - compute registers
     - ``CONTROL`` returns to 0x1, so ``JET_MASK`` is 0, every register
       returns to its reset value,
       the counter is not aligned and ``LOAD_ACTIVE`` is 1. The lane tables
       keep their content.
   * - ``JET_COUNT``
     - Cleared to 0 at once when ``rst_n`` falls, together with the word in
       its event register, so no word sent before the reset is counted. No
       word is counted after it until you clear ``LOAD``. A read in the
       first cycle after the reset returns 0.
   * - frame outputs
     - 0 at once when ``rst_n`` falls, and 0 until the first frame after you
       clear ``LOAD``. A frame that was partly sent is cut.
   * - hit ports
     - The first ``clk`` edge that samples them is the third after ``rst_n``
       rises. Hits and markers before it are ignored.
   * - ``cfg_ack``
     - It can still rise at the first or second edge after ``rst_n`` falls,
       for an access whose compute-side work ended before ``rst_n`` fell,
       and then carries that access's read data. From the third edge it is
       0, even when ``cfg_req`` is still high.
   * - pending access, request flag
     - Cleared at the third edge after ``rst_n`` falls. Nothing is captured
       from then until the fifth edge after ``rst_n`` rises, when the
       compute domain has long been running. A request that you raise just
       after ``rst_n`` falls can still be captured at the first or second
       edge. Its flag is then cleared at the third edge like any other, and
       the port is idle again as under `Handshake timing`_. After a short
       ``rst_n``, one captured at the second edge can still be performed
       once after the reset, without ``cfg_ack``.
   * - a request that you hold
     - Captured again after the reset, performed against the reset values
       and acknowledged, whether or not it was performed before. A write can
       therefore take effect twice.
   * - request flag left high
     - After ``rst_n`` the compute domain takes no access until it has
       sampled the request flag low, and the flag is cleared at the third
       edge after ``rst_n`` falls. A flag still high from before the reset,
       or from power-up with any content in the holding registers, is
       therefore never performed after the reset, also when ``rst_n`` ends
       before that third edge.
   * - a lane-table write in progress
     - Performed whole or not at all. A write whose enable, address and data
       are at the macros before the first ``clk`` edge after ``rst_n`` falls
       completes at that edge, and one that has not reached them is not
       performed. No other entry of any lane changes. Because the write was
       not acknowledged, you still hold it, and it is performed again after
       the reset.

Every pin of the lane SRAMs changes only at a rising ``clk`` edge, also when
``rst_n`` falls between edges, so the macros never sample a pin in the middle
of a change.

Configuration reset
-------------------

``cfg_rst_n`` alone resets the configuration side. In the table, edges are
rising edges of ``clk``, or of ``cfg_clk`` where stated, counted from the
named edge of ``cfg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - outcome
   * - ``cfg_ack``, ``cfg_rdata``, pending access
     - 0 at once when ``cfg_rst_n`` falls.
   * - request flag
     - Kept. An access that was captured before the reset is performed with
       the held address and data, and its answer is dropped. Its request
       flag falls at the third ``cfg_clk`` edge after its done rises or after
       the port leaves reset, whichever is later.
   * - port
     - Leaves reset at the second ``cfg_clk`` edge after ``cfg_rst_n`` rises,
       and can capture from the third ``cfg_clk`` edge after that.
   * - compute domain
     - Keeps running. Crossings that started functional complete with their
       frames, and no frame follows until you clear ``LOAD``. Because
       ``LOAD`` is set at the third ``clk`` edge, the crossings whose
       markers are sampled on ``hit_crossing_start`` up to the fourth
       ``clk`` edge after ``cfg_rst_n`` falls still send their frames, and
       later ones do not.
   * - ``JET_COUNT``
     - Never cleared by ``cfg_rst_n``. It counts the words of the frames
       that are still sent. A ``JET_COUNT`` write captured before the reset
       is performed with its answer dropped. A write that you hold through
       the reset is performed again after it, as below, so the counter is
       loaded twice. The words loaded between the two perform edges are then
       lost, and the count restarts from the written value as for any write
       at the second perform edge.
   * - ``CONTROL.LOAD``
     - Set at the third edge after ``cfg_rst_n`` falls and held at 1 up to
       and including the fourth edge after ``cfg_rst_n`` rises. A ``CONTROL``
       write performed at one of these edges leaves ``LOAD`` at 1, and one
       performed later takes effect. A write captured before ``cfg_rst_n``
       rises is performed at the fourth edge after its capture edge at the
       latest, so it always leaves ``LOAD`` at 1.
   * - ``CONTROL.JET_MASK``
     - Never changed by ``cfg_rst_n``, so the frames that are still sent
       keep the mask. A ``CONTROL`` write performed while ``LOAD`` is held
       writes ``JET_MASK`` all the same. A write that you hold through the
       reset is performed again after it, as for every register, and writes
       the same value twice.
   * - a request that you hold
     - Captured at the first ``cfg_clk`` edge, from the fifth after
       ``cfg_rst_n`` rises, at which the port is idle after any access
       handed over before the reset. It is then performed and acknowledged
       with its own read data, so a write can take effect twice.

Either reset leaves the block in load mode.

Test mode
---------

With ``test_mode`` at 1 every reset synchronizer passes its raw reset. The
scan tester uses this, and the block keeps working, with these differences:

* The first ``clk`` edge that samples the hit ports is the first after
  ``rst_n`` rises.
* The port leaves reset as ``cfg_rst_n`` rises and can capture from the
  third ``cfg_clk`` edge after the rise. The request flag of an access
  captured before the reset falls at the third edge after its done rises or
  after ``cfg_rst_n`` rises, whichever is later.
* The compute side's copy of ``cfg_rst_n`` falls at the second ``clk`` edge
  after ``cfg_rst_n`` falls and rises at the second edge after it rises, so
  ``LOAD`` is held up to and including that edge. A ``CONTROL`` write
  captured just before a short ``cfg_rst_n`` can therefore take effect, and
  a pulse that falls between two ``clk`` edges does not set ``LOAD``.
* The configuration side's copy of ``rst_n`` rises at the second
  ``cfg_clk`` edge after ``rst_n`` rises.
* A ``rst_n`` pulse that falls between two ``cfg_clk`` edges is not seen by
  the configuration side, and the request flag stays high. If the compute
  side had not raised done for the access when ``rst_n`` fell, it takes the
  access again as if it were captured as ``rst_n`` rises. A register access
  is then performed at the fourth ``clk`` edge after the rise, a lane-table
  access is done on the seventh, and ``cfg_ack`` follows as under
  `Handshake timing`_. If it had raised done, ``cfg_ack`` can still answer
  with the read data from before the pulse, and the compute side can take
  the access once more, so a write can take effect twice.
* After ``rst_n`` the compute side takes the request flag as it stands,
  without first sampling it low, so that such an access is taken again.
  After a power-up in test mode the port's unreset request flag and holding
  registers can therefore start an access that no host made. The scan
  tester sets them by shift.

Where requests meet
===================

The table gives the outcome wherever two requests can meet, or where their
order would otherwise be open. The last column names the testbench run that
shows it. The handshake, output timing and SRAM pin checks run in every run.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - run
   * - two register accesses
     - Cannot meet. The port serves one access at a time.
     - every run
   * - register access while the hits read the lane tables
     - Cannot meet. In functional mode the register side never reaches the
       macros, and a lane-table access is refused.
     - ``load_mode``, ``withdrawn``, ``random``
   * - hit lookup and register access on a lane SRAM
     - Cannot meet. Each lane's SRAM is handed to the register side by its
       own registered copy of ``LOAD_ACTIVE``, and a table access waits until
       then.
     - ``load_mode``, ``config_reset``
   * - write to ``THRESHOLD``, ``QUALITY_REJECT`` or ``PILEUP_SHIFT`` and a
       crossing that uses it
     - Cannot meet. The write is performed only while ``LOAD_ACTIVE`` is 1,
       when no functional crossing is in the pipeline.
     - ``load_mode``, ``random``
   * - write of 1 to a ``STATUS`` bit at the edge where an event sets it
     - The event wins, and the bit stays set. A stray or missing marker sets
       ``MARKER_ERROR`` at the second ``clk`` edge after the edge that takes
       in the marker, and a write performed one edge later clears it.
       ``REALIGNED`` is set at the same edge as ``MARKER_ERROR``.
     - ``markers``
   * - ``CONTROL.LOAD`` set in the middle of a crossing
     - A crossing that started functional completes with its frame. The
       crossing control sees ``LOAD`` two compute cycles late, so the
       crossing after the write can still be functional. Seen from the
       host, which crossing is the last functional one is free, because the
       host does not see the edge at which its write is captured.
     - ``load_mode``, ``withdrawn``
   * - ``CONTROL.LOAD`` cleared in the middle of a crossing
     - The crossing in progress started in load mode and sends no frame. The
       counter drops its alignment, and the next marker begins the first
       functional crossing (count 0).
     - ``load_mode``, ``withdrawn``
   * - load-only access while ``LOAD`` is 0
     - Acknowledged without effect, a read returns 0, and
       ``REJECTED_ACCESS`` is set.
     - ``load_mode``
   * - load-only access while ``LOAD`` is 1 and ``LOAD_ACTIVE`` is 0
     - Waits until ``LOAD_ACTIVE`` is 1, then is performed.
     - ``config_reset``
   * - request withdrawn before ``cfg_ack``
     - As under `Withdrawing a request`_. Performed when captured, with a
       ``cfg_ack`` pulse of one ``cfg_clk`` cycle, and a request raised
       before that pulse takes it and is not performed.
     - ``withdrawn``
   * - single stray marker, single missing marker
     - ``MARKER_ERROR`` is set and nothing else changes.
     - ``markers``
   * - lasting marker slip
     - Realignment at the second stray marker in the same phase, as under
       `Crossing control`_. ``MARKER_ERROR`` and ``REALIGNED`` are both set.
     - ``markers``
   * - ``rst_n`` alone in mid-traffic
     - As under `Compute reset`_. No frame is sent until you clear ``LOAD``,
       and a frame that was partly sent is cut.
     - ``compute_reset``
   * - ``rst_n`` at any point of the ``clk`` period while the lane SRAMs
       serve hits, after a load whose last table access was a write
     - The SRAM pins hold until the next ``clk`` edge. No stale write
       reaches a macro, and the tables keep their content.
     - ``compute_reset``
   * - lane-table write and ``rst_n``
     - The write is performed whole or not at all, and no other entry
       changes, as under `Compute reset`_.
     - ``compute_reset``
   * - ``rst_n`` alone in mid-access
     - As under `Compute reset`_. An access whose compute-side work ended
       before ``rst_n`` fell may still be acknowledged in the first cycles of
       the reset, with its own read data. A request that you still hold is
       captured again after the reset and performed then.
     - ``compute_reset``
   * - ``rst_n`` while ``cfg_ack`` is high and you still hold the request
     - ``cfg_ack`` falls at the third ``cfg_clk`` edge while ``cfg_req`` is
       high. The request is captured again after the reset, performed
       against the reset values and acknowledged again, so a read returns
       the value after the reset and a write takes effect twice.
     - ``compute_reset``
   * - access in the first cycle after ``rst_n`` ends
     - Captured once the configuration side stops seeing the compute reset,
       when the compute domain is already running. It is performed and
       acknowledged normally.
     - ``compute_reset``, ``test_mode``, ``jet_mask``
   * - test-mode ``rst_n`` pulse inside an access, between two ``cfg_clk``
       edges
     - The compute side restarts the access as the pulse ends, as under
       `Test mode`_, and it is acknowledged once.
     - ``test_mode``
   * - hits in the cycles after ``rst_n`` ends
     - Ignored until the first ``clk`` edge that samples the hit ports, as
       under `Compute reset`_. The block is in load mode, so no hit gives a
       frame until you clear ``LOAD``. Markers from that edge on align the
       counter.
     - ``compute_reset``, ``test_mode``
   * - ``cfg_rst_n`` alone in mid-traffic
     - ``LOAD`` is set. Crossings that started functional complete with their
       frames, and no frame follows until you clear ``LOAD``.
     - ``config_reset``, ``test_mode``
   * - ``cfg_rst_n`` alone in mid-access
     - Every access captured before the reset is performed with the held
       address and data, and its answer is dropped. A request that you still
       hold when the reset ends is captured and performed again, so a write
       can take effect twice.
     - ``config_reset``, ``test_mode``
   * - ``cfg_rst_n`` while ``cfg_ack`` is high and you still hold the
       request
     - ``cfg_ack`` and ``cfg_rdata`` are 0 at once. The request is captured
       again after the reset and answered again.
     - ``config_reset``
   * - ``CONTROL`` write and ``cfg_rst_n``
     - ``LOAD`` stays 1 for a write performed while the reset copy holds it,
       which includes every write captured before ``cfg_rst_n`` rises, and
       ``JET_MASK`` takes the written value. The edges are given under
       `Configuration reset`_ and `Test mode`_.
     - ``config_reset``, ``test_mode``
   * - access in the first cycle after ``cfg_rst_n`` ends
     - Captured once the port leaves reset and is idle after any access
       handed over before the reset. The old access cannot acknowledge it,
       so it is acknowledged with its own read data.
     - ``config_reset``, ``test_mode``, ``jet_mask``
   * - ``JET_COUNT`` write and a delayed-jet word at one edge
     - The word loaded two edges before the write is performed is added to
       the written value, and a word loaded three edges before it is
       replaced, as under `Delayed-jet count`_.
     - ``jet_count``
   * - ``JET_COUNT`` read and a delayed-jet word
     - A word loaded three edges before the read is performed is included,
       and a word loaded two edges before it is left to the next read.
     - ``jet_count``
   * - ``JET_COUNT`` write held through ``cfg_rst_n``
     - Performed before the reset with its answer dropped, and performed and
       acknowledged again after it. The count restarts from the written
       value at the second perform edge.
     - ``jet_count``
   * - ``rst_n`` alone while ``JET_COUNT`` counts
     - The count and its event register are cleared, also by a test-mode
       pulse that falls between two ``clk`` edges. An access in the first
       cycle after the reset reads 0, or loads its value, and nothing is
       counted until you clear ``LOAD``.
     - ``jet_count``
   * - ``cfg_rst_n`` alone while ``JET_COUNT`` counts
     - The count is kept, and the frames of crossings that complete after
       ``LOAD`` is set are counted. An access in the first cycle after the
       reset sees the count kept.
     - ``jet_count``
   * - ``JET_MASK`` write and a frame word at one edge
     - The word loaded at the perform edge W keeps the old mask, and the
       word loaded at W + 1 takes the new one, also inside a frame, as
       under `Delayed-jet mask`_.
     - ``jet_mask``
   * - ``JET_MASK`` write and ``JET_COUNT``
     - Words are counted as sent. A masked word is never counted, and the
       count goes on from the first unmasked word loaded at W + 1.
     - ``jet_mask``
   * - ``rst_n`` alone while ``JET_MASK`` is 1
     - The mask is cleared, and ``CONTROL`` reads 0x1 in the first cycle
       after the reset. Once you clear ``LOAD``, ``delayed_jet`` follows the
       thresholds again.
     - ``jet_mask``
   * - ``cfg_rst_n`` alone while ``JET_MASK`` is 1
     - The mask is kept, the frames that are still sent are masked, and
       ``CONTROL`` reads 0x3 in the first cycle after the reset.
     - ``jet_mask``

North-edge pin order
====================

All hit and frame pins are on the north edge, on Metal4, at a pitch of 4.0 um
and centred on the die's vertical centre line. Pin i (0 to 182) has its centre
at ``x = W/2 + (i - 91) * 4.0 um``, where W is the die width. Within each
group the pins follow the order given, west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pins i
     - signals
   * - 0 to 32
     - ``hit_valid[0]``, ``hit_data[0]`` to ``hit_data[31]``
   * - 33 to 65
     - ``hit_valid[1]``, ``hit_data[32]`` to ``hit_data[63]``
   * - 66
     - ``hit_crossing_start``
   * - 67
     - ``frame_valid``
   * - 68
     - ``frame_start``
   * - 69 to 116
     - ``frame_data[0]`` to ``frame_data[47]``
   * - 117 to 149
     - ``hit_valid[2]``, ``hit_data[64]`` to ``hit_data[95]``
   * - 150 to 182
     - ``hit_valid[3]``, ``hit_data[96]`` to ``hit_data[127]``

The south edge holds the ``cfg_*`` ports, ``clk``, ``rst_n``, ``cfg_clk``,
``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. Their
order there is free and is set by the flow. No pin is on the east or west
edge.
