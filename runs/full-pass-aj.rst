Full pass aj, the RTL of commit 537873b
=======================================

Run aj takes the RTL frozen at commit 537873b from an empty build folder with the flow of that commit.
The RTL differs from that of run ah (commit 6bf8e63) in the code DLL alone, whose changes are recorded in ``code-dll-taps`` and ``code-dll-lock``.
The stages ran as ``make place FLOW_THREADS=8``, ``make grt FLOW_THREADS=8``, ``make route FLOW_THREADS=12 ROUTE_THREADS=12``, then ``make final``, ``make eco`` and ``make views`` on 12 threads.

Placement, tree and global route
--------------------------------

``make place`` took 15 minutes.
The Nesterov placement ended its timing-driven iterations at iteration 653 with an overflow of 0.194, as run ai did at 668.
``make check-floorplan`` on the placed database passed with 21 chains of at most 957 registers and 19,222 registers, and ``make place-timing`` read a worst setup slack of -0.046 ns (TNS -0.304 ns), within the placement target of -0.42 ns.
The tree and the global route took 17 minutes.
The global route ended with no overflow and 11.69 m of wire, and the repair at global route left a worst setup slack of -0.26 ns and a worst hold slack of +0.05 ns in the flow's estimate.
On the global route netlist ``signoff run -D stage=grt --only rtl,equiv,gatesim`` passed equiv 6 of 6.

Not run yet
-----------

The route stage, ``make final``, the ECO rounds with their metal-only stages, the chain stage, ``make views``, the full sign-off run and the project's clock, scan shift, withdrawn-macro and four-state checks on the routed layout.
