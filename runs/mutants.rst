Mutant survivors
================

The mutants check of ``signoff run signoff/walrus_mdm.toml --only design,bench,mutants -j 3`` on commit 0d652a4 (RTL of commit ea77af4) caught 22 of the 30 mutants of the whole draw, against 26, and 18 of the 20 control mutants, against 14.
The survivors were the same eight as in run g.
Each was run through all twelve bench runs on the sign-off's own mutated netlist, with every ``clk`` and ``pclk`` output, every APB response and every stream beat traced cycle by cycle against the unmutated design.

======  ==============================================================  =====================================================================================================
mutant  change                                                          effect at the ports
======  ==============================================================  =====================================================================================================
5       ``u_schedule.word`` also counts while the schedule is idle      None. The counter is cleared when decoding starts, and while the schedule is idle every memory read enable, the Q store enable and the state bank enables are low.
8       bit 3 of the Farrow divider's 42 x ``step_3`` stuck at 1        The interpolant rises by one LSB on about 1 in 32 interpolants, the soft symbol on about 1 in 128.
9       ``u_halfband.outer_i[6]`` inverted                              The decimated in-phase sample moves by one LSB on about half of the samples.
18      bit 0 of one matched filter delay stage inverted                The taps behind that stage move by one LSB.
22      bit 1 of the negated interpolant stuck at 1                     ``magnitude`` feeds only the symbol lock sums, which move by at most 2 for each negative interpolant and reach only ``STATUS.symbol_locked``.
24      ``u_regs.u_reset_flag_sync`` without reset                      None. The core reset sets the flag as it asserts and lasts at least two ``clk`` edges, so the stage holds ones at the release, as its reset would leave it.
28      B_MEN of ``u_app2`` held active                                 None. Between writes port B carries the load's next address: the first word of the next block column during a load, written before any read, and the unused word 192 after it.
29      ``u_adc.sample_q`` without reset                                None. The sample taken in reset reaches only delay lines and leaves them within about a dozen cycles, since every sum and loop is held while ``CTRL.demod_en`` is 0.
======  ==============================================================  =====================================================================================================

Mutants 8, 9 and 18 changed only the data of one frame that fails to decode, in the ``errors`` run (``stream_false_marker``, the frame written after the false marker, ten iterations, no ``parity_ok``).
The specification named the demodulator's stages but gave neither their taps, word widths and rounding nor the lock thresholds, so no run could state what that frame or the symbol lock should be.

Cause and fix
-------------

The specification now defines the receive chain bit for bit, taken from the frozen RTL: the mixer table and rounding, the carrier loop and its lock test, the half-band and matched filter taps, the symbol NCO, the Farrow coefficients and scaling, the Gardner detector, the symbol lock test, the state held while CTRL.demod_en is 0, and the latency of every step counted from the edge that writes CTRL.demod_en (Walrus-MDM specification, sections Carrier loop and Data demodulator).
The interface document gives the edge at which a register write takes effect (Walrus-MDM interface, section Register access).

``model/demod_model.py`` is a cycle model of the chain written from these tables, from the converter pins to the LLR words of the frame sync.
It was compared with a Verilator build of the testbench that printed every stage's registers in every cycle of the ``stream_false_marker`` stream: ADC capture, carrier NCO phase, loop integrator and lock, mixer output, decimator, matched filter, symbol NCO position, mu and spacing, interpolants and soft values, soft symbols, symbol lock, frame sync state and the LLR writer.
Every field agreed in each of about 48,000 cycles, and all 6,094 soft symbols agreed, on the first comparison.
The only difference was ``wr_data`` before the first word, a register without a clear that holds the previous stream's last word.
The three frames that the model commits, decoded by ``model/ldpc_model.py``, gave the 108 beats of the RTL, the failed frame included.

``model/make_cases.py`` now writes two more cases:

=================================  =====================================================================================
file                               content
=================================  =====================================================================================
``stream_false_marker.fail``       start delay (18 edges), status and the 36 beats of the frame that fails to decode
``symbol_lock_margin.adc``         6,000 samples of unframed QPSK at Es/N0 8.2 dB, seed 52
``symbol_lock_margin.cfg``         the register settings, those of the other streams
``symbol_lock_margin.lock``        start delay (24 edges) and the edges at which ``STATUS.symbol_locked`` changes (1,526)
=================================  =====================================================================================

The ``errors`` run checks the failed frame's iterations, ``parity_ok`` and every bit against the file.
The model's output depends on the number of edges between the CTRL.demod_en write and the first sample, so the testbench derives the write's edge from the APB setup edge by the interface document's rule and refuses a start that differs from the file's.
The same run then plays the lock stream, started exactly 24 edges after the write by waiting, and compares ``STATUS.symbol_locked`` at each of 229 reads with the model, placing each read on the edge at which the core takes its data.
The noise level and seed of that stream were picked with the model so that the lock test passes its second window with little margin.
On it mutant 22 locks at edge 4,044 instead of 1,526.
The bench keeps its twelve runs.

Each check was seen to fail once on a bad input, with the file restored afterwards:

=============================================================  ===============================================================================
bad input                                                      ``errors`` run
=============================================================  ===============================================================================
centre tap of the matched filter in the model 30, not 31       failed frame differs from its expected output in 102 bits
start delay 17 in ``stream_false_marker.fail``                 first sample taken 18 edges after CTRL.demod_en, expected for 17
``stream_false_marker.fail`` missing                           expected failed frame of stream_false_marker is missing or short
lock change at edge 1,586 in ``symbol_lock_margin.lock``       STATUS.symbol_locked 1 after edge 1526, expected 0 (and two more reads)
=============================================================  ===============================================================================

Result
------

``signoff run signoff/walrus_mdm.toml --only design,bench,mutants -j 3`` then gave, in 16 minutes, the mutants themselves 964 seconds:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 964 s
           note: survivor 5 (all): rtl/ldpc_schedule.sv:82: u_decoder.u_schedule.reading stuck at 1 as the condition of 'if (in_gap) begin', in the logic of u_decoder.u_schedule.word
           note: survivor 24 (all): rtl/sync_bit.sv:13: u_regs.u_reset_flag_sync.stage is never reset
           note: survivor 28 (all): rtl/sram_2p_256x32.sv:16: u_decoder.u_app0.wr_en stuck at 1 at pin B_MEN of u_decoder.u_app2.u_macro
           note: survivor 29 (all): rtl/adc_capture.sv:10: u_adc.sample_q is never reset

Mutants 8, 9 and 18 now fail the ``errors`` run on the failed frame (99, 108 and 91 bits differ), and mutant 22 on the lock stream (``STATUS.symbol_locked 0 after edge 1526, expected 1``).
The ``walrus_mdm:mutants`` row was removed from ``signoff/pending``, because the check failed on it as a row that covers nothing.
The ``errors`` run grew from 277,021 to 283,450 ``clk`` cycles.

=============================  =================  =================
figure                         before             after
=============================  =================  =================
mutants caught, whole draw     22 of 30           26 of 30
mutants caught, control draw   18 of 20           18 of 20
bench runs                     12, BENCH PASS     12, BENCH PASS
=============================  =================  =================

Not checked
-----------

Survivors 5, 24, 28 and 29 still change nothing at the ports, as in the table above, and the control survivors 91 and 92 were not examined.
The model was compared with the RTL register by register only on the ``stream_false_marker`` samples, and on the lock stream only through the 229 STATUS reads.
The other streams and the code DLL are not covered by it.
The bench checks were run on the RTL only, not on a synthesized netlist, whose registers without reset start from other values.
The model's outputs hold for a chain that received zero samples before CTRL.demod_en, as both streams of the errors run with expected outputs do.
