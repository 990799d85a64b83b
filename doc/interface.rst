Interface
=========

The block has one clock, one reset, a west stream that carries samples and configuration, and two east streams that
carry decided symbols and burst reports to the Reed-Solomon decoder. Everything seen at the ports is defined here.
The arithmetic that turns samples into symbols is defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 60

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - The only clock, 1.024 GHz in functional mode and 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low. It is registered at the west edge before it is used.
   * - ``w_valid``
     - in
     - 1
     - west
     - A west beat is offered.
   * - ``w_data``
     - in
     - 64
     - west
     - The west beat.
   * - ``w_ready``
     - out
     - 1
     - west
     - The block accepts the offered beat. Driven from a register, ANDed with the inverse of the west register of
       ``rst_n``.
   * - ``e_sym_valid``
     - out
     - 1
     - east
     - A symbol word is offered.
   * - ``e_sym_data``
     - out
     - 16
     - east
     - The symbol word.
   * - ``e_rpt_valid``
     - out
     - 1
     - east
     - A report is offered.
   * - ``e_rpt_data``
     - out
     - 64
     - east
     - The report.
   * - ``e_ready``
     - in
     - 1
     - east
     - The decoder accepts a symbol word and a report in this cycle. One ready serves both streams.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Held at 0 in functional mode and at 1 in shift mode.
   * - ``scan_in``
     - in
     - 16
     - west
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - east
     - Scan chain outputs.

Transfers
---------

A beat, a symbol word or a report is transferred on a rising edge of ``clk`` at which its valid and the matching
ready are both 1. A symbol word and a report can be transferred on the same edge. Once a valid is raised, the data
is held and the valid stays high until the transfer or until a reset takes it down (Reset).

``e_ready`` must be driven independently of ``e_sym_valid`` and ``e_rpt_valid``. The decoder must never wait for
either valid before it raises ``e_ready``, because the block advances its whole pipeline only while the registered
``e_ready`` is high, so an empty output would never fill. The decoder must also never hold ``e_ready`` low for
1,024 consecutive cycles while both valids are low. The top module carries an assertion of this rule: it fails when
``e_ready`` stays low for 1,024 consecutive cycles while both valids are low. Chip integration should keep that
assertion enabled in its own simulations. The assertion counts only cycles in which the internal reset is 0, and a
reset starts the count again.

``e_ready`` is registered at the east edge. When ``e_ready`` is low at edge k, every pipeline, context and loop
register of the block holds its value at edge k + 1 and after, until the edge after ``e_ready`` is seen high
again. Symbol words and reports already offered stay offered. A two-entry output queue holds what the pipeline
delivers in the cycle in which ``e_ready`` fell, so no output is lost or repeated. On the west side ``w_ready`` is
driven from a register behind a two-entry input queue, so at most two beats are accepted from edge k until the
block runs again.

When eight bursts are tracking, their rings hold the samples that their next symbols need and ``e_ready`` is high,
the block delivers one symbol word in every cycle.

West beats
----------

``w_data[63:60]`` gives the beat kind. Descriptors and configuration headers start a packet. A packet continues
with the beats that follow it until the next packet start.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Kind
     - Beat
     - Use
   * - ``4'h8``
     - descriptor
     - Starts a segment of one burst.
   * - ``4'h9``
     - configuration header
     - Starts a configuration packet.
   * - ``4'h0``
     - sample beat
     - Three samples of the current segment.
   * - ``4'h1``
     - configuration data
     - Data of the current configuration packet.
   * - other
     - reserved
     - Accepted and discarded without a report.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 59:52
     - tag
     - Burst tag, given back in every symbol word and report of the burst.
   * - 51:41
     - entry
     - Modem table entry of the transmitting modem, 0 to 2047.
   * - 40:37
     - profile
     - Burst profile, 0 to 15.
   * - 36:30
     - length
     - Segment length in beats, minus one (1 to 128 beats).
   * - 29
     - first
     - The segment is the first of its burst.
   * - 28
     - last
     - The segment is the last of its burst.
   * - 27:16
     - count
     - Number of symbols N of the burst, preamble included (1 to 4,095). Read only when first is 1.
   * - 15:0
     - reserved
     - Ignored.

A segment ends after its declared length or at the next packet start, whichever comes first. A segment that is cut
short simply has fewer beats. The samples of a burst are the sample beats that its segments actually delivered.
Reserved beats and configuration data beats inside a segment are discarded and do not count towards its length.

Sample beat
~~~~~~~~~~~

``w_data[59:0]`` holds three complex samples. Bits 19:0 hold the earliest. Within a sample, bits 9:0 are the in-phase
part and bits 19:10 the quadrature part. Each part is a 10-bit two's complement number with 9 fraction bits. Samples
are matched-filter outputs at two samples per symbol.

Configuration header
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 59:58
     - target
     - 0 profile, 1 loop gains, 2 modem table entry, 3 reserved (the packet is discarded).
   * - 57:47
     - address
     - Modem table entry. A profile or a loop gain set uses bits 50:47.
   * - 46:0
     - reserved
     - Ignored.

A profile packet has two data beats, a loop gain packet one and a modem entry packet three. A packet that is cut
short by a packet start is discarded whole, and nothing is written. Data beats after a packet's last one are
discarded. Bits of a data beat that no field names are ignored. A data beat outside a configuration packet, and a
sample beat outside a segment, are discarded.

Profile
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Beat, bits
     - Field
     - Meaning
   * - 0, 2:0
     - modulation
     - 0 QPSK, 1 8-QAM, 2 16-QAM, 3 32-QAM, 4 64-QAM. Codes 5 to 7 act as QPSK.
   * - 0, 7:3
     - preamble length
     - Preamble length Lp in symbols, minus one (1 to 32 symbols).
   * - 0, 9:8
     - preamble level
     - v, giving the level P = 2v + 1 of both components of every preamble symbol.
   * - 0, 13:10
     - pattern 63:60
     - Upper bits of the preamble pattern.
   * - 1, 59:0
     - pattern 59:0
     - Lower bits of the preamble pattern.

Preamble symbol n is taken from pattern bits 2n (in-phase sign) and 2n + 1 (quadrature sign). A bit of 1 means
negative. The symbol is P times (plus or minus 1, plus or minus 1).

Loop gains
~~~~~~~~~~

One set of loop gains belongs to each profile number. Each gain is a right shift, so a larger value means a smaller
gain. The loops are defined in the specification.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - kp
     - Carrier loop proportional shift.
   * - 7:4
     - ki
     - Carrier loop integral shift.
   * - 11:8
     - ktp
     - Timing loop proportional shift.
   * - 15:12
     - kti
     - Timing loop integral shift.
   * - 19:16
     - kg
     - Gain loop shift.

Modem table entry
~~~~~~~~~~~~~~~~~

An entry has 156 bits. Data beat 0 carries entry bits 59:0, beat 1 bits 119:60 and beat 2 bits 155:120 in its bits
35:0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 20k+9 : 20k
     - tap k, I
     - In-phase part of equalizer tap k (k = 0 to 5), 10 bits, 9 fraction bits.
   * - 20k+19 : 20k+10
     - tap k, Q
     - Quadrature part of tap k.
   * - 131:120
     - timing offset
     - Unsigned fraction of one sample period (a half-symbol), in units of 1/4096.
   * - 147:132
     - frequency offset
     - Signed phase step per symbol, in units of 1/65536 turn.
   * - 155:148
     - gain
     - Unsigned, 4 integer and 4 fraction bits.

The table is stored in four 2048-word memories. Memory j holds entry bits 39j+38 to 39j at the entry's address.
A burst's write-back rewrites memory 3 alone, with the new gain, frequency and timing offsets and the tap 5
quadrature bits 9:7 that the burst read at its start. The memories start unknown, so every entry must be configured
before a burst names it. Profiles and loop gains are held in registers, which also start unknown.

East words
----------

Symbol word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 15:8
     - tag
     - The burst's tag.
   * - 7
     - preamble
     - The symbol lies in the preamble (symbol index below Lp).
   * - 6
     - last
     - The symbol is the burst's last (index N - 1).
   * - 5:3
     - I
     - In-phase decision index (d + 7) / 2 of the decided level d, an odd number from -7 to 7.
   * - 2:0
     - Q
     - Quadrature decision index.

All N symbols of a burst are sent in order, the preamble included. The decision is always the slicer's, also in the
preamble.

Report
~~~~~~

A report of code 0 closes a burst. Codes 1 to 5 report an upstream error.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - code
     - 0 burst done, 1 to 5 upstream error (see below).
   * - 59:52
     - tag
     - Tag of the descriptor.
   * - 51:41
     - entry
     - Modem table entry of the descriptor.
   * - 40:29
     - timing offset
     - Code 0: the timing offset written back. Otherwise 0.
   * - 28:13
     - frequency offset
     - Code 0: the frequency offset written back. Otherwise 0.
   * - 12:5
     - gain
     - Code 0: the gain written back. Otherwise 0.
   * - 4:1
     - peak
     - Code 0: the preamble peak offset k*, 0 to 8. Otherwise 0.
   * - 0
     - reserved
     - 0.

A burst's done report is offered at the earliest one cycle after its last symbol word has been transferred. The
order of the reports of one tag is the order of their bursts in the stream. The order between reports of different
tags, and between error reports and done reports, is free.

Bursts
------

A burst is open from its first descriptor until the end of the segment that its last-segment descriptor starts.
A first descriptor that cuts short a burst's last segment is checked after that burst has closed.
A tag is in use from the burst's first descriptor until the burst's done report has been transferred. Eight bursts
can be in flight, one in each context.

A first descriptor (first = 1) is checked in this order.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - The tag belongs to an open burst.
     - Error report, code 4.
   * - Eight bursts are open.
     - Error report, code 1 (a ninth opening).
   * - An open burst names the same entry.
     - Error report, code 2.
   * - N is 0, or the declared segment length is below ceil((2 Lp + 7) / 3) beats.
     - Error report, code 5.
   * - The tag is still in use by a closed burst, or no context is free.
     - ``w_ready`` stays low until the old burst's report has left and a context is free. The wait always ends,
       because closed bursts have all their samples.
   * - Otherwise.
     - The lowest free context takes the burst. Its profile and loop gains are copied, and the read of its entry is
       queued in stream order with configuration writes.

A continuation descriptor (first = 0) whose tag belongs to an open burst adds a segment to that burst. One whose
tag does not gives an error report of code 3. On every error the descriptor's segment is accepted and discarded,
and no context is taken. Error reports follow the stream order of their descriptors.

The samples of a burst are written into its context's ring of 128 beats. ``w_ready`` stays low while a beat would
overwrite a beat that the burst still needs. A burst starts to track once its first segment has been correlated and
its entry has been read. It ends with symbol N - 1. The done report and the write-back follow that symbol. A context
becomes free when the done report has been transferred, the write-back is done or dropped, and the last beat of the
burst's last segment has been accepted. Beats that arrive after the last symbol has been computed are accepted and
discarded. Samples past the burst's last accepted beat, and samples before its first, read as zero.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Configuration write to an entry whose burst has read it and not yet written back.
     - The write takes effect in stream order. The burst's write-back is dropped. The burst's report is unchanged.
   * - Burst start read of an entry whose previous burst has not yet written back.
     - The read waits until that write-back is done or dropped. Later configuration writes and reads wait behind it.
   * - Two bursts on one entry.
     - Allowed only when the first burst's last segment came before the second's first descriptor. The second reads
       the first's write-back. Otherwise the second is an upstream error (code 2).
   * - A ninth opening.
     - Error report, code 1.
   * - A continuation with an unknown tag.
     - Error report, code 3.
   * - Staging write and pipeline read on one memory in one cycle.
     - The read wins. The write waits in a four-beat buffer for that memory, and ``w_ready`` falls when the buffer is
       full.
   * - Configuration of a profile or loop gain set used by an open burst.
     - Takes effect for later bursts only. Each burst uses the copy taken at its first descriptor.
   * - Symbol word and report in one cycle.
     - Both are offered. Their order between the two streams is free.
   * - Symbols of different bursts.
     - Their interleaving at the east port is free and can change with timing. The symbols of one burst stay in
       order, and every symbol and report is a function of the west stream's contents alone.

Reset
-----

Reset clears the control state: the input and output queues, the packet parser, the contexts, the table request
queue and every valid bit. It keeps the modem table, the profiles and the loop gains, and does not clear datapath
registers. A reset while ``e_ready`` is low clears the frozen registers too, because the internal reset opens every
clock gate.

Edge L is the first edge at which ``rst_n`` is sampled low, and edge H the first edge after it at which ``rst_n`` is
sampled high. A signal that rises at edge k is 1 in the cycle after edge k, so a transfer that needs it can take
place at edge k + 1 at the earliest. ``rst_n`` passes through two registers. The first, at the west edge, rises at
edge L and falls at edge H. The second holds the internal reset, which rises at edge L + 1 and falls at edge H + 1.
The input and output queues are cleared at every edge from L + 1 to H + 1, and the rest of the control state at
every edge from L + 2 to H + 1.

``w_ready``, ``e_sym_valid`` and ``e_rpt_valid`` are 0 in every cycle from edge L to edge H + 1. Each is held at 0
while the west register is 1. In the cycle after edge H the register behind ``w_ready`` still holds the 0 loaded at
edge H, and the output queues are empty. No transfer therefore takes place on any port at any edge from L + 1 to
H + 1. This holds for a reset of any length, down to a single edge (H = L + 1).

A transfer at edge L completes before the block sees the reset and belongs to the traffic before it. A beat
accepted at edge L is cut with its burst or packet like any other beat in flight, and a symbol word or report
transferred at edge L has been delivered. A word that is offered and not taken at edge L is withdrawn without a
transfer and is lost.

``w_ready`` rises at exactly edge H + 1 after every reset, and the first beat is accepted at edge H + 2. The
register behind ``w_ready`` is loaded with 1 at edge H + 1 whatever the input queue, the parser and ``e_ready``
hold, because the internal reset is still 1 and the west register is already 0. A beat offered in the first cycle
after reset waits for ``w_ready`` and is accepted at edge H + 2. ``e_sym_valid`` and ``e_rpt_valid`` stay 0 after
reset until new traffic gives a symbol word or a report.

.. list-table::
   :header-rows: 1
   :widths: 28 28 26 18

   * - Reset
     - ``w_ready``
     - ``e_sym_valid``, ``e_rpt_valid``
     - First beat accepted
   * - Power-up, ``rst_n`` low from the first edge
     - Unknown before edge L, 0 from edge L, rises at edge H + 1.
     - Unknown before edge L, 0 from edge L.
     - Edge H + 2
   * - In mid-traffic with ``e_ready`` high
     - 0 from edge L, rises at edge H + 1.
     - 0 from edge L.
     - Edge H + 2
   * - While ``e_ready`` is low and the block is frozen
     - 0 from edge L, rises at edge H + 1.
     - 0 from edge L.
     - Edge H + 2
   * - One edge (H = L + 1), in any of the cases above
     - 0 from edge L, rises at edge L + 2.
     - 0 from edge L.
     - Edge L + 3

After reset the parser is idle. It discards beats until a packet start. No symbol word or report of a burst that
reset cut is offered after it, and its tag can open a new burst. A continuation descriptor names no open tag and
gives an error report of code 3. A configuration packet that reset cut is lost. Which of the configuration writes
and write-backs in flight at edge L are made is free, and each is made whole or not at all. A packet whose last beat
was accepted at edge L - 1 or earlier has been made if ``e_ready`` was high from that edge on and no other beat, table
request or write-back was waiting. A profile or loop gain packet whose last beat was accepted at edge L is then made
too, and a modem entry packet is not.
