Run route_9 through global routing
==================================

Run route_9 carries the fixes for the misses of route_8 that hang off the
clock tree and the repair before detailed routing. It changes only the tree
and routing hooks (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``,
``flow/post_grt.tcl``, ``flow/backend.mk``, new ``flow/read_path.tcl``), so
it starts from the placement of route_8 (RTL ea70ecd).

Changes
-------

* Clock-gate clones are cut by 30 um of span as well as by 24 registers,
  the buffers that the tree builder puts below each clone are kept, and the
  clone clock pins are clustered within 30 um. This is trial macro30 of
  ``cts_2.rst``, which removes the 320 um clones behind the clock slew, port
  skew and output setup misses of route_8.
* The flow times hold on rst_n and ring_rst_n as the shift mode does. The
  functional constraints drop it, because both resets are asynchronous
  there, and route_8 missed it by 33 ps in shift.
* After global routing, setup is repaired with 10 ps of margin and hold with
  15 ps at SS and FF, with the SRAM read path held. The repair after the
  tree times placement wires only, and route_8 missed hold by up to 16 ps at
  FF after detailed routing. The ECO on the routed database cannot take
  this over (``eco_2.rst``).
* A second slew repair runs after the buffers are legalized.

Trial at global routing
-----------------------

The flow files were first run outside the stage stamps, at six threads, on
the route_8 placement (``do-cts`` and ``do-grt`` of ORFS in a folder of
their own), without the second slew repair, which was added after this
trial. The tree reproduced macro30 of ``cts_2.rst`` (setup -60.8 ps after the
tree on the out_ready path, 3,356 hold buffers against 3,352, the four more
being on the reset pins)::

  cts: 25 clock gates split into 318, at most 24 registers and 30 um each, as ICGx3_ASAP7_75t_SL
  cts: fast store\[3\].sram\/macro0 clock 159.4 ps, register mean 184.1 ps, lead 24.7 ps
  [INFO RSZ-0032] Inserted 3356 hold buffers.

After global routing the setup repair took the out_ready path from
-29.7 ps to +11.9 ps, and the hold repair found 1,371 endpoints inside the
15 ps margin and inserted 1,396 hold buffers in 13.6 minutes, with the 3,294
nets of the SRAM read path held::

  grt: SRAM read path held, 3294 nets, 2048 registers
  [INFO RSZ-0046] Found 1371 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1396 hold buffers.

Timed on the global routes (estimate_parasitics -global_routing), both
corners loaded:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_8
     - route_9 trial
   * - Clock gates (cells)
     - 242
     - 318
   * - Hold buffers (after the tree, after global routing)
     - 4,237, none
     - 3,356, 1,396
   * - SRAM lead at FF / SS (ps)
     - 30.5 to 37.8 / 50.8 to 72.9
     - 24.7 to 38.7 / 36.0 to 58.4
   * - Setup after global routing (ps)
     - -1.1
     - +11.9 (store[0].lane_out/out_data[150])
   * - Hold after global routing, worst (ps)
     - not repaired
     - +11.7 at FF (lane_in/lane[0].record[221])
   * - Register clock pin slew at SS, worst (ps)
     - 568 at CTS
     - 27.1 (lane_in/bank[3].gate/gate_11)
   * - Pins over the 320 ps slew limit
     - not measured
     - 1 at SS and FF (wire24139/A, an SRAM read net)
   * - Overflow
     - 0
     - 0

The one slew violator is a wire buffer on an SRAM read net. The first slew
repair put a buffer in the pin channel, which has no rows, and the legalizer
moved it 86 um to the nearest row, which left 365 ps at the next buffer's
input. The second slew repair targets it.

What the trial leaves open: the register spread (51.9 ps at CTS in
``cts_2.rst``) against the aim of 30 ps, the 4,752 hold buffers, which add
cells to a detailed route that already needed 3 h 53 min in route_8, and
everything after global routing. The run itself, through the stage stamps
at eight threads, follows in the next section.

Run through the stage stamps
----------------------------

``make grt`` at eight threads, flow commit 0001f2f, ran the clock-tree and
global-route stages again from the route_8 placement. The tree matched the
trial exactly (318 clones, the same SRAM leads, 3,356 hold buffers, -60.8 ps
of setup after the tree), and so did the repair after global routing (101
slew buffers, 1,396 hold buffers). The second slew repair put one buffer on
one net, and no pin is left over the slew limit. Timed on the global routes
in one session with both corners loaded::

  worst slack max 11.9
  worst slack min 11.7
  judge: clock pins worst slew slow 27.060555 at lane_in/bank[3].gate/gate_11/CLK, over 89 ps: 0

The tree is drawn in ``route_9_grt_clock.png`` (red the tree down to the
registers, black the SRAM taps, blue the macros). No line runs far from a
clone to its registers any more, as the 320 um ones did in
``route_8_clock.png``.

The global-route stage ran once more at commit 0885a61, which adds
``flow/read_path.tcl`` to its inputs, with the same repair counts (101, 1,396
and 1 buffers). The database was left at global routing. Detailed routing took 3 h 53 min
at eight threads in route_8, and it could not have ended here, with finish
and a sign-off run after it, before this work had to land. It is the next
step, from the stamps as they stand (``make route``).

First two passes of detailed routing
------------------------------------

To see whether the 515 more hold buffers make routing harder, the global
routes of this run were copied to a folder of their own and routed for two
passes only (``DETAILED_ROUTE_ARGS=-droute_end_iter 1 -verbose 1``, eight
threads, the rest of the machine idle but for a CI rehearsal in the first
20 minutes)::

  [INFO DRT-0199]   Number of violations = 31062.
  [INFO DRT-0267] cpu time = 03:21:01, elapsed time = 00:26:03, memory = 23072.45 (MB), peak = 25168.70 (MB)
  [INFO DRT-0199]   Number of violations = 6310.
  [INFO DRT-0267] cpu time = 04:13:34, elapsed time = 00:32:49, memory = 24684.07 (MB), peak = 27260.39 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - route_7
     - route_8
     - route_9
   * - 0, markers (minutes)
     - 28,300
     - 39,630 (41.5)
     - 31,062 (26.1)
   * - 1, markers (minutes)
     - 5,033
     - 8,169 (53.9)
     - 6,310 (32.8)

The markers are of the same kinds as in route_8, mostly M2 end-of-line
keep-outs and M2 and M3 spacing and shorts (M2 eolKeepOut 12,174 after pass
0 and 2,871 after pass 1). Route_9 starts from fewer markers than route_8
and clears them faster, so its detailed route should take no longer. That
database was not kept, and the route stage of the flow starts afresh.

The two-pass database was also extracted with the platform's rules and
timed, to see how far hold moves from the global routes to the detailed
ones. The figures are not usable: the nets of the worst paths came out with
a small part of their global-route capacitance (the clk port net 2.4 fF
against 20.6 fF, the net from scan_in_buffer_7 0.5 fF against 21.1 fF), so
that database does not yet carry a complete wire on many nets. No estimate
of hold after detailed routing is drawn from it.
