ECO route with every guide kept
===============================

The stopped ECO of run route_8 (``runs/eco_1.rst``) left two explanations
open for its markers. This test rules out the first one, the guides, and
shows that the router does not route the touched nets alone.

The test read the ECO's placed database of route_8 (``5_4_eco_placed.odb``,
443 new cells, 425 wires removed) and ran ``detailed_route`` at eight
threads with the arguments of the route stage, this time keeping the global
routing guides of every net, 62,536 nets with a wire and 63,404 with guides.
The first pass went exactly as in the ECO run, which had cleared the guides
of every net that kept its wire::

  Completing 20% with 0 violations.
  Completing 30% with 5988 violations.
  Completing 50% with 5988 violations.
  [ERROR DRT-1231] Pin store\[0\].lane_out\/skid_data\[72\]$_DFF_P_/SE does not have access point

It reached 25 GB, and was stopped at 50% of the first pass after 20 minutes.

The pin in the error belongs to the scan enable net of the
``store[0].lane_out`` skid registers (35 pins), which kept its wire. The
register has the same master, place and neighbours before and after the ECO
placement, and no new cell lies within 2 um of it. The router therefore tore
up and rerouted a net that the ECO had not touched, in a place the ECO had
not changed, and could not find an access point for one of its pins. The
first pass behaves as a full reroute that starts from the existing wires,
and its marker count is that of a full route's second or third pass
(39,630, 8,169 and 7,348 in route_8), so the ECO route would take hours. The
ECO stage is therefore left out of the default chain (``make finish`` runs
it only with ``ECO=1``), and the routed database goes to finish unrepaired.

What is left open:

* The hold and slew misses of route_8 (``runs/signoff_2.rst``) stay in
  signoff/pending. The repair that the ECO made (102 slew buffers, 341 hold
  buffers) has to move ahead of detailed routing, to the global routes, with
  margins that cover the change from global to detailed routing.

Two more tests
--------------

Both read the same placed database at eight threads.

* ``detailed_route -no_pin_access``, to keep the access points that the
  first route stored on every pin. 3,022 signal pins have none stored (the
  new cells and the pins whose net changed), and the router stopped in its
  set-up with an assertion (``__n < this->size()`` on its pin access
  vector, signal 6).
* Every net that kept its wire marked ``FIXED`` (62,536 nets, and 1,111 without a
  wire). The first pass went exactly as in the test above (5,988 markers at
  30%), and at 50% it stopped on the same pin,
  ``store[0].lane_out/skid_data[72]$_DFF_P_/SE``, whose net was fixed.

So the router takes up nets in its first pass whatever their wire type, and
it computes the access points of that pin afresh and finds none, although
the first route connected it. Why the fresh pin access fails there was not
found. The repair therefore moves ahead of detailed routing in run route_9,
and an ECO route on a routed database stays open.
