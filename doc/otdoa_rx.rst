======================================================
Friedberg-PRE OTDOA positioning receiver specification
======================================================

1 Design
========

Friedberg-PRE measures the first-path time of arrival of one LTE-M cell for
OTDOA positioning. It takes resource elements from the modem's OFDM
demodulator, strips the positioning reference signal (PRS), or the
cell-specific reference signal (CRS) of a cell that sends no PRS, equalizes
and phase-stitches up to eight 6-PRB narrowband hops, sums occasions
coherently per subcarrier, and evaluates a 256-bin delay profile in parallel
lanes. A detector finds the first path with a sub-bin fraction and reports it
over AHB-Lite with a level interrupt.

The block is one flat level, ``otdoa_rx``, in IHP SG13G2. It holds 12 SRAM
macros, about 81,000 standard cells and three clock domains. The ports and
registers are specified in the interface document (Friedberg-PRE interface,
sections 2 to 4).

The references for the signal formats are 3GPP TS 36.211, *Physical channels
and modulation*, section 7.2 (pseudo-random sequence), section 6.10.1
(cell-specific reference signals) and section 6.10.4 (positioning reference
signals).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period and hold uncertainty is 50 ps.

The clocks are listed below.

============  =====================  ============  =================  ===========================================
clock         functional period      shift period  setup uncertainty  content
============  =====================  ============  =================  ===========================================
``clk_core``  8.510 ns (117.5 MHz)   40 ns         0.256 ns           every unit except the two below
``hclk``      16.667 ns (60 MHz)     40 ns         0.500 ns           AHB-Lite slave, registers, interrupt
``clk_dm``    32.552 ns (30.72 MHz)  40 ns         0.977 ns           input register, FIFO write side and storage
============  =====================  ============  =================  ===========================================

2.2 Resets
----------

``rst_core_n`` and ``rst_dm_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. ``ahb_hresetn`` is
released in step with ``hclk`` by the AHB fabric, so the slave uses it
directly, and its release is timed by recovery and removal checks against the
AHB input budget. With ``test_mode`` high the synchronizers are bypassed and
the reset pins drive every flop directly.

Each domain has a link to each domain it exchanges data with: core and
``hclk``, core and ``clk_dm``. A link is up in a domain when that domain sees
the peer out of reset and sees that the peer has seen it out of reset. While
a link is down, the crossing structures on that side are held clear
synchronously, events from the peer are masked, and the port behind it refuses
transfers. Both ends of each crossing therefore restart from matching values,
and no toggle is taken as an event. A reset must be held for at least four
cycles of the slowest running clock (130 ns) so that every peer sees it.

The effect of a reset of one domain alone is given below.

=================  ========================================================================================================
reset asserted     effect
=================  ========================================================================================================
``rst_core_n``     The measurement in progress is lost. STATUS.CORE_DOWN reads 1 within 0.1 us of the assertion, and one
                   ``hclk`` cycle later BUSY falls and ABORTED is set. Every profile access gets an ERROR response until the
                   link is up again. CORE_DOWN reads 0 again no sooner than two ``hclk`` cycles and no later than 0.5 us
                   after the release, so a START in the first cycle after the release is ignored. Registers keep their
                   values, and the result registers of the core and the profile read data are kept. ``dm_ready`` is low
                   from the first ``clk_dm`` edge after the assertion and the FIFO is emptied. ``dm_ready`` rises within
                   0.5 us of the later of the releases of ``rst_core_n`` and ``rst_dm_n``.
``ahb_hresetn``    Every register returns to its reset value and ``irq`` falls. The core sees the host link fall and aborts
                   the measurement in progress without a report. No start, abort or done event is taken from the toggles.
``rst_dm_n``       ``dm_ready`` is low while the reset is asserted and until the link with the core is up. The FIFO is emptied.
                   The core aborts a measurement in progress and reports it with ABORTED. The reset does not start a run of
                   tag 0x00, so when the element before the reset and the first one after it both have tag 0x00, that
                   occasion is skipped and the next one is captured (Friedberg-PRE interface, section 5).
=================  ========================================================================================================

2.3 Modes
---------

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds
both at 1 and runs every clock at 25 MHz. Scan chains do not mix clocks, so no
lockup latch is needed. There are eight chains: six in ``clk_core``, one in
``hclk`` and one in ``clk_dm``, balanced within each domain. Every clock gate
is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en`` on
its test enable, including the gates that synthesis inserts.

3 Measurement sequence
======================

A measurement is started by a register write and runs through these phases in
the core domain:

1. Clear. All 192 addresses of the three combiner banks are written with zero
   in parallel (192 cycles), so subcarriers that the pilot pattern of this
   measurement never writes contribute zero.
2. For each occasion o = 0 to NUM_OCC - 1:

   a. Capture. The capture writer is armed. It discards elements until a run
      of tag 0x00 (hop 0, symbol 0) begins, then stores hop h of the
      occasion in capture bank h. Capture ends when the element of hop
      NUM_HOPS - 1, symbol 13, subcarrier 71 is written.
   b. Equalize. For each hop h in ascending order, the equalizer reads the
      hop's pilots from bank h twice (estimate, then derotate). From the
      second occasion on, hop 0 is read a third time, between its two passes,
      to correlate its pilots with the stored sums. Each derotated pilot is
      added into the combiner.

3. Sweep. The lanes evaluate the 256 delay bins over the 576 combined
   subcarriers and write the profile bank.
4. Detect. The detector reads the profile, estimates the noise floor, finds
   the first path and interpolates it. The results cross to ``hclk`` with the
   done event.

While no measurement is armed for capture, the FIFO is still drained and
every element is accepted and discarded. Capture of a measurement therefore
starts at the first run of tag 0x00 after the start has reached the core
(after the 192-cycle clear), and an element that arrives earlier is lost.
Software must write START at least 2.5 us before the first element of the
first occasion.

4 Signal processing
===================

All arithmetic is two's complement integer. ``x >>> n`` is an arithmetic
shift right (rounding toward minus infinity). Angles are 16-bit unsigned
fractions of a turn (65536 is one turn) and wrap modulo 65536; where an angle
is read as signed it is taken in [-32768, 32767]. The reference model in
``model/`` is bit-exact to this section.

4.1 Capture addressing
----------------------

An element carries I and Q (16 bits each) and a tag with the hop in bits 7:4
and the symbol in bits 3:0. The writer counts subcarriers k from 0 within a
run of equal tags; a change of tag restarts the count. An element is stored
when its hop is below NUM_HOPS, its symbol is at most 13 and k is at most 71.
Others are discarded. The element index is e = 72 * symbol + k, the word
address is e >> 1, and e[0] selects the half of the 64-bit word:

=========  ==========================
bits       content
=========  ==========================
15:0       Q of the even element
31:16      I of the even element
47:32      Q of the odd element
63:48      I of the odd element
=========  ==========================

4.2 Reference sequence and pattern
----------------------------------

Hop h of an occasion is subframe sf = (SUBFRAME + h) mod 10. Symbol l
(0 to 13) lies in slot n_s = 2 * sf + (l >= 7) at slot position l' = l mod 7.
N is the configured identity (PRS ID or physical cell ID).

The Gold sequence is that of TS 36.211 section 7.2 with Nc = 1600, and for
both signals

    c_init = 2^28 * floor(N / 512) + 2^10 * (7 * (n_s + 1) + l' + 1) * (2 * (N mod 512) + 1) + 2 * (N mod 512) + 1

which is the normal cyclic prefix form of sections 6.10.1.1 and 6.10.4.1.

The pilot symbols and the first pilot subcarrier k0 are given below, with
v_shift = N mod 6. Pilot m (0 to 11) of a symbol is at subcarrier
k = k0 + 6 * m of the hop.

=======  ==============================  ====================================
signal   pilot symbols l                 k0
=======  ==============================  ====================================
PRS      3, 5, 6, 8, 9, 10, 12, 13       (6 - l' + v_shift) mod 6 (one or two PBCH ports)
CRS      0, 4, 7, 11 (antenna port 0)    (v + v_shift) mod 6, v = 0 for l' = 0, 3 for l' = 4
=======  ==============================  ====================================

The sequence index of pilot m in hop h is m' = SEQ_OFFSET + 12 * h + m,
because hop h lies 6 * h PRBs above hop 0. Software sets SEQ_OFFSET to the
index of hop 0's first pilot in the sequence of TS 36.211 (for PRS,
N_RB^max,DL - N_RB^PRS plus twice hop 0's PRB offset within the PRS
bandwidth; for CRS, N_RB^max,DL - N_RB^DL plus twice hop 0's PRB offset
within the carrier). The reference bits are a = c(2m') and b = c(2m' + 1).

4.3 Reference strip
-------------------

With the received element y = (yI, yQ) and A = 1 - 2a, B = 1 - 2b, the
stripped pilot is y times the conjugate reference, scaled by sqrt(2):

    zI = A * yI + B * yQ
    zQ = A * yQ - B * yI

z is 18 bits signed, because yI = yQ = -32768 with A = B = -1 gives
zI = 65536.

4.4 CORDIC
----------

Both CORDIC functions use the table T = 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1 (round(65536 * atan(2^-i) / 2 pi), i = 0 to 13)
and 14 micro-rotations. The RTL may pipeline them at one or two
micro-rotations a stage.

rotate(x, y, a) turns (x, y) by angle a:

1. Read a as signed. If a > 16384, (x, y) becomes (-y, x) and a becomes
   a - 16384. If a < -16384, (x, y) becomes (y, -x) and a becomes a + 16384.
2. For i = 0 to 13, with x and y held in 21 bits: if a >= 0, then
   x' = x - (y >>> i), y' = y + (x >>> i), a' = a - T[i]; otherwise
   x' = x + (y >>> i), y' = y - (x >>> i), a' = a + T[i].
3. The result is (x >>> 3, y >>> 3), 16 bits signed. The CORDIC gain
   (1.6468) is not removed.

vector(x, y) returns the angle of (x, y):

1. If x = 0 and y = 0 the result is 0.
2. Normalize. With mag(v) = v for v >= 0 and -v - 1 for v < 0, let
   w be the bit length of max(mag(x), mag(y)) and n = w - 21. If n > 0,
   both become x >>> n and y >>> n; if n < 0, both are shifted left by -n.
   Both then lie in [-2^21, 2^21 - 1], and small inputs keep their
   precision.
3. If x < 0 and y >= 0, (x, y) becomes (y, -x) and a = 16384. If x < 0 and
   y < 0, (x, y) becomes (-y, x) and a = 49152. Otherwise a = 0.
4. For i = 0 to 13, with x and y held in 26 bits: if y >= 0, then
   x' = x + (y >>> i), y' = y - (x >>> i), a' = a + T[i]; otherwise
   x' = x - (y >>> i), y' = y + (x >>> i), a' = a - T[i].
5. The result is a mod 65536.

4.5 Hop equalizer
-----------------

Within each pass the pilots are visited in ascending symbol order and,
within a symbol, in ascending m, except that the estimate pass may read them
in any order, because it only forms exact sums. For each hop h of occasion o
the equalizer does:

1. Estimate pass. Over the pilots of the hop it forms, at full precision,
   the symbol correlation C and the sums of the stitch. Every product below
   is zb * conj(za), written "zb times za", with

       PI = zb_I * za_I + zb_Q * za_Q
       PQ = zb_Q * za_I - zb_I * za_Q

   and a sum of products sums PI and PQ apart. C is the sum over m = 0 to
   11 of each symbol pair (a, b), which is (3, 10), (5, 12) and (6, 13) for
   PRS, or (0, 7) and (4, 11) for CRS, with za and zb pilot m of symbols a
   and b. The pairs of C are seven symbols apart on the same subcarrier, so
   the channel's delay cancels and only the carrier offset remains.

   With z_m pilot m of one pilot symbol, summed over every pilot symbol of
   the hop and with p_m = z_m_I^2 + z_m_Q^2, the stitch sums are the inner
   power sum G = sum over m = 1 to 10 of 2 * p_m, the outer power sum
   H = sum over m = 0 to 9 of p_m plus sum over m = 2 to 11 of p_m, the
   lag sum R of z_m times z_(m-1), taken once at m = 1 and m = 11 and
   twice at m = 2 to 10,
   and the far sum F = sum over m = 2 to 11 of 2 * (z_m times z_(m-2)). For
   h >= 1, with z'_m pilot m of the same symbol in hop h - 1, it also forms
   the near cross sum X = sum of z_0 times z'_11 and the far cross sum
   Y = sum of z_0 times z'_10 and z_1 times z'_11.
2. Frequency offset. The phase step per symbol is
   theta_h = (t7 * 9362 + 32768) >>> 16, with t7 = vector(CI, CQ) read as
   signed.
3. Stitching. The stitch phase is phi_0 = 0 and phi_h = phi_(h-1) + s_h for
   h >= 1, serial in hop order. The step s_h is found as follows, where to
   normalize a group of values is to shift each right (arithmetic) by
   max(0, n - 17), n being the bit length of the largest magnitude in the
   group (v for v >= 0, -v - 1 for v < 0):

   a. G, H, RI, RQ, FI and FQ are each the sum of that of hop h and that of
      hop h - 1, and the six are normalized together. Then G = G + (G >>> 10)
      and H = H + (H >>> 10).
   b. The coefficients are

          AI = H * RI - (RI * FI + RQ * FQ)
          AQ = H * RQ - (RI * FQ - RQ * FI)
          BI = G * FI - (RI * RI - RQ * RQ)
          BQ = G * FQ - 2 * RI * RQ

      and the four are normalized together.
   c. (2 * XI, 2 * XQ, YI, YQ) are normalized together.
   d. s_h = vector(TI, TQ), with

          TI = AI * 2XI + AQ * 2XQ + BI * YI + BQ * YQ
          TQ = AI * 2XQ - AQ * 2XI + BI * YQ - BQ * YI

      in the normalized values.

   The pilots of a channel of one or two paths, six subcarriers apart,
   follow z_(m+2) = a1 * z_(m+1) + a2 * z_m for every m, across a hop
   boundary as well once the hops' own phases are removed. G, H, R and F
   form the forward and backward normal equations of that two-tap
   predictor over hops h - 1 and h, (A, B) is its coefficient pair times
   their determinant, and X and Y compare the pilots on each side of the
   boundary with the prediction from the other side. Without noise, s_h is
   therefore the phase of hop h against hop h - 1 for a single path and for
   two paths at any spacing, but for the loading, which keeps the equations
   solvable when the hops hold a single path and turns the step by at most
   a few degrees. Three or more paths are not predicted exactly by two
   taps, so the step is off and their first path can move by a few bins,
   or a later path can be taken; the design review, W13, gives the counts.
4. Occasion phase, for o >= 1 and h = 0 only. Each pilot of hop 0 is turned,
   w = rotate(z, -(theta_0 * (l - 7))), and sent to the combiner to be
   correlated with the stored sum at subcarrier s = k. The occasion phase is
   psi_o = vector(QI, QQ) of the correlation defined in 4.6. psi_0 = 0. This
   aligns every occasion with the first, so a residual carrier offset
   between occasions can't make their sums cancel.
5. Derotate pass. Each pilot is turned by
   alpha = -(theta_h * (l - 7) + phi_h + psi_o) mod 65536,
   p = rotate(z, alpha), and added into the combiner at subcarrier
   s = 72 * h + k.

The product theta_h * (l - 7) is taken modulo 65536. C is below 2^40 in
magnitude, and every stitch sum, and every sum of two hops, below 2^41.

4.6 Occasion combiner
---------------------

The combiner holds one 24-bit I and Q sum for each of the 576 subcarriers.
Subcarrier s lies in bank s / 192 (integer division) at address s mod 192;
bits 47:24 of the word hold I and bits 23:0 hold Q. Each add reads the word,
adds the pilot sign-extended to 24 bits, and writes the sum back, wrapping
modulo 2^24 in this revision.

A correlate request leaves the word unchanged. It takes the stored sum at s,
cI = sat16(sI >>> 4) and cQ = sat16(sQ >>> 4), where sat16 limits to
[-32768, 32767], and accumulates into two 40-bit registers (wrapping),
cleared before hop 0's correlation:

    QI = QI + wI * cI + wQ * cQ
    QQ = QQ + wQ * cI - wI * cQ

4.7 Delay sweep
---------------

Bin b (0 to 255) of the profile is

    A(b) = sum over s = 0 to 575 of C(s) * W((s * b) mod 1024)

where W(n) = (cos, sin) of 2 pi n / 1024 in Q15 and the product is the full
complex product (AI = CI * WI - CQ * WQ, AQ = CI * WQ + CQ * WI) summed in 50
bits. The bin spacing is 1 / (1024 * 15 kHz) = 65.1 ns and the 256 bins span
16.7 us. The twiddles come from the quarter-wave table
Tw[i] = round(32767 * sin(2 pi i / 1024)), i = 0 to 256: with n = 256q + r,
sin(n) is Tw[r], Tw[256 - r], -Tw[r] or -Tw[256 - r] for q = 0 to 3, and
cos(n) = sin(n + 256).

The worst case of either part is 576 * 2 * 2^23 * 2^15 = 2^48.2, which a
49-bit signed accumulator can't hold and a 50-bit one can.

The power of a bin is

    eI = sat16(AI >>> POWER_SHIFT)
    eQ = sat16(AQ >>> POWER_SHIFT)
    P(b) = eI * eI + eQ * eQ

where sat16 limits to [-32768, 32767], so P fits in 32 bits unsigned.

With LANES lanes, lane l evaluates bins l, l + LANES, and so on, and every
lane reads the same combiner word in the same cycle. When 256 is not a
multiple of LANES (three lanes), bin 255 is split by subcarrier range in one
last pass: lane l reads its own bank, all three banks at the same address, and
the three partial sums are added before the power. One profile then takes
576 * 256 / LANES core cycles of combiner reads (49,152 at three lanes),
counted from the first combiner read of the sweep to the last, inclusive.
The design is built with two lanes, so a profile takes 73,728 cycles
(627 us).

4.8 Detector
------------

1. Noise floor and strongest bin: noise = (sum of P(b) over the 256 bins)
   >> 8, and Pmax is the largest P(b). Both are taken in one pass over the
   profile.
2. Level: T = (noise * THRESHOLD) >> 4, where THRESHOLD is unsigned (4.4
   fixed point), and L = max(T, Pmax >> 3), compared at full width.
3. First path: b1 is the smallest b with P(b) > L. If there is none, the
   result has DETECTED = 0 and bin, fraction and peak 0, and the noise
   floor is still reported.
4. Peak: starting at bp = b1, bp is advanced while bp < 255 and
   P(bp + 1) > P(bp).
5. Interpolation: Pm = P(bp - 1), or 0 at bp = 0; Pp = P(bp + 1), or 0 at
   bp = 255; Pc = P(bp). With num = Pp - Pm and den = 2 * (2 * Pc - Pm - Pp),
   which is positive, the fraction is num * 128 / den truncated toward zero
   and limited to [-64, 64].
6. Result: path bin bp, fraction in 1/128 bin, peak Pc and the noise floor.

The first-path delay is (bin + fraction / 128) * 65.1 ns from the start of
the demodulator's FFT window.

The noise floor of a strong path is set by the path itself, about 4 / N of
its peak with N = 72 * HOPS combined subcarriers, so T alone lies under the
path's first sidelobe (-13.3 dB, and at most -12.1 dB of the strongest
sampled bin) when THRESHOLD is below about 0.85 * HOPS. The level Pmax >> 3
(-9.03 dB) keeps the sidelobes out at every THRESHOLD. A first path more
than 9.03 dB below the strongest bin is therefore not reported, and a later
bin is taken instead.

5 Units and pipeline
====================

5.1 Units
---------

Every unit is a module of its own, one per file, and has a clock gate on its
idle state. The combiner has two: the outer one clocks the banks and their
read registers and is also open while the sweep reads, and the inner one
clocks the read-add-write and correlation registers only while the combiner
itself works. The units are listed below in data-flow order.

======================  ========================  ===============================================================
unit                    module                    function
======================  ========================  ===============================================================
FIFO                    ``dm_fifo``               input register at the pins, 8-deep asynchronous FIFO, Gray pointers
capture writer          ``capture_writer``        element address from tag and subcarrier count, bank select, bit mask
capture banks           ``capture_bank``          8 x 512x64, output registered beside each bank
bank mux                ``bank_mux``              64-bit 8:1 selection in two pipeline stages
descrambler             ``descrambler``           Gold sequence, pilot pattern, reference bits
hop equalizer           ``hop_equalizer``         estimate, stitching, occasion phase, derotation
stitch predictor        ``stitch_predictor``      stitch sums and the step of the two-tap predictor (4.5 step 3)
CORDIC                  ``cordic_vector``,        pipelined micro-rotations
                        ``cordic_rotate``
occasion combiner       ``occasion_combiner``     read-add-write and correlation on three 256x48 banks
delay lanes             ``delay_sweep``,          sweep control, LANES lanes with own twiddle generators,
                        ``delay_lane``,           profile writes
                        ``twiddle_gen``
profile bank            ``profile_bank``          256x32, output registered beside the bank
detector                ``detector``              noise floor, threshold, first path, serial divider, host reads
measurement control     ``measurement_control``   phases, configuration capture, host link on the core side
register file           ``ahb_regfile``           AHB-Lite slave, registers, interrupt, host link on the ``hclk`` side
======================  ========================  ===============================================================

5.2 Internal handshakes
-----------------------

Every ``start``, ``done``, ``abort`` and ``arm`` signal is a one-cycle pulse
in ``clk_core``. ``abort`` returns a unit to idle in the next cycle, and the
unit then gives no ``done``. ``done`` of the equalizer comes after its last
pilot has been written into its bank (``combiner_idle``). The combiner lowers
``idle`` in the cycle after it accepts a pilot and takes at most one pilot
every two cycles, which is the rate the equalizer's 4,608-cycle bound per
occasion assumes (3,927 cycles measured for eight hops, ``make
equalizer-cycles``). The pilot stream to
the combiner is valid/ready. A host profile read is a request pulse with its
address and an acknowledge pulse with the data, which the detector gives only
while it is idle.

5.3 Bounded paths
-----------------

Two paths are bounded at four core cycles each, without contention. The SRAMs
decide the stages: at the slow corner the 512x64 clock-to-output is 6.42 to
6.59 ns and the 256x48 one 5.26 to 5.40 ns, against 8.51 ns less 0.256 ns of
uncertainty and a 5% derate. The read data is therefore registered beside
each macro with no logic between.

The stages of both paths are given below; edge 0 is the edge that loads the
reader's address register.

=====  =========================================================  ==========================================
edge   capture read                                               combiner read
=====  =========================================================  ==========================================
1      bank clocks the address from the reader's register          same
2      output register beside the bank                            same
3      first mux stage (four banks of one row)                     3:1 bank select, then fan-out to the lanes
4      second mux stage, the equalizer's input register            lane operand register
=====  =========================================================  ==========================================

Both bounds are checked by assertions in ``bank_mux`` and ``delay_sweep``.

6 Memories
==========

Every memory is a kit macro behind a wrapper. The BIST ports are tied
inactive and ``A_DLY`` is tied to 1. ``A_REN`` is high only in a read
cycle, because the macros' Liberty charges 0.31 to 0.35 pJ at every clock
edge where ``A_REN`` is high without ``A_MEN``.

========  ===================================  =====  ===============  =======================================
memory    macro                                count  size (um)        content
========  ===================================  =====  ===============  =======================================
capture   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  8      784.48 x 191.34  one hop's subframe, two elements a word
combiner  ``RM_IHPSG13_1P_256x48_c2_bm_bist``  3      596.48 x 118.78  192 subcarriers of 24-bit I and Q
profile   ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1      416.64 x 118.78  32-bit power per delay bin
========  ===================================  =====  ===============  =======================================

A hop uses 504 of the 512 words of its bank. The macros take 1.463 mm2. They
block Metal1 to Metal4, their pins lie on one long edge, and only Metal5
crosses them.

7 Floorplan
===========

The floorplan is derived in the integration notes (Friedberg-PRE integration
notes, section 2) from the first synthesis.

8 ECO provision
===============

The clip handling change adds saturation to the combiner's sums and zeroes
any element whose I or Q is at full scale (-32768 or 32767) in the capture
writer, with a sticky CLIP bit in STATUS. STATUS bit 8 is reserved for it and
reads 0 in the base revision. The base keeps spare gates and free sites next
to the capture writer, the combiner and the register file.

The clip event crosses to ``hclk`` by a toggle of its own. Because clipped
elements can follow each other at one per core cycle, faster than ``hclk``
samples, the capture writer keeps a pending flag and sends a new toggle only
after ``hclk`` has acknowledged the previous one, so no even number of events
can cancel.
