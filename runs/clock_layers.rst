###########################################################
Clock routing trials: where the routed clock branches grew
###########################################################

The first closure run's routed trees read 491.2 ps of insertion at SS against 404.4 ps on the tree stage's estimate. This record finds where the growth came from and chooses the routing settings of the next run. Every figure here was measured on that run's databases (flow of commit 78dd269, placement of the first closure run), with scratch scripts that are not part of the project.

Where the wire went
===================

The clock nets of the detailed route were listed by their worst wire delay, on the sign-off command's SS parasitics. Three nets above the leaves stood far over the rest; every other clock net took 36 ps of wire or less.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Wire at SS (ps)
     - Pins' bounding box, half perimeter (um)
     - Routed wire (um)
   * - ``clknet_1_1__leaf_line_store.read_clock``
     - BUFx12f
     - 11
     - 122.7
     - 126.3
     - 340.5 (M5 227.6, M6 109.7)
   * - ``clknet_4_1__leaf_clock_ck_root_net_regs``
     - BUFx12f
     - 13
     - 82.7
     - 108.1
     - 283.5
   * - ``clknet_1_0__leaf_forward.second_clock``
     - BUFx12f
     - 13
     - 73.8
     - 101.0
     - 253.6

Every load of the first net lies between y = 72 and 139 um, but its wire runs up the channel west of the second line-macro column to the die's north edge (y = 186 um), crosses there on M6, and comes back down the channels to the loads east of the third and fourth columns. The second net reaches a pad buffer at x = 75 um, y = 33 um from a driver at x = 17 um by going north to y = 108 um before it crosses the first two columns. The global route of the same run (``6_1_groute``) holds the same detours in its guides (up to y = 188 um for the first net), so the global router chose them, and a global route is enough to judge a fix.

Crossing M6 wires were counted in 10 um bands of y along the middle of each macro column of the detailed route. Over the second column, the busiest, 85 to 108 wires crossed a band of 156 tracks; no band was full. The earlier reading of M6 at 187% and M7 at 126% came from the congestion map's busiest cells and did not show a layer that was full across a column. The global router's log shows the cause: its first pass left overflow, and 26 extra iterations removed it by rerouting nets round the congested cells. Clock nets, held to M5 to M7, had the fewest ways round and took the longest detours. Whether the router gives clock nets any preference in those iterations was not looked up.

Trials at global route
======================

Each trial read the first closure run's ``5_2_shift_hold`` database, set the routing layers and adjustments, ran the flow's leaf repair, pin access and the global route with the flow's settings, estimated parasitics from the global route, and read the arrivals of every register and macro clock pin at SS (the dividers left out, as ``clock_report`` does). Trial A repeats the flow's settings and lands within 14 ps of the routed layout (505.1 ps against 491.2 ps, 126.5 ps of wire on the same net against 122.7 ps), so the global-route estimate tracks the routed trees.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock layers
     - Adjustment M5 / M6 / M7
     - Worst clock wire (ps)
     - clk_ck latest / skew (ps)
     - clk_h latest / skew (ps)
     - clk_q latest / skew (ps)
     - Global route (mm)
   * - A
     - M5 to M7
     - 0.2 / 0.1 / 0.2
     - 126.5
     - 505.1 / 176.1
     - 458.4 / 143.3
     - 354.8 / 12.9
     - 648.7
   * - B
     - M2 to M7
     - 0.2 / 0.1 / 0.2
     - 61.2
     - 420.2 / 88.2
     - 430.8 / 121.8
     - 374.5 / 20.4
     - 623.3
   * - D
     - M4 to M7
     - 0.2 / 0.1 / 0.2
     - 63.5
     - 424.0 / 95.2
     - 428.4 / 126.4
     - 356.5 / 14.4
     - 625.4
   * - E
     - M5 to M7
     - 0.1 / 0 / 0.05
     - 50.4
     - 389.3 / 59.4
     - 418.9 / 108.6
     - 354.5 / 12.9
     - 595.0
   * - F
     - M2 to M7
     - 0.1 / 0 / 0.05
     - 40.1
     - 393.9 / 60.0
     - 382.7 / 81.2
     - 376.7 / 20.3
     - 591.9

Trial C, clocks on M6 and M7 only, was still in the router's overflow iterations after 40 minutes and was stopped without a result. Every trial ended with no overflow. The lower layers' adjustments (0.3, 0.25, 0.25 on M2 to M4) stayed as they were.

The next run takes F: clock nets on the signal layers, M2 to M7, and adjustments of 0.1, 0 and 0.05 on M5 to M7. Both changes count. Freeing the clock layers alone (B, D) halved the worst wire but left clk_h skew at 122 to 126 ps, and the lower adjustments alone (E) left a 50 ps branch in clk_h. With both, M6 was at 28% of its tracks and M7 at 3% after the global route. clk_h skew in F is still 1.2 ps over its 80 ps limit, on a tree built by the old leaf repair; the next run builds its own tree with the fixed repair, so its figures decide.

The leaf repair
===============

The trials also listed ``clknet_1_0__leaf_clock_h_root_net_regs`` as a clock net with no load. The leaf repair had put a sibling buffer beside that net's driver and moved every pin to it, so the old buffer drove nothing, and ``clock_slew`` and ``clock_pairs`` stopped on the unrouted net. Where every load of a buffer's net lies far, the repair now moves the buffer to them instead (``repair_clock_leaves`` in ``flow/backend.tcl``). The trials read a tree built before that fix, so the empty net is still in them.

Both changes are in commit 318dcfd, from which the closing run was started.
