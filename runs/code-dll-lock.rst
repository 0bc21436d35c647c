Code DLL lock time
==================

The code DLL of commit 37266b6 no longer locked off the received code, but in the air format it could take well over 66 dumps to lock, and a start 0.37 to 0.48 chip early could fail to lock at all.
Commit 537873b changes the gears, gains and slip rule of ``code_dll`` and keeps its discriminators and lock test.

Cause
-----

A per-dump print of the loop showed two causes.

- Gear 3 counted a dump as aligned only with the received transitions on the prompt's own sample, while one dump at half gain moved the local code by about a sample for the D of a code one sample off. The count of aligned dumps stayed near 0, and from dump 6 of gear 3 each unaligned dump started the gears again from gear 0 at the full gain, which threw the code several samples off. Gears 1 and 2 waited for an alignment measure that the data channel made unreliable and went back to gear 0 at their dump 8.
- While gear 0 was still pulling in a code that started 0.37 chip early, eight failing dumps at a lock count of 0 retarded the local code by half a chip, away from the received code, and the slip repeated every eight dumps.

Fix
---

Gear 3 steers at half, a quarter and then an eighth of the gain (k = 1, 2, 3 for three dumps each), so that a dump at the lower gains moves the code by less than a sample.
Gears 1 and 2 hand over after dump 3 without a test, and a code that gear 3 does not find goes back to gear 0 at half gain.
Gear 0 counts as aligned only with its prompt powered (average prompt power above three times the floor), changes to half gain when aligned, and keeps averaging at the full gain instead of starting again every eight dumps.
The first 15 dumps of gear 0 at the full gain do not vote for a slip.

Results
-------

Run dll-lock is ``tools/dll_harness/dll_sweep.py`` (converter capture, carrier loop and code DLL under Verilator, 150,000 edges a stream, air format at the reset settings with QPSK data at amplitude 200, the code at 50, no noise, CARRIER_FREQ at the carrier offset).
Its starts are nine families of 30 or 90 draws, from 0.48 chip early to 0.45 chip late, carrier offsets of -1,449 to +900 Hz and chip rates up to 24 ppm off, and its steps are 116 draws of a step of -20, -11 or +14 samples before lock.
Every transition of ``tx_range_chip`` while locked is judged against edge n + 4 of the received chip.

========================================  ======================  ======================
run dll-lock                              RTL of 37266b6          RTL of 537873b
========================================  ======================  ======================
390 starts, later than 68,000 cycles      20                      23
390 starts, never locked                  7                       0
390 starts, median and latest lock        39,897 and 110,548      36,855 and 90,083
116 steps, later than 123,000 cycles      0                       0
116 steps, median and latest lock         60,389 and 117,733      59,365 and 119,806
locks lost or off 1/25 chip               0                       0
========================================  ======================  ======================

The tool exits with a failure where any stream never locks, loses lock or locks off tolerance, and it does so on the RTL of 37266b6.
Among the starts, the families 0.37, 0.44 and 0.48 chip early held all seven streams that never locked on the older RTL, and all lock on the new one.
The target of about 66 dumps (68,000 cycles) for a start within half a chip is still missed by 23 of the 390 starts, about one in seventeen, so it stays open.
In the late streams that were traced, gear 0 handed over a code 4 to 11 samples off, beyond the reach of the narrow gears' taps, and gear 3 sent it back to gear 0 once or twice. With the data channel present, gear 0's discriminator wanders by a few samples over tens of dumps even at a quarter of the gain, while without the data channel it settles within a sample.

The bench's ``turnaround`` run on the RTL of 537873b locked every range stream within 1/25 chip (``range_tracking_1`` latest among the starts at 49,136) and the workload stream, at noise sigma 120, passes its range check.
Its code-alone streams expected the old slip rule after the loss of lock, and the bench's record of the new streams and slip rule is in its own commits.

Not checked here: noise on the data channel and code (beyond the bench's workload stream), code rates other than 64 samples a chip, and integration lengths other than 16 chips.
