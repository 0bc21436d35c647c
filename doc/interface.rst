Walrus-MDM interface
====================

Walrus-MDM has four groups of ports.
Converter samples enter and the transmit controls leave on the west side, decoded frames leave on an AXI4-Stream port on the east side, and the register file is reached over APB on the north side.
Clock, reset and scan ports are on the south side, except ``pclk`` and ``presetn``, which enter with the APB port.
Every port other than the clocks, resets and test controls belongs to exactly one of the clocks ``clk`` (118 MHz) and ``pclk`` (50 MHz), which are asynchronous.

Ports
-----

Budgets are the delays outside the block, counted from the mean clock arrival at the registers.
Every input is driven by sg13g2_buf_2 and every output drives 20 fF.
Inputs are registered at the pin and outputs come from flops, except ``m_axis_tready``.

=============================  =====  =====  ==========  =====  ===========
port                           dir    width  clock       side   budget
=============================  =====  =====  ==========  =====  ===========
``clk``                        in     1      clk         south  clock, 8.474 ns
``rst_n``                      in     1      async       south  synchronized
``test_mode``                  in     1      static      south  static
``scan_en``                    in     1      static      south  10 ns in shift
``scan_in``                    in     21     clk, pclk   south  10 ns in shift
``scan_out``                   out    21     clk, pclk   south  10 ns in shift
``adc_i``, ``adc_q``           in     10     clk         west   3.4 ns
``tx_nco_word``                out    32     clk         west   3.4 ns
``tx_range_chip``              out    1      clk         west   3.4 ns
``tx_carrier_en``              out    1      clk         west   3.4 ns
``tx_range_en``                out    1      clk         west   3.4 ns
``m_axis_tdata``               out    32     clk         east   4.6 ns
``m_axis_tvalid``              out    1      clk         east   4.6 ns
``m_axis_tlast``               out    1      clk         east   4.6 ns
``m_axis_tuser``               out    8      clk         east   4.6 ns
``m_axis_tready``              in     1      clk         east   4.6 ns
``pclk``                       in     1      pclk        north  clock, 20 ns
``presetn``                    in     1      async       north  synchronized
``s_apb_paddr``                in     12     pclk        north  9.0 ns
``s_apb_psel``                 in     1      pclk        north  9.0 ns
``s_apb_penable``              in     1      pclk        north  9.0 ns
``s_apb_pwrite``               in     1      pclk        north  9.0 ns
``s_apb_pwdata``               in     32     pclk        north  9.0 ns
``s_apb_prdata``               out    32     pclk        north  9.0 ns
``s_apb_pready``               out    1      pclk        north  9.0 ns
``s_apb_pslverr``              out    1      pclk        north  9.0 ns
``irq``                        out    1      pclk        north  9.0 ns
=============================  =====  =====  ==========  =====  ===========

Scan chains 0 to 19 are on ``clk`` and chain 20 on ``pclk``.
In the functional mode ``scan_en`` and ``test_mode`` are 0, and the scan ports carry a budget of 25% of the period.

Samples and transmit controls
-----------------------------

``adc_i`` and ``adc_q`` carry one complex sample in every ``clk`` cycle as 10-bit two's complement values.
The air format and the received signal are given in the specification (Walrus-MDM specification, section Air format).

=====================  ===============================================================================
port                   content
=====================  ===============================================================================
``tx_nco_word``        bits [61:30] of the transmit NCO's 62-bit phase accumulator, a phase word and not a frequency word, whose step is the receive frequency times TURNAROUND with all fraction bits kept (Walrus-MDM specification, section Carrier loop)
``tx_range_chip``      regenerated ranging chip, aligned with the received code at a fixed latency
``tx_carrier_en``      CTRL.tx_carrier_en while the carrier loop is locked
``tx_range_en``        CTRL.tx_range_en while the code DLL is locked
=====================  ===============================================================================

Each enable changes one ``clk`` edge after its CTRL field or its lock flag changes.
All four outputs are 0 while the core is in reset, and the two enables are also 0 while the demodulator is disabled.
With CTRL.demod_en at 0, ``tx_nco_word`` advances over N cycles by N x CARRIER_FREQ x TURNAROUND / 2^30 (mod 2^32) to within one LSB, once the step has settled, 67 cycles after a change of either register.

Decoded frames
--------------

A frame is sent as K / 32 beats, 36 at rate 1/2 and 48 at rate 2/3.
Beat b carries information bits 32b to 32b + 31, bit 32b + j in ``m_axis_tdata[j]``.
``m_axis_tlast`` marks the last beat.

=================  ===============================================================================
``m_axis_tuser``   content
=================  ===============================================================================
[0]                first beat of a frame
[1]                rate of the frame, 1 for 2/3
[2]                ``parity_ok``, the last iteration passed
[3]                a frame was dropped (overflow or loss of lock) since the previous frame was sent
[7:4]              iterations run, 1 to 10
=================  ===============================================================================

Bits [7:1] are the same on every beat of a frame.

A beat is transferred on a ``clk`` edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` unchanged, until the beat is taken.
A core reset is the only exception, and it too changes the port only at a ``clk`` edge (see Resets).
The output register loads a new beat when ``m_axis_tready`` is high or the register is empty (``m_axis_tvalid`` low), so that a beat is offered without waiting for ready.
``m_axis_tready`` drives this load enable directly, and a two-entry skid buffer behind the register gives the decoder a registered ready.
Any pattern of ``m_axis_tready`` is accepted, including single-cycle pulses and long lows.

While ``m_axis_tready`` is low the beat is held, the skid buffer fills, and the decoder stops reading its APP memory for the output.
The next frame's APP load waits until the output has read the last word of the frame, so the committed frames stay in the channel buffer.
A frame is dropped when its first word arrives while two committed frames are waiting in the channel buffer, where a frame waits until its APP load has read its last channel word, cycle 392 of the load's 402 when no read is refused.
At the nominal air rate this happens after a stall of about 10,800 cycles (estimate), and shorter stalls lose nothing.
A drop raises STATUS.overflow and IRQ_STATUS.overflow, adds one to FRAMES_DROPPED, and sets ``m_axis_tuser[3]`` on the next frame whose output starts after the drop, at least 12 cycles before its first beat is offered. That frame can be one that was already in the decoder when the later frame was dropped, so the flag tells the sink that a gap follows the previous frame it received, not where the gap lies.

Register access
---------------

The APB port has no ``pstrb`` or ``pprot``, and every access is a 32-bit word.
``s_apb_paddr[11:2]`` selects the register and ``s_apb_paddr[1:0]`` is ignored.

A transfer is passed to the ``clk`` domain by a four-phase request and acknowledge, and ``s_apb_pready`` rises after the acknowledge has returned to low.
A transfer therefore has about 8 to 12 wait states, set by the phase of the two clocks, and never more than 16 when no reset intervenes.
The setup edge is the ``pclk`` edge after which ``s_apb_psel`` is high and ``s_apb_penable`` low.
When no reset intervenes, the bridge raises its request at the third ``pclk`` edge after the setup edge, also for a transfer that follows the previous one at once.
The core executes the access at the third ``clk`` edge after that ``pclk`` edge, so a written value is in its register from that ``clk`` edge on.
It comes one edge later when a ``clk`` edge falls within the setup and hold window of the request's synchronizer.
``s_apb_pready`` is high for one cycle per transfer.
``s_apb_prdata`` carries the read value in that cycle, and 0 for a write or an error.

``s_apb_pslverr`` is raised only for a transfer that meets a core reset, as described under Resets, and such a transfer has no effect.
An access to an unused address reads 0 and ignores the write, without an error.
A write to a read-only register is ignored, and a write-only register reads 0.

Registers
---------

The registers are in the ``clk`` domain.
Counters saturate at 2^32 - 1 and are cleared by a core reset only.

==========  ==================  ======  ===========  ===============================================
offset      name                access  reset        content
==========  ==================  ======  ===========  ===============================================
0x000       ID                  RO      0x574D0100   identification
0x004       CTRL                RW      0x00000000   enables, rate, early stop, test input
0x008       ITER_CAP            RW      0x0000000A   iteration cap
0x00C       STATUS              RO/W1C  0x00000000   lock and busy states, sticky errors
0x010       IRQ_STATUS          W1C     0x00000000   interrupt events
0x014       IRQ_ENABLE          RW      0x00000000   interrupt enables, bits as IRQ_STATUS
0x020       CARRIER_FREQ        RW      0x00000000   receive NCO start frequency word
0x024       CARRIER_GAIN        RW      0x0009060E   carrier loop gains and lock test
0x028       TURNAROUND          RW      0x40000000   turnaround ratio, unsigned 2.30
0x02C       CARRIER_NOW         RO      0x00000000   receive NCO frequency word now
0x030       CODE_POLY           RW      0x00000204   LFSR feedback taps
0x034       CODE_LENGTH         RW      0x000003FF   code period in chips
0x038       CODE_RATE           RW      0x04000000   chip NCO step
0x03C       CODE_GAIN           RW      0x00040003   DLL gains and correlation length
0x040       SYMBOL_RATE         RW      0x01F77777   interpolant spacing
0x044       SYMBOL_GAIN         RW      0x00060005   timing loop gains and lock test
0x050       MARKER              RW      0x1ACFFC1D   frame marker
0x054       SYNC_CTRL           RW      0x00000112   marker tolerance and lock counts
0x060       FRAMES_OK           RO      0x00000000   frames sent with ``parity_ok``
0x064       FRAMES_FAIL         RO      0x00000000   frames sent without ``parity_ok``
0x068       FRAMES_DROPPED      RO      0x00000000   frames dropped by overflow or loss of lock
0x06C       LAST_DECODE         RO      0x00000000   status of the last frame sent
0x070       TEST_LLR_LO         WO      none         LLRs 0 to 4 of a test word
0x074       TEST_LLR_HI         WO      none         LLRs 5 to 9 of a test word, sends the word
0x078       TEST_ABORT          WO      none         discards the partial test frame
==========  ==================  ======  ===========  ===============================================

In a register with a field table below, the bits that the table does not list read 0 and ignore writes.
TEST_LLR_LO and TEST_LLR_HI use bits [29:0].

Control and status
~~~~~~~~~~~~~~~~~~

========  =================  ====================================================================
CTRL      field              function
========  =================  ====================================================================
[0]       demod_en           runs the carrier loop, code DLL, data demodulator and frame sync
[1]       decoder_en         lets the decoder start a frame
[2]       rate               0 for rate 1/2, 1 for rate 2/3
[3]       early_stop         ends decoding after the first passing iteration
[4]       test_input         the test registers feed the channel buffer and the frame sync is ignored
[5]       tx_carrier_en      enables ``tx_carrier_en`` while the carrier is locked
[6]       tx_range_en        enables ``tx_range_en`` while the code is locked
========  =================  ====================================================================

The decoder starts a frame only while CTRL.decoder_en is 1, and takes CTRL.rate, CTRL.early_stop and the iteration cap at the start of the frame's APP load.
A change of these settings therefore applies from the next frame, and clearing CTRL.decoder_en lets the frame in progress finish.

ITER_CAP[3:0] holds the cap, 1 to 10.
A write whose bits [3:0] lie outside 1 to 10 leaves the cap unchanged and sets STATUS.cap_error.

==========  ==================  ======  ====================================================
STATUS      field               access  function
==========  ==================  ======  ====================================================
[0]         carrier_locked      RO      carrier loop locked
[1]         code_locked         RO      code DLL locked
[2]         symbol_locked       RO      timing loop locked
[3]         frame_locked        RO      frame sync in lock
[4]         decoder_busy        RO      a frame is being loaded, decoded or sent
[8]         overflow            W1C     a frame was dropped because both slots were full
[9]         cap_error           W1C     an iteration cap outside 1 to 10 was written
[10]        frame_lost          W1C     the frame sync lost lock
==========  ==================  ======  ====================================================

============  ==================  ====================================================
IRQ_STATUS    field               event
============  ==================  ====================================================
[0]           frame_done          a frame's last beat was sent
[1]           decode_fail         a frame was sent without ``parity_ok``
[2]           overflow            a frame was dropped because both slots were full
[3]           frame_lost          the frame sync lost lock
============  ==================  ====================================================

==============  ==================  ====================================================
LAST_DECODE     field               content
==============  ==================  ====================================================
[3:0]           iterations          iterations run for the last frame sent
[4]             parity_ok           the last frame's last iteration passed
[5]             rate                the last frame's rate
[31:16]         decode_cycles       cycles from the APP load's first read to ``tlast``, saturating at 65,535
==============  ==================  ====================================================

FRAMES_OK, FRAMES_FAIL, LAST_DECODE and the frame_done and decode_fail bits of IRQ_STATUS change at the second ``clk`` edge after the edge that takes a frame's last beat.
FRAMES_DROPPED counts every overflow and every ``frame_lost`` event, and a disable is not counted.

Demodulator
~~~~~~~~~~~

The demodulator registers are written while CTRL.demod_en is 0.
CARRIER_FREQ is loaded into the NCO only then, and the other registers act at once, so a change while the demodulator runs can break its lock.
A shift field n scales the detector output by 2^n.

================  ==================  =========  ==========  ==================================================
register          field               bits       reset       function
================  ==================  =========  ==========  ==================================================
CARRIER_FREQ      start_freq          [31:0]     0           signed frequency word, f = word x 118 MHz / 2^32
CARRIER_GAIN      proportional_shift  [4:0]      14          NCO step gets the error times 2^n
CARRIER_GAIN      integral_shift      [12:8]     6           frequency word gets the error times 2^n each cycle
CARRIER_GAIN      lock_window         [19:16]    9           lock test every 2^n cycles
TURNAROUND        ratio               [31:0]     0x40000000  transmit over receive frequency, 1.0 after reset
CARRIER_NOW       freq_now            [31:0]     0           carrier loop's frequency word (integrator)
CODE_POLY         taps                [23:0]     0x000204    bit k - 1 set for the coefficient of x^k
CODE_LENGTH       length              [23:0]     0x0003FF    code period in chips (1,023)
CODE_RATE         step                [31:0]     0x04000000  chip rate = step x 118 MHz / 2^32
CODE_GAIN         proportional_shift  [4:0]      3           NCO step gets the discriminator times 2^(n + 1 - k)
CODE_GAIN         integral_shift      [12:8]     0           integrator gets the discriminator times 2^(n - 1 - k) a dump
CODE_GAIN         integration         [19:16]    4           correlators dump every 2^n chips
SYMBOL_RATE       spacing             [31:0]     0x01F77777  half-symbol interpolant spacing, unsigned 8.24
SYMBOL_GAIN       proportional_shift  [4:0]      5           timing loop proportional gain
SYMBOL_GAIN       integral_shift      [12:8]     0           timing loop integral gain
SYMBOL_GAIN       lock_window         [19:16]    6           lock test every 2^n symbols
================  ==================  =========  ==========  ==================================================

The reset of CODE_POLY gives 1 + x^3 + x^10, and that of CODE_RATE gives 1.84375 Mchip/s, which is 64 samples a chip.
CODE_RATE must give at least 44 samples a chip (at most 0x05D1745D, 2.68 Mchip/s), and 2^integration x samples a chip must not exceed 32,768.
The k of the CODE_GAIN rows is the gain shift of the code DLL, 0 to 3, and the integrator adds only in gear 3 from its dump 6 (Walrus-MDM specification, section Code DLL).
The reset of SYMBOL_RATE is a spacing of 1.96667 samples at the decimator's 59 MHz output, half of a 15 Msym/s symbol.

Frame sync
~~~~~~~~~~

===========  ==================  =========  ==========  ==================================================
register     field               bits       reset       function
===========  ==================  =========  ==========  ==================================================
MARKER       marker              [31:0]     0x1ACFFC1D  frame marker, sent most significant bit first
SYNC_CTRL    errors              [2:0]      2           bit errors accepted in a marker
SYNC_CTRL    lock_count          [5:4]      1           markers in a row to enter lock
SYNC_CTRL    loss_count          [9:8]      1           missed markers in a row to lose lock
===========  ==================  =========  ==========  ==================================================

MARKER and SYNC_CTRL are also written only while CTRL.demod_en is 0.

Test input
----------

With CTRL.test_input set, frames are written into the channel buffer over APB instead of by the frame sync.
TEST_LLR_LO holds LLRs 0 to 4 of a channel word and TEST_LLR_HI LLRs 5 to 9, LLR j of each register in bits [6j+5:6j].
A write of TEST_LLR_HI sends the 60-bit word, with TEST_LLR_LO as written last, and 231 words make a frame.
A write of TEST_ABORT discards the partial test frame.
With CTRL.test_input clear, writes of these three registers have no effect on the channel buffer.
Test LLRs are not clamped.
An LLR of -32 written here reaches the decoder as an APP value of -32, which is inside the APP range and is decoded normally.

Interrupt
---------

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set.
It comes from a ``pclk`` flop behind a two-stage synchronizer and follows the register state 3 to 4 ``pclk`` cycles later.
``irq`` has fallen by the time the write that clears the last enabled bit completes.

Concurrent requests
-------------------

Requests that meet on one register or resource have the following outcomes.

==============================================  ====================================================================================
case                                            outcome
==============================================  ====================================================================================
W1C clear and hardware set in one cycle         the set wins and the bit stays 1
read in the cycle of a hardware update          the whole register as it was before that cycle is returned
LLR write and APP load read in one cycle        the write takes the port, the read is refused and repeated, and no LLR is lost
first word of a frame, two frames waiting       the whole frame is dropped and STATUS.overflow is set once
CTRL.test_input changed during a frame          the partial frame is discarded without an overflow or loss event, together with the rest of the air frame in progress, and the next frame from the frame sync starts after the next marker
decoder configuration written during a frame    the new values apply from the next frame's APP load
``m_axis_tready`` low for many frames           committed frames wait, and later frames are dropped as overflow
==============================================  ====================================================================================

Resets
------

A reset of one clock domain leaves the other running.
No port accepts a transfer while the logic behind it is in reset.

Core reset
~~~~~~~~~~

``rst_n`` resets every ``clk`` register, including the configuration, so software must configure the block again afterwards.
Frames in the channel buffer are lost without being counted, and no sample is taken until the reset has been released.
The core enters and leaves reset at ``clk`` edges, a fixed number of edges after ``rst_n`` falls and rises (Walrus-MDM specification, section Clocks, resets and modes).
A pulse of ``rst_n`` shorter than a ``clk`` cycle is caught and gives the same sequence.
``clk`` must run during a core reset.

The east port's registers (``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and ``m_axis_tdata``) are cleared through their D inputs one edge before the core enters reset.
The port therefore changes only at ``clk`` edges, and the sink sees no change within its setup time.
A beat taken at the edge that clears the port (``m_axis_tvalid`` and ``m_axis_tready`` high) is a whole beat, with the data, ``m_axis_tlast`` and ``m_axis_tuser`` of that beat.
``m_axis_tvalid`` stays low from that edge until the core has left reset.

===============================================  ====================================================================================
case                                             outcome
===============================================  ====================================================================================
APB read open when the core enters reset         ends with ``s_apb_pslverr`` high and ``s_apb_prdata`` 0, or, when answered within two ``pclk`` cycles, normally with the value read before the reset
APB read answered before the core enters reset   ends without ``s_apb_pslverr`` and returns the register's value
APB write open when the core enters reset        ends with ``s_apb_pslverr`` high, or, when answered within two ``pclk`` cycles, normally, and the core holds its reset values
APB write answered before the core enters reset  ends without ``s_apb_pslverr``, and the reset then returns the register to its reset value
APB transfer started while the core is in reset  ends with ``s_apb_pslverr`` high and has no effect
APB transfer in the first cycle after reset      ends with ``s_apb_pslverr`` high and has no effect, because the core reset flag is still set
APB transfers that start later                   end the same way until the bridge has cleared the flag, at most 15 ``pclk`` cycles after ``rst_n`` rises, and complete normally after that
frame on the east port when ``rst_n`` falls      the port is cleared one edge before the core enters reset and the rest of the frame is dropped
first frame after the reset                      starts with ``m_axis_tuser[0]`` high and ``m_axis_tuser[3]`` low
``m_axis_tready`` during and just after reset    ignored, no beat is offered
===============================================  ====================================================================================

A sink that receives a beat with ``m_axis_tuser[0]`` high while a frame is still open discards the open frame.
The core reset flag is set asynchronously when the core enters reset, so every ``rst_n`` pulse, however short, is seen on the APB side.
A transfer is open from its setup edge to the ``pclk`` edge at which the bridge registers ``s_apb_pready``.

APB reset
~~~~~~~~~

===============================================  ====================================================================================
case                                             outcome
===============================================  ====================================================================================
``s_apb_psel`` while ``presetn`` is low          ignored, ``s_apb_pready`` stays low
APB transfer open when ``presetn`` falls         gets no response, and its register access happens whole or not at all
APB transfer in the first cycle after reset      waits with ``s_apb_pready`` low until the bridge is ready, then completes normally
``irq``                                          low during the reset, then follows the core's interrupt state again
===============================================  ====================================================================================

The bridge's address, data and direction holders are not cleared by ``presetn``, because the core may still be reading them.
They load only while no request is outstanding and the acknowledge has been low for four cycles, so a write cut by ``presetn`` can never reach a register with mixed data.
