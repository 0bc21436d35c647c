Full pass aa, to the ECO
========================

Run aa is ``make cts grt FLOW_THREADS=8``, ``make route ROUTE_THREADS=12`` and ``make eco
FLOW_THREADS=12 ROUTE_THREADS=12`` on commit 761b73f (flow of commit cfb945b) with an empty build
folder, on a new machine of the same kind. It is the first run of the one-round ECO of commit
cfb945b from a route stage database.

Stage times
-----------

The route stage took a third of run x's time and the stages before it about half of run z's, so
the flow from synthesis to the ECO now fits in part of a session.

=====================  =====================  =====================
stage                  run aa                 earlier runs
=====================  =====================  =====================
synthesis              7 min (8 threads)      3.8 min (run z, 6)
floorplan              1 min                  2 min (run z)
placement              8.5 min                19 min (run z)
tree                   5.3 min                13.8 min (run z)
global route           7.8 min                20 min (run z)
route stage            1 h 47 min (12)        5 h 9 min (run x, 14)
final                  6 min                  20 min (run x, 6)
=====================  =====================  =====================

Placement, tree and global route
--------------------------------

Every figure equals run z's: setup -0.05 ns and TNS -0.10 ns after placement, -0.06 ns and hold
+0.05 ns after the tree's repair, no overflow and 11.80 m of wire at global route, and the largest
SRAM read data load 16.2 fF:

::

  [INFO GRT-0018] Total wirelength: 11804450 um
  [INFO FLW-2011] 576 DOUT nets, largest 16.2 fF on u_chbuf.u_mem.u_macro/A_DOUT[59], 0 over 64 fF

``make check-clocks`` on the tree database (placement parasitics, no extraction) fails, as planned
targets are still missed: clk skew 0.619 ns and insertion 3.099 ns at the slow corner (plan 0.30
and 2.0), 0.280 and 1.632 ns at the fast corner (plan 0.20 and 1.2). The SRAM clock pins come
0.385 to 0.398 ns before their read registers at the slow corner and 0.117 to 0.219 ns at the fast
corner, all inside the planned windows on this database.

Route stage
-----------

The hook before detailed routing put repeaters on nine SRAM clock branches of 222 to 1,007 um and
repaired to setup -0.67 ns, TNS -4.36 ns and hold -0.11 ns on the scaled global route estimate
(run x -0.71, -3.71 and -0.03). The antenna repair on the global routes found 500 nets and left
361. The router then went from 98,090 violations after its first iteration to none after its
fourteenth. The two antenna rounds after it found 197 and 13 nets, and each reroute ended clean:

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-2050] 2 rounds of antenna repair
  Took 1701 seconds: source /work/main/flow/post_detail_route.tcl

Whether a net is still over the antenna rule after the second round is read at the ECO and at
sign-off. 9.73 m of routed wire. The final report on the flow's nominal extraction reads setup
-1.06 ns, TNS -10.92 ns, 46 setup and 32 hold violations, 7 slew and 28 capacitance pins; the ECO's
own reading on the scaled extraction:

::

  [INFO FLW-2020] routed: setup -1.879 ns, hold -0.041 ns, 8 slew and 57 capacitance violations

``runs/routed-aa.png`` is the flow's routing picture of the final database.

ECO
---

The ECO round (commit cfb945b) grew 60 drivers for slew and capacitance, put one buffer beside a
far register's clock pin and one for slew, and left 21 clock drivers for typical clock slew up to
0.20 ns as they were. No port needed a buffer, since the scan port buffers are in the netlist from
synthesis on. Before rerouting:

::

  [INFO FLW-2020] repaired, before routing: setup 0.008 ns, hold 0.050 ns, 0 slew and 2 capacitance violations
  [INFO FLW-2022] 1296 nets rerouted

The reroute of the ECO had not ended when this record was written.

Not run
-------

``make views``, the sign-off run and the project's own checks on the routed layout: the session's
time ran out after the ECO.
