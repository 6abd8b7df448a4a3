==============================
Friedberg-PRE interface
==============================

1 Overview
==========

``otdoa_rx`` has three ports: the demodulator port in ``clk_dm``, an AHB-Lite
slave in ``hclk`` with a level interrupt, and the core clock with its reset and
the scan ports. Software configures a measurement, starts it, and reads the
result and, if it wishes, the whole delay profile. The signal processing that
turns elements into results is specified in the Friedberg-PRE specification,
section 4.

2 Ports
=======

The ports are listed below by interface. Every reset is active low.

==================  =====  ======  ==========  ================================================================
port                dir    width   clock       description
==================  =====  ======  ==========  ================================================================
``clk_core``        in     1                   core clock, 117.5 MHz
``rst_core_n``      in     1       async       core reset
``scan_en``         in     1                   scan shift enable, 0 in functional mode
``test_mode``       in     1                   test mode, bypasses the reset synchronizers, 0 in functional mode
``scan_in``         in     8       per chain   scan chain inputs (chains 0 to 5 ``clk_core``, 6 ``hclk``, 7 ``clk_dm``)
``scan_out``        out    8       per chain   scan chain outputs, gated by ``test_mode``, so 0 in functional mode
``clk_dm``          in     1                   demodulator sample clock, 30.72 MHz
``rst_dm_n``        in     1       async       demodulator domain reset
``dm_valid``        in     1       ``clk_dm``  element valid
``dm_ready``        out    1       ``clk_dm``  element accepted when high with ``dm_valid``
``dm_i``            in     16      ``clk_dm``  in-phase component, signed
``dm_q``            in     16      ``clk_dm``  quadrature component, signed
``dm_tag``          in     8       ``clk_dm``  hop in bits 7:4, symbol in bits 3:0
``hclk``            in     1                   AHB clock, 60 MHz
``ahb_hresetn``     in     1       ``hclk``    AHB reset, released in step with ``hclk``
``ahb_hsel``        in     1       ``hclk``    slave select
``ahb_haddr``       in     12      ``hclk``    byte address
``ahb_htrans``      in     2       ``hclk``    transfer type
``ahb_hwrite``      in     1       ``hclk``    write
``ahb_hsize``       in     3       ``hclk``    transfer size
``ahb_hwdata``      in     32      ``hclk``    write data
``ahb_hready``      in     1       ``hclk``    previous transfer complete on the bus
``ahb_hreadyout``   out    1       ``hclk``    this slave's transfer complete
``ahb_hresp``       out    1       ``hclk``    0 OKAY, 1 ERROR
``ahb_hrdata``      out    32      ``hclk``    read data
``irq``             out    1       ``hclk``    level interrupt, high while an enabled event is pending
==================  =====  ======  ==========  ================================================================

2.1 Demodulator port
--------------------

An element is transferred at each rising edge of ``clk_dm`` at which
``dm_valid`` and ``dm_ready`` are both high. The source holds the element
while ``dm_valid`` is high and ``dm_ready`` is low. ``dm_ready`` comes from a
register. It is low while ``rst_dm_n`` or ``rst_core_n`` is asserted, until
both FIFO sides are out of reset and linked, and while the 8-deep FIFO is
full. The core drains the FIFO at up to one element per core cycle, so the
port takes an element every ``clk_dm`` cycle while the core runs.

Elements of a subframe are sent symbol by symbol, the 72 subcarriers of a hop
in ascending order. The tag names the hop of the occasion (0 to 7) and the
symbol (0 to 13). Which elements are stored is given in section 5.

2.2 AHB-Lite slave
------------------

The slave decodes a 4 KB window. Register accesses complete with zero wait
states. A read returns every register as left by all earlier writes,
including a write in the access just before it. Every access is taken as a
32-bit access to the word at ``ahb_haddr[11:2]``. A write with ``ahb_hsize``
other than 2 (word), a write to a read-only register or to an unused address
is ignored and completes OKAY. A read of an unused address returns 0.

A read of the profile window is forwarded to the core and completes with at
most 10 wait states (``ahb_hreadyout`` low) while the data returns. It
completes with a two-cycle ERROR response instead while a measurement is busy
or while the core is in reset (STATUS.CORE_DOWN).

The slave uses ``ahb_hresetn`` without a synchronizer, so a transfer in the
first cycle after its release is taken.

3 Registers
===========

The register map is given below. Offsets are byte addresses.

========  ===============  ======  ============  ==============================================
offset    name             access  reset         content
========  ===============  ======  ============  ==============================================
0x000     ID               RO      see 7.3       block identifier and release
0x004     CTRL             WO      0             command bits, read as 0
0x008     STATUS           RO/W1C  see fields    state, events, lane count
0x00C     IRQ_ENABLE       RW      0             interrupt enables, bit positions as STATUS
0x010     CELL             RW      0             identity, signal, first subframe
0x014     MEASURE          RW      0x0000_0101   hops, occasions, sequence offset
0x018     DETECT           RW      0x0000_1640   threshold and power scaling
0x020     PATH             RO      0             first path result
0x024     PEAK             RO      0             power at the first path
0x028     NOISE            RO      0             noise floor
0x02C     SWEEP_CYCLES     RO      0             combiner read cycles of the last sweep
0x400     PROFILE[0..255]  RO      see below     power of bin b at 0x400 + 4 * b
========  ===============  ======  ============  ==============================================

PROFILE is undefined after power-up. A reset of any domain while no
measurement runs leaves it unchanged.

The fields are listed below. Bits not listed read 0.

==============  =======  ======  =================================================================
register        bits     access  field
==============  =======  ======  =================================================================
CTRL            0        W       START: starts a measurement when idle (release 1.2, section 7)
CTRL            1        W       ABORT: stops the measurement in progress
STATUS          0        RO      BUSY: a measurement is in progress
STATUS          1        W1C     DONE: a measurement ended with a result
STATUS          2        W1C     ABORTED: a measurement ended without a result
STATUS          3        W1C     START_IGNORED: a start was written while busy or while the core was down
STATUS          4        RO      DETECTED: the last result found a path
STATUS          5        RO      CORE_DOWN: the core is in reset or its link is not up yet
STATUS          8        RO      CLIP: reads 0 in the base revision (W1C in the clip revision, section 6)
STATUS          18:16    RO      LANES: number of delay lanes (2)
IRQ_ENABLE      1        RW      DONE interrupt enable
IRQ_ENABLE      2        RW      ABORTED interrupt enable
CELL            11:0     RW      ID: PRS ID (0 to 4095) or physical cell ID (0 to 503)
CELL            12       RW      CRS: 0 PRS, 1 CRS
CELL            19:16    RW      SUBFRAME: subframe number of hop 0 (0 to 9)
MEASURE         3:0      RW      HOPS: hops per occasion, 1 to 8
MEASURE         11:8     RW      OCCASIONS: occasions per measurement, 1 to 15
MEASURE         23:16    RW      SEQ_OFFSET: sequence index of hop 0's first pilot
DETECT          7:0      RW      THRESHOLD: threshold over the noise floor, unsigned 4.4
DETECT          13:8     RW      POWER_SHIFT: right shift of the bin sums before the power, 0 to 63
PATH            7:0      RO      BIN: delay bin of the first path
PATH            15:8     RO      FRACTION: signed sub-bin offset in 1/128 bin, -64 to 64
PATH            16       RO      DETECTED: copy of STATUS.DETECTED
SWEEP_CYCLES    17:0     RO      combiner read cycles of the last sweep
==============  =======  ======  =================================================================

HOPS of 0 is taken as 1 and above 8 as 8. OCCASIONS of 0 is taken as 1.
SUBFRAME above 9 is taken modulo 10 together with the hop number.

``irq`` is high while (STATUS.DONE and IRQ_ENABLE.DONE) or (STATUS.ABORTED and
IRQ_ENABLE.ABORTED).

4 Measurement
=============

4.1 Sequence
------------

1. Write CELL, MEASURE and DETECT.
2. Write CTRL with START = 1. BUSY reads 1 from the next access on.
3. Send the occasions' elements on the demodulator port, each occasion
   starting with hop 0, symbol 0.
4. Wait for ``irq`` or poll STATUS. At the end BUSY falls, DONE or ABORTED is
   set and, with DONE, the result registers take the new result, all in one
   ``hclk`` cycle. A poll that finds BUSY low can therefore read the result
   at once.
5. Read PATH, PEAK, NOISE and SWEEP_CYCLES, and the profile if needed. Write 1
   to DONE to clear it and the interrupt.

The result is held until the next measurement ends with DONE.

4.2 Results
-----------

The first-path delay is (BIN + FRACTION / 128) bins of 65.1 ns, from the
start of the FFT window. PEAK is the power of the path's bin and NOISE the
mean power of the 256 bins, both in the units of the profile.
SWEEP_CYCLES is 73,728 at two lanes.

A bin is taken as the first path only when its power exceeds both
THRESHOLD times NOISE and one eighth of the strongest bin's power. A first
path more than 9.03 dB below the strongest bin is therefore not reported,
and a clean single path is reported at its delay at every HOPS and every
THRESHOLD. Without the second condition a sidelobe of a strong path would
be taken when THRESHOLD is below about 0.85 * HOPS.

DONE is set at most 690 us after the port accepts the last element of the
measurement.

4.3 Concurrent requests
-----------------------

Where two requests meet on one register or resource, the outcome is as
follows.

==========================================  ======================================================================
case                                        outcome
==========================================  ======================================================================
START written while BUSY                    ignored and START_IGNORED set, the running measurement goes on
START written while CORE_DOWN               ignored and START_IGNORED set
START and ABORT in one write                START acts when idle, ABORT acts when busy
ABORT written while idle                    ignored
ABORT written while BUSY                    BUSY falls and ABORTED is set within 0.5 us of the write
CELL, MEASURE or DETECT written while BUSY  ignored, the register keeps its value
profile read while BUSY or CORE_DOWN        ERROR response, no data
profile read while idle                     wait states, then the stored power
W1C write in the cycle an event arrives     the event is set, because setting wins over clearing
core reset during a profile read            ERROR response once the core link falls
core reset while BUSY                       CORE_DOWN reads 1 first, and one ``hclk`` cycle later BUSY falls and
                                            ABORTED is set (a STATUS read can show BUSY and CORE_DOWN together).
                                            The results are unchanged.
demodulator reset while BUSY                the core aborts the measurement, and BUSY falls and ABORTED is set
                                            within 0.5 us of the assertion of ``rst_dm_n``
AHB reset while BUSY                        registers reset, and the core aborts without a report
element arriving while no capture is armed  accepted and discarded
==========================================  ======================================================================

After a measurement that is aborted, by ABORT or by a reset of any domain,
the profile is undefined until the next measurement ends with DONE.

5 Capture rules
===============

After START has reached the core and the combiner has been cleared, the
capture writer is armed for occasion 0. START must therefore be written at
least 2.5 us before the first element of the first occasion. An armed writer
discards elements until the first element of a run with tag 0x00 arrives (an
element with tag 0x00 whose predecessor had another tag, or the first element
after a core reset), and stores from that one on.

A demodulator reset does not start a run. When the element before the reset
and the first one after it both have tag 0x00, that occasion is skipped and
the next one is captured.

A stored element is at hop = tag[7:4], symbol = tag[3:0] and subcarrier k,
which counts from 0 within a run of equal tags. An element with hop >= HOPS,
symbol > 13 or k > 71 is discarded. The occasion's capture ends with the
element at hop HOPS - 1, symbol 13, k = 71, after which elements are
discarded until the writer is armed for the next occasion, when the
equalizer has read every hop.

Equalizing one occasion takes at most 4,608 core cycles (39.2 us). The first
element of the next occasion must therefore arrive at least 40 us after the
last element of the previous one. Occasions of LTE-M positioning are 160 ms or
more apart, so this holds in service.

6 Clip revision
===============

The clip revision adds clip handling to the base revision. Sections 1 to 5
hold for it except where this section differs. The ID register reads the
same value in both revisions of a release (section 7.3).

6.1 Zeroing and saturation
--------------------------

The capture writer stores zero (I = 0 and Q = 0) in place of every element
that it stores (section 5) whose I or Q is -32768 or 32767. The element keeps
its position, so the subcarrier count and the end of the capture are as in
the base. Elements that the writer discards are not examined.

The occasion combiner limits each 24-bit I and Q sum to [-2^23, 2^23 - 1]
instead of wrapping it modulo 2^24. A correlate request reads the limited sum.
Because the sums of 15 occasions stay below 2^20 (Friedberg-PRE design
review, row W6), the limit is not reached from the demodulator port, and the
results differ from the base revision only where elements are zeroed.

6.2 Clip flag
-------------

Every element that the capture writer stores with I or Q at -32768 or 32767
is a clip event and sets STATUS.CLIP. Only elements stored for a running
measurement count. An element that is accepted and discarded (section 5) does
not set CLIP, whether it arrives while no capture is armed, before the first
run of tag 0x00, between occasions, or with hop >= HOPS, symbol > 13 or
k > 71.

The field is listed below.

========  ====  ======  ==========================================================
register  bit   access  field
========  ====  ======  ==========================================================
STATUS    8     W1C     CLIP: an element at full scale was stored since the last clear
========  ====  ======  ==========================================================

CLIP is set within 0.8 us of the port accepting the element. When the FIFO
is empty, it is set within nine ``hclk`` cycles of the ``clk_dm`` edge that
accepts the element. A write of 1 to bit 8 clears CLIP, and a write of 0
leaves it. CLIP is not an interrupt source. IRQ_ENABLE has no bit for it,
bit 8 of IRQ_ENABLE reads 0, and ``irq`` does not depend on CLIP.

The events cross from ``clk_core`` to ``hclk`` with one toggle outstanding at
a time. Events that arrive while a toggle waits for its acknowledge are
merged into one, which is sent after the acknowledge. A clear written during
a run of clipped elements can therefore be followed by CLIP setting again
once, within 0.8 us of the clear.

6.3 Resets and concurrent requests
----------------------------------

The effect of a reset of one domain alone on CLIP is given below.

=================  ==========================================================================================
reset asserted     effect on CLIP
=================  ==========================================================================================
``rst_core_n``     CLIP keeps its value. The core's clip state and the toggles clear through the link, and
                   no event is taken from them, so CLIP does not set when the link comes up again. An event
                   not yet delivered at the assertion is lost.
``ahb_hresetn``    CLIP reads 0 from the first cycle after the release. While the host link is down, the
                   core holds its clip state clear. An element stored after the link falls and before the
                   abort that the reset causes reaches the writer is therefore not counted.
``rst_dm_n``       No effect. Elements emptied from the FIFO are never stored and do not count.
=================  ==========================================================================================

Where a clear meets a clip event, the outcome is as follows.

=================================================  ============================================================
case                                               outcome
=================================================  ============================================================
write of 1 to CLIP in the cycle an event arrives   CLIP stays set, because setting wins over clearing
write of 1 to CLIP before the event arrives        CLIP is set again when the event arrives
write of 1 to CLIP while an event waits            CLIP is set again when the waiting event is delivered
=================================================  ============================================================

7 Release 1.2
=============

Release 1.2 applies change order M1 to both revisions, in the register
file. Sections 1 to 6 describe release 1.2 and hold except where this
section differs.

7.1 Clear by START
------------------

A write of CTRL with START = 1 that starts a measurement also clears DONE,
ABORTED and START_IGNORED, in the cycle in which BUSY is set. ``irq`` follows
the flags and IRQ_ENABLE as in section 3, so it falls in the same cycle. A
START that is ignored clears nothing and sets START_IGNORED as before. In the
clip revision CLIP is not cleared by START. It is cleared only by a write of
1 to bit 8 or by the AHB reset.

The effect of a CTRL write on the event flags is given below.

======================================  ===============================================  =================
CTRL write                              event flags                                      ``irq``
======================================  ===============================================  =================
START while idle and the core link up   DONE, ABORTED and START_IGNORED cleared          low
START while BUSY                        START_IGNORED set, DONE and ABORTED kept         unchanged
START while CORE_DOWN                   START_IGNORED set, DONE and ABORTED kept         unchanged
START and ABORT while idle              as START while idle                              low
START and ABORT while BUSY              START_IGNORED set, DONE and ABORTED kept         unchanged
ABORT alone                             kept                                             unchanged
======================================  ===============================================  =================

CLIP keeps its value in every row. Because every measurement starts with an
accepted START and ends with either DONE or ABORTED, the two are never set
together in release 1.2.

7.2 Concurrent requests
-----------------------

An event that sets a flag in the same cycle wins over the clear by START, as
it does over a W1C write. Where the two meet, the outcome is as follows.

=================================================  ============================================================
case                                               outcome
=================================================  ============================================================
accepted START in the cycle a result arrives       DONE is set
accepted START in the cycle an abort arrives       ABORTED is set
accepted START in the cycle a clip event arrives   CLIP is set (clip revision), as START never clears it
=================================================  ============================================================

The core reports a result or an abort only while BUSY is high, and a START
is accepted only while BUSY is low. The first two rows are therefore the
rule of the register file, and they can't be reached from the ports.

7.3 Identification
------------------

The ID register reads the value of its release, which is the same in both
revisions.

==========  ===========
release     ID
==========  ===========
1.0, 1.1    0x4F54_0001
1.2         0x4F54_0002
==========  ===========
