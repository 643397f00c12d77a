Slice routing: port buffers and the last hold paths
====================================================

The slice was taken from its stitched placement through the clock tree,
global route with repair at SS and FF, fill and decap, detailed route and an
ECO stage on extracted wires. Global routing on M2 to M5 ended with 147 gcell
edges over the capacity left after a 25% reserve, all with free tracks, so no
edge overflows. The router closed in five iterations with no violation, and
no antenna rule applies on ASAP7.

The first timing check of sign-off on the routed slice failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 91 s
           fail port_buffers: 53 ports meet logic with no buffer or pad between:
           iss_dst[0], iss_dst[2], iss_dst[3], iss_dst[4], iss_dst[5] and 48 more
   figures: period_ns=1.176 setup_slack_ns=0.089766 hold_slack_ns=0.002524

Placement had buffered only the ports whose nets were long. The tree stage now
puts a BUFx2 on every port before the tree is built (108 inputs and 81
outputs; ``scan_en`` keeps the buffer tree of the stitch, and the clock is left
to the tree).

The same run showed only 2.5 ps of hold at FF, on a scan path inside the
ordering queue (``u_queue.g_entry[10].high0[6]`` to ``g_entry[9].high1[6]/SI``).
The routed wires had taken the 8 ps that the global-route repair left. The ECO
stage now repairs hold on the extracted slice up to 5 ps wherever it finds
less, with unchanged cells locked, and routes the change again. It added 361
hold buffers and ended with no router violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps, SS)
     - Hold WNS (ps, FF)
     - Port buffers
     - electrical
   * - first route, sign-off
     - +89.8
     - +2.5
     - fail (53 ports)
     - FAIL
   * - port buffers and ECO, sign-off
     - +96.1
     - +8.2
     - pass
     - PASS
   * - final, with the copy of the S0 gate, sign-off
     - +95.7
     - +7.7
     - pass
     - PASS

The flow's own extraction read +68.8 ps of setup and +7.9 ps of hold after
the ECO, so it stays about 25 ps on the safe side of sign-off for setup.
