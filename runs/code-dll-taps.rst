Code DLL with transition taps
=============================

The code DLL of commit 6bf8e63 could declare lock 3 to 14 samples off the received code in the air format, after a phase step of the received code before lock or after a start off step, and could then drift past the code or lose lock.
Commit a7df61f replaces the narrow gears' discriminator and the lock test.

Cause
-----

The early and late arms of the narrow gears summed the baseband over the samples around each prompt transition.
The data channel, at four times the code's amplitude and smooth over a few samples, adds to such a sum as much as a full sample does, while the code adds only its step.
Per eight prompt transitions, with the code on the in-phase component and no noise, the early-minus-late amplitude at a spacing of 1 sample read 100 for a code one or more samples off, against a spread of 128 from the data (scratch computation on the air format of ``model/signal_gen.py``).
The 1-sample gear therefore saturated at about a sixteenth of the prompt power, near twice its alignment threshold, and its average counted dumps as aligned while the code was several samples off.
Gears 1 and 2 advanced on averages partly gathered before a step, the last gear never went back, and after lock alignment was no longer watched.

Fix
---

Gears 1 to 3 steer on transition taps.
The early arm weighs the samples one before and at each prompt transition by +4 and the samples r + 1 before and r after it by -4, with a reach r of 6, 3 and 2 samples.
This sum is zero for a received transition at the same sample, a fixed step for one to r samples off either way, and zero beyond, and a signal that is smooth over a few samples cancels in it.
For a reach of 2 the same computation gave 100 against a spread of 27.
The late arm measures the received transitions within two samples (gears 1 and 2) or at the same sample (gear 3).
Gear 3 judges each dump alone, lock needs five net aligned dumps, and from its dump 6 an unaligned dump at a count of 0 drops lock and starts again from gear 0 at the full gain, as does a tap gear that is not aligned at its dump 8.
The integrator adds only from dump 6 of gear 3 and keeps its value through every start of the gears.

Results
-------

A scratch harness (not part of the project) ran ``code_dll`` behind ``adc_capture`` and ``carrier_loop`` under Verilator on air-format streams at the reset settings, with QPSK data at amplitude 200, the code at 50 and no noise, and judged every transition of ``tx_range_chip`` after lock against edge n + 4 of the received chip.
The step streams have one step of 4 to 24 samples, later or earlier, at a random edge between 3,000 and 27,000; the start streams start within 0.45 chip with no step, four of them 30 and 50 ppm off, two of the code alone 100 ppm off.

=========================================  =====================  =====================
streams                                    RTL of 6bf8e63         RTL of a7df61f
=========================================  =====================  =====================
72 with a step: locked off tolerance       15                     0
72 with a step: never locked               1                      0
72 with a step: lock, median and latest    51,160 and 136,220     58,343 and 90,074
54 starts: locked off tolerance            2                      0
54 starts: lock, median and latest         39,900 and 77,789      37,852 and 96,220
4 without the code: locked                 0                      0
=========================================  =====================  =====================

No stream lost lock on the RTL of a7df61f, and every transition after lock lay within 1 sample.
The harness on the bench's own range streams gave these lock edges on the RTL of a7df61f: ``range_start_early`` 51,170, ``range_step_late`` 66,559, ``range_step_early`` 112,613, ``range_step_later`` 83,968 and ``range_moved`` 56,313.
The specification's lock time of 120 dumps (123,000 cycles) covers the slowest of them.
Most of the spread in lock time comes from gear 0, whose full gain turns the data channel's share of its discriminator into steps of several samples a dump.

Not checked here: streams with noise on the data channel and code, code rates other than 64 samples a chip, and integration lengths other than 16 chips.
The harness judged tolerance and lock edges only; the bench's own judgement of the same streams, including STATUS.code_locked and the holdover after the code stops, is in the bench runs.
