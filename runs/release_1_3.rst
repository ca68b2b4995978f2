###########################
Release run (release 1.3)
###########################

The release run was one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit 06d171b with an empty build folder, on cores 0 to 11. It started at 15:47 UTC on 26 December 2026 and ended 11,090 s later. Its tree stage copies each clock gate whose registers spread over more than 150 um and places every gate a quarter of the way from its root to its registers, builds the trees without the tree builder's own repair of clock wires, and gives each clock mux's shift-mode bypass three BUFx2 (run record *Tree stage trials for release 1.3*, review rows WR-26 and WR-27). The repairs after the tree stage mark every clock net dont_touch while they run, and the clock census is one of the own checks.

The sign-off command gave **SIGNOFF PASS** (28 checks passed, exit status 0). Of the project's own checks, eight pass, the clock census among them, and ``clock_report`` misses on two rows, as listed in ``signoff/pending``: the clk_h and clk_q trees take 230.3 and 230.6 ps at SS of their 230 ps segments. The clk_ck tree (228.8 ps) is within its segment, and the insertion (366.4 ps against 420) keeps 53.6 ps of margin. ``make signoff`` therefore ended with exit status 2. Release 1.3 is cut from this run with those misses listed, and the design is not signed off. ``signoff run signoff/wdb.toml --release`` on the same layout gave SIGNOFF PASS (29 checks).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, power grid
     - 105, 26, 66
     - 44,729 cells, die 120.15 x 192.24 um
   * - Global placement and placement
     - 960 and 129
     - 47,579 placed cells
   * - Clock trees, 61 sessions
     - 1,698
     - 3 gate copies, four balance passes, target 383.1 ps at SS on the placement estimate, 833 clock cells
   * - Functional hold: registers at FF, registers at SS, ports at both
     - 78, 84 and 116
     - 624, 0 and 509 hold cells
   * - Shift-mode hold
     - 80
     - 0 hold cells
   * - Global route and repair
     - 239
     - 0 overflow, setup +20.5 ps at SS, 5 clock leaf buffers
   * - Detailed route
     - 2,652
     - 0 violations, 0 antenna violations, setup +14.7 ps at SS on the extracted wires
   * - Hold on the extracted wires: shift mode, registers at FF, registers at SS
     - 233, 213 and 206
     - 44, 0 and 0 hold cells
   * - ECO
     - 2,239
     - 49 cells added, 1 resized, 1,039 nets routed, 0 violations, setup +17.1 ps at SS
   * - Fill and GDS
     - 76
     -
   * - ``signoff run --record``
     - 1,523
     - SIGNOFF PASS, 28 checks
   * - Own checks
     - 364 after the command
     - eight pass, clock_report misses

The tree stage of the release run gave the same trees as trial C on the placement estimate, within 0.4 ps at every row of the clock report (insertion 394.7 ps, trees 243.0, 247.1 and 250.8 ps). On the routed database before the ECO the clock report read trees of 227.0, 230.2 and 230.1 ps.

Sign-off
========

The command's lines, the own checks' lines and the clock-pair report of this run are kept beside this record (``release_1_3_signoff.txt``, ``release_1_3_own_checks.txt``, ``release_1_3_clock_pairs.txt``), and the layout picture is ``layout_release_1_3.png``.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 278 s
    PASS  clocks       22 of 22 items passed, 1040 s
    PASS  gatesim      24 of 24 items passed, 1062 s
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  rtl          7 of 7 items passed, 1447 s
    SIGNOFF PASS wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The proof against the RTL takes the gate copies as enables of their registers: ``8609 of 8609 registers' clocks and edges proved equal to the RTL``, with the same 3 of 29,481 compare points resting on random cycles as before. The clock report, from the own checks:

.. code-block:: text

    ss     trunk to branch point                   51.4      60.0   pass
    ss     branch delay, clk_ck                    86.2     100.0   pass
    ss     divider and mux, clk_h                  72.6     100.0   pass
    ss     divider and mux, clk_q                  68.5     100.0   pass
    ss     tree, clk_ck                           228.8     230.0   pass
    ss     tree, clk_h                            230.3     230.0   MISS
    ss     tree, clk_q                            230.6     230.0   MISS
    ss     margin left                             53.6      30.0   kept
    ss     insertion delay                        366.4     420.0   pass

    Earliest and latest sink of each domain at ss
      clk_ck     318.5 ingress.hand_data[101]_reg/CLK
                 366.4 line_store.groups[1].slices[4].data.memory/rclk
      clk_h      318.4 forward.second_data[115]_reg/CLK
                 354.3 forward.second_data[197]_reg/CLK
      clk_q      326.2 sched_link.sch_rd_addr[1]_reg/CLK
                 350.6 sched_link.sch_rd_addr[9]_reg/CLK

The latest clk_ck sink is a macro's read clock, 12.1 ps past the divided clocks' latest sink, so the issue's target of no clk_ck sink past the divided clocks is missed. On the tree stage's estimate the macro hangs below ``clock_macro_7`` (BUFx12f, the largest macro buffer size) on a leaf-level net of 9 loads and 97.1 um, with a delay buffer (``clock_pad_3_0_15``) two levels above. The fit rounds act on the lowest delay or macro buffer above a late sink only, so they found the macro buffer at its largest size and left the delay buffer above it in place.

The release check on the same layout (``signoff run signoff/wdb.toml -j 4 --release``, on cores 6 to 11 beside the release run's own command, started when the GDS was written, 2,659 s):

.. code-block:: text

    PASS  clocks       22 of 22 items passed, 2240 s
    PASS  rtl          7 of 7 items passed, 2595 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 against release 1.3
===============================

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release 1.2 (919fd75)
     - Release 1.3 (06d171b)
     - Limit or goal
   * - Clock gates
     - 13
     - 16 (3 copies)
     - reported
   * - Setup WNS (sign-off)
     - +17.3
     - +17.1
     - 0
   * - Hold WNS (sign-off), at FF
     - +3.4 (shift mode)
     - +0.3 (both modes)
     - 0
   * - Hold cells: functional, scan hop, port
     - 1,268: 553, 51, 664
     - 1,179: 635, 41, 503
     - well under 2,000
   * - Hold cells of the tree stage's shift-mode session
     - 206
     - 0
     - reported
   * - Clock cells
     - 848
     - 844
     - fewer than 848
   * - Cell area (um2)
     - 6,857
     - 6,862
     - reported
   * - Power on the workload at TT (mW): total, clock, registers, logic, macros
     - 190.0: 5.95, 9.44, 6.15, 168.44
     - 190.0: 5.98, 9.43, 6.10, 168.44
     - clock below 5.95
   * - Insertion, dividers included
     - 372.7 (246.4 at FF)
     - 366.4 (239.3 at FF)
     - 420, margin 30, below 372.7
   * - Trunk, clk_ck branch
     - 52.6, 96.6
     - 51.4, 86.2
     - 60, 100
   * - Divider and mux, clk_h / clk_q
     - 72.8 / 68.8
     - 72.6 / 68.5
     - 100
   * - Tree clk_ck / clk_h / clk_q
     - 223.5 / 238.1 / 240.9
     - 228.8 / 230.3 / 230.6
     - 230
   * - Latest sink clk_ck / clk_h / clk_q
     - 372.7 / 363.4 / 362.3
     - 366.4 / 354.3 / 350.6
     - clk_ck no later than clk_h and clk_q
   * - Skew clk_ck / clk_h / clk_q
     - 42.9 / 39.5 / 25.3
     - 47.8 / 36.0 / 24.5
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 41.7 / 29.9 / 20.5
     - 36.9 / 32.2 / 7.1 (33.2 / 29.2 / 1.9 at FF)
     - 80
   * - Clock-path slew, own check
     - 57.7 (50.2 at FF)
     - 57.8 (50.8 at FF)
     - 80, goal 75
   * - Static IR drop
     - 2.13% (14.9 mV) on VSS, 1.67% on VDD
     - 2.13% (14.9 mV) on VSS, 1.67% on VDD
     - 3%
   * - Mean register clock arrival clk_ck / clk_h / clk_q / clk_cfg, from the views
     - 315.3 / 309.3 / 313.8 / 39.9
     - 307.4 / 297.4 / 306.8 / 39.8
     - reported

The clock cells by role, from ``make clock-census`` on each final layout:

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.2
     - Release 1.3
   * - Roots (trunk, branch, three tree roots)
     - 5
     - 5
   * - Delay on the mux bypass inputs
     - 6
     - 6
   * - Dividers
     - 4
     - 4
   * - Clock gates
     - 13
     - 16
   * - The tree builder's levels above the leaves
     - 178
     - 275
   * - Leaves
     - 315
     - 281
   * - Split buffers
     - 27
     - 48
   * - Macro buffers
     - 22
     - 22
   * - Balancing delay (root and branch chains, the builder's delay chains)
     - 234
     - 187
   * - Delay chains of single early sinks
     - 43
     - 0
   * - Repair buffers on clock nets
     - 1
     - 0
   * - Total
     - 848
     - 844

With the gate copies and the gates nearer their roots, the trees took 90 fewer delay cells and 6.3 ps less insertion, but 97 more of the tree builder's levels and 21 more splits, so the clock cells fell by 4 only and the clock power at TT rose by 0.03 mW. Both the clock power target and the clk_ck target above are missed.

Hold cells
==========

The shift-mode session of the tree stage added no hold cell, against 206 in release 1.2. Its bypass of three BUFx2 now matches the clock flop's clock to QN and mux (review row WR-26). Of release 1.2's 206, 137 lay on ``fe_`` inputs into the clk_h tree, 16 on ``sch_`` inputs into the clk_q tree and 53 on clk_ck to clk_h or clk_q register paths, all needed at FF only and none on a scan hop. Release 1.2's port cells had grown from 524 to 664 by those 153, and its port session itself added 512 against 508 in release 1.1. In release 1.2's port session (both corners loaded) the ``fe_`` and ``sch_`` endpoints and worst slacks at FF equal those with FF alone, since each input budget refers to a register on the capturing clock, so no port cell there comes from the two-corner latency of the divided clocks. At most one or two cells (on ``clocks.slot_sync_reg``) would not be needed by a one-corner sign-off, and the session was kept as it is.

The functional register cells at FF rose from 490 to 624 in the tree stage. That was not traced. The gates now stand nearer their roots, which moves the gated registers' arrivals against their neighbours', and the sign-off hold slack at FF fell from +3.4 to +0.3 ps.

The views
=========

``make views`` ran on the release layout from the release commit (391 s). The models give each clock as the functional constraints define it, and the mean register clock arrival that the chip's tree balances to:

.. code-block:: text

    views: ss: clock clk_h, period 1875 ps, edges 0 937.5, generated on clocks.half_divider_reg/QN, source clk_ck, master clock clk_ck, divide by 2
    views: ss: clock clk_q, period 3750 ps, edges 0 1875, generated on clocks.quarter_divider_reg/QN, source clk_ck, master clock clk_ck, divide by 4

.. list-table::
   :header-rows: 1

   * - Mean register clock arrival (ps)
     - SS
     - TT
     - FF
   * - clk_ck
     - 307.4
     - 240.2
     - 204.4
   * - clk_h
     - 297.4
     - 229.7
     - 193.4
   * - clk_q
     - 306.8
     - 236.9
     - 199.1
   * - clk_cfg
     - 39.8
     - 32.7
     - 28.8

The mean arrivals fell by 7.9 (clk_ck), 11.9 (clk_h) and 7.0 ps (clk_q) at SS against release 1.2.

Faults
======

``make signoff-faults`` on the release layout, from the release commit, caught all 9 deliberate faults: each own check failed on its fault as it must (``signoff-faults: 0 of 9 faults not caught``). The new fault hangs a buffer named ``wire99999`` on a clock leaf net, and the census failed with ``clock_census: FAIL, 1 repair buffers on clock nets: wire99999``.

What was not done
=================

The leaf-buffer fit of trial E and the variants with more gate copies were not routed. The fit rounds still act only on the lowest delay or macro buffer above a late sink, which left the latest clk_ck sink (a macro's read clock) 12.1 ps past the divided clocks. The rise of the functional register hold cells at FF was not traced to its paths. The ECO's detailed route still covers the whole die.
