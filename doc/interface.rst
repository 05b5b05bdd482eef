Interface of tse
================

The block ``tse`` is driven by two asynchronous clocks: ``clk`` (115.2 MHz) for all
signal processing and ``pclk`` (50 MHz) for the APB register file. Every port below
belongs to exactly one of them. Numbers are two's complement unless a field is
marked unsigned, and bit ranges are written high to low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 8.68 ns
   * - rst_n
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - in_valid
     - in
     - 1
     - clk
     - one sample beat, valid-only (no ready)
   * - in_ping
     - in
     - 1
     - clk
     - the beat is the first sample of a ping
   * - in_data
     - in
     - 128
     - clk
     - quadrant k in bits 32k+31 to 32k, I in the upper and Q in the lower 16 bits
   * - ang_valid, ang_ready
     - out, in
     - 1, 1
     - clk
     - angle stream handshake; a beat moves in a cycle where both are high
   * - ang_ping
     - out
     - 1
     - clk
     - the beat is the first one sent for a ping
   * - ang_data
     - out
     - 64
     - clk
     - sample beat or gap marker, see `Angle stream`_
   * - tgt_valid, tgt_ready
     - out, in
     - 1, 1
     - clk
     - target stream handshake
   * - tgt_last
     - out
     - 1
     - clk
     - last beat (beat 17) of a record
   * - tgt_data
     - out
     - 64
     - clk
     - record beat, see `Target stream`_
   * - pclk
     - in
     - 1
     -
     - APB clock, 20 ns
   * - presetn
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - paddr
     - in
     - 16
     - pclk
     - byte address; bits 1 to 0 are ignored
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - pwdata, prdata
     - in, out
     - 32, 32
     - pclk
     - APB3 data
   * - pready, pslverr
     - out
     - 1, 1
     - pclk
     - APB3 completion and error
   * - scan_en
     - in
     - 1
     - clk, pclk
     - scan shift enable; also the clock gates' test enable
   * - scan_mode
     - in
     - 1
     -
     - held at 1 in scan test; bypasses the reset synchronizers
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - clk, pclk
     - scan chains 0 to 6 on clk, chain 7 on pclk

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The RTL ties
``scan_out`` low; the chains are stitched in the layout.

Sample input
------------

A beat is one sample set of the four quadrants (q0 fore-port, q1 fore-starboard,
q2 aft-starboard, q3 aft-port). Beats arrive at most once every 480 ``clk``
cycles. A beat with ``in_ping`` set starts a new ping, and its in-ping index is 0.
Each later beat of that ping has the next index (18 bits, wrapping).

The core holds one beat in a holding register while the matched filter finishes
the previous sample. A beat that arrives while the holding register is still full
is dropped and counts in ``OVERRUN_COUNT``. At 480 cycles per beat no overrun
occurs for any replica length.

After a core reset, and until the first beat with ``in_ping`` that arrives once
the configuration bank has reached the core, every beat is discarded without a
count. The first ping after a reset therefore always starts with the programmed
replica length and shift.

Angle stream
------------

Each processed sample gives one sample beat. A gap marker is sent ahead of the
first sample beat after one or more samples were dropped.

.. list-table:: ang_data
   :header-rows: 1

   * - beat
     - bit 63
     - bits 62 to 32
     - bits 31 to 16
     - bits 15 to 0
   * - sample
     - 0
     - power code (unsigned, see the specification)
     - along angle
     - athwart angle
   * - gap marker
     - 1
     - bits 62 to 18 are 0; bits 17 to 0 are the in-ping index of the next sample beat
     -
     -

Angles are binary angles: the full 16-bit range is one turn, so 0x4000 is +90
degrees and 0x8000 is -180 degrees.

The output FIFO holds 4 beats. A sample whose beat does not fit is dropped and
counts in ``ANG_DROP_COUNT``. Once a sample has been dropped, the next sample is
sent only if both a marker and its sample beat fit, so the marker and the sample
that it announces are never separated. ``ang_ping`` is set on the first beat
sent after the first sample of a ping, whether that beat is a marker or a sample
beat. If the ping's first sample was dropped, that beat is a marker, and its
index says where the ping's data resume. The input can't be stalled, so a low
``ang_ready`` never delays the matched filter.

Target stream
-------------

A record is 18 beats, sent in order with ``tgt_last`` on beat 17. The
correction produces about one bin beat every 4 cycles, so ``tgt_valid`` can
be low between the beats of a record.

.. list-table:: record
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63 to 32
     - sample count of the peak (unsigned, samples processed since the core reset, first one 0)
   * - 0
     - 31 to 14
     - in-ping index of the peak
   * - 0
     - 13 to 10
     - echo length in samples (1 to 15)
   * - 0
     - 9 to 5
     - scaling shift used by the peak's ping
   * - 0
     - 4 to 2
     - FFT block exponent (0 to 6)
   * - 0
     - 1
     - window clipped: a window sample lay outside the peak's ping and was loaded as zero
   * - 0
     - 0
     - 0
   * - 1
     - 63 to 48, 47 to 32
     - along and athwart angle of the peak sample
   * - 1
     - 31
     - 0
   * - 1
     - 30 to 0
     - power code of the peak sample
   * - 2 to 17
     - 16 bits each
     - corrected bin levels, beat 2+j holds bins 4j (bits 15 to 0) to 4j+3 (bits 63 to 48)

Bin levels are signed, in units of 1/64 dB. Records leave in the order of
their peaks.

Registers
---------

Registers are 32 bits wide and sit at byte addresses. Reserved bits read as 0
and ignore writes. A write to a read-only register, or to a read-only bit of
STATUS, is ignored and completes without ``pslverr``. An access to an unmapped
address completes with ``pslverr`` and reads as 0. Register accesses take no
wait state.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x54534502
     - bits 31 to 8 block identifier (``TSE`` in ASCII); bits 7 to 0 revision
   * - 0x004
     - STATUS
     - RO, W1C
     - 0x5
     - bit 0 core reset seen (sticky, write 1 to clear); bit 1 core ready, 1 while window accesses are served and the core holds a configuration bank sent since its last reset, 0 while the core is in reset; bit 2 configuration transfer busy, 1 from the completion of a configuration write, and from either reset, until the core has taken the bank (see `Where requests meet`_)
   * - 0x008
     - REPLICA_LEN
     - RW
     - 0
     - bits 8 to 0: replica length L in taps, read back as written; above the maximum the maximum applies
   * - 0x00C
     - SHIFT
     - RW
     - 0
     - bits 4 to 0: right shift of the accumulators to 24 bits, read back as written; above 16, 16 applies
   * - 0x010
     - THRESHOLD
     - RW
     - 0x7FFFFFFF
     - bits 30 to 0: least power code of a peak
   * - 0x014
     - ECHO
     - RW
     - 0x00000F01
     - bits 3 to 0 least echo length; bits 11 to 8 largest echo length
   * - 0x018
     - SPREAD
     - RW
     - 0x0000FFFF
     - bits 15 to 0 alongship limit; bits 31 to 16 athwartship limit, where 0 applies bits 15 to 0 to both angles
   * - 0x01C
     - CAPABILITY
     - RO
     -
     - bits 1 to 0 N_MAC; bits 24 to 16 maximum replica length (112 N_MAC)
   * - 0x020
     - OVERRUN_COUNT
     - RO
     - 0
     - bits 15 to 0, saturating
   * - 0x024
     - SAT_COUNT
     - RO
     - 0
     - samples with a saturated quadrant component, bits 15 to 0, saturating
   * - 0x028
     - ANG_DROP_COUNT
     - RO
     - 0
     - dropped angle samples, bits 15 to 0, saturating
   * - 0x02C
     - TGT_DROP_COUNT
     - RO
     - 0
     - targets dropped at a full queue, bits 15 to 0, saturating
   * - 0x030
     - STALE_COUNT
     - RO
     - 0
     - targets dropped because their window was overwritten, bits 15 to 0, saturating
   * - 0x034
     - RECORD_COUNT
     - RO
     - 0
     - records sent, bits 15 to 0, wrapping

The counters live in the core and are cleared by a core reset. The APB side
reads a snapshot that the core refreshes continuously. The core takes all six
counters at the ``clk`` edge at which it sends the snapshot, with their counts
as they stand at that edge. A record counts from the second ``clk`` edge after
the one at which its last beat moves, and an overrun from the third after the
one that samples its beat. The snapshot then holds still until the APB side has
acknowledged it. The request passes a two-stage synchronizer and one more
register, so the APB side loads all six counters at once at the fourth ``pclk``
edge after the send. The acknowledge returns the same way, and the core sends
the next snapshot at the fourth ``clk`` edge after it, so a round takes more
than 3 ``pclk`` + 3 ``clk`` and at most 4 ``pclk`` + 4 ``clk`` cycles (5
``pclk`` cycles at the nominal clocks).

After ``presetn`` rises every counter reads 0 until the APB side loads the
first snapshot. With the core out of reset that load comes at the seventh
``pclk`` edge after ``presetn`` rises at the nominal clocks.

A counter read returns the loaded snapshot as it stands at the ``pclk`` edge
that ends the setup phase. It was sent more than 4 ``pclk`` cycles and at most
8 ``pclk`` + 4 ``clk`` cycles before that edge (over 80 and at most 195 ns at
the nominal clocks), so a change is visible within 16 ``pclk`` cycles. All
counters held on the APB side at one time come from one snapshot, the counts
of one ``clk`` edge.

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - address
     - memory
     - word
   * - 0x1000 + 4i, i = 0 to 511
     - u_replica
     - tap i: I in bits 23 to 12, Q in bits 11 to 0; bits 31 to 24 read 0
   * - 0x2000 + 8k, + 4
     - u_refgain, bin k = 0 to 63
     - +0 gain, +4 reference level, both signed, 1/256 dB
   * - 0x4000 + 8w, + 4
     - u_beam_along, w = 0 to 511
     - +0 bits 31 to 0, +4 bits 63 to 32 of the cell word
   * - 0x6000 + 8w, + 4
     - u_beam_athwart, w = 0 to 511
     - as u_beam_along

A window access holds ``pready`` low until the core has done it in a free cycle
of that memory, then completes with the read data or the write done. One access
is in flight at a time. A half of a 64-bit word is written alone by the macro's
bit mask.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - replica write and matched filter
     - The write is done in one of the 32 idle cycles of a sample period. A sample uses the replica as it stands when its first tap is read, so a write that completed before the sample's beat arrived is used, and one still in flight when the beat arrives may or may not be (the order is free).
   * - table write and a record in progress
     - Each bin of a record reads u_refgain and both beam tables once, while the record is unloaded. A write that completed before the record's peak was accepted is used by every bin; for a write in flight during the unload the order is free, bin by bin.
   * - configuration write and a sample period
     - THRESHOLD, ECHO and both SPREAD limits apply at the start (capture cycle) of the first sample period after the bank reached the core. REPLICA_LEN and SHIFT apply only from the next beat with ``in_ping``. A bank that arrives while the matched filter is idle applies at once. The bank reaches the core no sooner than 3 ``clk`` cycles after the write completes, so a beat that arrives within 3 ``clk`` cycles of the write still sees the previous bank.
   * - two configuration writes in quick succession
     - Each write starts a transfer of the whole bank, and a write during a transfer sends the bank again when it ends, so the last values always arrive. A transfer round takes more than 3 ``pclk`` + 3 ``clk`` and at most 4 ``pclk`` + 4 ``clk`` cycles, as a counter snapshot round does. With the core out of reset, STATUS bit 2 clears at most 7 ``pclk`` + 8 ``clk`` cycles after the last configuration write completes (210 ns at the nominal clocks).
   * - back-pressure on the angle stream and new samples
     - Samples are dropped, never delayed; see `Angle stream`_.
   * - back-pressure on the target stream and new targets
     - Accepted targets wait in a 16-entry queue. A target holds a queue entry from its acceptance until its load starts. A target that finds the queue full is dropped (``TGT_DROP_COUNT``). A target whose window has been overwritten before it is loaded is dropped (``STALE_COUNT``). A record is sent whole or not at all.
   * - the scaling shift and waiting targets
     - Each target carries the shift of its own ping, and its correction uses that value.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer. Each side of every crossing also takes the other
domain's reset, synchronized as data into its own clock, and clears its end of
the crossing synchronously. A reset of one domain therefore never changes a
register of the other domain outside that register's own clock edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what it keeps
   * - rst_n alone
     - 200 ns (23 ``clk`` and 10 ``pclk`` cycles)
     - matched filter, angle unit, peak detector, queue, spectrum unit, correction, counters, the core end of every crossing and the pclk end of every crossing (pending window accesses end with ``pslverr``)
     - APB registers; the configuration is sent again once the core leaves reset
   * - presetn alone
     - 200 ns
     - APB registers (to their reset values), STATUS, the pclk end and the core end of every crossing
     - the core keeps running with its last configuration until the reset values arrive once presetn ends
   * - both
     - 200 ns
     - everything
     -

A core reset invalidates the contents of u_replica, u_refgain, u_beam_along and
u_beam_athwart, because an asynchronous reset can cut a memory access in its
setup window. After STATUS bit 0 shows a core reset, the host must reload the
replica and all tables before the next ping. STATUS bit 0 is set whenever the
core is in reset, and is 1 after ``presetn`` ends.

While ``rst_n`` is low the core ignores ``in_valid`` and holds ``ang_valid`` and
``tgt_valid`` low. The core leaves reset at the second ``clk`` edge after
``rst_n`` rises. A window access whose setup phase begins between ``rst_n``
falling and the sixth ``pclk`` edge after the core leaves reset completes at
once with ``pslverr``, and a window access in flight when the core reset begins
ends with ``pslverr``. At the nominal clocks that sixth edge comes at most 7
``pclk`` cycles after ``rst_n`` rises. The APB side can't see a core reset
that ends before the third ``pclk`` edge after ``presetn`` rises. After
``presetn`` rises it treats the core as just out of reset, so a window access
whose setup phase begins before the sixth ``pclk`` edge after ``presetn`` rises
completes with ``pslverr``. For a core reset that the APB side can't see,
only this rule applies. Register accesses are always served. While
``presetn`` is low ``pready`` is low and no access is taken.

Outside scan mode, a register access whose setup phase begins within 2
``pclk`` cycles after ``presetn`` rises can take up to 2 wait states, because
the reset synchronizer still holds the APB side. In scan mode
(``scan_mode`` = 1) the synchronizers are bypassed, so such an access completes
without a wait state.

Revisions
---------

The ID register gives the revision in bits 7 to 0. Releases 1.0 and 1.1 are
revision 1, and release 1.2 is revision 2.

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - SPREAD bits 31 to 16
   * - 1
     - 0x54534501
     - read 0, writes ignored; bits 15 to 0 limit both angles
   * - 2
     - 0x54534502
     - athwartship limit, read back as written; 0 applies bits 15 to 0 to both angles

Nothing else differs between the revisions: ports, timing, reset values, the
other registers and every ordering rule are the same. Software written for
revision 1 writes 0 to SPREAD bits 31 to 16, and so sees revision 1 behaviour
on revision 2. The athwartship limit travels with the alongship limit through
the configuration bank, so both limits of one bank apply from the same sample
period, and a core reset, an APB reset or a write during a ping treats them as
it treats SPREAD in revision 1.

Two-lane derivative
~~~~~~~~~~~~~~~~~~~

tse_mac2 is revision 2 built with two multiply lanes. It reads the same ID
(0x54534502), has the same ports at the same positions, and differs from
revision 2 in these values alone:

.. list-table::
   :header-rows: 1

   * - item
     - revision 2
     - tse_mac2
   * - CAPABILITY
     - 0x00700001 (N_MAC 1, up to 112 taps)
     - 0x00E00002 (N_MAC 2, up to 224 taps)
   * - REPLICA_LEN above the maximum
     - 112 applies
     - 224 applies

A replica of 224 taps fits the replica macro and is written through the
memory window as any other. Two lanes apply a replica of L taps in half the
cycles that one lane takes, so the full 224-tap replica keeps the sample
period of the full 112-tap one, with the same 32 idle cycles for replica
writes. Software reads CAPABILITY to find the largest
replica that the block takes.
