Full pass z, to global route
============================

Run z is ``make grt FLOW_THREADS=6`` on a clean clone of commit d491641 with an empty build
folder, on this machine. It is the first run from synthesis with the scan port buffers of commit
d6aacbc and the tree's branch register move of commit 943df4b, and it stops at global route, so
that a later session can take it on from the route stage with the ECO of commit cfb945b.

Stage times on 6 threads: synthesis 3.8 minutes, floorplan 2, placement 19, tree 13.8, global
route 20.

Placement
---------

85,050 standard cells after detailed placement (run y 85,015; the 42 scan port buffers are the
difference but for 7), setup -0.05 ns and TNS -0.10 ns on the placement's own report (run y -0.05
and -0.05). ``make check-floorplan`` on the placed database:

::

  ok   core 2635.7 x 1753.9 um, 1.503:1
  ok   starting utilization 56.1% (1375600 um2 synthesized cells, 1218466 um2 macros)
  ok   10 macros by side, orientation and channel, none withdrawn, none overlapping
  ok   Q store and state regions at most 70% dense
  ok   21 chains, 18773 registers, at most 1000 a chain, one clock each
  FLOORPLAN PASS

In the global route database each of the 42 scan ports has its buffer, and no signal port meets
logic without a buffer or delay cell between (the rule of ``flow/eco.tcl``, which on run x's
routed ECO 2 found the same 18 ports as sign-off's port_buffers item).

Tree
----

::

  [INFO FLW-2014] 4 register clock pins moved from branch nets to leaves, 4 moves undone:
    u_decoder.lanes\[4\].u_cnu.q_out\[1\]$_DFF_P_ 123->88 ps, u_decoder.u_app2.rdata\[0\]$_DFF_P_ 101->44 ps,
    u_decoder.lanes\[6\].u_cnu.magnitude_q\[0\]$_SDFF_PN1_ 90->66 ps, u_decoder.u_qstore.load_data\[45\]$_DFF_P_ 247->49 ps
  [INFO FLW-2013] 1400 inner clock buffers set to sg13g2_buf_8, 90 kept at sg13g2_buf_16 for slew

(line broken here). The slews are at the slow corner on placement parasitics. After the tree's
repair, on its scaled placement parasitics: setup -0.061 ns, hold +0.050 ns (run y: -0.061 and
+0.050). The tree set the SRAM taps 0.340 to 0.485 ns before their read registers against its aim
of 0.40 ns.

Global route
------------

No overflow on any layer (Metal2 55.9%, Metal3 60.3%, Metal4 32.6%, Metal5 27.7% of their
resources), 11.80 m of wire (run y 11.78 m). Setup -1.55 ns and TNS -87.6 ns on the global route
estimate with capacitance scaled (run y -1.84 and -98.8). The SRAM read data loads:

::

  [INFO FLW-2011] 576 DOUT nets, largest 16.2 fF on u_chbuf.u_mem.u_macro/A_DOUT[59], 0 over 64 fF

Next
----

The route stage (about 5 hours on 14 threads, run x), ``make eco`` (one round, commit cfb945b),
``make views`` and the full sign-off, which take more than the rest of a session.
