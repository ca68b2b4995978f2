###########################
Release run (release 1.0)
###########################

The release run was one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit 20eef98 with an empty build folder, on cores 0 to 11. It started at 19:20 UTC on 25 December 2026 and ended 8,649 s later. The flow of that commit is the fourth closing run's flow with the ECO fix of commit 79c2c67, and the run repeats the fourth closing run's second pass exactly: ``4_place.odb``, ``5_cts.odb``, ``5_1_hold.odb`` and ``5_2_shift_hold.odb`` have equal checksums, the logs of global and detailed routing are equal line for line but for run times, and the final netlist ``6_final.v``, the layout picture and the clock report are equal byte for byte. So this run shows, from one run of a clean checkout, what the fourth closing run showed only on a second pass in its own build.

The sign-off command gave **SIGNOFF PASS** (28 checks passed, exit status 0). Of the project's own checks, eight pass and ``clock_report`` misses, as listed in ``signoff/pending``: the clk_ck, clk_h and clk_q trees take 269.5, 236.5 and 243.7 ps at SS of their 230 ps segments of the insertion budget, while the insertion (389.6 ps against 420) keeps its 30 ps margin. ``make signoff`` therefore ended with exit status 2. Release 1.0 is cut from this run with that miss listed. The design is not signed off, because an own check misses.

``signoff run signoff/wdb.toml --release`` then ran once on this layout, as described under *Release bars*.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, power grid
     - 103, 25, 66
     - 44,774 cells, die 120.15 x 192.24 um
   * - Global placement and placement
     - 905 and 119
     - 47,731 cells
   * - Clock trees
     - 452
     - balance target 408.7 ps at SS on the placement estimate
   * - Functional and shift-mode hold
     - 147 and 85
     - 2,137 hold cells
   * - Global route and repair
     - 385
     - 0 overflow, setup +12.1 ps at SS
   * - Detailed route
     - 2,374
     - 0 violations, 0 antenna violations
   * - ECO, shift-mode and functional sessions
     - 112 and 1,740
     - 28 cells added (20 shift-mode hold buffers), 3 resized, 1,018 nets routed, 0 violations
   * - Fill and GDS
     - 105
     -
   * - ``signoff run --record``
     - 1,597
     - SIGNOFF PASS, 28 checks
   * - Own checks
     - 434 after the command
     - 8 pass, clock_report misses

Sign-off
========

The command's lines, the own checks' lines and the clock-pair report of this run are kept beside this record (``release_signoff.txt``, ``release_own_checks.txt``, ``release_clock_pairs.txt``).

.. code-block:: text

    PASS  slack        42 of 42 items passed, 249 s
    PASS  clocks       22 of 22 items passed, 1059 s
    PASS  ir           2 of 2 items passed, 1275 s
    PASS  rtl          7 of 7 items passed, 1520 s
    SIGNOFF PASS wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - This run
     - Limit
   * - Setup WNS (sign-off)
     - +10.9
     - 0
   * - Hold WNS (sign-off)
     - +4.4
     - 0
   * - Insertion, dividers included
     - 389.6 (255.3 at FF)
     - 420
   * - Tree clk_ck / clk_h / clk_q
     - 269.5 / 236.5 / 243.7 (177.2 / 155.5 / 161.4 at FF)
     - 230
   * - Skew clk_ck / clk_h / clk_q
     - 57.8 / 48.7 / 28.0
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 45.8 / 33.8 / 21.2 (34.8 / 23.6 / 14.6 at FF)
     - 80
   * - Clock-path slew, own check
     - 72.2 (67.7 at FF)
     - 80
   * - Static IR drop
     - 2.13% (14.9 mV) on VSS, 1.67% on VDD
     - 3%
   * - Power on the workload, TT
     - 189.8 mW
     - reported
   * - Cell area
     - 6,972 um2
     - reported
   * - Hold cells on the final layout
     - 2,287 (58 scan, 529 port, 1,700 functional)
     - well under 2,000 (goal)

Coverage is 97.7% of lines and 98.3% of branches, 29 of 30 mutants and 20 of 20 control mutants are caught, and the proof against the RTL holds with 3 of 29,475 compare points resting on 20,000 random cycles.

Release bars
============

``signoff run signoff/wdb.toml --release`` ran once on this layout after the run, in the same checkout, with its own output folder (2,736 s on 4 threads). It gave **SIGNOFF PASS** (29 checks passed): the same 28 checks as the run, and the ``record`` check, which found the layout's main figures within 2% of the 18 that the run had written to ``runs/signoff.csv``. Nothing was open for the command: ``signoff/pending`` holds only the project's own ``clock_report`` row, which the command does not judge.

.. code-block:: text

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views, faults and picture
=========================

``make views`` ran after the run in the same checkout (348 s) and built every hand-off view from its layout: ``wdb.gds``, ``wdb.lef``, ``wdb.v`` and ``wdb_physical.v``, ``wdb.spef``, ``wdb_ss.lib``, ``wdb_tt.lib`` and ``wdb_ff.lib`` (one corner a session, from constraints without a driving cell on the clock ports), ``wdb_func.sdc`` and ``wdb_shift.sdc``, and ``scan_chains.txt``. OpenROAD read the LEF (120.15 x 192.24 um, 1,149 pins) and each Liberty (1,172 ports) back. The mean register clock arrivals are those of the *Integration notes* (Clocks): 330.1, 323.5, 328.5 and 42.1 ps at SS for clk_ck, clk_h, clk_q and clk_cfg.

``make signoff-faults`` ran on the same layout (784 s, 8 threads) and caught all 8 of its faults. The layout picture (``layout_release.png``) was drawn from the run's ``6_final.odb``, and ``scripts/hold_buffers.tcl`` counted its hold cells (table above).

What was not done
=================

No own check was run on another corner or mode than those named above, and no fault was planted in the sign-off command's checks. The hold cells stay above the goal; the split of the hold repair by class of path that lowers them is not in this run's flow (run record *Fifth closing run*).
