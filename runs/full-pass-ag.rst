Full pass ag, the RTL of commit f5c1a7f
=======================================

Run ag takes the RTL frozen at commit f5c1a7f from an empty build folder through the whole flow,
on a new machine of the same kind. The RTL differs from that of commit ea77af4, from which every
earlier layout was made, by the mends of three faults:

- a test-input LLR of -32 stopped a simulation on an assertion of the APP load, which held only
  for words from the frame sync. The check now stands at the channel buffer's input from the frame
  sync (run ``clipped`` ends with such a test frame).
- clearing CTRL.test_input while the frame sync was in lock restarted the writer's count in the
  middle of an air frame, so every later frame was words 76 to 230 of one air frame and 0 to 75 of
  the next. The frame sync now marks each frame's first word, and after a discard the buffer takes
  frame-sync words again only from a marked one (run ``stream``, second phase).
- the code DLL correlated the whole baseband, in which the data channel carries 16 times the code's
  power, with a loop about 8 kHz wide and a lock test that passed on data alone. It now has a
  noise arm, a loop gain scaled down by the noise floor and a stricter lock count (run
  ``turnaround``, four streams with and without the code).

On the RTL of commit ea77af4 the new bench phases fail as follows (lines shortened):

::

  %Error: ldpc_load.sv:95: Assertion failed in walrus_mdm_tb.dut.u_decoder.u_load.range_checks[0].llr_range
  ERROR stream_test_switch: frame ending at cycle 134389 after the test frame has tuser 0x11 and is
        air frame -1, expected air frame 5 (623 bits differ from it)
  range_tracking_0: tx_range_chip follows the received code at -7 to 17 edges, more than 1/25 chip from 4
  range_absent_0: without a ranging code, STATUS.code_locked set after edge 42010 and tx_range_en
        high for 6133 of 90040 edges from edge 41072

On commit 884e013 (the RTL of f5c1a7f with the new bench), ``signoff run signoff/walrus_mdm.toml
--only lock,design,bench,coverage,mutants -j 5`` passed: bench 16 of 16, coverage 98.7% of lines and 97.7% of branches, mutants 26 of 30 and 17 of
20 in control logic (bars 26 and 14). The survivors are the schedule's ``reading`` stuck at 1 in
its gap, the APB side's reset flag synchroniser and ``u_adc.sample_q`` without their reset, an APP
macro's B_MEN stuck at 1, and three control mutants, among them ``carrier_locked`` held low after
it was set. Commits bd85040 and 4f44bf0 then add to run ``turnaround`` two streams of the code
alone 100 ppm fast and slow, a check of the rate that the DLL keeps once the code stops (which
needs its integrator) and a check of its loss of lock and half-chip slips after that, which catch
the DLL's integral path held still (``step == 20`` stuck at 0) and its slip rule inverted. Commit
985e4d1 silences the workload run's tone for 1,200 cycles and requires ``tx_carrier_en`` to hold
through the gap, which catches ``carrier_locked`` held low after it was set. On a clean clone of
commit f9780e6 the step ``signoff_rtl`` of ``make ci`` reads mutants 26 of 30 and 20 of 20 in
control logic, coverage 98.7% of lines and 97.9% of branches. The four survivors left show no
difference at a port or register: the schedule's word count runs on while idle but is reset by
every start, the reset flag synchroniser holds 1 at every reset release anyway, ``sample_q``
feeds only logic that is in reset or flushed before CTRL.demod_en can be set, and the APP macro's
idle writes land on words that are written again before they are read.
``make xcheck`` passed. The bench's runs took 27.4 s together against 14.4 s before, most of the
rise in the DLL streams of run ``turnaround``.

Stage times
-----------

``make grt FLOW_THREADS=8`` from an empty build folder, then ``make route FLOW_THREADS=12
ROUTE_THREADS=12`` (its time to the routed checkpoint, before the antenna rounds):

=====================  =====================  =====================
stage                  run ag                 run aa
=====================  =====================  =====================
synthesis              2.5 min                7 min
floorplan              1 min                  1 min
placement              14.5 min               8.5 min
tree                   10 min                 5.3 min
global route           8 min                  7.8 min
route stage            2 h 1 min (12)         1 h 47 min (12), with its two antenna rounds
=====================  =====================  =====================

Placement, tree and global route
--------------------------------

Synthesis gave 133,301 cells, placement 85,430 (the ten macros aside), the tree 90,983 and the
repair after global route 92,369, against run aa's 85,010 as placed. The 21 chains hold 939 or 940
``clk`` registers and 99 ``pclk`` registers (run aa 933 and 934), because the DLL's integrator
grew. ``make place-timing`` reads setup -0.041 ns and TNS -0.041 ns on the placed database (run
aa -0.05 ns). ``make check-floorplan`` passes: the Q store and state regions at 63.3% and 61.7%.

The tree's repair left its own report at -0.60 ns, on scan enable pins of the APB bridge's
synchronisers (``u_bridge.u_acknowledge_sync.stage[0]``, SCE), which the flow times at the
functional period and which sign-off does not (scan_en is held at 0 in mode func and shift runs at
40 ns). Hold after the tree's repair reads +0.05 ns.

Global route ended with no overflow and 11.46 m of wire (run aa 11.80 m), and the largest SRAM
read data load is 15.8 fF against 64 fF:

::

  [INFO GRT-0018] Total wirelength: 11459505 um
  [INFO FLW-2011] 576 DOUT nets, largest 15.8 fF on u_decoder.u_app0.u_macro/A_DOUT[19], 0 over 64 fF

``make check-clocks`` on the tree database (placement parasitics) fails, as in run aa: clk skew
0.636 ns and insertion 3.183 ns at the slow corner (run aa 0.619 and 3.099), 0.346 and 1.628 ns at
the fast corner (run aa 0.280 and 1.632), and pclk skew 0.247 ns at the fast corner against 0.20.
The SRAM clock pins come 0.313 to 0.476 ns before their read registers at the slow corner and
0.111 to 0.223 ns at the fast corner, all inside the planned windows on this database.

``signoff run signoff/walrus_mdm.toml --only size,structure,equiv,rtl,crossings -D stage=grt -j 3``
passed size, structure, equiv (6 of 6), rtl (7 of 7, 2 of 60,206 compare points on 20,000 random
cycles) and crossings (8 of 8) on the global route database.

Route stage
-----------

The hook before detailed routing put repeaters on nine SRAM clock branches of 340 to 981 um and
repaired setup on the scaled global route estimate from -1.863 ns to +0.056 ns before legalising
(hold stopped at -0.166 ns on a Q store scan input); after the incremental global route of the
3,858 changed nets the estimate read -1.67 ns and TNS -5.13 ns (run aa -0.67 and -4.36 ns). The
antenna repair on the global routes found 507 nets and left 335. The router went from 98,693
violations after its first iteration to none after its eighteenth, in 1 h 56 min on 12 threads,
and wrote the routed checkpoint (``5_2_route_drt.odb``, 9.42 m of wire, 830,662 vias):

::

  98693  46234  43122  6240  1967  1140  741  607  350  148  106  104  94  67  62  62  11  ...  0

The first antenna round after it found 217 nets, and its reroute ended with no violation after
1 h 34 min, most of it spent on the last 4 violations. The second round found 19 nets and was
rerouting when the session closed, so the route stage has not written its database, and ``make
final``, the ECO rounds, the views and the sign-off run have not been run on run ag.

Sign-off items on the routed checkpoint
---------------------------------------

``signoff run signoff/walrus_mdm.toml --only slack,electrical,clocks,antenna -D stage=drt -j 3``
on a copy of the checkpoint (before antenna repair, fill and ECO) gives the misses that the ECO
rounds are there to mend, measured now against the pending rows of run ae, which are keyed by item:

::

  FAIL  antenna      217 nets break an antenna rule (worst ratio 272.5 against 200)
  FAIL  electrical   7 of 19 items passed
          slew/func/slow_1p08V_125C: 32 pins over; worst _201729_/B 3.069 ns (at most 2.507)
          capacitance/func/slow_1p08V_125C: 51 pins over; worst u_decoder.u_app1.rdata[31] Q 473.5 fF
          capacitance/func/typ_1p20V_25C: 22 pins over; slew at the typical and fast corners on the
          APP macros' B_DIN inputs (0.55 ns against 0.476 ns); the same in shift mode
  OPEN  slack        35 of 42 items passed
          setup/func/slow_1p08V_125C: -1.5937 ns, u_decoder.u_qstore.load_select[6] to
          u_decoder.u_qstore.load_data[8]; 260 of 38384 endpoints miss, by 50.93 ns in all
          hold at every corner in both modes, worst -0.176 ns at the slow corner on
          u_decoder.message_wr_data[56] to u_decoder.u_msg1_1.u_macro/B_DIN[24], 12 endpoints at fast
  OPEN  clocks       14 of 16 items passed
          slew/func/typ_1p20V_25C: 222.16 ps at u_regs.cfg_symbol_gain[10], 16 of 18889 pins over

The verdict was SIGNOFF FAIL, because the slew and the typical and fast capacitance items are
covered by no pending row. Run ab's route stage database, on the RTL of commit ea77af4, read setup
-1.879 ns on 429 endpoints, hold -0.041 ns, 7 slew and 55 capacitance pins at the slow corner, and
the two ECO rounds took that layout to run ae's figures.

End of the route stage, final and ECO rounds
--------------------------------------------

The second antenna round took 19 nets with 41 diodes and left 3; the route stage took 3 h 50 min
in all (1 h 56 min to the routed checkpoint, 1 h 34 min for the first round's reroute). Its
database came through ``make do-final FLOW_THREADS=8`` in 6 minutes, with a final report of setup
-0.90 ns and TNS -5.77 ns. The RTL of run ag was superseded by the code DLL change of run ah
before its ECO rounds, so they ran on it to carry the scripts of commit 986f1a3 through this
flow (8 threads, at low priority beside run ah):

==========================  =========================================================
stage                       result
==========================  =========================================================
round 1, measured at start  setup -1.479 ns, hold -0.178 ns, 29 slew and 53 capacitance
                            pins (scaled extraction, slow corner)
round 1, before rerouting   setup -0.062 ns, hold +0.050 ns, 4 slew pins
round 1, after rerouting    1,082 nets rerouted; 1 net over the antenna ratio after two
                            rounds; final report setup -2.86 ns, TNS -7.56 ns
metal-only stage 1          17 detoured nets rerouted; final report -1.56 ns, TNS -2.03 ns
round 2, measured at start  setup -2.464 ns, hold +0.045 ns, 6 slew pins
round 2, before rerouting   setup -0.039 ns, hold +0.050 ns, 4 slew pins
round 2, after rerouting    193 nets rerouted; final report -0.44 ns, TNS -0.45 ns
metal-only stage 2          35 nets; not ended when this was written
==========================  =========================================================

The first round's reroute lost 2.4 ns on its own estimate, as it did on run ac, and the rounds
after it recover most of it. No views, sign-off run or project check was run on run ag's ECO
result, which is not a hand-off.
