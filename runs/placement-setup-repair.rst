First placement and the setup repair at placement
=================================================

The first placement of the whole design (RTL of commit 45e7cca with 20 scan chains, flow scripts before commit 3d7610b, eight threads) was timed by ``make place-timing``: slow corner, functional mode (``scan_en`` and ``test_mode`` at 0), 5% OCV, 250 ps of uncertainty, ideal clocks, parasitics estimated from placement.

::

  worst slack max -1.020
  tns max -107.329
  u_dll.bank[1][95]$_SDFFCE_PP0P_/D (sg13g2_sdfrbpq_1)    7.859    8.879   -1.020 (VIOLATED)

Cause
-----

488 endpoints failed.
The worst path runs from ``u_dll.step[1]`` to the correlator bank of the code DLL, about 45 logic levels with a minimum-size scan flop driving 0.22 pF at its end.
446 of the failures were in the state banks of the decoder (``u_state``), behind a chain of seven sg13g2_buf_1 on the bank's ``update_select``, which the placement's repair had built for fanout and not for delay.
The ORFS placement stage repairs electrical rules but not setup, and the clock tree stage repairs setup only after the tree, so these weak drivers stayed in until then.

Fix
---

A setup repair (``repair_timing -setup``, then legalization) was added to the end of placement, in the post-detailed-placement hook.
Hold is left to the clock tree stage, where the real clock arrivals are known.

============================  =================  ==================
figure                        before             after
============================  =================  ==================
WNS, slow corner (ns)         -1.020             -0.098
TNS (ns)                      -107.3             -0.309
failing endpoints             488                5
============================  =================  ==================

The remaining worst paths are ``u_decoder.u_load.extract_word`` to ``app_wr_data[90]`` (a buffer chain built by the resizer) and ``u_dll.tick``.
Both are candidates for an RTL change (a duplicated select, a pipelined accumulate) before the RTL freeze.
Not checked at placement: shift-mode timing, hold, and IR drop.
