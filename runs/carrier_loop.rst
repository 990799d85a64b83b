How the carrier loop closed
===========================

The carrier loop of each burst runs through the sine table, the derotator multiply, the slicer, the phase detector
and the proportional-integral filter, and writes the burst's phase and frequency back into its context's registers
in ``u_carrier``. The datapath serves the eight contexts in turn, so the same burst's next symbol reaches the
derotator eight cycles after the last one at the earliest, and the specification allows the loop exactly those 8
cycles (sections Context schedule and Units and pipeline). The loop has no spare cycle. Figures are from sign-off 5
(commit 887fc4c, flow of 125b9d1) unless a row names another run.

Stage map
---------

A cycle ends at the edge that loads the registers named. Cycle 1 ends at the edge that loads the products of symbol
n, and the cycle after cycle 8 loads those of the same burst's symbol n + 1. The pipeline stages are those of the
specification (section Units and pipeline). All registers are in ``u_carrier``.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 52

   * - Cycle
     - Pipeline stage
     - Work
     - Registers
   * - 1
     - S14
     - Derotator multiply: v by the upper and lower five bits of the table's cosine and sine
     - ``prod_ic_high_q``, ``prod_ic_low_q``, ``prod_qs_high_q``, ``prod_qs_low_q``, ``prod_qc_high_q``,
       ``prod_qc_low_q``, ``prod_is_high_q``, ``prod_is_low_q``
   * - 2
     - S15
     - Derotator sums, rounded from 17 to 8 fraction bits
     - ``round_i_q``, ``round_q_q``
   * - 3
     - S16
     - Saturation to z, slicer, loop reference, three, five and seven times z
     - ``det_z_i``, ``det_z_q``, ``triple_*``, ``quint_*``, ``sept_*``, ``ref_i_q``, ``ref_q_q``
   * - 4
     - S17
     - Phase detector from the odd multiples of z, integral step, frequency of the context read
     - ``phase_error_q``, ``freq_step_q``, ``freq_now_q``
   * - 5
     - S18
     - Frequency integrator written, rounded frequency, proportional step, phase of the context read
     - ``g_ctx[c].freq``, ``freq_round_q``, ``prop_q``, ``theta_now_q``
   * - 6
     - S19
     - Phase accumulator written
     - ``g_ctx[c].theta``
   * - 7
     - S12
     - Table index of the context two stages ahead, from its new phase
     - ``index_q``
   * - 8
     - S13
     - Sine table lookup
     - ``cos_q``, ``sin_q``

The slicer stage also loads the decisions and the magnitude for the symbol word and the gain loop, and the phase
detector stage loads the gain error. They leave the carrier loop and are not counted here.

Latency check
-------------

``make check-latency`` simulates the RTL on the workload case and counts, for every pair of consecutive symbols of
one burst, the cycles from the derotator input of the first to that of the second, through the phase write of the
first and the phase read of the second. In sign-off 5 it printed:

.. code-block:: text

         carrier loop: 8 to 8 cycles from derotator input to the next symbol's derotator input over 8040 pairs (limit 8); symbols of one context 8 or more cycles apart, 0 read the phase too early
   check_latency: PASS

Worst path of each stage
------------------------

Worst slack into each stage's registers in ``func``, from ``make path-reports`` in sign-off 5. Setup is at SS and
FF, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 7 20 38 12 12 11

   * - Cycle
     - Stage
     - Worst path at SS
     - SS setup (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - 1
     - derotator multiply
     - ``u_gain.v_data[1]`` to ``prod_ic_low_q[17]``
     - 21.9
     - 431.7
     - 46.5
   * - 2
     - derotator sums
     - ``prod_qc_high_q[0]`` to ``round_q_q[13]``
     - 39.2
     - 459.6
     - 36.9
   * - 3
     - slicer
     - ``round_q_q[11]`` to ``ref_i_q[1]``
     - 30.9
     - 461.0
     - 48.1
   * - 4
     - phase detector
     - ``ref_i_q[1]`` to ``freq_step_q[17]``
     - 35.1
     - 454.8
     - 36.0
   * - 5
     - loop filter
     - ``freq_now_q[1]`` to ``freq_round_q[2]``
     - 31.7
     - 450.5
     - 19.7
   * - 6
     - phase accumulator
     - ``freq_round_q[2]`` to ``g_ctx[6].theta[14]``
     - 78.9
     - 435.8
     - 38.7
   * - 7
     - table index
     - ``u_equalizer.g_ctl[1].stage_ctx[0]`` to ``index_q[9]``
     - 160.3
     - 485.4
     - 36.8
   * - 8
     - sine table
     - ``index_q[8]`` to ``sin_q[8]``
     - 22.1
     - 421.1
     - 53.6

The worst hold path of the loop filter stage (+19.7 ps at FF) is the start value of the frequency from the modem
table's hold register, not the loop itself. The summary lines at SS and the worst path, from ``make path-reports``
in sign-off 5:

.. code-block:: text

   LOOP SS max cycle 1 derotator_products registers  144 worst_slack    21.9 from u_gain.v_data[1]$_DFF_P_/QN to u_carrier.prod_ic_low_q[17]$_DFF_P_/D
   LOOP SS max cycle 2 derotator_sums     registers   28 worst_slack    39.2 from u_carrier.prod_qc_high_q[0]$_DFF_P_/QN to u_carrier.round_q_q[13]$_DFF_P_/D
   LOOP SS max cycle 3 slicer             registers  122 worst_slack    30.9 from u_carrier.round_q_q[11]$_DFF_P_/QN to u_carrier.ref_i_q[1]$_DFF_P_/D
   LOOP SS max cycle 4 phase_detector     registers   65 worst_slack    35.1 from u_carrier.ref_i_q[1]$_DFF_P_/QN to u_carrier.freq_step_q[17]$_DFF_P_/D
   LOOP SS max cycle 5 loop_filter        registers  241 worst_slack    31.7 from u_carrier.freq_now_q[1]$_DFF_P_/QN to u_carrier.freq_round_q[2]$_DFF_P_/D
   LOOP SS max cycle 6 phase_accumulator  registers  128 worst_slack    78.9 from u_carrier.freq_round_q[2]$_DFF_P_/QN to u_carrier.g_ctx[6].theta[14]$_DFF_P_/D
   LOOP SS max cycle 7 sine_index         registers   10 worst_slack   160.3 from u_equalizer.g_ctl[1].stage_ctx[0]$_DFF_P_/QN to u_carrier.index_q[9]$_DFF_P_/D
   LOOP SS max cycle 8 sine_table         registers   20 worst_slack    22.1 from u_carrier.index_q[8]$_DFF_P_/QN to u_carrier.sin_q[8]$_DFF_P_/D

   Startpoint: u_gain.v_data[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_carrier.prod_ic_low_q[17]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   ...
                         444.4  444.4   clock network delay (propagated)
                   41.0    0.0  444.4 ^ u_gain.v_data[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        7    8.5  115.0  112.6  556.9 ^ u_gain.v_data[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
        1    1.3   14.0   31.2 1246.4 v _093731_/Y (OA21x2_ASAP7_75t_L)
                   14.0    0.2 1246.6 v _093741_/A (XNOR2x2_ASAP7_75t_L)
        1    3.6   29.2   41.6 1288.1 ^ _093741_/Y (XNOR2x2_ASAP7_75t_L)
                   29.8    2.2 1290.3 ^ u_carrier.prod_ic_low_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1290.3   data arrival time

                         976.6  976.6   clock clk (rise edge)
                         358.0 1334.5   clock network delay (propagated)
                         -30.0 1304.5   clock uncertainty
                          36.1 1340.6   clock reconvergence pessimism
                               1340.6 ^ u_carrier.prod_ic_low_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -28.4 1312.2   library setup time
   ...
                                 21.9   slack (MET)

How it got there
----------------

The carrier unit's RTL has not changed since the first full RTL (commit ff79ed4). The specification plans 750 ps of
logic for each loop stage (section Sizes and margins). In the RTL the products take the table value in two five-bit
halves, saturation waits for the slicer stage, the slicer stage forms three, five and seven times z so that the
phase detector selects rather than multiplies, and the integral and proportional steps are shifts. Synthesis maps
the products as Booth multipliers with an ABC script aimed at 780 ps a stage (commit 3acdd0e). Since then only the
flow's repair and the parasitics that the loop was timed on have moved its figures.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Run
     - Carrier loop paths
     - Worst setup slack at SS (ps)
   * - placement 1 (11487c8), ideal clock
     - The datapath units passed. The failing endpoints were in the control units and on nets between units.
     - none failing in the loop
   * - global route 2 (956fe89)
     - Products of the derotator (``u_carrier.prod_is_high_q``) among the worst paths of the block
     - -7 to -14 (with the timing loop products and the gain output)
   * - global route 3 (c0326f1)
     - ``prod_is_high_q[17]``, ``prod_ic_low_q[17]``, ``prod_qc_high_q[17]`` among the ten worst
     - -10.1, -9.9, -8.8
   * - detailed route 3 (c0326f1), extracted
     - The whole block met setup
     - +10.9 for the block
   * - sign-off 5
     - Derotator multiply and sine table are the two worst loop stages
     - +21.9 and +22.1

The global route figures were read after that stage's repair, on estimates made before the routed wires exist. On
the extracted wires of detailed route 3 the block met setup, the loop included. The records give no loop path figure
between global route 3 and sign-off 5.

What would limit a faster clock
-------------------------------

At SS every loop stage takes 820 to 890 ps from its launch clock to the D input of its capture register, clock to
output included, except the table index stage (737 ps). The two worst stages, the derotator multiply and the sine
table, have 21.9 and 22.1 ps of slack, so with the same clock tree the loop alone would reach its limit at a period
of about 955 ps (1.047 GHz). The block reaches its own limit first, since its worst path
(``u_timing_loop.late_i_q``, +10.3 ps) and the stall path (+12.3 ps) have less slack.

The loop cannot take a ninth stage, because its 8 cycles are the 8 contexts of the barrel, and the latency check is
seen to fail at 9 cycles on a planted extra stage. A shorter period has to come out of the stages themselves. The
table index stage, with 160.3 ps of slack, is the only one with room, and part of the table decode could move into
it, since the sine table is logic rather than a memory.

The clock tree costs the loop as well. In the worst path of every stage but the phase detector, the capture
register's clock arrives 43 to 86 ps earlier than the launch register's in the tool's accounting with the 5%
derates, and clock reconvergence pessimism gives back only 18 to 36 ps of it. The registers of consecutive loop
stages hang on different gated branches, which spread over 95.3 ps of clock arrival at SS in sign-off 5.

Sign-off 6
----------

Worst slack into each stage's registers in sign-off 6 (commit 301f93c, fresh clone, aligned clock tree), from
``make path-reports`` on its final database, in ``func``. The latency check of that run printed 8 to 8 cycles over
8,040 pairs again.

.. list-table::
   :header-rows: 1
   :widths: 7 20 38 12 12 11

   * - Cycle
     - Stage
     - Worst path at SS
     - SS setup (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - 1
     - derotator products
     - ``cos_q[6]`` to ``prod_ic_high_q[17]``
     - 8.2
     - 418.3
     - 40.9
   * - 2
     - derotator sums
     - ``prod_qc_high_q[1]`` to ``round_q_q[13]``
     - 29.1
     - 452.6
     - 34.8
   * - 3
     - slicer
     - ``round_q_q[13]`` to ``ref_i_q[1]``
     - 29.0
     - 454.9
     - 35.0
   * - 4
     - phase detector
     - ``ref_q_q[1]`` to ``freq_step_q[17]``
     - 21.5
     - 447.6
     - 18.1
   * - 5
     - loop filter
     - ``freq_step_q[3]`` to ``g_ctx[2].freq[16]``
     - 21.6
     - 448.2
     - 28.7
   * - 6
     - phase accumulator
     - ``freq_round_q[2]`` to ``g_ctx[6].theta[14]``
     - 89.1
     - 454.9
     - 15.0
   * - 7
     - sine index
     - ``u_equalizer.g_ctl[1].stage_ctx[0]`` to ``index_q[9]``
     - 181.5
     - 501.0
     - 55.3
   * - 8
     - sine table
     - ``index_q[8]`` to ``sin_q[8]``
     - 23.4
     - 426.2
     - 42.4

The derotator multiply is the tightest stage now, at 8.2 ps from the sine table's ``cos_q`` register, where sign-off 5
read 21.9 ps from the gain unit's output. Every stage still meets setup at SS and hold at FF.

Sign-off 7
----------

Worst slack into each stage's registers in sign-off 7 (commit 65ce3b1, fresh clone, aligned clock tree and the scan
stitched by branch), from ``make path-reports`` on its final database, in ``func``. The latency check of that run
printed 8 to 8 cycles over 8,040 pairs.

.. list-table::
   :header-rows: 1
   :widths: 7 20 38 12 12 11

   * - Cycle
     - Stage
     - Worst path at SS
     - SS setup (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - 1
     - derotator products
     - ``cos_q[6]`` to ``prod_qc_high_q[17]``
     - 17.4
     - 428.9
     - 39.5
   * - 2
     - derotator sums
     - ``prod_qc_high_q[0]`` to ``round_q_q[13]``
     - 24.9
     - 452.8
     - 32.1
   * - 3
     - slicer
     - ``round_i_q[11]`` to ``ref_i_q[1]``
     - 15.8
     - 447.4
     - 35.1
   * - 4
     - phase detector
     - ``ref_i_q[1]`` to ``freq_step_q[17]``
     - 21.7
     - 447.7
     - 18.8
   * - 5
     - loop filter
     - ``freq_step_q[3]`` to ``g_ctx[2].freq[16]``
     - 19.3
     - 447.4
     - 28.9
   * - 6
     - phase accumulator
     - ``freq_round_q[2]`` to ``g_ctx[4].theta[14]``
     - 86.1
     - 456.4
     - 14.7
   * - 7
     - sine index
     - ``u_equalizer.g_ctl[1].stage_ctx[0]`` to ``index_q[9]``
     - 183.1
     - 503.2
     - 53.0
   * - 8
     - sine table
     - ``index_q[8]`` to ``sin_q[8]``
     - 29.0
     - 426.4
     - 44.8

The loop's worst stage is now the slicer (15.8 ps at SS); the block's worst path lies outside the loop, at the
``e_ready`` port (``runs/stall.rst``).

Release 1.0
-----------

Worst slack into each stage's registers in release 1.0 (commit c34f27a, fresh clone, ``--release``), from ``make
path-reports`` on its final database, in ``func``. The latency check of that run printed 8 to 8 cycles over 8,040
pairs.

.. list-table::
   :header-rows: 1
   :widths: 7 20 38 12 12 11

   * - Cycle
     - Stage
     - Worst path at SS
     - SS setup (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - 1
     - derotator products
     - ``cos_q[6]`` to ``prod_qc_high_q[17]``
     - 8.6
     - 419.4
     - 39.6
   * - 2
     - derotator sums
     - ``prod_qc_high_q[0]`` to ``round_q_q[13]``
     - 29.1
     - 455.3
     - 33.0
   * - 3
     - slicer
     - ``round_i_q[11]`` to ``ref_i_q[1]``
     - 15.7
     - 447.4
     - 35.6
   * - 4
     - phase detector
     - ``ref_i_q[1]`` to ``freq_step_q[17]``
     - 24.2
     - 448.7
     - 20.1
   * - 5
     - loop filter
     - ``freq_step_q[3]`` to ``g_ctx[1].freq[12]``
     - 19.6
     - 446.7
     - 29.5
   * - 6
     - phase accumulator
     - ``freq_round_q[2]`` to ``g_ctx[4].theta[14]``
     - 90.3
     - 459.2
     - 13.4
   * - 7
     - sine index
     - ``u_equalizer.g_ctl[1].stage_ctx[0]`` to ``index_q[9]``
     - 182.9
     - 500.9
     - 52.9
   * - 8
     - sine table
     - ``index_q[8]`` to ``sin_q[8]``
     - 30.9
     - 431.3
     - 48.2

The derotator products are the tightest stage again, at 8.6 ps from the sine table's ``cos_q`` register. The
register drives 55 loads through one buffer, and the capture register's clock arrives 69 ps before the launch
clock, of which clock reconvergence pessimism gives back 26.9 ps:

.. code-block:: text

                      465.5  465.5   clock network delay (propagated)
     5    4.6   69.6   86.9  552.4 ^ u_carrier.cos_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    55   49.4   70.8   50.2  603.8 ^ place6669/Y (BUFx10_ASAP7_75t_L)
               145.5   43.5  647.3 ^ _090808_/A (XNOR2x2_ASAP7_75t_L)
   ...
                14.5    0.2 1342.2 v u_carrier.prod_qc_high_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      396.6 1373.2   clock network delay (propagated)
                      -30.0 1343.2   clock uncertainty
                       26.9 1370.1   clock reconvergence pessimism
                      -19.3 1350.8   library setup time
                               8.6   slack (MET)

The block's worst setup path (+8.5 ps in the sign-off command) lies outside the loop, from the carrier unit's stage
context into the timing loop's ``late_q`` register.
