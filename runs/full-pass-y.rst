Full pass y, to global route
============================

Run y is ``make grt`` on a clean clone of commit afe58b2 with an empty build folder, 8 threads
(``FLOW_THREADS=8``), on this machine. It is the first run with the read register fix of commit
7a31aa4 (buffers taken off the SRAM outputs before the read registers are placed), and it stops
at global route, so that a later session can take it on from the route stage.

Stage times: synthesis 4.5 minutes, floorplan 2, placement 18, tree 12.6, global route 22.5.

Placement and tree
------------------

::

  [INFO FLW-0982] 1 buffers taken off macro outputs
  [INFO FLW-0981] 300 read registers placed at their macro pins

Run x placed 299 read registers; the buffer that global placement had put on ``u_msg0_0``'s
``A_DOUT[8]`` kept the 300th 1,275 um from its pin.

85,015 standard cells after detailed placement (run x 85,010), setup -0.05 ns and TNS -0.05 ns
on the placement's own report. ``make check-floorplan`` on the placed database:

::

  ok   core 2635.7 x 1753.9 um, 1.503:1
  ok   starting utilization 56.1% (1375600 um2 synthesized cells, 1218466 um2 macros)
  ok   10 macros by side, orientation and channel, none withdrawn, none overlapping
  ok   Q store and state regions at most 70% dense
  ok   21 chains, 18773 registers, at most 1000 a chain, one clock each
  FLOORPLAN PASS

After the tree, on its scaled placement parasitics: setup -0.06 ns, hold +0.05 ns.

Global route
------------

No overflow on any layer, 11.78 m of wire (run x 11.82 m). Setup -1.84 ns, TNS -98.8 ns and hold
-0.08 ns on the global route estimate with capacitance scaled (run x: -1.92, -121.4 and -0.08).
The SRAM read data loads:

::

  [INFO FLW-2011] 576 DOUT nets, largest 16.2 fF on u_chbuf.u_mem.u_macro/A_DOUT[59], 0 over 64 fF

Run x had 69.7 fF on ``u_msg0_0`` ``A_DOUT[8]``, the one net over 64 fF; with the buffer taken
off, the largest of the 576 nets is 16.2 fF, and the DOUT target is met at global route.

Next
----

The route stage, the ECO (with the sizing-only repair of commit 84c4921), the views and sign-off.
The clone carries commit afe58b2, whose ECO still inserts buffers; the ECO of a later commit
must be used for this run's routed result.
