Walrus-MDM specification
========================

Walrus-MDM is the coherent turnaround crosslink modem of a navigation satellite's transponder.
It takes the uplink as one complex sample per core cycle, tracks its carrier and ranging code,
and turns both around for the downlink at a programmable ratio.
It demodulates the QPSK data channel, finds the frame marker, and decodes each frame with a layered scaled min-sum LDPC decoder.
Decoded bits leave on a 32-bit AXI4-Stream port, and the block is controlled over APB.

The block is one flat level, ``walrus_mdm``, on IHP SG13G2 with the sg13g2_stdcell library and the new sg13g2_sram release.
It runs at 118 MHz and contains about 32,000 standard cells and ten SRAM macros.
The decoder's nine macros are accessed in every cycle over buses of 80 and 96 bits, and the carrier loop and the decoder's layer loop close within a few cycles.
A partition boundary would only add budgets to these loops, so the block is hardened flat.
Ports and registers are specified in the interface document (Walrus-MDM interface).

Data flow
---------

Data flows from west to east.
The samples pass the carrier loop's mixer, and the baseband signal feeds the code DLL and the data demodulator.
The frame sync turns soft symbols into channel LLRs and writes them, ten to a word, into the channel buffer, which holds two frames.
The decoder loads a committed frame into its APP memory, iterates, and sends the hard decisions of the information bits to the output stage.

Units
-----

Every unit is one module in one file.
SRAMs, clock gates, synchronizers and reset synchronizers are used only through the wrappers listed at the end of the table.

=======================  ==========================================================================================
unit                     function
=======================  ==========================================================================================
``adc_capture``          Registers ``adc_i`` and ``adc_q`` (10-bit two's complement) at the pins in every cycle. Outputs 0 in reset.
``carrier_loop``         Complex mixer driven by a 32-bit NCO, Costas detector and proportional-integral loop filter. Drives the transmit NCO.
``nco_sincos``           Sine and cosine table of the carrier NCO.
``code_dll``             PN generator, 32-bit code NCO, early, prompt and late correlators at a spacing of 8 down to 1 sample, early-minus-late power discriminator and loop filter. Drives ``tx_range_chip``.
``pn_generator``         Ranging code LFSR of the code DLL.
``data_demod``           Half-band decimation by two, root-raised-cosine matched filter, cubic Farrow interpolator, Gardner detector with proportional-integral loop and symbol NCO. Gives 6-bit soft symbols.
``halfband_decimator``   Half-band filter and decimation by two of the data demodulator.
``matched_filter``       Root-raised-cosine matched filter of the data demodulator.
``farrow_interpolator``  Cubic Farrow interpolator of the data demodulator.
``frame_sync``           Marker search over the four QPSK phase ambiguities with search, verify and lock states, phase correction, derandomizer and LLR writer.
``derandomizer``         Pseudo-randomizer sequence of the frame sync, two bits a symbol.
``channel_buffer``       The channel LLR memory with its two frame slots, write priority and overflow detection.
``ldpc_decoder``         Container of the decoder units and the APP and message memories. Parameter ``LANES`` (12).
``ldpc_ctrl``            Frame sequencing: APP load, iterations up to the cap, early stop, output, slot release and frame status.
``ldpc_schedule``        One ROM per rate holding the layer order, read order, write order, block column, shift, Q slot, row group, return rotation and message address.
``ldpc_rotate``          Circulant alignment of the 12 lanes on the way to the lanes and back.
``ldpc_cnu``             One lane: Q, two-minimum update, scaling, new message and new APP value.
``ldpc_qstore``          The Q values of the layers in flight with the sign of each APP value as read, 88 words of 108 bits in flops.
``ldpc_state``           Minimum, second minimum, index and sign of the 96 rows of a layer, in two banks.
``ldpc_output``          Hard decisions in bit order, 32-bit AXI4-Stream beats with frame status, two-entry skid buffer.
``apb_bridge``           ``pclk`` side of register access: four-phase request and acknowledge, ``pready``, ``pslverr``, core reset flag, interrupt.
``mdm_regs``             ``clk`` side of register access: configuration, status, counters and the decoder test input.
``walrus_mdm``           Top level: unit instances, reset synchronizers, scan ports.
``sram_1p_512x64``       Wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist with its read register.
``sram_2p_256x32``       Wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist with its read register.
``sram_2p_512x32``       Wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist with its read register.
``sram_2p_512x16``       Wrapper of RM_IHPSG13_2P_512x16_c2_bm_bist with its read register.
``clock_gate``           Wrapper of sg13g2_slgcp_1. The test enable is ``scan_en``.
``sync_bit``             Synchronizer of one bit, two stages, with a reset value.
``sync_reset``           Reset synchronizer: asynchronous assertion, release after two edges, bypassed when ``test_mode`` is 1.
``reset_sequence``       Core reset sequence: the caught reset synchronized again, the east port clear and the core reset register, bypassed when ``test_mode`` is 1.
=======================  ==========================================================================================

The SRAM wrappers register the macro's read data at once, with no enable and no reset.
Address and read enable are applied in cycle n and the data is valid at the wrapper output in cycle n + 2.
A_DLY and B_DLY are tied high, the BIST inputs are held inactive and the bit masks are all ones.
Port A of a two-port macro only reads and port B only writes, and one address is never read and written on the same edge.

Carrier loop
~~~~~~~~~~~~

The receive NCO starts from CARRIER_FREQ, which is loaded while CTRL.demod_en is 0.
The mixer output (``base_i``, ``base_q``, 12 bits signed) is averaged over four samples and feeds the Costas detector, whose error steers the NCO through the loop filter.
From the mixer output to the NCO update the loop takes 5 cycles, within the 6 that keep its phase margin.

The receive chain is specified bit for bit, because the testbench checks decoded data that depend on every soft symbol.
Edge 0 is the ``clk`` edge at which CTRL.demod_en is written with 1 (Walrus-MDM interface, section Register access), and a value at edge n is a register's content after edge n.
x >> k is an arithmetic shift, so it rounds towards minus infinity, and sat(x, m) limits x to -m to +m.
P, I and W stand for the proportional_shift, integral_shift and lock_window fields of CARRIER_GAIN.

===================  ===========================================================================  ============================================
step                 arithmetic                                                                   latency in edges
===================  ===========================================================================  ============================================
sample               ``adc_i`` and ``adc_q`` registered every cycle, 10 bits                       1 after the pins
sine and cosine      table of 256 entries on phase bits [31:24], entry k = round(63 sin(2 pi       1 after the phase
                     (k + 0.5) / 256)), 7 bits signed; the cosine is entry k + 64
mixer                base_i = (i cos + q sin + 32) >> 6, base_q = (q cos - i sin + 32) >> 6,       3 after the sample and the phase of
                     12 bits                                                                       one edge
prefilter            (b[n] + b[n-1] + b[n-2] + b[n-3] + 2) >> 2 over the last four mixer outputs   1 after the newest mixer output
Costas detector      e = q' - i' on the prefilter output, with i' = -i where q < 0 and q' = -q     1 after the prefilter
                     where i < 0, 13 bits
loop filter          proportional term e x 2^P, integrator plus e x 2^I, step = integrator plus    terms 1, step 2 and phase 3 after
                     proportional term, phase plus step, all modulo 2^32                           the error
lock test term       d = 2s + (s >> 2) + (s >> 3) + (s >> 5) - l and a = s + l, with s and l the   added to the sums 2 after the
                     smaller and the larger of \|i\| and \|q\| of the prefilter output             prefilter output
===================  ===========================================================================  ============================================

The factor of s approximates 1 + sqrt 2 as 2.40625, so d averages to zero on noise or a turning carrier and is positive in lock.
Lock is judged in windows of 2^W edges, the first starting at edge 1.
The sums of d and a take the terms of the first 2^W - 1 edges of a window and are judged at its last edge.
A window passes when the sum of d exceeds (sum of a) >> 3 and fails when it is below (sum of a) >> 5.
The loop is declared locked at the end of the second passing window in a row, and unlocked at the end of the second failing window in a row.
The transmit NCO has a 62-bit phase accumulator with 32 integer and 30 fraction bits.
In every cycle it adds bits [61:0] of the signed product of the receive frequency word (the loop integrator, read as CARRIER_NOW) and TURNAROUND, an unsigned 2.30 ratio, so no fraction of the step is ever dropped.
A serial multiplier forms the product once in 33 cycles, so the step follows the receive frequency 33 to 66 cycles late.
``tx_nco_word`` is bits [61:30] of the accumulator, a phase word and not a frequency word.
The accumulator is split for timing into bits [29:0] and bits [61:30], and the upper part takes the carry of the lower part one cycle later, so ``tx_nco_word`` shows the phase of the previous cycle.
While CTRL.demod_en is 0 the integrator holds CARRIER_FREQ.
Over N cycles after the step has settled, ``tx_nco_word`` then advances by N x CARRIER_FREQ x TURNAROUND / 2^30 (mod 2^32) to within one LSB, and the error does not grow with N.
A ratio of 0x40000000 (1.0) advances ``tx_nco_word`` by exactly the receive frequency word in every cycle.
``tx_carrier_en`` is CTRL.tx_carrier_en while the carrier is locked.

Code DLL
~~~~~~~~

The ranging code is a Fibonacci LFSR with a 24-bit state that is reloaded with all ones at chip 0 of every period.
The chip value is bit 0 of the state, and the next state is the state shifted up by one with the parity of (state AND CODE_POLY) entering at bit 0.
After chip CODE_LENGTH - 1 the state is reloaded.
The chip rate is CODE_RATE x 118 MHz / 2^32.
CODE_RATE must give at least 44 samples a chip (at most 0x05D1745D, 2.68 Mchip/s), because the arm sequence takes 20 cycles after each half-chip tick.
2^integration x samples a chip must not exceed 32,768, or the arm sums wrap.
The code NCO starts at phase 0 and the PN generator at chip 0 (state all ones) at edge 0, and the received code must start within half a chip of edge 0.

The NCO ticks every half chip, and at each tick the tick chip takes the PN generator's chip, so it changes at every second tick.
The tick chip runs through a delay line of one sample a stage.
The prompt chip is the tick chip eight samples later.
In gear 0 the early and late chips lie eight samples ahead of and behind the prompt chip, and in gears 1 to 3 both take the prompt chip.
Each of the early, prompt and late arms adds the baseband (``base_i`` and ``base_q`` >> 3) in every cycle with the sign of its chip, over a dump of 2^integration chips (16 at reset).
In gears 1 to 3 the early and late arms also add transition taps.
A tap adds the baseband sample at a given offset from a transition of the prompt chip, with the sign of the new chip and a weight.
The early arm's taps weigh the samples one before and at each transition by +4, and the samples r + 1 before and r after it by -4, where the reach r is 6, 3 and 2 samples in gears 1, 2 and 3.
In gear 3 the late arm's taps weigh the sample at each transition by +8 and the sample one before it by -8. In gears 1 and 2 the late arm has no taps.
A noise arm correlates the baseband with the tick chip eight chips back, inverted in the second half of each chip, so the received code cancels in it except within eight samples of its transitions.
The arm sums are scaled by 2^-(integration + 1), limited to -511 to +511, and each arm's power is the sum of the squares of its I and Q sums.
The floor is the noise arm's power averaged with four fraction bits, with weights of 1, 1/2, 1/4 and 1/8 for the first four dumps and 1/16 after them.

The discriminator D is the early power less the late power in gear 0, and the early power less the prompt power in gears 1 to 3.
The transition measure M is the late power less the prompt power.
For a received transition that comes k samples after a transition of the prompt chip, the early taps make D positive for k from -r to -1, zero for k = 0 and negative for k from 1 to r, and add nothing to it beyond the reach.
At the reset settings and 64 samples a chip, M in gear 3 is about a quarter of the prompt power for a received code in step, and about zero for a received code off by one sample or more.
The taps combine samples so that a signal that is smooth over a few samples, as the data channel is, adds little to D and M, while the code steps at its transitions.
At the end of each dump the proportional term becomes D x 2^(P + 1 - k), the integrator (14 fraction bits) adds D x 2^(I - 1 - k) in gear 3 from its dump 6, and the NCO step becomes CODE_RATE plus the proportional term and the integrator's integer part.
P and I are the shift fields of CODE_GAIN, and k is the gain shift, 0 for the full gain, 1 for half, 2 for a quarter and 3 for an eighth of it.
At the reset gains in the air format the full gain takes out about half of the code offset in each dump in gear 0 and a quarter of it about 15%.

Gear 0 advances on measured alignment, gears 1 and 2 after a fixed number of dumps, and gear 3 measures alignment in every dump.
In gear 0, D and the prompt power are each averaged in a sum that adds the dump's value and drops a quarter of the sum, and both sums are cleared when a gear or its sequence of gains starts.
The prompt is powered when the prompt sum exceeds the floor times 3/4, that is an average prompt power above three times the floor.
In gear 0 the code is aligned when the prompt is powered and the size of the D sum is below the prompt sum times 1/4, which is about four samples off.
Gear 3 judges each dump alone, and the code is aligned when the dump's M exceeds its prompt power times 1/16.
The decisions at the end of a dump use the values up to the dump before, and the dumps of a gear are counted from 0.

====  =============================  =========================================================  ===========================================
gear  discriminator                  gain shift k                                               narrows to the next gear
====  =============================  =========================================================  ===========================================
0     early and late 8 samples off   0 until aligned at dump 3 or later, then 1 for two dumps,  when aligned at dump 5 or later after the
                                     then 2                                                     change from the full gain
1     transition taps, reach 6       1 for two dumps, then 2                                    at dump 3
2     transition taps, reach 3       1 for two dumps, then 2                                    at dump 3
3     transition taps, reach 2       1 for three dumps, 2 for three dumps, then 3               last gear
====  =============================  =========================================================  ===========================================

In gear 0 after the change from the full gain, a dump 8 that is not aligned clears the sums and starts the count of dumps again, with the gains from k = 1 again if the prompt is powered and at the full gain if not.
Gears 1 and 2 do not test alignment, because with the data channel present their measures are too noisy to decide within a few dumps. A code beyond the reach of their taps is found by gear 3's test, which sends it back to gear 0.
One dump of gear 3 at k = 2 or 3 moves the local code by less than a sample for the D of a code one sample off, so that the code can rest in step for the per-dump test.

A dump passes the lock test when the prompt power exceeds three times the floor.
From the ninth dump on, a pass counts up and a failure down, between 0 and 15.
In gear 3 from its dump 3, an aligned dump counts up and another one down in a second count, between 0 and 15, which is cleared elsewhere.
``code_locked`` rises with a dump that passes and is aligned at counts of 8 and 5 or more, and falls with the first count reaching 0.
In gear 3 from its dump 6, locked or not, a dump that is not aligned at a second count of 0 clears ``code_locked`` and goes back to gear 0 after the change from the full gain, at k = 1 for two dumps and then 2.
The integrator keeps its value through every start of the gears.
While unlocked, eight dumps in a row that fail at a count of 0 retard the local code by half a chip and start the gears again from gear 0 at the full gain.
The first 15 dumps of gear 0 at the full gain, counted from its start, do not vote for a slip, and a dump that does not vote ends the run of eight, so that no slip acts while gear 0 pulls the code in.
Lock comes at the end of the 26th dump at the earliest.
In the air format at the reset settings and without noise, a received code that starts within half a chip of edge 0 locks within about 66 dumps (68,000 cycles), and a received code whose phase steps before lock within 120 dumps (123,000 cycles).
The first figure is not met by every data sequence. In run dll-lock of the code DLL harness, 23 of 390 such streams, with the code up to 0.48 chip early or 0.45 chip late, locked later, the latest after 88 dumps (90,083 cycles), and every lock was within 1/25 chip and was kept.
``tx_range_en`` is CTRL.tx_range_en while the code is locked.

``tx_range_chip`` is the prompt chip.
A received chip that starts with the sample of edge n shows on ``tx_range_chip`` from edge n + 4, and every transition of ``tx_range_chip`` while the code is locked lies within 1/25 chip of that edge.
At the reset settings this holds in the air format for a received code up to 50 ppm off the nominal chip rate, and for the code alone up to 100 ppm off it.

Data demodulator
~~~~~~~~~~~~~~~~

The nominal symbol rate is 15 Msym/s, which is 7.8667 samples per symbol at 118 MHz.
After the decimator the sample rate is 59 MHz, and the Gardner loop places two interpolants a symbol.
The soft symbols ``sym_i`` and ``sym_q`` are 6-bit values in -31 to +31, delivered with a one-cycle ``sym_valid``.

Edges and notation are those of the carrier loop.
P, I and W here stand for the fields of SYMBOL_GAIN.
While CTRL.demod_en is 0 the following state is held.
The mixer, the prefilter and the delay lines of both filters keep running, and the decimator holds its last output, so the first outputs after edge 0 depend on the chain's history.
The table of held state and the arithmetic after it give the outputs of a chain that was last disabled after zero samples and then received zero samples for at least 64 cycles before edge 0, as in the testbench.

=======================  ====================================================================================
part                     state while CTRL.demod_en is 0
=======================  ====================================================================================
carrier loop             NCO phase 0, step and integrator CARRIER_FREQ, proportional term 0, lock sums 0
half-band decimator      no output
sample window            all four samples 0
symbol NCO               position 1.0, spacing SYMBOL_RATE, proportional term and integrator 0
Gardner detector         midpoint and symbol interpolants 0, the next interpolant a midpoint
lock indicators          window counts and sums 0, ``carrier_locked`` and ``symbol_locked`` 0
=======================  ====================================================================================

The chain computes the following.
No sum or product overflows its width for 10-bit samples, so only the stated saturations act.

=====================  ==========================================================================  ================================================
step                   arithmetic                                                                  timing
=====================  ==========================================================================  ================================================
half-band decimator    taps (-1, 0, 9, 16, 9, 0, -1) / 128 on the mixer outputs,                   output m (m >= 1) at edge 2m + 1, centred on
                       y = sat((16 c + 9 (x[-1] + x[1]) - (x[-3] + x[3]) + 64) >> 7, 127)          the mixer output of edge 2m - 5
matched filter         root raised cosine, roll-off 0.35, 17 taps over the decimated samples of    ending with decimator output m, I at edge
                       one component: 2, 0, -4, -5, -3, 5, 17, 27, 31, 27, 17, 5, -3, -5, -4,      2m + 7 and Q at 2m + 8, centred on output m - 8
                       0, 2; y = sat((sum + 32) >> 6, 127)
sample window          the last four matched filter samples y0 to y3, y3 the newest                shifts at the edge after each Q output
symbol NCO             position, unsigned 8.24, less 1.0 at each shift; below 1.0 an interpolant   same edge as the shift; spacing is
                       is made at mu = bits [23:19] of the reduced position and spacing is         registered every edge
                       added; spacing = SYMBOL_RATE + integrator + proportional term, mod 2^32
Farrow interpolator    cubic Lagrange between y1 and y2, c0 = 6 y1, c1 = 6 y2 - 2 y0 - 3 y1 - y3,  I interpolant 6 edges after the
                       c2 = 3 y0 - 6 y1 + 3 y2, c3 = y3 - y0 + 3 y1 - 3 y2;                        interpolation edge, Q interpolant 7
                       s1 = ((c3 mu) >> 5) + c2, s2 = ((s1 mu) >> 5) + c1, s3 = ((s2 mu) >> 5)
                       + c0; value = sat((43 s3 + 128) >> 8, 127), soft value =
                       sat((43 s3 + 512) >> 10, 31)
Gardner detector       interpolants alternate between midpoint and symbol, the first a midpoint;   for a Q symbol interpolant at edge n the
                       e = m_i (u_i - v_i) + m_q (u_q - v_q) on the interpolant values, with v     terms change at edge n + 3 and spacing at n + 4
                       the symbol, m the midpoint before it and u the symbol before that;
                       proportional term e x 2^P, integrator plus e x 2^I, modulo 2^32
soft symbol            ``sym_i`` and ``sym_q`` are the soft values of the symbol interpolants      ``sym_valid`` at edge n + 1
=====================  ==========================================================================  ================================================

The factor 43 / 256 stands for the 1/6 of the Lagrange coefficients, and a further 1/4 scales the soft value to 6 bits.
An interpolation at a shift edge uses the window after the shift, with y3 the newest output.
u is 0 for the first symbol after edge 0.

The timing loop is judged locked over windows of 2^W symbols, each ending with its last symbol's ``sym_valid``.
A window sums the magnitudes of its symbol interpolants, I and Q, and separately those of its midpoint interpolants, each symbol being paired with the midpoint before it.
It passes when 4 times the symbol sum exceeds 5 times the midpoint sum, and fails when 8 times the symbol sum is below 9 times the midpoint sum, because symbol interpolants are larger than midpoints on average once the timing holds.
``symbol_locked`` is set after the second passing window in a row and cleared after the second failing window in a row, in each case at the edge after the ``sym_valid`` of the window's last symbol.

Frame sync
~~~~~~~~~~

The marker is searched for on the hard decisions under each of the four phase rotations, accepting up to SYNC_CTRL[2:0] bit errors.
The hard decision of a soft symbol is its sign, and a marker is accepted in the search only while the carrier loop is locked.
The rotations act on the hard decisions, so a soft symbol of 0 is a 0 before it is rotated.
Where several rotations pass, the lowest k is taken, and the frame's data are the 1,152 symbols after the marker's last symbol.
Lock is declared after SYNC_CTRL[5:4] markers in a row at the frame distance of 1,168 symbols, and a count of 0 acts as 1.
In lock, the soft symbols are rotated back by the found phase, derandomized and packed into LLR words.
The frame after every marker position is written, also when the marker was missed, until SYNC_CTRL[9:8] markers in a row have been missed (again 0 acts as 1).
Lock then ends with the ``frame_lost`` event, and the frame after the marker position that ends lock is not written.
In lock only the found rotation is checked, and a missed marker while lock is being confirmed returns to the search.
Lock also ends at once when the carrier loop loses lock, which discards the partial frame (``wr_abort``) and raises ``frame_lost``, or when the demodulator is disabled, which discards the partial frame without the event.

Channel buffer
~~~~~~~~~~~~~~

The buffer holds two frame slots, slot 0 at words 0 to 230 and slot 1 at words 256 to 486.
The writer counts words itself, and the 231st word commits the frame.
If two committed frames are waiting when a frame's first word arrives, that whole frame is dropped and ``overflow`` is pulsed once.
The memory has a single port.
A write always takes the port in the cycle in which its word arrives, and a decoder read in that cycle is refused (``rd_grant`` low) and must be repeated.
The decoder releases a slot at the APP load's last channel read, which is cycle 392 of the load's 402 when no read is refused.
When CTRL.test_input is 1 the words come from the test registers and the frame sync is ignored, and a change of CTRL.test_input discards the partial frame.
The frame sync marks the first word of each frame (``wr_first``), and a frame from the frame sync starts only with a marked word.
Once a partial frame has been discarded, the words of the frame that the frame sync is still writing are ignored, so the next frame written starts with the first data symbol after the next marker.
Ignored words are neither written nor counted, and raise no ``overflow``.

Air format
----------

A frame on the air is the 32-bit marker (MARKER, 0x1ACFFC1D after reset, sent most significant bit first) followed by 2,304 randomized coded bits.
Frames follow back to back, 2,336 bits or 1,168 QPSK symbols each.

The randomizer is the pseudo-randomizer of CCSDS 131.0-B, TM Synchronization and Channel Coding, section Pseudo-Randomizer, with h(x) = x^8 + x^7 + x^5 + x^3 + 1.
It starts from all ones at the first coded bit after the marker and is added to the coded bits only.
Its sequence begins 1111 1111 0100 1000 0000 1110.

A bit pair (b[2k], b[2k+1]) is sent as I = 1 - 2 b[2k] and Q = 1 - 2 b[2k+1].
A positive LLR means bit 0, ``sym_i`` is the LLR of b[2k] and ``sym_q`` that of b[2k+1].
Derandomizing negates the LLR of every bit whose randomizer bit is 1.
Phase ambiguity k (0 to 3) is a rotation of the constellation by k x 90 degrees.

Channel LLR word n of a frame holds coded bits 10n to 10n + 9, LLR j in bits [6j+5:6j] as 6-bit two's complement.
Word 230 holds bits 2,300 to 2,303 in LLRs 0 to 3, and its LLRs 4 to 9 are zero.
Bits [63:60] of the memory word are written as zero.

The ranging code is added to the in-phase component ahead of the carrier rotation, as rectangular chips (bit 0 as +R, bit 1 as -R) at one quarter of the data amplitude.

Number ranges
-------------

Every range is symmetric, so that a negation never wraps, and every negation, subtraction and addition saturates to its range.

=============================  =================  ======
quantity                       range              bits
=============================  =================  ======
soft symbol, channel LLR       -31 to +31         6
check message R                -31 to +31         6
APP value, Q value             -127 to +127       8
=============================  =================  ======

The value -32 never leaves the frame sync, and -128 never appears in the APP memory or the Q store.
The test input is not clamped (Walrus-MDM interface, section Test input).

Decoder arithmetic
------------------

The model and the RTL agree bit for bit on the following.

The codes are the quasi-cyclic codes of IEEE Std 802.16e-2005, section 8.4.9.2.5, with n = 2,304 and z = 96.
Rate 1/2 has 12 layers and 76 circulants, rate 2/3 (class A) has 8 layers and 80 circulants.
z = 96 is the standard's reference expansion, so the listed shifts are used unchanged.
Variable v = 96c + i of block column c is coded bit v.
A circulant with shift s in block row r and block column c connects row i of layer r to variable 96c + ((i + s) mod 96).
The information bits are v = 0 to K - 1, with K = 1,152 at rate 1/2 and 1,536 at rate 2/3.

Layers are processed in base-matrix row order 0 to L - 1 in every iteration, and a layer's circulants are read in ascending block column.
At the start of a frame APP[v] = LLR[v] and every R is 0.
With sat127(x) clamping x to -127 to +127, each layer does the following for every row m and every variable v of the row:

1. Q[v] = sat127(APP[v] - R[m][v]).
2. mag[v] = min(\|Q[v]\|, 31), and sgn[v] = 1 if Q[v] < 0, else 0 (zero counts as positive).
3. min1 is the smallest mag and idx its position, the first in read order on a tie.
   min2 is the smallest mag over the other positions, and S is the XOR of every sgn.
4. Rnew[m][v] = (-1)^(S xor sgn[v]) x floor(3 x M / 4), where M is min2 at v = idx and min1 elsewhere, so \|Rnew\| is at most 23.
5. APP[v] = sat127(Q[v] + Rnew[m][v]).

During a layer the row parity P[m] is the XOR over the row of (APP[v] < 0), taken on the APP values as read, before R is subtracted.
An iteration passes when every row of every layer had P[m] = 0.
With early stop on, decoding ends after the first passing iteration, otherwise exactly the capped number of iterations is run.

A layer's write can still change a hard decision (the sign of an APP value) after the rows that hold it were checked in the same iteration.
``parity_ok`` is therefore set only when the last iteration run passed and none of its writes, from the first write of layer 0 to the last write of layer L - 1, changed a hard decision against the APP value as read for the same Q.
Every hard decision was then fixed through that iteration and checked in every row, so a frame with ``parity_ok`` set is a codeword.
A frame that stops early while one of its last writes changes a decision ends without ``parity_ok``.
Each Q store entry carries the sign of its APP value as read to the write for this check, and the verdict is completed when the decoder has drained.
The stricter rule of every Q having the sign of the APP value that it was formed from is not used, because stable decisions often fail it and correctly decoded frames would then run to the cap without ``parity_ok``.

The hard decision is 1 where APP < 0, and the frame's output is information bits 0 to K - 1.
The iteration cap is 1 to 10 (10 after reset), and the number of iterations run is reported with the frame.

Decoder schedule
----------------

The decoder has 12 lanes, so a circulant of 96 rows takes 8 cycles.
Row group g (0 to 7) of a layer holds rows g + 8l, one in each lane l.
APP word w of block column c holds variables 96c + w + 8l, lane l in bits [8l+7:8l], at address 8c + w.
For a circulant with shift s = 8q + r (0 <= r < 8), row group g reads APP word (g + r) mod 8, and lane l of the row group takes APP lane (l + q) mod 12, or (l + q + 1) mod 12 where g + r >= 8.
The return alignment applies the inverse rotation.

A layer of degree d is read in 8d cycles, one word a cycle, while its rows' two-minimum states build up in one bank of ``ldpc_state``.
Each word then makes the round trip of read, circulant alignment, two-minimum update, message scaling, APP update, return alignment and write, which takes at most 8 cycles.
The layer's writes start when its last read has passed the round trip, 8 cycles after it.
The next layer's reads start one cycle after that and run alongside the writes, using the other state bank.
A layer therefore occupies 8(d + 1) cycles of the read port.

The write order of a layer starts with the block columns that the next layer reads, in the order in which it reads them.
Within each of these columns the words are written in the next layer's word order, which starts at word (s mod 8) for the next layer's shift s.
Each APP word that two consecutive layers share is thereby written at least one cycle before it is read again.
The schedule ROM gives, for each written word, its Q slot, row group and return rotation.
Consecutive layers differ in degree by at most one, so that the write phases of two layers never overlap.

The following rules hold at both rates, across the iteration wrap, and are proved word by word by the schedule generator and asserted by the testbench on the running RTL:

* A layer writes every APP word at least one cycle before the next layer that uses the word reads it.
* No Q entry is overwritten before it is used.
* No two writes of one memory fall into one cycle.

The generator is committed with the ROM that it writes and reports the Q store depth that it needs.

Memories
--------

================  =======================================  ==================================  ==================================
memory            macros                                   organisation                        access
================  =======================================  ==================================  ==================================
channel LLRs      1 x RM_IHPSG13_1P_512x64_c2_bm_bist      two slots of 231 words, 60 bits     writer with priority, APP load
APP               3 x RM_IHPSG13_2P_256x32_c2_bm_bist      192 words of 12 x 8 bits            port A reads, port B writes
check messages    4 x RM_IHPSG13_2P_512x32_c2_bm_bist,     640 words of 12 x 6 bits in two     port A reads, port B writes
                  2 x RM_IHPSG13_2P_512x16_c2_bm_bist      depth banks
================  =======================================  ==================================  ==================================

The APP macros ``u_app0``, ``u_app1`` and ``u_app2`` hold lanes 0 to 3, 4 to 7 and 8 to 11.
Message word bits [6l+5:6l] hold lane l.
Bits [31:0] are in the first 512x32 macro of a bank, bits [63:32] in the second, and bits [71:64] in the 512x16 macro, whose upper 8 bits are unused.
Bank 0 (``u_msg0_0``, ``u_msg0_1``, ``u_msg0_2``) holds words 0 to 511 and bank 1 (``u_msg1_0``, ``u_msg1_1``, ``u_msg1_2``) words 512 to 639.
The message word of circulant k, counted in schedule order over the layers, and row group g is at address 8k + g.

Each bank's read data is registered at its macros by the wrapper, and the bank select (address bit 9 of the read, delayed to match) is applied in the next stage.
The select adds a multiplexer to that stage and no register, so the read latency and the loop latency are unchanged.

The release withdrew the two-port 1024x32, which held the messages in three macros of 1,024 words.
The technology setup script drops that shape from the kit's macro set when it builds the flow's platform, outside the repository.
A project script shows that no instance of it is in the netlist or the layout.

Sizes
~~~~~

==================  ==================================================  =============================================
memory              derivation                                          result
==================  ==================================================  =============================================
channel LLRs        ceil(2,304 / 10) = 231 words a frame, two frames    462 of 512 words, 60 of 64 bits
APP                 24 block columns x 8 words, 12 lanes x 8 bits       192 of 256 words, 96 bits over 3 macros
check messages      8 words a circulant, 80 circulants at rate 2/3      640 words (608 at rate 1/2) of 72 bits
message banks       640 = 512 + 128                                     bank 0 full, bank 1 uses 128 of 512 words
Q store             8 words x the largest row degree of 11              88 words of 108 bits, 9,504 flops
state banks         96 rows x (5 + 5 + 4 + 1) bits x 2 banks            2,880 flops
==================  ==================================================  =============================================

The row degrees are 6 and 7 at rate 1/2 and 10 at rate 2/3, so at most 80 Q words are live at once.
The 88 words planned cover a row degree of 11.

Throughput
----------

A frame's 2,304 coded bits take 76.8 us at the 30 Mbit/s coded rate, which is 9,062 cycles at 118 MHz.
This is the frame budget.
A frame on the air also carries its 32-bit marker, so frames actually arrive every 9,188 cycles, and the 126 marker cycles are margin beyond the budget.

================  =======================  ===========  ===========
quantity          derivation               rate 1/2     rate 2/3
================  =======================  ===========  ===========
circulants        base matrix              76           80
layers            base matrix              12           8
read cycles       8 x circulants           608          640
round trips       8 x layers               96           64
iteration         8 x (circulants+layers)  704          704
================  =======================  ===========  ===========

A frame's decoding time at ten iterations with early stop off adds up as follows.
The figures are measured by the testbench (``rates`` and ``workload`` runs, no refused reads, ``m_axis_tready`` high).

=================================================  ===========  ===========
step                                               rate 1/2     rate 2/3
=================================================  ===========  ===========
APP load, first read to last APP write             402          402
ten iterations                                     7,040        7,040
last write phase and output start                  51           83
output, one block column of information at a time  159          211
total (``frame_cycles``)                           7,652        7,736
budget                                             9,062        9,062
=================================================  ===========  ===========

The APP load gathers a block column's 96 LLRs from 9.6 channel words and pauses 7 cycles a column while the column buffer is turned into 8 APP words, so it takes 402 cycles rather than the 240 of a plain copy.
The margin of about 1,300 cycles absorbs short output stalls.
The iteration cap of 10 belongs to 12 lanes.
The decoder is parameterized for 8 to 16 lanes, with caps of 7 and 13 at the ends of that range, but the memory words above are those of 12 lanes and the release has no other shapes for them, so the block is built at 12.

The testbench's sustained workload prints three figures.

==============================  ==============================================================  ==========
figure                          measured as                                                     bound
==============================  ==============================================================  ==========
``iteration_cycles_rate1_2``    difference of two runs of one frame at different caps           exactly 704
``iteration_cycles_rate2_3``    the same at rate 2/3                                            exactly 704
``frame_cycles``                APP load's first read to the frame's ``tlast``, ten iterations  at most 9,062
==============================  ==============================================================  ==========

The iteration figures are the difference of LAST_DECODE.decode_cycles between the two runs, checked against the decoder's own iteration counter.
At the ports, from the last test-input write of a frame to ``tlast``, the same difference varies by one cycle with the phase of ``pclk``.
``frame_cycles`` is taken with early stop off and ``m_axis_tready`` high, and equals LAST_DECODE[31:16].

LLR writer and APP load
~~~~~~~~~~~~~~~~~~~~~~~

The frame sync completes an LLR word every 10 / 30 Mbit/s, which is 39.3 cycles.
The APP load reads a frame's 231 words in one-word steps and is refused one cycle for every word written while it reads.
A word written in one of its column pauses costs nothing.
At the nominal symbol rate words are at least 38 cycles apart, so at most 11 writes fall into the load's 402 cycles and the load is stretched by at most 11 cycles.
The writer never waits, so it holds only the word that it is writing.
Through the test input a word can follow every APB write, and the stretch is then at most the number of words written during the load.
No LLR is lost in either case.

Clocks, resets and modes
------------------------

=========  =========  ===================  ==============  =============================================
clock      port       func                 shift           logic
=========  =========  ===================  ==============  =============================================
``clk``    ``clk``    8.474 ns (118 MHz)   40 ns (25 MHz)  demodulator, frame sync, decoder, register file
``pclk``   ``pclk``   20 ns (50 MHz)       40 ns (25 MHz)  APB bridge, interrupt
=========  =========  ===================  ==============  =============================================

``clk`` and ``pclk`` are asynchronous.
The uncertainty is 250 ps for setup and 50 ps for hold on ``clk`` and in shift, and 600 ps and 50 ps on ``pclk``.
Timing is signed off at slow_1p08V_125C, fast_1p32V_m40C and typ_1p20V_25C with 5% OCV.
Signals cross between the clocks only in the APB bridge.
The request, acknowledge, core reset flag and interrupt pass through ``sync_bit`` or ``sync_reset``, and the request holders and the read data are sampled only while the handshake holds them stable.

======  ============  ===========  =========================================================
mode    ``scan_en``   test_mode    clocks
======  ============  ===========  =========================================================
func    0             0            ``clk`` at 118 MHz, ``pclk`` at 50 MHz
shift   1             1            both driven by the tester at 25 MHz
======  ============  ===========  =========================================================

Each clock has its own reset, ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``.
``presetn`` is asserted asynchronously and released through a two-stage ``sync_reset`` on ``pclk`` (``u_rst_apb``).
No port accepts a transfer while the logic behind it is in reset.

The core reset acts only at ``clk`` edges, so that no output of the core changes between two edges.
A fall of ``rst_n`` is caught asynchronously by the two-stage ``sync_reset`` on ``clk`` (``u_rst_core``), whose output stays low until the second edge after ``rst_n`` rises, so a pulse of any length is kept.
``reset_sequence`` (``u_rst_sequence``) synchronizes that output into ``clk`` again through two flops.
At the first edge after this synchronized request the east port's output registers (``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tdata``) are cleared through their D inputs, and at the next edge the internal core reset asserts from a register.
The release passes through the same chain.

===================================================  ==============================
event                                                ``clk`` edge
===================================================  ==============================
east port cleared                                    3rd after ``rst_n`` falls
internal core reset asserted                         4th after ``rst_n`` falls
east port clear released, core still in reset        4th after ``rst_n`` rises
internal core reset released                         6th after ``rst_n`` rises
===================================================  ==============================

Each event comes one edge later when ``rst_n`` changes within the setup or hold window of the first edge.
The flops of ``u_rst_sequence`` have no reset of their own, so ``clk`` must run during a core reset, and at power-up the core's registers are unknown until the internal core reset asserts.
When ``test_mode`` is 1, ``u_rst_core`` and ``u_rst_sequence`` pass ``rst_n`` straight to the flops and ``u_rst_apb`` passes ``presetn``.

Core reset alone
~~~~~~~~~~~~~~~~

While the internal core reset is asserted every ``clk`` register with a reset takes its reset value and ``pclk`` keeps running.
The demodulator, decoder and transmit enables are off (CTRL is 0), the configuration registers hold their reset values, and the counters, sticky status and interrupt status are cleared.
The channel buffer is empty, so frames waiting in it are lost without being counted.
Samples on ``adc_i`` and ``adc_q`` are not taken, and the transmit outputs are 0.
The Q store, state banks and pipeline data have no reset and are not read before they are written again.

``m_axis_tvalid`` falls at the edge at which the east port is cleared, and the frame in flight is dropped.
A beat taken at that edge (``m_axis_tvalid`` and ``m_axis_tready`` high) is a whole beat, because the port registers change only after the edge.
``m_axis_tvalid`` then stays low until the core has left reset.
The rest of the core runs normally until the internal core reset asserts, and a register written in that time takes its reset value when it does.

On the ``pclk`` side the internal core reset asynchronously sets the core reset flag through the bridge's ``sync_reset`` (``u_bridge.u_core_reset_sync``).
An APB transfer that starts while the flag is set, or that is still open two ``pclk`` cycles after it is set, ends with ``s_apb_pslverr`` high and no effect.
A read answered without ``s_apb_pslverr`` returns the register's true value.
The bridge answers with ``s_apb_pslverr`` as soon as its synchronized copy of the flag is set.
A transfer whose response comes before the synchronizer has passed the flag was executed by the core before it acknowledged, and its read data was captured before the reset, so it completes normally and a read returns the register's value.
The core executes a request only while its own two-flop copy of the flag, synchronized into ``clk``, is clear.
The flag is cleared by the bridge once no request is outstanding, the acknowledge has been low for four ``pclk`` cycles and the synchronized reset has been released, and the bridge raises no request while its synchronized copy is set.
A transfer answered with ``s_apb_pslverr`` therefore has no effect, for any length and timing of the ``rst_n`` pulse.
It is either never executed or executed before the internal core reset asserts, which then returns every register to its reset value and empties the channel buffer.
The only trace such a write can leave is its data in the holders of TEST_LLR_LO and TEST_LLR_HI, which have no reset value.
The core's request detector leaves reset in the state "request seen", so a request held across a core reset is never executed.
``irq`` has fallen by the seventh ``pclk`` edge after ``rst_n`` falls, because the interrupt status is cleared.
After the reset the configuration must be written again.

APB reset alone
~~~~~~~~~~~~~~~

While ``presetn`` is low the bridge ignores ``s_apb_psel``, holds ``s_apb_pready``, ``s_apb_pslverr`` and ``irq`` low, and drops its request.
The core keeps running and keeps its configuration, and frames keep flowing.
The bridge's address, data and direction holders are not cleared by ``presetn``, because the core may still be reading them.
A transfer cut by ``presetn`` is therefore executed whole or not at all.
After the release the bridge waits until the acknowledge has been low for four cycles before it raises a new request, and ``irq`` again follows the core's interrupt status.

Scan
----

Scan is full, and every flop is a scan flop.
Chains hold one clock domain each, at most 1,000 flops, and never end on a synchronizer's first stage, because that stage can capture a metastable value.

======================================  ================================================
quantity                                value
======================================  ================================================
``clk`` flops (first synthesis)         17,537
``pclk`` flops (first synthesis)        99
chains for ``clk`` with a 10% margin    ceil(1.1 x 17,537 / 1,000) = 20, chains 0 to 19
chains for ``pclk``                     1, chain 20
ports                                   ``scan_in[20:0]``, ``scan_out[20:0]``
======================================  ================================================

The plan's estimate of about 15,500 ``clk`` flops gave 19 chains for that domain. The first synthesis counted 17,537, which would leave only 8% of margin on 19 chains, so the block has 20 ``clk`` chains of about 877 flops.
The scan ports stand in the RTL with ``scan_out`` tied low and are stitched in the flow.
The clock gates are sg13g2_slgcp_1 cells behind ``clock_gate``, with the test enable on ``scan_en``, so that every gated flop shifts.

Floorplan
---------

The core is a rectangle of 1.5 : 1 with the long side east-west, sized so that the synthesized cells and the macros fill 56% of it.

========================  ==================================================================  ===============
item                      derivation                                                          result
========================  ==================================================================  ===============
macro area                150,103 + 3 x 96,267 + 4 x 150,650 + 2 x 88,482 um2                 1.218 mm2
cell area (synthesis)     synthesized cells without buffers, run place-d                      1.306 mm2
core area                 (1.306 + 1.218) / 0.56                                              4.50 mm2
outline                   1.5 h x h = 4.50 mm2                                                2.600 x 1.731 mm
========================  ==================================================================  ===============

The outline is set again from the area of the first synthesis.

=============================  ========================================================================
region                         contents
=============================  ========================================================================
west, about 0.55 mm wide       demodulator and frame sync, channel buffer
north edge, east part          message bank 0 (512x32, 512x32, 512x16), orientation R0, pins facing south
south edge, east part          message bank 1, orientation MX, pins facing north
east edge, between the banks   the three APP macros stacked, orientation R0, pins facing south
centre-east                    decoder datapath at about 60% local density, Q store and state banks in placement regions
north, west part               APB bridge and register file
=============================  ========================================================================

The channel buffer (784.48 x 191.34 um) is placed flush with the west edge at mid-height in orientation R90, so that its long side runs along the edge and its pins face east towards the frame sync.
Unturned it would not fit the 0.55 mm west region.
Every macro is placed flush with the core edge.
The halos are 40 um on the sides away from the pins and 15 um on the pin side, so that the read registers, hold cells and tie cells can be placed by script along the pins.
Each APP macro has an 80 um placement channel below it for its bus, and soft placement blockages cover the mouths of the channels.

The outline is checked against the macro widths as well as the area.

================================  ===========================================================  ==============
check                             derivation                                                   result
================================  ===========================================================  ==============
north and south rows              685.49 + 685.49 + 402.61 um, two 40 um gaps, 40 um west end  1,894 um
rows against the core width       550 um west region + 1,894 um                                2,444 of 2,600 um
height of the east column         2 x (219.77 + 15) um banks, 3 x (136.97 + 80) + 40 um APP    1,160 of 1,733 um
================================  ===========================================================  ==============

The remaining height below the APP column holds the output stage and the east pins.

=======  =====================================================================
edge     pins
=======  =====================================================================
west     ``adc_*`` and ``tx_*``, above and below the channel buffer
north    APB and ``irq``, west part
east     ``m_axis_*``, below the APP column
south    ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and scan ports, west part
=======  =====================================================================

Signals route on Metal2 to Metal5, and over the macros only Metal5 is free.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers.
Every input is driven by sg13g2_buf_2 and every output drives 20 fF.
Inputs are registered at the pin and outputs come straight from flops.
The exception is ``m_axis_tready``, which drives the load enable of the output register, because a registered ready would repeat or drop beats.

=====================  ======  ===========  ============  ================================================
ports                  clock   outside      inside        path inside
=====================  ======  ===========  ============  ================================================
``adc_*``              clk     3.4 ns       4.82 ns       input buffer to the pin register
``tx_*``               clk     3.4 ns       4.82 ns       output flop to the pin
``m_axis_*`` outputs   clk     4.6 ns       3.62 ns       output flop to the pin
``m_axis_tready``      clk     4.6 ns       3.62 ns       load enable of 42 output flops and the skid buffer
``s_apb_*``, ``irq``   pclk    9.0 ns       10.4 ns       pin register or output flop
scan ports             both    10 ns        29.75 ns      scan path, 25% of the 40 ns shift period
=====================  ======  ===========  ============  ================================================

The inside figure is the period less the outside delay and the setup uncertainty.

Clock tree
----------

``clk`` reaches about 15,500 flops and the clock pins of ten macros, and ``pclk`` about a hundred flops.
Register groups that load together (configuration words, request holders, read data) are clocked through ``clock_gate``.

The SRAM inputs need 0.85 ns of hold at the slow corner and 0.34 ns at the fast one, on about 550 pins.
The macros' clock pins are therefore tapped about 0.4 ns early against the flops around them.
This takes 0.4 ns off the hold needed at the macro inputs and adds the same to the read path, and hold cells placed along the pins cover the rest.

==========================================================  ==============
SRAM read path at the slow corner                           ns
==========================================================  ==============
period                                                      8.474
setup uncertainty                                           -0.25
access of the 512-word macros, 6.56 ns with a 5% derate     -6.89
left for the DOUT net and the read register                 1.33
slack without the early tap (estimate)                      about 0.8
slack with the 0.4 ns early tap (estimate)                  about 1.2
==========================================================  ==============

==========================================================  ========  ========
hold at the SRAM inputs                                     slow      fast
==========================================================  ========  ========
hold required by the macro, with 50 ps uncertainty          0.90      0.39
early clock tap                                             -0.40     -0.40
left to the data path and hold cells (estimate)             0.50      about 0
==========================================================  ========  ========

The read register of each DOUT pin is placed at the pin, because a far DOUT pin of a 700 um macro would otherwise drive more than its 64 fF limit.

Power grid
----------

The grid has Metal1 rails, vertical TopMetal1 straps over the whole core, and horizontal Metal5 straps over the macros that cross their Metal4 VDD!, VDDARRAY! and VSS! pins.
VDD! and VDDARRAY! are both connected to the block's VDD.
The block's supply pins are on TopMetal1, and TopMetal2 is left to the chip.
The static IR drop must stay within 3% on each rail, measured from the block's supply pins at an estimated total power of about 0.12 W.
The drop in the chip's own grid adds to this and is budgeted at the chip level.

Size
----

The plan estimated about 34,000 cells of logic and 43,000 as placed, against a target of 32,000.
The first synthesis and the placement (run place-d in the run records) measured the following.

==============================================  ==============  ==============
count                                           planned         measured
==============================================  ==============  ==============
cells without buffers and ties                  34,000          66,808
buffers and tie cells as placed                 9,000           14,395
all cells as placed                             43,000          81,203
flops                                           15,500          17,636
==============================================  ==============  ==============

The flat netlist does not keep the units' names on its gates, so the share of each unit is known only from synthesis of the units alone, with other settings.
There the decoder came to about 30,700 cells against the planned 20,000, for the 88-word Q store with its read selection, the state banks of 16 bits a lane, and a 624-flop column buffer of the APP load.
The demodulator and frame sync came to about 19,100 against 14,000, for the mixer multipliers, the Farrow interpolator and the programmable 32-bit loops.
Tie cells serve up to eight pins each, so the 16,000 tied reset pins of the flops without a functional reset take 2,249 tie cells.
The placed count is more than twice the target of 32,000 cells.
Tie cells are shared by up to eight pins, and the flops without a functional reset share tied reset pins in the same way.
