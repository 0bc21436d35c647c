Mutant survivors
================

The mutants check of ``signoff run signoff/walrus_mdm.toml --only design,bench,mutants -j 3`` on commit 0d652a4 (RTL of commit ea77af4) caught 22 of the 30 mutants of the whole draw, against 26, and 18 of the 20 control mutants, against 14.
It took 11 minutes 24 seconds, the mutants 683 seconds of them.
The survivors were the same eight as in run g.

Each survivor was run through all twelve bench runs on the sign-off's own mutated netlist, with every ``clk`` and ``pclk`` output, every APB response and every stream beat traced cycle by cycle against the unmutated design.
None changes a value that the specification defines at the ports:

======  ==============================================================  =====================================================================================================
mutant  change                                                          why no port shows it
======  ==============================================================  =====================================================================================================
5       ``u_schedule.word`` also counts while the schedule is idle      The counter is cleared when decoding starts, and while the schedule is idle every memory read enable, the Q store enable and the state bank enables are low.
8       bit 3 of the Farrow divider's 42 x ``step_3`` stuck at 1        The interpolant rises by one LSB on about 1 in 32 interpolants, the soft symbol on about 1 in 128.
9       ``u_halfband.outer_i[6]`` inverted                              The decimated in-phase sample moves by one LSB on about half of the samples.
18      bit 0 of one matched filter delay stage inverted                The taps behind that stage move by one LSB.
22      bit 1 of the negated interpolant stuck at 1                     ``magnitude`` feeds only the symbol lock sums, which move by at most 2 for each negative interpolant and reach only ``STATUS.symbol_locked``.
24      ``u_regs.u_reset_flag_sync`` without reset                      The core reset sets the flag as it asserts and lasts at least two ``clk`` edges, so the stage holds ones at the release, as its reset would leave it.
28      B_MEN of ``u_app2`` held active                                 Between writes port B carries the load's next address: the first word of the next block column during a load, written before any read, and the unused word 192 after it.
29      ``u_adc.sample_q`` without reset                                The sample taken in reset reaches only delay lines and leaves them within about a dozen cycles, since every sum and loop is held while ``CTRL.demod_en`` is 0.
======  ==============================================================  =====================================================================================================

The traces of mutants 8, 9 and 18 differ from the unmutated design only in the ``errors`` run, in the data of one frame that fails to decode (``stream_false_marker``, frame 0, ten iterations, no ``parity_ok``), whose content the specification leaves open.
The specification names the demodulator's stages but not their taps, word widths and rounding, nor the thresholds of the symbol lock test, so soft symbols have no defined value and no bench run can be written against these four from it.
Once those are specified, a bit-exact model of the chain can give the expected soft symbols and lock state, and mutants 8, 9, 18 and 22 become testable, which would reach 26.
The bench already holds the twelve runs that the sign-off allows, so such a test must join an existing run.
The control survivors 91 and 92 were not examined.

A cycle model of the demodulator, written from its RTL and run on the samples of the
``stream_false_marker`` fault beside a Verilator bench of the demodulator alone, gave the same
6,219 soft symbols and carrier and symbol lock one cycle apart, but only 3,705 of the symbol values
agreed, the first difference at symbol 3. It is not in the project and no check uses it. Two things
stand before a test of mutants 8, 9 and 18: the first stage at which the values part, and the
number of ``clk`` edges from the ``CTRL.demod_en`` write to the first sample, on which the
half-band phase and the symbol NCO depend and which the interface document does not state (a write
reaches the core's register on the third ``clk`` edge after the bridge raises its request).
Mutant 22 can show only through ``STATUS.symbol_locked``, which the bench reads by APB polling to
within about 30 cycles.
