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

The bench now holds a start to edge 68,000 and a step to edge 123,000, writes CARRIER_FREQ from the stream, and judges the slips after the loss of lock by the new rule (the first 8 to 10 dumps after the fall of ``tx_range_en``, the next ones 23 dumps and half a chip apart).
Five new starts of run ``turnaround`` are draws of run dll-lock that fail on the older RTL:

===============================  ======================  ======================
stream                           RTL of 37266b6          RTL of 537873b
===============================  ======================  ======================
``range_start_early_28_0``       69,599, late            58,335
``range_start_early_28_1``       75,743, late            38,879
``range_start_early_37``         72,665, late            63,449
``range_start_early_44``         never                   47,060
``range_start_early_48``         never                   45,010
``range_step_early_tuned``       117,733                 49,125
===============================  ======================  ======================

``range_step_early_tuned`` has the step of -11 samples at edge 19,187 but passes on both RTLs, since no draw of that case failed on the older one.
The code-alone streams now hold 80,000 edges after the code stops and show three slips, and ``range_moved_locked`` moves the code 6 samples after lock and stops it, which catches the one code DLL mutant that had survived (gear 0 never starts its count again at dump 8).
The workload stream, at noise sigma 120, passes its range check, and every existing range stream locks within its deadline.

Not checked here: noise on the data channel and code (beyond the bench's workload stream), code rates other than 64 samples a chip, and integration lengths other than 16 chips.
