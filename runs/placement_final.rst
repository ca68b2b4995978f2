#####################
Placement of c774d58
#####################

This run took the RTL of commit eccdc66 (one-hot entry events) with the flow of commit c774d58 through ``make place`` into ``build/wdb``, 8 threads, at 8 ways. It is the run behind the figures in the README.

Floorplan
=========

Synthesis gave 6,276 um2 of cells with scan flops. With 5,465 um2 of macros at 54% starting utilization, the floorplan script derived a core of 115.83 by 187.92 um and a die of 120.15 by 192.24 um (1.600:1) at 53.94%. The check script on the CI placement of the same commit passed every item:

.. code-block:: text

   check_floorplan: utilization            PASS  starting 53.94%, die 120.150 x 192.240 um (1.600:1)
   check_floorplan: macro_rows             PASS  18 line macros in 5 west and 4 east rows
   check_floorplan: macro_orientation      PASS  11 facing pairs
   check_floorplan: pin_sides              PASS  1147 ports, lanes at rows 0 to 3
   check_floorplan: chains                 PASS  8631 of 8642 flops are scan flops, 8 chains holding 8631 flops

Timing
======

Global placement uses the signal wire RC scaled by 1.27, the ratio of routed to estimated length measured on the first placement. On that estimate every clock has positive setup slack at SS. Global routing then finished with no overflow in 14 minutes. The stage read the slack on its parasitics, repaired setup at both corners on them, legalized, routed the moved nets again (still no overflow) and read the slack once more.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS at global placement (ps)
     - WNS on global route, before repair (ps)
     - WNS on global route, after repair (ps)
   * - clk_ck
     - +21.4
     - -114.7 (72 endpoints)
     - +55.8
   * - clk_h
     - +111.7
     - -68.0 (207 endpoints)
     - +106.3
   * - clk_q
     - +211.3
     - +116.8
     - +161.8
   * - clk_cfg
     - +4,342.5
     - +4,343.3
     - +4,343.3

Before repair the worst clk_ck path ran from ``entries.state`` to ``tag_match.write_ways`` (the release of a retiring entry into the compare's way vector), and every clk_h failure started at ``scan_en``. The flow leaves ``scan_en`` free so that shift paths get hold repair, so it also times the scan-enable tree. Sign-off holds ``scan_en`` at 0 in func mode, where these paths do not exist. After repair the worst clk_ck path runs from ``entries.slice_full`` to ``entries.grant_ways`` with 55.8 ps to spare. Against the first placement (-245.9 ps and 775 endpoints with global-route parasitics), clk_ck gained 302 ps. The worst path of each clock pair is in ``placement_final_paths.txt``.

Hold with ideal clocks reads -6.1 ps at SS and -13.6 ps at FF. It is repaired after the clock tree.

Cells
=====

47,547 placed cells (5,810 buffers, 8,642 flops of which 8,631 are scan flops), 6,279 taps and 22 macros. SLVT is 0.3% of the cells, and utilization after repair is 55.4%. The clock tree and hold repair will add cells toward the planned 49,000.

What was not run
================

No clock tree, detailed routing or sign-off timing was run on this design, and static IR drop was not analysed.
