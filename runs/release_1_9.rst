###########################
Release run (release 1.9)
###########################

Release 1.9 lays out the RTL of commit 55f584a once more, the RTL of release 1.8, with a mended tree stage (commit bd8b55b) and a mended global-route stage (commits 3f88d5a and 1ea7c02). Release 1.8's layout missed the specification's 80 ps of clk_ck skew and clk_ck/clk_h spread at SS (82.9 ps each), and the plan's insertion margin, because its tree stage left the clk_ck tree late on the placement estimate (run record *Release run (release 1.8)*). The constraints and the limits are release 1.8's.

Two layout runs decided this release. The first started at the tree stage on release 1.8's placement and found the global-route fault; it did not reach a GDS. The second is the release layout, built from an empty build folder.

First run: the tree stage on release 1.8's placement
====================================================

The first run used a fresh clone with a build folder that held release 1.8's synthesis, floorplan, power grid and placement (commit 331e157). Their stamps, the digests of each stage's inputs and settings, matched commit bd8b55b, so ``make build/wdb/6_final.gds FLOW_THREADS=12`` started at the tree stage. It ran on cores 0 to 11 from 07:10 UTC on 28 December 2026.

The tree stage
--------------

Release 1.8's tree stage ran four balance passes. The fourth pass split three nets after its padding, among them ``clknet_1_1_0_clock_ck_root_net_regs``, an upper net of the clk_ck register tree whose four BUFx12f loads lie 44 to 97 um apart. In the third pass three delay buffers stood beside that net's driver and its loads saw 36.9 ps of slew. The fourth pass padded nothing onto it, its loads saw 73.6 ps against the 72 ps at which a net above the leaves is split, and the split put a BUFx8 stage in front of half the clk_ck tree. The databases of release 1.8's tree stage (``56_pad``, ``57_resize``, ``58_split``) show it:

.. code-block:: text

    57_resize  clknet_1_1_0_clock_ck_root_net_regs, driver clkbuf_1_1_0 (BUFx12f)
                 clkbuf_3_6_0  slew 73.6 ps  at (97.0, 147.7) um
                 clkbuf_3_7_0  slew 70.3 ps  at (91.0, 153.6) um
    58_split   clock_half_39 and clock_half_40 on clknet_1_1_0, clock_half_41 and clock_half_42 on clknet_3_3_0,
               clock_half_43 and clock_half_44 on clknet_0_ingress.hand_clock

After the split 1,413 of the 7,301 clk_ck sinks lay past the 391.7 ps target, up to 445.2 ps, below ``clock_half_39`` and ``clock_half_8`` with no delay buffer above them. The fit rounds acted on the lowest delay or macro buffer above a late sink, so they could not move those sinks, and the stage ended there because the fourth pass was its last:

.. code-block:: text

    Fit round 3: clk_ck latest 445.2 ps, limit 391.7 ps, 11 delay buffers past it
    Balance: 3 nets split in the last pass, a stage late

The mend (commit bd8b55b) lets the fit sessions report each tree whose latest sink lies more than half a delay step past its limit, measured once the last fit round has changed the tree. Such a tree makes the next pass remove every delay buffer and balance again to the depth measured with the new stages, and past the four regular passes the stage runs further passes while a tree ends late, up to eight in all (``CTS_BALANCE_PASSES_MAX``). A late tree is found wherever it arises, not only after a late split. The same commit hands the fit turn of a macro buffer already at its largest size to the nearest delay buffer above it, which had stopped the rounds below a late macro since release 1.3.

On the same placement, the first four passes repeated release 1.8's figure for figure, save the second pass, where the macro buffer's turn took the clk_ck tree from 415.8 to 405.3 ps. The fourth pass ended late as before and a fifth ran:

.. code-block:: text

    Balance: clk_ck late after pass 3, one more pass
    Balance depth: clk_ck 367.0 ps without its delay buffers
    Balance pass 4, round 0: clk_ck 367.0 clk_h 391.7 clk_q 302.3, step 23.1 ps
    Clock net split round 0: 0 nets split
    Fit round 1: clk_ck latest 392.4 ps, limit 391.7 ps, 0 delay buffers past it

.. list-table::
   :header-rows: 1

   * - At SS on the placement estimate, after the last fit round
     - Release 1.8
     - Release 1.9
   * - Balance passes, nets split in the last
     - 4, 3
     - 5, 0
   * - clk_ck sinks: earliest, latest, past the target
     - 357.2, 445.2, 1,413
     - 352.7, 392.4, 0
   * - clk_h sinks: earliest, latest
     - 367.1, 391.9
     - 355.2, 392.5
   * - clk_q sinks: earliest, latest
     - 372.2, 391.3
     - 372.2, 391.3

The stage took 2,455 s in 80 sessions (2,049 s in 65 in release 1.8).

Global route
------------

The global route before the repair had no overflow, as in release 1.8. The incremental route after the repair (20 slew buffers, 28 buffers removed by setup repair, port hold cells) ended with an overflow of 2 on M2, in one gcell, and ``global_route -end_incremental`` without ``-allow_congestion`` stopped the stage:

.. code-block:: text

    Total          3101375        869701           28.04%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

Commit 3f88d5a let the incremental route finish with congestion and route every net again where it leaves overflow. Its first run then read 0 overflow and went on to detailed routing with the overflow of 2, because the stage summed the overflow from the congestion report file, which the incremental route does not write. That run was stopped by hand in its first minutes of detailed routing. Commit 1ea7c02 takes the overflow from the last congestion table that the router prints, as the placement stage does, and stops where none is printed. The stage then read the overflow of 2 and routed every net again:

.. code-block:: text

    Global route: overflow 0
    Global route after repair: overflow 2
    Global route of every net after repair: overflow 0

The first run went on into detailed routing and did not finish before its session ended; its build folder did not outlive the machine's session, so no routed figure of it exists. It decided the two global-route commits and showed the mended tree stage on release 1.8's placement.

Second run: the release layout
==============================

The release layout was built in a fresh clone of commit 9a5d144, the head of main, with an empty build folder, by ``make build/wdb/6_final.gds FLOW_THREADS=12`` on cores 0 to 11. It started at 20:40 UTC on 28 December 2026 and ended 12,171 s later. Commit 9a5d144 holds the RTL of commit 55f584a, release 1.8's constraints and limits, the tree stage of commit bd8b55b and the global route of commits 3f88d5a and 1ea7c02.

Synthesis gave 45,449 cells, as in release 1.8, and the floorplan the same die of 120.64 by 193.05 um (54.02% starting utilization). The tree stage printed the first run's figures line for line, from the first balance pass to the fifth (80 sessions, 2,203 s), so the placement was release 1.8's as well:

.. code-block:: text

    Balance: clk_ck late after pass 3, one more pass
    Balance pass 4, round 0: clk_ck 367.0 clk_h 391.7 clk_q 302.3, step 23.1 ps
    Clock net split round 0: 0 nets split
    Fit round 1: clk_ck latest 392.4 ps, limit 391.7 ps, 0 delay buffers past it
    Fit round 1: clk_h latest 392.5 ps, limit 391.7 ps, 0 delay buffers past it
    Fit round 1: clk_q latest 391.3 ps, limit 391.7 ps, 0 delay buffers past it

The global route repeated the first run's overflow of 2 after the repair and routed every net again to 0, as commit 1ea7c02 does:

.. code-block:: text

    Global route: overflow 0
    Global route after repair: overflow 2
    Global route of every net after repair: overflow 0

Detailed routing ended with 0 violations. On the extracted routed layout the route stage's report read setup -5.9 ps at SS on one clk_ck endpoint and hold -5.9 ps at FF on four clk_ck endpoints (into the line macros' write data); timed against the port budgets, the ECO's own first report read setup -13.7 ps at SS on seven. The hold sessions on the extracted wires added 41 cells in shift mode (these mend the four functional misses too), 7 for registers at FF and none at SS. The ECO added 55 cells and resized 11, rerouted 1,121 nets with 0 router violations, and ended at setup +6.1 ps at SS and hold +2.7 ps at FF. The slew stage found no pin over its limit and swapped nothing:

.. code-block:: text

    ECO: 55 cells added, 11 resized, 0 removed, 107 nets with new pins
    ECO detailed route: 0 router violations
    ECO slew: 0 drivers of nets over the slew limit
    ECO slew: 0 cells swapped, 0 pins over the slew limit

The clock report, run by hand on the routed database before the ECO (``scripts/clock_report.tcl`` with ``CLOCK_ODB=build/wdb/6_route.odb``, on cores 12 to 14), already passed: clk_ck skew 55.9 ps at SS, clk_ck/clk_h spread 59.4 ps, insertion 370.1 ps with 49.9 ps of margin.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), release 1.9
     - Time (s), release 1.8
   * - Synthesis, floorplan, power grid
     - 73, 24, 47
     - 97, 30, 60
   * - Global placement and placement
     - 862 and 119
     - 971 and 110
   * - Clock trees
     - 2,203
     - 2,049
   * - Functional hold: registers at FF, registers at SS, ports at both
     - 63, 61 and 102
     - 66, 59 and 93
   * - Shift-mode hold
     - 71
     - 72
   * - Global route and repair
     - 636
     - 477
   * - Detailed route
     - 3,426
     - 3,459
   * - Hold on the extracted wires: shift mode, registers at FF, registers at SS
     - 258, 199 and 184
     - 344, 246 and 215
   * - ECO
     - 3,345
     - 3,666
   * - Slew swaps on the extracted wires
     - 377
     - 349
   * - Fill and GDS
     - 104
     - 108
   * - ``signoff run --record`` in ``make signoff``
     - 1,631
     - 1,525
   * - Own checks after the command
     - 373 (``make signoff`` 2,009 s in all)
     - about 415

The global route took longer than release 1.8's because it routed every net a second time.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` then ran in the clone on cores 0 to 11, found every stage up to date, and ran the sign-off command and the own checks. The command gave **SIGNOFF PASS** (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable; the lock was not applicable because the clone lies outside the project's parent folder), with setup +6.1 ps (``dfi_rddata[63]`` to ``dfi_rx.arrived_data[63]_reg`` at SS) and hold +2.7 ps (``dfi_rx.fill_data[201]_reg`` to a line macro's ``wdata_in[9]`` at FF, both modes), its proof against the RTL (7 of 7 items: 578 of 578 outputs, 8,688 of 8,691 registers' next states, the other 3 resting on 64 random runs of 20,000 cycles with no difference) and the gate-level runs (24 of 24). Every own check passed, the clock report and the clock-pair report among them, and ``make signoff`` exited with status 0:

.. code-block:: text

    ss     branch and tree, clk_ck                320.5     330.0   pass
    ss     insertion delay                        369.7     420.0   pass
    ss     margin left                             50.3      30.0   pass
    ss     skew, clk_ck (7301 sinks)               54.8      80.0   pass
    ss     spread, clk_ck/clk_h (2246 sinks)       58.9      80.0   pass
    ss     clk_ck/clk_h      58.9    80.0   pass   line_store.read_mask[2]_reg/CLK (366.0) -> forward.fwd_strb[2]_reg/CLK (328.6), -37.3

The two rows of ``signoff/pending`` (release 1.8's clock report and clock pairs) were then removed, since nothing under them fails. The command's lines, the own checks' lines and the clock-pair report are kept beside this record (``release_1_9_signoff.txt``, ``release_1_9_own_checks.txt``, ``release_1_9_clock_pairs.txt``), and the layout picture is ``layout_release_1_9.png``.

The layout
==========

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release 1.8 (a8663de)
     - Release 1.9 (9a5d144)
     - Limit or goal
   * - Sign-off verdict
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (27, lock not applicable in the clone); ``--release`` SIGNOFF PASS (29)
     - SIGNOFF PASS
   * - Own checks
     - 9 of 11 pass, clock report and clock pairs fail
     - all 12 pass
     - all pass
   * - Setup WNS (sign-off)
     - +10.9
     - +6.1
     - 0
   * - Hold WNS (sign-off), at FF
     - +1.4 (shift mode), +2.7 (functional)
     - +2.7 (both modes)
     - 0
   * - Placed cells, cell area (um2)
     - 50,487, 6,985
     - 50,380, 6,973
     - about 49,000
   * - Hold cells: functional, scan hops, ports
     - 590, 38, 514 (1,142)
     - 450, 44, 533 (1,027)
     - well under 2,000
   * - Clock cells
     - 998
     - 1,006
     - reported
   * - Power on the workload at TT (mW)
     - 86.0
     - 86.2
     - reported
   * - Insertion, dividers included
     - 406.4 (266.5 at FF)
     - 369.7 (246.4 at FF)
     - 420, margin at least 30
   * - Trunk, clk_ck branch
     - 50.0, 96.4
     - 49.2, 40.9
     - 60 for the trunk; the branch is a figure
   * - Divider and mux, clk_h / clk_q
     - 72.4 / 68.6
     - 72.5 / 68.7
     - figures
   * - Tree clk_ck / clk_h / clk_q
     - 260.1 / 250.9 / 235.3
     - 279.6 / 241.0 / 234.2
     - figures
   * - Branch and tree clk_ck / clk_h / clk_q
     - 356.5 / 323.3 / 303.9
     - 320.5 / 313.5 / 302.9
     - 330
   * - Skew clk_ck / clk_h / clk_q
     - 82.9 / 45.4 / 28.0
     - 54.8 / 51.9 / 27.5
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 82.9 / 75.8 / 17.2 (58.7 / 49.5 / 11.9 at FF)
     - 58.9 / 30.5 / 25.6 (47.4 / 20.2 / 16.7 at FF)
     - 80
   * - Clock-path slew, own check
     - 71.7 (60.2 at FF)
     - 71.0 (63.6 at FF)
     - 80, goal 75
   * - SLVT share
     - 2.24%
     - 2.26%
     - 25%
   * - Static IR drop
     - 1.23% (8.62 mV) on VSS, 0.94% on VDD
     - 1.23% (8.62 mV) on VSS, 0.94% on VDD
     - 3%
   * - Coverage, lines and branches (with the handshake bench)
     - 97.7%, 98.3% (the handshake bench came later)
     - 99.8% (974 of 976), 99.3% (407 of 410)
     - 90%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20

The latest clk_ck sink, ``line_store.read_data[391]_reg`` at 369.7 ps, lies 7.0 ps past the latest clk_h sink (``clocks.rst_h_n_reg``, 362.7 ps); in release 1.8 it was 33.1 ps past. The clock cells by role, from the census on the final layout: 301 tree levels, 264 leaves, 45 split buffers, 22 macro buffers, 44 macro gates and 298 balancing delay cells among 1,006. No repair buffer stands on a clock net. The macros draw 64.88 mW of the 86.15 mW on the workload, 22.67 mW of it on their clock pins, as in release 1.8.

Hold cells by class and stage
=============================

.. code-block:: text

    Cells on 6_final by class and the stage that added them
      functional    450  5_1_hold_ff 409, 6_2_eco_shift 34, 6_2_eco_hold_ff 7
      scan           44  5_1_hold_ff 36, 5_1_hold 7, 6_2_eco_shift 1
      port          533  5_1_hold 497, 5_2_shift_hold 25, 6_1_groute 1, 6_2_eco_shift 6, 6_2_eco 4

``make hold-trace`` ran on the release layout beside the release run. The tree stage's register session at FF added 409 functional cells (565 in release 1.8). Why that session needs this many was not traced.

The release run
===============

Commit 38db1fb then emptied ``signoff/pending`` and added the recorded figures and the picture. ``signoff run signoff/wdb.toml --release --out build/signoff/release`` ran at that commit in the project's checkout, with its build folder linked to the release layout's, on cores 0 to 11 after ``make signoff`` had ended (1,544 s), and gave **SIGNOFF PASS**. Here the lock check compared the project with the locked specification, and the record check compared the figures with ``runs/signoff.csv`` (its lines are kept beside this record, ``release_1_9_release.txt``):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1485 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` (525 s) and then ``make signoff-faults`` ran beside it on cores 12 to 14, one after the other, so no two makes shared the build folder at once; ``make hold-trace``, which has no stage as a prerequisite, ran beside them.

Memory
======

A sampler read the machine's memory in use every 10 s. It peaked at 33.0 GB during ``make signoff``, with ``make picture`` beside it, and at 31.7 GB during the release run, with ``make views`` and ``make signoff-faults`` beside it.

The views
=========

``make views`` passed on the release layout, one corner a session. The mean register clock arrivals, which the integration notes give for the chip's ``clk_ck`` tree:

.. list-table::
   :header-rows: 1

   * - Mean register clock arrival (ps)
     - SS
     - TT
     - FF
   * - clk_ck
     - 308.9
     - 239.8
     - 202.8
   * - clk_h
     - 307.6
     - 237.1
     - 199.1
   * - clk_q
     - 308.7
     - 240.4
     - 203.2
   * - clk_cfg
     - 39.0
     - 31.9
     - 28.0

The faults
==========

``make signoff-faults`` ran on the release layout after ``make views`` (1,591 s) and caught all 15 faults. The clock report passes on this layout without a fault, so its three faults (a late macro, a slow trunk and branch, a slow branch) show it failing on a bad tree here; the handshake bench's fault ran in the whole set for the first time:

.. code-block:: text

    signoff-faults: clock-report-fault PASS in 222 s, clock_report failed on the deliberate fault, as it must
    signoff-faults: clock-report-margin-fault PASS in 256 s, clock_report failed on the deliberate fault, as it must
    signoff-faults: clock-report-branch-fault PASS in 259 s, clock_report failed on the deliberate fault, as it must
    signoff-faults: clock-pairs-fault PASS in 209 s, clock_pairs failed on the deliberate fault, as it must
    signoff-faults: clock-slew-fault PASS in 196 s, clock_slew failed on the deliberate fault, as it must
    signoff-faults: clock-census-fault PASS in 9 s, clock_census failed on the deliberate fault, as it must
    signoff-faults: macro-power-fault PASS in 2 s, macro_power failed on the deliberate fault, as it must
    signoff-faults: scan-shift-fault PASS in 245 s, scan_shift failed on the deliberate fault, as it must
    signoff-faults: four-state-fault PASS in 9 s, four_state failed on the deliberate fault, as it must
    signoff-faults: slvt-share-fault PASS in 22 s, slvt_share failed on the deliberate fault, as it must
    signoff-faults: outline-fault PASS in 3 s, outline failed on the deliberate fault, as it must
    signoff-faults: check-floorplan-routed-fault PASS in 63 s, check_floorplan failed on the deliberate fault, as it must
    signoff-faults: reg-port-reset-fault PASS in 13 s, reg_port_reset failed on the deliberate fault, as it must
    signoff-faults: reg-port-reload-fault PASS in 14 s, reg_port_reset failed on the deliberate fault, as it must
    signoff-faults: cfg-handshake-fault PASS in 68 s, cfg_handshake failed on the deliberate fault, as it must
    signoff-faults: 0 of 15 faults not caught

CI
==

``bash .ci/run`` in a clean clone of commit 38db1fb with an empty home folder, on cores 0 to 11 beside ``make signoff-faults``, passed in 886 s. The commit that adds this record changes only documents.

What was not run
================

No trial of another tree-stage setting was run: the first layout with the mended stage met every clock limit. The first run's routed figures do not exist, since it did not finish.


