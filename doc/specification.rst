Llanquihue-UBR specification
============================

Llanquihue-UBR is the timing and carrier recovery block of a DOCSIS 3.0 upstream burst receiver. It takes
matched-filtered single-carrier QAM samples of up to eight interleaved bursts from the west, recovers symbol timing,
gain and carrier phase for each burst, and sends decided symbols and one report per burst east to the Reed-Solomon
decoder. It is one flat block in the ASAP7 kit, named ``ubr``, clocked at 1.024 GHz (976.5625 ps), with eight SRAM
macros. The port-level behaviour is given in the interface document. This document gives the arithmetic, the
schedule, the units, the memories, the stall, reset and modes, and the floorplan.

The Python model in ``model/`` implements this arithmetic and the stream rules, and it is the reference for the
RTL, bit for bit. The loop forms follow the two reference documents. The preamble-aided start takes the phase of a
data-aided correlation as the carrier phase at the middle of the preamble and carries it back to the first preamble
symbol, as in "A Study on a New Carrier Recovery Algorithm for Coherent Burst-mode Communication Systems", section 2.C
(Phase offset Estimation). The decision-directed tracker is the second-order loop of the same document's section 2.D
(Phase Tracking, equation 10), with the proportional and integral coefficients of "DPLL implementation in carrier
acquisition and tracking for burst DS-CDMA receivers", section "Classical second-order-DPLL architecture in DS-CDMA
system" (equations 1 and 2), restricted here to powers of two.

Notation
--------

Every requantization rounds half up and saturates. ``rnd(x, n)`` drops n fraction bits of the integer x with rounding
half up, that is ``(x + 2^(n-1)) >> n`` with an arithmetic shift, and ``rnd(x, 0) = x``. ``sat(x, w)`` limits x to the
signed range of w bits and ``usat(x, w)`` to the unsigned range. Sums and products inside one formula are exact.
Complex values are written (I, Q), and a formula written for one component applies to both.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Quantity
     - Format
     - Meaning
   * - sample x, interpolated sample u
     - s10, 9 fraction bits
     - Matched-filter output, two samples per symbol.
   * - equalizer tap w
     - s10, 9 fraction bits
     - From the modem table.
   * - equalizer output q
     - s12, 9 fraction bits
     - Range -4 to 4.
   * - gain g
     - u8, 4 fraction bits
     - Applied gain, from the gain accumulator G (u16, 12 fraction bits).
   * - scaled value v
     - s13, 8 fraction bits
     - In constellation level units: a point of level 7 reads 7 x 256. The extra integer bit holds a 64-QAM corner
       (magnitude 9.9 levels) at any carrier phase.
   * - derotated value z
     - s12, 8 fraction bits
     - In constellation level units.
   * - phase theta
     - u16
     - Fraction of a turn.
   * - frequency integrator F
     - s24, 8 fraction bits
     - Phase units per symbol. The stored frequency offset f is F rounded to whole units and saturated to s16
       (Burst end).
   * - sample position P
     - signed, 12 fraction bits
     - In samples (half-symbols) from the burst's first sample.
   * - timing offset t
     - u12
     - Fraction of one sample, stored in the modem table.
   * - timing rate R
     - s20, 16 fraction bits of a sample
     - Integral state of the timing loop.

Context schedule
----------------

The datapath is an eight-slot barrel. A slot counter runs from 0 to 7, and slot s carries context s. Each context
therefore sees one slot every eight cycles, and the block delivers one symbol per cycle when all eight contexts are
tracking. A slot carries a bubble when its context holds no tracking burst, or when the samples that the symbol needs
have not yet arrived. A bubble moves down the pipeline like a symbol and changes no loop state. Loop state lives in
per-context registers that only valid symbols write.

The carrier loop has eight cycles from the derotator input of symbol n to the derotator input of symbol n + 1 of the
same burst. The timing loop's correction from symbol n is applied to the interpolation of symbol n + 3 of the same
burst, counted in that burst's symbols: a three-entry queue per context advances only on that context's valid
symbols. The symbols and reports are therefore a function of the west stream's contents alone.

Per-burst arithmetic
--------------------

Samples x[m] are numbered from the burst's first sample, three to a beat, earliest first. x[m] is 0 for m below 0 and
for m at or past three times the number of beats that the burst's segments delivered.

Preamble correlation
~~~~~~~~~~~~~~~~~~~~

The preamble has Lp symbols p_n = (plus or minus 1, plus or minus 1) from the profile's pattern. For each of the nine
half-symbol offsets k = 0 to 8 the correlator forms

``C_k = sum over n = 0 .. Lp-1 of conj(p_n) x[k + 2n]``

that is ``Re += pI xI + pQ xQ`` and ``Im += pI xQ - pQ xI``, over the samples of the first segment. Samples beyond the
first segment count as 0. With a and b the larger and the smaller of ``|Re C_k|`` and ``|Im C_k|``, the metric is
``M_k = max(a, a - (a >> 3) + (b >> 1))``, which lies within 3% of ``|C_k|`` at every phase of C_k. The peak k* is the
lowest k of largest M_k.

The phase phi of C_{k*} comes from a CORDIC in vectoring mode. With (X, Y) = (Re, Im), a vector with X below 0 is
first turned by half a turn (X and Y negated, phi = 32768, else phi = 0). Then, for i = 0 to 13, if Y is 0 or more,
X, Y and phi become X + (Y >> i), Y - (X >> i) and phi + A_i, else X - (Y >> i), Y + (X >> i) and phi - A_i, with
arithmetic shifts and ``A_i = floor(65536 atan(2^-i) / 2 pi + 0.5)``. phi is taken modulo 2^16.

Start state
~~~~~~~~~~~

The entry gives the taps w, the timing offset t, the frequency offset f and the gain g. The fractional position of
the peak is judged from its neighbours. With M- and M+ the metrics at k* - 1 and k* + 1, ``D = M+ - M-`` and
``Cc = 2 M_{k*} - M+ - M-``. The parabola through the three metrics peaks at k* + D / 2Cc. At an end of the range
the missing neighbour is taken from the curvature of the pulse, as ``2 M_{k*} - M_n - rnd(3 M_{k*}, 2)`` with M_n
the one neighbour, so that ``Cc = rnd(3 M_{k*}, 2)``. The estimate is kept within the range, so D is taken as at
most 0 at k* = 8 and at least 0 at k* = 0. The stored offset is a fraction modulo one sample, and the start is the
candidate k* + t or k* - 1 + t nearest the estimate, or sample 0 where that candidate lies before it. Without a
division this is

``j = -1`` if ``(2t - 4096) Cc > 4096 D``, else ``j = 0``, and ``P_0 = max(0, (k* + j) 4096 + t)``.

A clean burst (no noise, frequency offset or echo) whose preamble has 16 symbols or more, at a level P no lower than
the largest component level of its data (1 for QPSK, 3 for 8-QAM and 16-QAM, 5 for 32-QAM, 7 for 64-QAM) and within
the samples' range, then starts within half a sample of its symbol 0 wherever symbol 0 lies from sample 0 to sample
8, with the stored offset exact or up to 0.2 sample from the arrival. That is measured on the model, not proven. The
correlation at an offset later than the true one takes in the first data symbols after the preamble, so a weaker
preamble can be outweighed by a few large data symbols. Below that level, bursts of 8-QAM to 64-QAM were seen to
start a sample off, and with P = 1 a 32-QAM or 64-QAM burst up to eight samples off, more often the shorter the
preamble. A preamble that saturates the samples was also seen to start a sample off.

The loops start at ``theta_0 = (phi - rnd(f (Lp - 1), 1)) mod 2^16`` (the correlation phase belongs to the middle of
the preamble and is carried back to its first symbol), ``F_0 = 256 f``, ``G_0 = 256 g``, ``R_0 = 0``, an empty
correction queue and an equalizer delay line of zeros.

Interpolator
~~~~~~~~~~~~

The interpolator is a cubic Lagrange interpolator in Farrow form. For symbol n the position is rounded to 8 fraction
bits, ``Q8 = rnd(P_n, 4)``, giving the base sample ``i = Q8 >> 8`` and ``mu = Q8 mod 256``. With x taken at i - 1 to
i + 2:

.. code-block:: text

   a3 = -x[i-1] + 3 x[i] - 3 x[i+1] + x[i+2]
   a2 = 3 x[i-1] - 6 x[i] + 3 x[i+1]
   a1 = -2 x[i-1] - 3 x[i] + 6 x[i+1] - x[i+2]
   a0 = 6 x[i]
   h2 = a2 + rnd(a3 mu, 8)
   h1 = a1 + rnd(h2 mu, 8)
   h0 = a0 + rnd(h1 mu, 8)
   u  = sat(rnd(683 h0, 12), 10)

The coefficients are six times the Lagrange polynomial's, and 683 / 4096 stands for one sixth. Each symbol gives two
outputs, u_{2n} at P_n and u_{2n+1} at P_n + 4096, with the same mu.

Equalizer and gain
~~~~~~~~~~~~~~~~~~

The equalizer has ``EQ_TAPS`` taps (4 to 6) spaced by half a symbol. Its delay line E holds u_{2n+1}, u_{2n},
u_{2n-1}, u_{2n-2}, u_{2n-3} and u_{2n-4}, and ``q = sat(rnd(sum over k below EQ_TAPS of w_k E_k, 9), 12)`` with
complex products. Taps at and above ``EQ_TAPS`` in the table are not used. The gain stage applies
``g_n = usat(rnd(G_n, 8), 8)`` as ``v = sat(rnd(q g_n, 5), 13)``.

Derotator and slicer
~~~~~~~~~~~~~~~~~~~~

The sine table is addressed by ``idx = rnd(theta_n, 6) mod 1024`` and holds ``COS[k] = floor(511 cos(2 pi k / 1024) +
0.5)`` and ``SIN[k]`` alike. The derotator forms ``zI = sat(rnd(vI c + vQ s, 9), 12)`` and ``zQ = sat(rnd(vQ c - vI s,
9), 12)``.

The slicer decides each component as the nearest odd level ``L = 2 floor(z / 512) + 1``, limited to the
modulation's range.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Modulation
     - Largest level (I, Q)
     - Note
   * - QPSK
     - 1, 1
     -
   * - 8-QAM
     - 3, 1
     - Rectangular, four by two.
   * - 16-QAM
     - 3, 3
     -
   * - 32-QAM
     - 5, 5
     - Cross: a corner decision (+-5, +-5) moves the component of smaller ``|z|`` to +-3 with its sign, the quadrature
       one when ``|zI| = |zQ|``.
   * - 64-QAM
     - 7, 7
     -

The decision d is what is sent east. The loops use a reference r, which is the preamble symbol P p_n for n below Lp
and the decision d after the preamble.

Loops
~~~~~

All three loops are updated by every valid symbol of the burst.

.. code-block:: text

   carrier   e   = zQ rI - zI rQ
             F'  = sat(F + rnd(256 e, ki), 24)
             th' = (th + rnd(F', 8) + rnd(16 e, kp)) mod 2^16
   gain      eg  = 256 (|rI| + |rQ|) - (|zI| + |zQ|)
             G'  = usat(G + rnd(16 eg, kg), 16)
   timing    et  = (rI[n-1] zI[n] + rQ[n-1] zQ[n]) - (rI[n] zI[n-1] + rQ[n] zQ[n-1]),  0 for n = 0
             R'  = sat(R + rnd(16 et, kti), 20)
             c_n = sat(rnd(16 et, ktp) + rnd(R', 4), 12)
             P_{n+1} = P_n + 8192 + c_{n-2}   (c_m = 0 for m below 0)

The timing detector is the Mueller and Mueller detector with the reference symbols.

Burst end
~~~~~~~~~

After symbol N - 1 the burst writes back ``t = P_{N-1} mod 4096``, ``f = sat(rnd(F_N, 8), 16)`` and
``g = usat(rnd(G_N, 8), 8)``, with F_N and G_N the values after the last update. The same values go into the done
report.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - ingress
     - ``ubr_ingress``
     - West input queue, beat parsing, descriptors, configuration packets into the profile and loop gain
       registers and the table queue, tag-to-context map, burst and tag rules, error reports, ring flow control and
       one four-beat write buffer per staging memory.
   * - preamble
     - ``ubr_preamble``
     - One correlator over the first segment as it is written, three samples per cycle at nine offsets, the peak and
       its neighbours' metrics, and an iterative 14-step CORDIC.
   * - staging
     - ``ubr_staging``, ``ubr_sram_staging``
     - Four staging memories, read and write arbitration per memory, read hold registers and skids.
   * - fetch
     - ``ubr_fetch``
     - Slot counter of the datapath, per-context sample windows (two beats and one sample) and read pointers, fill
       reads at burst start, zero beats past a closed burst's end, bubbles on a starved ring, released beat counts.
   * - interpolator
     - ``ubr_farrow``
     - Cubic Farrow interpolator, two outputs per symbol, Horner steps in carry-save form.
   * - equalizer
     - ``ubr_equalizer``
     - ``EQ_TAPS`` complex taps per context, loaded at burst start, and the per-context delay line.
   * - gain
     - ``ubr_gain``
     - Per-context gain accumulator and the gain multiply.
   * - carrier loop
     - ``ubr_carrier``, ``ubr_sine_table``
     - Sine table, derotator, slicer, phase detector, proportional-integral filter, per-context phase and
       frequency.
   * - timing loop
     - ``ubr_timing_loop``
     - Mueller and Mueller detector, proportional-integral filter, per-context correction queue, fraction and
       integer advance of the sample position.
   * - context
     - ``ubr_context``
     - Pairs correlation results with table reads, computes the start state and issues it, and tracks burst end.
   * - modem table
     - ``ubr_modem_table``, ``ubr_sram_table``
     - Four table memories, the stream-ordered request queue, the write-back path and the ordering rules.
   * - egress
     - ``ubr_egress``
     - Registered ready, symbol formatting, the two-entry output queue, the report queue and write-back requests.
   * - reset
     - ``ubr_reset``
     - Registers ``rst_n`` at the west edge (``rst_early``) and again for the internal reset (``rst``), which it
       distributes.
   * - clock gate
     - ``ubr_clock_gate``
     - Wraps the kit's ICGx1 cell, with its test enable on ``scan_en``.

A symbol passes these stages, counted in cycles in which the pipeline advances. Stage S0 is the fetch decision in
the slot of the symbol's context.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - S0
     - Read pointers of the slot's context. Decide a read, a zero beat past a closed end, a fill read or a bubble.
   * - S1 to S3
     - Staging read issued, memory access, read data into the window, five-sample select, released count updated.
   * - S4
     - Farrow coefficients. The timing loop supplies mu.
   * - S5 to S7
     - Horner steps h2, h1 and h0. The correction c(n - 2) enters the position, and the integer advance reaches
       the fetch pointers.
   * - S8 to S9
     - Multiply by 683, round and saturate to u. The equalizer reads its taps and delay line.
   * - S10 to S12
     - Tap products, delay line update, partial sums and q. The gain stage reads G, the carrier loop reads theta.
   * - S13
     - Gain multiply to v. Sine table.
   * - S14 to S15
     - Derotator products and sums.
   * - S16
     - Saturation to z, slicer, loop reference.
   * - S17 to S19
     - Phase and gain errors, Mueller and Mueller products, F and G written, theta written, symbol word to egress.
   * - S20 to S22
     - Timing rate R and correction c(n) written to the context's queue.

From the staging read to the east port a symbol takes 19 cycles, the same for every symbol, within the
specification's 20. The carrier loop takes exactly 8 cycles from the derotator input of one symbol to the
derotator input of the same context's next symbol, so its stages have no spare cycle. The correction c(n) is
written in the cycle before symbol n + 3's position update reads it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 52

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - 4 staging
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - One beat of three samples per word. Memory k holds contexts 2k and 2k + 1, each in a 128-word ring.
   * - 4 table
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - One modem entry across the four words of one address (interface document, modem table entry).

Every macro is single-port. A staging memory serves a pipeline read only in the slots of its two contexts, so in at
most two of eight cycles, and ingress writes wait in a four-beat buffer per memory for the other cycles. A read is
issued only in a cycle in which the pipeline advances. The stall is known one cycle late, so a read issued in the
last advancing cycle returns its data at the first frozen edge. A one-entry skid register per macro catches that
data and is drained ahead of the macro on resume. The hold register after the macro is an ordinary pipeline register
and freezes. Read data is never used later than the edge after the read, because the macro model drives it unknown
after a cycle without a read. The table follows the same rules.

The staging memories are instantiated only in ``ubr_sram_staging`` and the table memories only in
``ubr_sram_table``. The kit ships a behavioural model of the staging macro that ORs every write into the old word,
and only a port stub of the table macro. The project's simulations use its own models of both, in ``tb/models/``,
in which a write replaces the word and both arrays start unknown.

Stall
-----

``e_ready`` is captured in one register at the east edge, the registered ready. It enables every register of the
block in the next cycle, from the input registers at the far west edge to the output formatting at the east edge.
Only the east output queue, the west input queue, the registered ready itself and the reset register keep running.
The freeze goes through clock gates, one per register group (``ubr_clock_gate`` around the kit's ICGx1 with its test
enable on ``scan_en``), so the registered ready fans out to gate enables rather than to every flip-flop. The gates of
valid bits, tags, the slot counter and other control state are enabled by the registered ready alone, so that a
bubble moves down the pipeline like a symbol. Only payload registers, whose contents do not matter when invalid, add
their own valid to the enable.

Clocks, reset and modes
-----------------------

There is one clock, ``clk``, and no asynchronous input. Flip-flops have no asynchronous reset. ``rst_n`` is
registered at the west edge in ``ubr_reset`` by ``reset_west_q``, whose output is ``rst_early``, and again by
``reset_q``, whose output is the synchronous internal reset ``rst``. Reset clears control state, not datapath
registers, SRAM contents, profiles or loop gains. The west input queue and the east output queues are reset by
``rst_early | rst``, so they are cleared one edge before the rest of the control state. The internal reset forces
every clock gate open, so a reset clears the frozen register groups too, including a reset that arrives while
``e_ready`` is low.

No port makes a transfer while the logic behind it is in reset. The top module ANDs ``w_ready``, ``e_sym_valid`` and
``e_rpt_valid`` with the inverse of ``rst_early``, after the handshake logic of ``ubr_ingress`` and ``ubr_egress``,
so all three are 0 from the edge at which ``rst_n`` is first sampled low until the internal reset has ended, for a
reset of any length down to one edge. The internal pushes and pops of the queues are not gated, and they make no
difference, because the queues are cleared at the next edge whatever they pushed or popped. The edges are given in
the interface document (Reset).

This is release 1.4's behaviour. In release 1.3 the three handshakes were not gated. A beat could then be transferred
at the edge after edge L and discarded, a word could leave at that edge from a queue cleared at the same edge, and a
reset of one edge could lose a beat transferred at edge H, so the reset source had to hold ``rst_n`` low for at
least two edges.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Mode
     - Clock period
     - Held
   * - ``func``
     - 976.5625 ps
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1

Scan uses SDFH flip-flops stitched by location into 16 chains from ``scan_in`` on the west edge to ``scan_out`` on
the east edge. Flip-flops have no asynchronous reset, so none needs a reset multiplexer. In ``shift`` every port is
budgeted at 45% of the period for inputs and 40% for outputs.

Each SRAM is clocked ahead of the registers by its own advance. The SRAM views require 50 ps of input hold at every
corner, while the logic that drives the inputs is about 0.59 times as fast at FF as at SS (clock insertion 274.9
against 468.7 ps in release 1.0), so input hold binds at FF. The advance is set at SS, where the tree is built. It is
the largest shortfall of the SRAM's inputs against the 10 ps hold repair margin at FF before repair, divided by 0.59
and rounded up to 5 ps, but no more than the worst input setup slack at SS before repair less 15 ps. The chip enables
and addresses, which the registered ready gates, are among those inputs. The figures below come from release 1.0's
tree stage. A wire has about the same delay at both corners, so the tree buffer hung beside each SRAM clock pin is
fed through repeaters at most 60 um apart where its source lies farther away; an unbuffered long wire left the
advance reached at FF well under 0.59 times the advance at SS. The advances reached are those of the final database of the
record run of commit 96566bc on its extraction, against the mean arrival of the registers, and a negative one would
mean the SRAM is clocked after it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 14 10 10

   * - SRAM
     - Hold shortfall at FF (ps)
     - Input setup slack at SS (ps)
     - Advance at SS (ps)
     - Reached at SS (ps)
     - Reached at FF (ps)
   * - ``u_staging.u_sram.g_sram[0]``
     - 27.2
     - 281.0
     - 50
     - 50.5
     - 24.2
   * - ``u_staging.u_sram.g_sram[1]``
     - 34.1
     - 296.6
     - 60
     - 54.9
     - 27.7
   * - ``u_staging.u_sram.g_sram[2]``
     - 33.1
     - 315.4
     - 60
     - 58.9
     - 30.7
   * - ``u_staging.u_sram.g_sram[3]``
     - 43.3
     - 217.7
     - 75
     - 75.8
     - 38.1
   * - ``u_modem_table.u_sram.g_sram[0]``
     - 31.4
     - 57.6
     - 40
     - 44.6
     - 19.5
   * - ``u_modem_table.u_sram.g_sram[1]``
     - 52.3
     - 36.7
     - 20
     - 35.3
     - 9.5
   * - ``u_modem_table.u_sram.g_sram[2]``
     - 23.3
     - 41.1
     - 25
     - 29.8
     - 6.9
   * - ``u_modem_table.u_sram.g_sram[3]``
     - 14.6
     - 130.5
     - 25
     - 56.5
     - 22.5

Hold buffers on the SRAM inputs cover what the advance leaves, which is most at the table SRAMs whose chip enable
setup limits the advance.

Floorplan
---------

The core is sized for 54% utilization of cells and macros at about 1.1 tall to 1 wide. The table memories set the
height. The staging memories stand in a column on the west edge, mirrored so that their pins face east into the
core, two above and two below a 35 um gap at mid-height that holds the west pins and the ingress. The two memories
of each pair stand 0.48 um (ten M4 tracks) apart, since read-data wires that reach the lowest pins of an abutting
upper memory break the M4 spacing rule beside the lower memory's top edge. The table memories stand upright in the
north-east corner, flush with the north and east edges, as two facing pairs (MY, channel, R0), so that the pins of
each pair share one channel of about 12 um. The channels are kept free of cells except buffers and inverters, and
are open to the south. The datapath runs east from the staging column through fetch, interpolator and equalizer in
the west half, then turns south-east under the table group through gain, carrier loop and egress to the east pins,
which lie below the table group. The table interface sits in the strip south of the table group. ``clk`` and
``scan_en`` enter on the south edge.

Signal routing uses M1 to M7, and M8 and M9 are left to the chip's grid. The block's grid has M1 and M2 rails, a
mesh on M5 and M6, and M7 straps that are the supply pins. M5 to M7 run freely over every macro.

Sizes and margins
-----------------

The macros cover 4 x 16.72 x 42.0 + 4 x 20.33 x 166.6 = 16,357 um2. The table group is 4 x 20.33 + 2 x 12 =
105.3 um wide and 166.6 um tall. The staging column needs 4 x 42.0 + 35 + 2 x 0.48 = 204 um of height. At the planned 9,000 um2
of cells after scan, 54% utilization gives a core of (9,000 + 16,357) / 0.54 = 46,957 um2, about 207 um wide and
227 um tall, which leaves about 60 um below the table group for the east side of the datapath. The first full
synthesis replaced the estimate, and the outline was fixed at RTL freeze from the netlist of that time. Its
cells cover 12,378 um2 after scan, so 54% utilization asks for (12,378 + 16,357) / 0.54 = 53,213 um2. At 1.1 tall
to 1 wide that is 219.95 um wide, rounded up to whole 0.054 um sites as 219.996 um, and 219.996 x 1.1 = 242.0 um
tall, rounded up to whole 0.27 um rows as 242.190 um. The core of 53,281 um2 holds the frozen netlist at 53.93%,
and with a margin of 1.08 um on each side the die is 222.156 x 244.350 um, or 54,284 um2 against the limit of
54,300 um2. The strip below the table group is about 75 um tall. Later netlists are placed in this outline rather
than sizing their own, and the utilization check reports their figure against the 54% start and the routed
ceiling.

A stage has 976.6 ps. Setup uncertainty takes 30 ps, the scan flip-flop's clock-to-output about 80 ps and its setup
about 25 ps, and the 5% derate about 45 ps of the rest, which leaves about 780 ps of logic at the slow corner. Stages
inside the carrier loop are planned at 750 ps, because the loop has no spare cycle. The SRAMs have only typical timing
views. Sign-off derates them by 10%, but the kit's slow corner is about 1.4 times typical, so SRAM paths are designed
for about 300 ps clock-to-output and 70 ps setup, and every figure that rests on those views is an estimate.
Registers on port paths must be clocked within 5% of the period (49 ps) of the mean clock arrival of all registers,
so the tree balances the west and east port registers, which sit about 200 um apart, against the whole block.

Verification
------------

The Python model is the reference for every symbol and report. Its unit tests check the arithmetic and the stream
rules, and its case generator writes the bench's cases, each a west stream with the symbols and reports that it must
give. The self-checking testbench drives ``ubr`` as the upstream source and as the decoder. In every run it checks
each symbol word and done report against the model, per tag and in order, and the error reports in stream order. It
also checks the port rules of the interface document. In every reset that it applies, ``w_ready``, ``e_sym_valid`` and
``e_rpt_valid`` must be 0 in every cycle from edge L to edge H + 1, and ``w_ready`` must rise at exactly edge H + 1.
No transfer takes place from edge L + 1 to edge H + 1, and a beat offered from the first cycle after reset is
accepted at edge H + 2. Each run counts the resets that it applies against the
rises that it has checked and fails if the two differ. After every reset each word must come from traffic accepted
after it, counted per tag since the reset. A new burst of symbol words needs a first descriptor that no earlier burst
has used, a done report needs a burst that ended and has not been reported, and an error report needs a descriptor
that no earlier error report has used. No control output may be unknown after reset, an offered word holds until it is
taken, nothing is offered before the first beat, no new output appears once ``e_ready`` has been low for eight cycles,
and at most two beats are accepted from the edge at which ``e_ready`` is first sampled low until the block runs
again. Its own ``e_ready`` must never stay low for 1,024 cycles while both valids are low, and a watchdog fails a run
that makes no transfer for 3,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``workload``
     - Eight bursts of about 1,000 symbols tracking together with ``e_ready`` high. It measures the throughput while
       all eight track, which must be at least 1,000 symbols in 1,000 cycles, and gives the activity for power.
   * - ``rate655``
     - Eighteen bursts fed at 655 Msym/s with idle gaps and cut segments, so that rings starve at times.
   * - ``stall``, ``stall`` with seed 2
     - Random ``e_ready`` patterns with falls in every slot phase and at every cycle offset modulo 8 from reset,
       single-cycle and long lows, a loop gain write while two bursts of that profile are open, and done reports
       queued behind one another.
   * - ``reset``
     - A beat in the first cycle after the power-up reset, which must give exactly one error report, and a reset
       without traffic followed by a beat in the first cycle after it. Then a reset in mid-traffic with ``e_ready``
       low, five bursts in the pipeline, three done reports queued, a last symbol waiting and a modem entry write
       cut after its first data beat. Every tag with a descriptor accepted or a word offered between the previous
       reset and this one counts as cut by it, eight tags in this case. After the reset each word of a cut tag must
       be the case's next expected word of that tag, in order, so a cut tag that the case does not use again gives
       no word. The case uses tag 33 again for a new burst of 260 symbols and expects error reports of code 3 for
       tags 33 and 34. The first beat after that reset is offered in the first cycle and gives an error report.
   * - ``config``
     - Configuration writes interleaved with bursts on one entry, a loop gain change between two bursts and a cut
       profile packet.
   * - ``entry``
     - A long and a short burst on one entry at full load, where the short burst's table read waits for the long
       one's write-back.
   * - ``errors``
     - Every error code, a ninth opening, a reused tag, beats that are discarded and a last segment that arrives
       after the burst's last symbol.
   * - ``offsets``
     - Correlation peaks at offsets 0, 7 and 8, the largest stored timing offset, the fractional peak rule and
       entries 0 and 2047.
   * - ``acquisition``
     - Carrier acquisition at the frequency limits of the loop gains and a saturating equalizer output.
   * - ``modulations``
     - Every modulation and every profile and loop gain set.
   * - ``seven``, then ``compare``
     - Seven bursts, so that one slot is always empty, against the model. Then the comparison of stalled passes
       against an unstalled pass.

The comparison offers the west stream of the ``stall`` case once with ``e_ready`` high, checks it against the model
and records every symbol and report. It then offers the same stream three times, each after a reset through which
``e_ready`` is low, with random ``e_ready`` patterns whose falls are aimed at burst starts, burst ends and queued
reports. Each stalled pass must give the symbols and done reports of the unstalled pass per tag and in order, and its
error reports in the same order. West gaps are drawn only in cycles in which the pipeline advances, so that every
pass meets them at the same point of its schedule.

The sign-off command runs every bench run on the RTL, on the synthesized netlist and on the final netlist, the
netlists from three random starts and from all ones, with ``scan_en`` held at 0. It requires 90% of the RTL's lines
and branches to be reached over all runs, and the bench to catch 26 of 30 mutants drawn over all modules and 14 of 20
in control logic. Two faults are planted in its configuration, and the bench must fail on each: a decoder model that
raises ``e_ready`` only with a valid, which the top module's ``e_ready`` assertion catches, and a carrier loop stage
whose clock gate ignores the registered ready, which changes symbols when ``e_ready`` falls.

``make checks`` runs the project's own checks, and ``make signoff`` runs them after the sign-off command. The scan
check simulates a shift through every chain at 100 MHz on a netlist written from the layout, the final one in ``make
signoff``. The reset check is a four-state simulation of the RTL in which no control output may be unknown for 4,000
cycles after reset, with ``e_ready`` at 1 and at 0. The latency check simulates the workload on the RTL and requires
8 cycles at most around the carrier loop and 20 cycles at most from staging read to east port, the same for every
symbol. The utilization, SLVT and floorplan checks hold the layout to the 54% starting utilization and the 58%
ceiling of the placed and routed block, the 32% SLVT share, the pin sides, the macro placement and orientation, the
table channels, the routing layers and the scan connections. ``make check-fails`` runs each check on a planted bad
input and requires it to fail for that reason.

Releases
--------

The flow builds the layout from ``rtl/``, which holds release 1.4's reset gating of the port handshakes (Clocks,
reset and modes) and the start estimate of this specification. Release 1.4 was a functional change on release 1.3's
routed database, made by the patches and scripts in ``eco/`` with the sign-off configuration
``signoff/ubr_eco.toml``. Those files run at release 1.4's commit, where ``rtl/`` and the flow are release 1.3's.
The make files no longer include them, and CI does not run them.
