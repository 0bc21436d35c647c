Full pass ai, the RTL of commit 37266b6
=======================================

Run ai takes the RTL frozen at commit 37266b6 from an empty build folder with the flow of that commit.
The RTL differs from that of run ah (commit 6bf8e63) in the code DLL alone, whose change is recorded in ``code-dll-taps``.
The stages ran as ``make grt FLOW_THREADS=6`` and ``make route FLOW_THREADS=10 ROUTE_THREADS=10``, as for run ah, then ``make do-final`` and the ECO rounds on 12 threads.

Global placement
----------------

The first attempt used the RTL of commit a7df61f, whose logic is the same, and the global placement settings of run ah.
With 10 threads and again with 6, the Nesterov placement blew up just after the first timing-driven repair, at an overflow of 0.23, and ran to its iteration limit without the divergence check reverting it:

::

  [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.
        4990 |   0.3230 |  2.271553e+07 |   +2.27% |  6.48e-08 |

Run ah had reached an overflow of 0.18 at 7.3 m of HPWL before its divergence was caught.
Commit 1b48642 limits the growth of the density penalty to 3% an iteration (``MAX_PLACE_STEP_COEF = 1.03``, against the default 1.05).
With it the same netlist converged to an overflow of 0.0996 at iteration 752 and 7.05 m.
The run of commit 37266b6 was then caught by the divergence check at iteration 678 and reverted to iteration 668, as run ah was at 410:

::

  [WARNING GPL-0999] Revert to iter:  668 overflow: 0.192 HPWL: 7174614361

The global placement stays close to divergence, as the README lists among the known weaknesses.
The CI step of ``make flow-ci`` on 8 threads passed with the new setting on a clean clone of commit 1e72dff.

Placement, tree and global route
--------------------------------

``make check-floorplan`` on the placed database passed: core 2661.1 x 1772.8 um (1.501:1), starting utilization 56.1%, 21 chains of at most 957 registers, 19,223 registers.
``make place-timing`` read a worst setup slack of +0.164 ns.
After the tree the flow's report read -0.09 ns setup and +0.05 ns hold.
The project's clock check on the tree database fails as on run ah: clk skew 0.663 ns and insertion 3.063 ns at the slow corner (run ah 0.668 and 3.438), 0.377 and 1.551 ns at the fast corner, and pclk skew 0.240 ns at the fast corner.
Every SRAM clock tap lies within the plan at the slow corner (0.316 to 0.448 ns before the read registers).
The global route ended with no overflow, 11.31 m of wire and 882,531 vias, and the largest SRAM output load was 14.9 fF.
On the global route netlist ``signoff run -D stage=grt`` passed rtl 7 of 7, equiv 6 of 6 and gatesim 24 of 24.
The rtl check passed with the two registers that the configuration already lists under ``[[retimed]]``, and it rests 3 of 61,112 compare points on random cycles.

Route stage
-----------

The route stage took 93.5 minutes (run ah 95.6).
The detailed router reached no violation, but the second antenna round's reroute left 21 shorts between VDD and ``u_decoder.app_rdata[90]`` on Metal4 near the east APP macros, and one antenna violation.
The final report of the route stage read:

::

  tns max -0.96
  wns max -0.39
  clk period_min = 8.86 fmax = 112.87

``signoff run -D stage=final --only slack,electrical,clocks,routing,antenna,macros`` on that database:

SIGNOFF FAIL, with macros passed and routing, antenna, slack and electrical failing, clocks open:

::

  FAIL  slack   setup/func/slow_1p08V_125C: -1.0572 ns, u_decoder.u_qstore.load_select[14] to
                u_decoder.u_qstore.load_data[67]; 74 of 39051 endpoints miss, by 14.76 ns in all
                hold/func/fast_1p32V_m40C: -0.070184 ns, u_sync.wr_data[7] to u_chbuf.u_mem.u_macro/A_DIN[7];
                11 of 38728 endpoints miss (slow -0.084 ns on 2)
  FAIL  electrical  slew: 4 pins at the slow corner, worst u_decoder.u_app1.u_macro/B_DIN[23] 0.8472 ns (at most 0.5952)
                capacitance: 33 pins at the slow corner, worst place20207/X 388.6 fF (at most 300)
  FAIL  routing  rules/Short/Metal4: 23, shorts: 2 (VDD and VSS to u_decoder.app_rdata[90])
  FAIL  antenna  net24824 on Metal2 at _181313_/B1 (ratio 298.56, at most 200.00)
  OPEN  clocks   slew at the typical corner 201.87 ps (at most 150), 10 of 19223 pins

Run ah's route stage, measured by its first ECO round's own timing rather than by sign-off, read -0.871 ns of setup, -0.091 ns of hold, 30 slew and 87 capacitance pins; the ECO rounds are there to repair such a database.
The wire length that sign-off reports is 9.19 m.

.. image:: routed-ai-route.png

The picture is the flow's routing view of the route stage; the markers near the east APP macros are the 21 shorts.

ECO rounds
----------

The first round (``make`` of the chain stage's GDS, which runs the rounds in turn, on 12 threads) measured the route stage as sign-off had, grew 37 drivers, put in 1 slew buffer and 260 hold buffers, and rerouted:

::

  [INFO FLW-2020] routed: setup -1.057 ns, hold -0.084 ns, 4 slew and 33 capacitance violations
  [INFO FLW-2020] repaired, before routing: setup 0.002 ns, hold 0.050 ns, 0 slew and 0 capacitance violations
  [INFO DRT-0199]   Number of violations = 181.
  [WARNING FLW-2023] 4 nets break the antenna rule after 2 rounds of repair

Its final report read -0.10 ns of WNS and -0.10 ns of TNS.
The round's metal-only stage (``flow/eco_fix.tcl``), which routes the violating nets again, was at 53 to 57 violations in its later iterations when the run was stopped, 73 minutes after the round began.
The second round and its metal-only stage did not start.

Not run in this run: the chain stage, ``make views``, the full sign-off run, and the project's scan shift, clock, withdrawn-macro and four-state checks on a routed database.
