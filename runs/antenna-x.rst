Antenna nets after detailed routing (run x)
===========================================

Run x's route stage repaired antennas on the global routes (702 diodes) and still found 208 nets over
the rule once the router had ended, which took two rounds of repair and rerouting (2 hours 12
minutes) to bring down to 2. This record finds why the repair on the global routes passed them.

What was run
------------

- ``tools/antenna_hops.py`` on run x's routed checkpoint (``5_2_route_drt.odb``, before the route
  stage's antenna rounds) with the ``check_antennas -report_violating_nets`` report of the same
  database (208 nets).
- On run x's global route database (``5_1_grt.odb``): the routes loaded by an incremental global
  route, then ``repair_antennas -iterations 1 -allow_congestion`` as in the pre-route hook, without
  the pre-route timing repair, and a count of the 208 nets that then carry a diode. The repair's
  own incremental reroute stopped with GRT-0183 (heap underflow on net ``_090036_``) after it had
  put in its diodes; the count was taken after that stop.

Results
-------

::

  nets 208, with a diode 16, with wire on a layer that no guide holds 144
  routed um: Metal2 41273, Metal3 63989, Metal4 77622, Metal5 16254
  guide um: Metal1 7142, Metal2 57571, Metal3 73548, Metal4 77134, Metal5 15178

  of 208 routed-violation nets, 181 exist at global route
  [INFO GRT-0012] Found 484 antenna violations.
  [INFO GRT-0302] Inserted 132 jumpers for 114 nets.
  [INFO GRT-0012] Found 372 antenna violations.
  [INFO GRT-0015] Inserted 702 diodes.
  of those, 18 got a diode from repair_antennas on the global routes

The router followed the guides: on the 208 nets the routed length on Metal4, where 131 of them
break the rule, is within 1% of the guides', Metal5 7% over, and Metal3 13% and Metal2 28% under
(a guide box counts at its full length here).
The repair on the global routes flagged only 18 of the 181 nets that existed then.

The cause is in the wires. On 144 of the 208 nets the router used a layer that none of the net's
guides holds, for hops of one or two micrometres. An example, ``net26140`` from the placement
buffer ``place26140`` (sg13g2_buf_2, at y = 300 um) to ``place26139/A`` (sg13g2_buf_1, y = 1,465
um): the guides hold 1,181 um of Metal4 and no Metal5; the wire runs 1,170 um on Metal4 and changes
Metal4 track twice through Metal5, at y = 464.5 um (1.0 um of Metal5) and y = 1,179.4 um (1.5 um).
While Metal4 is etched, the pieces beyond the first hop are joined to the buffer's input and not
to the driver's diffusion, so the kit's cumulative ratio of 200 applies without the diffusion's
relief (3,200 and more above 0.16 um2 of diffusion); the check read 319. The repair on the global
routes did not flag this net: on its guides the Metal4 run is unbroken from driver to gate, so the
driver's diffusion counts.

So the repair on the global routes cannot see these nets: the hops are made by the detailed router,
and no ratio margin helps, because on the global routes the diffusion lifts the limit sixteenfold.

Next
----

- The rounds after detailed routing stay necessary. Each reruns the router on the whole block
  (about an hour for 208 nets, 25 minutes for 43), and the ECO stage runs its own rounds after
  rerouting the nets it touched; a route stage with one round and the rest left to the ECO would
  save one whole-block reroute. Not yet tried.
- Diodes put at the gate end of every long Metal3 or Metal4 run would cover the hops, but the rule
  without diffusion is broken by about 180 um of wire into one sg13g2_buf_1 input, so that would
  put diodes on thousands of nets. Not tried.
