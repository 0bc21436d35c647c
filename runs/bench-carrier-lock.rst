Bench workload without air frames
=================================

Run ``signoff run signoff/walrus_mdm.toml --only bench`` on commit bc12e6b (demodulator as first written, with the bench of commit 3a90943 in its state at that time).
The decoder's test-input cases passed, and the FIGURE lines were already at their targets, but no frame came through the receive chain.

::

  FIGURE iteration_cycles_rate1_2 704
  FIGURE iteration_cycles_rate2_3 704
  FIGURE frame_cycles 7736
  ERROR workload: air frame 1 is missing at the end (cycle 172789, 1464218.223 ns)
  ...
  workload: 0 air frames decoded and equal to the air frames
  BENCH FAIL: 7 errors

Cause
-----

Two faults were stacked.
The stream cases still programmed the first-issue code and symbol loop gains (CODE_GAIN 0x00040104, SYMBOL_GAIN 0x00080810), not the reset values.
With those corrected the clipped streams (noise sigma 20) decoded, but the workload and error streams (sigma 120, Es/N0 about 12.6 dB) still gave no frame.
A unit-level simulation of the demodulator on the same samples showed that ``carrier_locked`` never rose.
The lock test compared the summed Costas error with the summed amplitude on raw 118 MHz samples.
While the loop tracked, that ratio was 0.32 to 0.41 against a threshold of 0.3125, and on noise alone it was 0.38 to 0.45, so the test could only pass on clean signals.
Frame sync accepts a marker only with the carrier locked, so no LLR word was written.
With ``carrier_locked`` forced, frames 1 to 7 were written with 0 to 4 raw bit errors each, so every later stage was sound.

Fix
---

The Costas detector now takes the registered mean of four mixer outputs (mixer output to NCO update 5 cycles, within the bound of 6, asserted in the RTL).
Lock is judged on 2.40625 x min(\|i\|, \|q\|) - max(\|i\|, \|q\|) summed over a window, which averages to zero on noise or a turning carrier: lock above 1/8 of the summed amplitude in two windows, loss below 1/32 in two windows.

=========================  ==========================  ==========================
figure                     before                      after
=========================  ==========================  ==========================
lock ratio while tracking  0.32 to 0.41 (no lock)      0.13 to 0.29 (lock)
lock ratio on noise alone  0.38 to 0.45                -0.135 to 0.038
carrier lock, workload     never                       cycle 1,539
bench runs passing         1 of 7                      7 of 7 (run of commit 3a90943)
=========================  ==========================  ==========================

Not checked: acquisition below Es/N0 of about 8 dB. At noise sigma 250 (about 6.2 dB) the loop with the reset gains does not acquire, which is listed as a weakness of the carrier loop.
