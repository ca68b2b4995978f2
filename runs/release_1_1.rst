###########################
Release run (release 1.1)
###########################

The release run was one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit ffa1f58 with an empty build folder, on cores 0 to 11. It started at 04:39 UTC on 26 December 2026 and ended 8,504 s later. Its flow differs from release 1.0's in the tree stage (run record *Tree stage trials for release 1.1*), in the hold repair by class of path from the tree onwards (run record *Fifth closing run*), in the hold sessions on the routed layout, which time the nets that a repair edited by their placement estimate, and in the route and ECO reports, which read the constraints again after the extracted wires. Its tree stage wrote the same ``5_cts.odb`` (equal checksum) as the last tree-stage trial at 2 threads.

The sign-off command gave **SIGNOFF PASS** (28 checks passed, exit status 0). Of the project's own checks, eight pass and ``clock_report`` misses on one row, as listed in ``signoff/pending``: the clk_ck tree takes 243.9 ps at SS of its 230 ps segment. The clk_h and clk_q trees (228.3 and 228.8 ps) are now within theirs, and the insertion (382.4 ps against 420) keeps 37.6 ps of margin. ``make signoff`` therefore ended with exit status 2. Release 1.1 is cut from this run with that miss listed, and the design is not signed off.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, power grid
     - 71, 21, 51
     - 44,774 cells, die 120.15 x 192.24 um
   * - Global placement and placement
     - 841 and 99
     - as release 1.0
   * - Clock trees, 29 sessions
     - 924
     - three balance passes, target 403.8 ps at SS on the placement estimate
   * - Functional hold: registers at FF, registers at SS, ports at both
     - 86, 73 and 118
     - 703, 0 and 508 hold cells
   * - Shift-mode hold
     - 79
     - 23 hold cells
   * - Global route and repair
     - 264
     - 0 overflow, setup +2.7 ps at SS, 2 hold cells
   * - Detailed route
     - 2,067
     - 0 violations, 0 antenna violations, setup +9.2 ps at SS on the extracted wires
   * - Hold on the extracted wires: shift mode, registers at FF, registers at SS
     - 166, 180 and 197
     - 28, 10 and 0 hold cells, no endpoint left under the margin
   * - ECO
     - 1,572
     - 43 cells added, 4 resized, 1,043 nets routed, 0 violations, setup +13.5 ps at SS
   * - Fill and GDS
     - 81
     -
   * - ``signoff run --record``
     - 1,298
     - SIGNOFF PASS, 28 checks
   * - Own checks
     - 314 after the command
     - 8 pass, clock_report misses

Sign-off
========

The command's lines, the own checks' lines and the clock-pair report of this run are kept beside this record (``release_1_1_signoff.txt``, ``release_1_1_own_checks.txt``, ``release_1_1_clock_pairs.txt``), and the layout picture is ``layout_release_1_1.png``.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 171 s
    PASS  clocks       22 of 22 items passed, 718 s
    PASS  ir           2 of 2 items passed, 942 s
    PASS  rtl          7 of 7 items passed, 1224 s
    SIGNOFF PASS wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock report, from the own checks:

.. code-block:: text

    ss     branch delay, clk_ck                    86.6     100.0   pass
    ss     tree, clk_ck                           243.9     230.0   MISS
    ss     tree, clk_h                            228.3     230.0   pass
    ss     tree, clk_q                            228.8     230.0   pass
    ss     margin left                             37.6      30.0   kept
    ss     insertion delay                        382.4     420.0   pass

Release 1.0 against release 1.1
===============================

Release 1.0's figures come from its run record. Its clock report was read again with the corrected clk_ck root (commit 3b66ce1) on its final layout, which moves 18.8 ps of the clk_ck tree into the branch. Its clock cells were counted by ``make clock-census`` on its final layout.

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release 1.0 (20eef98)
     - Release 1.1 (ffa1f58)
     - Limit or goal
   * - Setup WNS (sign-off)
     - +10.9
     - +13.6
     - 0
   * - Hold WNS (sign-off), at FF
     - +4.4
     - +5.2
     - 0
   * - Hold cells: functional, scan hop, port
     - 2,287: 1,700, 58, 529
     - 1,276: 709, 43, 524
     - well under 2,000
   * - Clock cells
     - 826
     - 794
     - reported
   * - Cell area (um2)
     - 6,972
     - 6,864
     - reported
   * - Power on the workload at TT (mW): total, clock, registers, logic, macros
     - 189.8: 5.81, 9.43, 6.12, 168.44
     - 189.6: 5.75, 9.44, 6.02, 168.44
     - reported
   * - Insertion, dividers included
     - 389.6 (255.3 at FF)
     - 382.4 (248.5 at FF)
     - 420, margin 30
   * - Trunk, clk_ck branch
     - 53.9, 85.0
     - 51.8, 86.6
     - 60, 100
   * - Tree clk_ck / clk_h / clk_q
     - 250.7 / 236.5 / 243.7
     - 243.9 / 228.3 / 228.8
     - 230
   * - Skew clk_ck / clk_h / clk_q
     - 57.8 / 48.7 / 28.0
     - 52.5 / 43.6 / 14.8
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 45.8 / 33.8 / 21.2
     - 47.3 / 38.9 / 13.3
     - 80
   * - Clock-path slew, own check
     - 72.2 (67.7 at FF)
     - 57.8 (50.8 at FF)
     - 80, goal 75
   * - Static IR drop
     - 2.13% on VSS, 1.67% on VDD
     - 2.13% (14.9 mV) on VSS, 1.67% on VDD
     - 3%

The clock cells by role, from ``make clock-census``:

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.0
     - Release 1.1
   * - Roots (trunk, branch, three tree roots)
     - 5
     - 5
   * - Delay on the mux bypass inputs
     - 6
     - 6
   * - Divider flops
     - 2
     - 2
   * - Clock gates
     - 13
     - 13
   * - The tree builder's levels above the leaves (wire repeaters)
     - 163
     - 163
   * - Leaves, the tree builder's and the stage's own
     - 315
     - 315
   * - Split buffers
     - 29
     - 33
   * - Macro buffers
     - 22
     - 22
   * - Balancing delay (root and branch chains, the builder's delay chains)
     - 271
     - 235
   * - Delay chains of single early sinks
     - 0
     - 0

The issue that opened this release spoke of about 1,600 clock buffers on release 1.0. That figure counted the clock-path pins of buffers in the slew report, two to a buffer; the layout has 811 clock buffers among its 826 clock cells.

Hold on the routed layout
=========================

Each hold session on the extracted wires now times the nets that its repair edited by their placement estimate, written into one SPEF with the extraction of every other net, and passes that SPEF to the next session (a second ``read_spef`` of the edited nets alone dropped every other net's parasitics). The sessions printed no STA-1651 warning. Sign-off agrees with the last session of each kind within 0.2 ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst hold in the flow's session (ps)
     - Sign-off (ps)
   * - func, SS (registers, session at SS alone)
     - 27.5
     - 27.3
   * - func, FF (registers, session at FF alone)
     - 5.0
     - 5.2
   * - shift, SS
     - 27.5
     - 27.6
   * - shift, FF
     - 5.0
     - 5.2

Release bars, views and faults
==============================

``signoff run signoff/wdb.toml --release`` then ran once on this layout, in the same checkout, with its own output folder (2,616 s on 4 threads). It gave **SIGNOFF PASS** (29 checks passed): the same 28 checks as the run, and the ``record`` check, which found the layout's main figures within 2% of the 18 that the run had written to ``runs/signoff.csv``. ``signoff/pending`` holds only the project's own ``clock_report`` row, which the command does not judge.

.. code-block:: text

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` ran after the run in the same checkout (273 s) and built every hand-off view from its layout, one corner a session and from constraints without a driving cell on the clock ports. OpenROAD read the LEF (120.15 x 192.24 um, 1,149 pins) and each Liberty (1,172 ports) back. The mean register clock arrivals at SS are 323.4, 314.8, 322.7 and 41.8 ps for clk_ck, clk_h, clk_q and clk_cfg (330.1, 323.5, 328.5 and 42.1 ps on release 1.0), and the *Integration notes* (Clocks) give them at every corner.

``make signoff-faults`` ran on the same layout (771 s, 8 threads) and caught all 8 of its faults. The layout picture was drawn from the run's ``6_final.odb``, ``scripts/hold_buffers.tcl`` counted its hold cells and ``make clock-census`` its clock cells (tables above). The tag read and compare kept 104.7 ps of slack at SS to ``tag_match.lookup_way[1]_reg``, timed alone on the sign-off run's extracted parasitics (106.6 ps on release 1.0).

What was not done
=================

No own check was run on another corner or mode than those named above, and no fault was planted in the sign-off command's checks. The clk_ck tree stays over its segment. The flow carries 86.6 ps of clk_ck balancing delay in front of its root and pads the rest below it, and the latest clk_ck sink (``dfi_tx.line_data[74]_reg``, 382.4 ps) lies 10.4 ps past the latest clk_h sink. A clk_ck branch filled to its 100 ps, with no clk_ck sink later than clk_h's, would bring the tree to about 220 ps by these figures; the tree stage does not yet do that.
