Full pass ab, to the ECO's reroute
==================================

Run ab is run aa's commands (``make cts grt FLOW_THREADS=8``, ``make route FLOW_THREADS=8
ROUTE_THREADS=12`` and ``make eco FLOW_THREADS=12 ROUTE_THREADS=12``) on commit dd72ddf (flow of
commit cfb945b) from an empty build folder, on another new machine of the same kind. Its purpose
was to reach the ECO's routed database and sign it off in one session.

Repeatability
-------------

Every figure that both runs print is the same as run aa's: setup -0.06 ns and hold +0.05 ns after
the tree, 11,804,450 um at global route with no overflow, 16.2 fF on the largest SRAM read data
net, nine SRAM clock repeaters, TNS -4.36 ns and hold -0.11 ns after the pre-route repair, antenna
repair on the global routes from 500 to 361 nets, 98,090 router violations after the first
iteration and none at the end, antenna rounds of 197 and 13 nets, and the final report's WNS
-1.06 ns and TNS -10.92 ns. The ECO round read the same as well:

::

  [INFO FLW-2020] routed: setup -1.879 ns, hold -0.041 ns, 8 slew and 57 capacitance violations
  [INFO FLW-2020] repaired, before routing: setup 0.008 ns, hold 0.050 ns, 0 slew and 2 capacitance violations
  [INFO FLW-2022] 1296 nets rerouted

Stage times
-----------

The route stage took 3 hours 44 minutes against run aa's 1 hour 47 minutes (detailed route 9,409
seconds, the two antenna rounds 3,271 seconds). Three simulation threads ran beside it for most of
that time, and ``.ci/run`` at nice 19 for 27 minutes, so the figure is not a clean measure of the
machine. The stages before it took 36 minutes from an empty folder to global route.

Sign-off on the route stage database
------------------------------------

``signoff run signoff/walrus_mdm.toml --only slack,electrical,clocks,antenna -D stage=final -j 3``
on the route stage's final database (before the ECO), while the ECO ran:

::

  FAIL  antenna      0 of 1 items passed, 191 s
          fail nets: 4 nets break an antenna rule: net26599 on Metal4 at place26598/A (ratio 208.92, at most 200.00),
          net25505 on Metal3 at place25504/A (ratio 229.72, at most 200.00), net24579 on Metal4 at place24578/A
          (ratio 628.98, at most 200.00) and 1 more
  OPEN  electrical   7 of 19 items passed, 573 s
          fail slew/func/slow_1p08V_125C: 7 pins over; worst u_decoder.u_app1.u_macro/B_DIN[22] 0.7008 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 55 pins over; worst u_decoder.u_app0.rdata[3]$_DFF_P_/Q 399.2 fF (at most 300)
  OPEN  slack        35 of 42 items passed, 574 s
          fail setup/func/slow_1p08V_125C: -1.8793 ns (at least 0), u_decoder.u_qstore.load_select[54]$_DFF_P_/Q to
          u_decoder.u_qstore.load_data[66]$_DFF_P_/D; 429 of 38152 endpoints miss, by 77.64 ns in all
          fail hold/func/fast_1p32V_m40C: -0.041245 ns (at least 0), u_decoder.u_rotate_forward.data_out[47]$_DFF_P_/Q to
          u_decoder.lanes[9].u_cnu.app_out[2]$_SDFF_PN1_/SCD; 10 of 37828 endpoints miss, by 0.1742 ns in all

(lines shortened.) Setup and hold equal the ECO's own reading on the scaled extraction. The antenna
check finds four nets on this database, which has no pending row because both ECO results of run
x met the rule. The route stage's second antenna round reroutes its 13 nets and writes the
database without checking again, and the ECO checks and repairs before it writes its own, so the
routed database that is signed off is the one to judge. The clocks check, in 1,205 seconds, read typical clock slew of 200.75 ps against 150 ps on 18 of
18,773 register clock pins, the worst at u_regs.cfg_carrier_gain[10] (run x's sizing-only ECO: 443
ps on 27 pins, the worst two on far registers of the clk_regs tree). The branch register move of
commit 943df4b thus took the far registers off the list on a routed database; the pins left hang on
leaf nets of sg13g2_buf_8, which the ECO leaves as they are (``FLW-2038``, 21 drivers, up to
0.200 ns on its own reading).

ECO reroute
-----------

The ECO's detailed route of the 1,296 nets ran its thirty iterations and ended with 32
violations:

::

  11346 2098 1991 180 101 80 60 60 42 42 42 42 42 42 55 50 50 50 42 42 42 42 48 48 42 42 42 ... 32

Run x's sizing-only ECO (run eco2-x) took its 1,090 nets from 8,423 violations to none in twelve
iterations, after 41, 32, 30 and 19. Every one of the 32 markers in the ECO's router report is a
short to the power grid, 27 on Metal4 and 5 on Metal5, on two nets beside each other near x = 2,450
um, y = 610 to 675 um, at the APP macros on the east edge:

::

  17 srcs: net:eco_slew_0_net net:VSS / net:VDD
  15 srcs: net:VSS / net:VDD net:u_decoder.app_rdata\[94\]

``eco_slew_0`` is the one buffer that the ECO put in for slew (``FLW-2033 buffer eco_slew_0 on
net net22688``), halfway between its driver and the slow loads. The markers suggest that this point lies where the
router reaches the cell only across the grid's Metal4 and Metal5 straps; the layout there was not
looked at. The ECO's antenna rounds
had begun (13 nets in the first) when the session had to close, so the database was not written.
No other net has a marker. The next run should place such a buffer next to its loads or its
driver, on a site whose pins the router can reach, once the layout at that point confirms the
cause.

Not run
-------

The ECO had not written its database when the session had to close, and ``make views``, the full
sign-off run and the project's own checks on the routed layout were not run. A clean pass on this
kind of machine takes about 36 minutes to global route, 2 to 4 hours for the route stage, about
1.5 hours for the ECO and over 2 hours for the sign-off run, whose DRC decks alone took 2 hours 11
minutes on run x's ECO; that is more than the part of a session that ends in a landed result.
