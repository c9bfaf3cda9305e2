Run route_10: wires cut at 100 um on the global routes
=====================================================

Run route_10 tried the fix of ``route_9.rst`` for its setup and slew misses
on the global routes of route_9's tree: it changed only ``flow/post_grt.tcl``,
and was judged at global routing and stopped there. Its settings were not
kept in the flow, which still builds route_9.

Changes against route_9
-----------------------

* Both slew repairs (before the setup repair and after the hold repair)
  called ``repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100``
  in place of the platform's default, which has no margin.
* Setup repaired with ``-setup_margin 25`` (10 in route_9), hold with
  ``-hold_margin 20`` (15 in route_9).

``make grt`` at eight threads, 60 minutes (against about 45 for route_9)::

  [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
  [INFO RSZ-0037] Found 1528 long wires.
  [INFO RSZ-0038] Inserted 1821 buffers in 1555 nets.
  [INFO RSZ-0094] Found 138 endpoints with setup violations.
      final |       0 |      29 |        7 |      0 |     3 |    +0.0% |  -24.851 |     -976.9 |      -73.4 |      3 | store\[0\].lane_out\/out_data\[143\]$_DFFE_PN_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 3066 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2033 hold buffers.
  [INFO RSZ-0037] Found 699 long wires.
  [INFO RSZ-0038] Inserted 718 buffers in 703 nets.

Timed on the global routes (``estimate_parasitics -global_routing``, both
corners loaded)::

  worst slack max -201.8
  worst slack min 13.9
  tns max -771.2
  store[0].lane_out/out_data[143]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_R) 1455.54 1657.36 -201.82 (VIOLATED)
  out_data[162] (output)                905.11 1015.04 -109.93 (VIOLATED)

Two pins were over the slew limit at SS (wire29596/A at 349 ps and
wire25696/A at 345 ps), against one in route_9 at the same point.

Reading
-------

The worst path from out_ready[0] to store[0].lane_out/out_data[143] now has
twelve buffers::

     1   23.5   97.4   52.6  997.7 ^ out_ready[0] (in)
     1   19.5   23.8   27.5 1025.2 ^ wire13424/Y (BUFx12f_ASAP7_75t_SL)
     2   17.1   21.1   48.6 1073.8 ^ wire25876/Y (BUFx16f_ASAP7_75t_SL)
     ...
     1    2.6   51.6   10.8 1130.3 v store[0].lane_out/_2021_/Y (NOR2x2_ASAP7_75t_SL)
     ...
     3   24.9   18.2   56.9 1327.8 v place19452/Y (BUFx16f_ASAP7_75t_SL)
     1    7.2   22.1  125.9 1453.7 v wire29312/Y (BUFx16f_ASAP7_75t_R)
     ...
     1    0.8   20.5   71.5 1657.2 v store[0].lane_out/_2553_/Y (AO221x2_ASAP7_75t_SL)

Its buffers stand, on route_9's placement, at x = 224 um (by the pin), 64,
86, 16 (place19452, next to bank 0's macros), 101 (rebuffer20600) and 211 um
(the output register): the tree that the placement repair built for the
select of lane 0's output buffer runs from the east pin to the west end and
back, because it serves the skid registers placed near bank 0's macros and
the output registers at the east edge in one chain. Cutting every wire at
100 um put five more buffers on that chain, after the setup repair, and the
repair could not take them out. The cut at 100 um, below the 151 um that the
resizer names as the best buffered length, helps slew but costs delay on any
long critical chain. Route_10 is the second attempt at this setup miss
(route_9's 10 ps margin being the first); the cause is the tree's shape, not
the margin.

The fix taken next (``route_11.rst``) removes the buffers of the out_ready
cones before global routing and lets the repair build them
again from the placed loads, with slew margin but no wire cut.
