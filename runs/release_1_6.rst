###########################
Release run (release 1.6)
###########################

The release run was one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit 9b0e6d6 with an empty build folder, on cores 0 to 11. It started at 08:33 UTC on 27 December 2026 and ended 16,280 s later. Release 1.6 changes the plan's insertion budget and the clock report that checks it (plan, *Clocking*, review row WR-30): each clock's branch and tree together must stay within 330 ps, and the report fails on a margin under 30 ps. The RTL, the testbench, the constraints and every stage up to the GDS are release 1.5's. While the run's sign-off command ran, nothing else ran on the machine but two memory samplers (see Memory below). Earlier in the run the test command and two trace sessions of release 1.5's databases (run record *Clock traces on release 1.5's layout*) used cores 12 to 14.

The sign-off command gave **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), timing in both modes at every corner among them (setup +15.9 ps, hold +3.3 ps), and its proof against the RTL (``rtl``) passed 7 of 7 items in the run. Every own check of ``make signoff`` passed, the restated clock report and the clock-pair report among them, and ``make signoff`` exited with status 0. ``signoff run signoff/wdb.toml --release``, run alone on the layout afterwards, gave SIGNOFF PASS (29 checks). Release 1.6 is **signed off**: the sign-off command passes in both modes and every own check passes.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), release 1.6
     - Time (s), release 1.5
   * - Synthesis, floorplan, power grid
     - 131, 37, 81
     - 86, 29, 61
   * - Global placement and placement
     - 1,388 and 143
     - 983 and 97
   * - Clock trees
     - 2,568
     - 2,131
   * - Functional hold: registers at FF, registers at SS, ports at both
     - 103, 92 and 168
     - 98, 88 and 128
   * - Shift-mode hold
     - 113
     - 93
   * - Global route and repair
     - 506
     - 521
   * - Detailed route
     - 3,691
     - 4,179
   * - Hold on the extracted wires: shift mode, registers at FF, registers at SS
     - 318, 317 and 365
     - 313, 337 and 315
   * - ECO
     - 3,654
     - 3,430
   * - Fill and GDS
     - 110
     - 126
   * - ``signoff run --record``
     - 1,984
     - 1,624
   * - Own checks after the command
     - 508
     - 581

Placement and the tree stage ran beside the test command (about 40 minutes on cores 12 to 14) and the two trace sessions, and took longer than in release 1.5. At the pinned thread count the results do not depend on that. The command's lines, the own checks' lines and the clock-pair report are kept beside this record (``release_1_6_signoff.txt``, ``release_1_6_own_checks.txt``, ``release_1_6_clock_pairs.txt``), and the layout picture is ``layout_release_1_6.png``.

The layout repeats release 1.5's
================================

The flow up to the own checks is release 1.5's, so at 12 threads the layout should repeat release 1.5's. It did, figure for figure. The final DEF (``6_final.def``) and the final netlist (``6_final.v``) are byte for byte equal to release 1.5's, and the GDS differs only in the dates of its library and cell headers (157 of 9,324,588 records, the rest equal record for record). Every stage's report (placement to ECO, with the route and ECO DRC and antenna reports) and every stage log from the floorplan to the GDS read the same once run times, memory and paths are left out.

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.5
     - Release 1.6
   * - Setup WNS at SS, hold WNS at FF (sign-off)
     - +15.9, +3.3
     - +15.9, +3.3
   * - Clock report, every row at SS and FF
     - as listed below
     - the same figures
   * - Clock-pair report, clock-path slew, scan shift, SLVT share, outline, floorplan check, macro power
     - pass
     - pass, the same figures
   * - Clock cells by role
     - 955
     - 955, the same by role
   * - Hold cells by class
     - 287, 43, 511 (841)
     - 287, 43, 511 (841)
   * - Power on the workload at TT, IR drop
     - 86.23 mW, 1.19% on VSS
     - 86.23 mW, 1.19% on VSS

There was no difference to trace.

The clock trees
===============

The clock report now holds each clock's branch and tree together within 330 ps and fails on a margin under 30 ps. It prints each branch or divider and mux and each tree as a figure without a limit.

.. code-block:: text

    ss     trunk to branch point                   51.4      60.0   pass
    ss     branch delay, clk_ck                    60.6         -   shown
    ss     tree, clk_ck                           247.2         -   shown
    ss     branch and tree, clk_ck                307.8     330.0   pass
    ss     divider and mux, clk_h                  72.9         -   shown
    ss     tree, clk_h                            225.0         -   shown
    ss     branch and tree, clk_h                 297.9     330.0   pass
    ss     divider and mux, clk_q                  69.2         -   shown
    ss     tree, clk_q                            224.7         -   shown
    ss     branch and tree, clk_q                 293.8     330.0   pass
    ss     insertion delay                        359.2     420.0   pass
    ss     margin left                             60.8      30.0   pass
    ss     skew, clk_ck (7290 sinks)               44.7      80.0   pass
    ss     skew, clk_h (1221 sinks)                38.2      80.0   pass
    ss     skew, clk_q (161 sinks)                 20.7      80.0   pass
    ss     skew, clk_cfg (48 sinks)                 3.6      80.0   pass
    ss     spread, clk_ck/clk_h (2246 sinks)       41.2      80.0   pass
    ss     spread, clk_ck/clk_q (428 sinks)        28.7      80.0   pass
    ss     spread, clk_h/clk_q (3 sinks)            7.5      80.0   pass
    clock_report: PASS

At FF the insertion is 234.4 ps, each clock's branch and tree 200.7, 191.8 and 197.2 ps, and the spreads 31.7, 23.6 and 2.9 ps. The latest clk_ck sink, ``dfi_tx.line_data[141]_reg`` at 359.2 ps, is 9.9 ps past the divided clocks' latest (``ingress.ready_reg``, 349.3 ps). Run record *Clock traces on release 1.5's layout* gives the cause (the placement estimate's clock wire model, and one balancing pad net routed round a line macro) and shows that the plan's rule on such sinks protects no path, so the figure has no limit. The clock-path slew passes: 66.5 ps at SS and 61.6 ps at FF at the worst clock pin.

The clock cells by role, from the census on the final layout, are release 1.5's: 5 roots, 6 bypass delay cells, 4 dividers, 17 clock gates, 44 macro gates, 307 tree levels, 261 leaves, 46 split buffers, 22 macro buffers and 243 balancing delay cells (955). No repair buffer stands on a clock net.

Hold cells by class and stage
=============================

``make hold-trace`` on the release build gives the same report as release 1.5's, line for line:

.. code-block:: text

    Cells on 6_final by class and the stage that added them
      functional    287  5_1_hold_ff 221, 6_2_eco_shift 41, 6_2_eco_hold_ff 25
      scan           43  5_1_hold_ff 35, 5_1_hold 7, 6_2_eco_shift 1
      port          511  5_1_hold 505, 5_2_shift_hold 3, 6_2_eco 3

The port cells are on fe_data (258), dfi_rddata (131), fe_strb (32), sch_req_addr (29), fe_addr (28), dfi_rddata_dmi (16) and ten smaller ports, scan_en among them with 2.

Power
=====

.. code-block:: text

    macro_power: 22 macros, clock pins 22.67 mW, other pins 0.17 mW, leakage 2.84 mW, added by the limits 39.20 mW
    macro_power: sum 64.88 mW against the run's macro power 64.88 mW (total 86.23 mW)

Power on the workload at TT is 86.23 mW: clock cells 5.86, registers 9.48, logic 6.01 and macros 64.88 mW, as in release 1.5. The static drop at that power is 1.19% (8.36 mV) on VSS and 0.98% on VDD.

Release 1.5 against release 1.6
===============================

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release 1.5 (785148c)
     - Release 1.6 (9b0e6d6)
     - Limit or goal
   * - Sign-off verdict
     - SIGNOFF FAIL: 27 passed, ``rtl`` killed for memory
     - SIGNOFF PASS (28)
     - SIGNOFF PASS
   * - Setup WNS (sign-off)
     - +15.9
     - +15.9
     - 0
   * - Hold WNS (sign-off), at FF
     - +3.3
     - +3.3
     - 0
   * - Hold cells: functional, scan hops, ports
     - 287, 43, 511 (841)
     - 287, 43, 511 (841)
     - well under 2,000
   * - Clock cells
     - 955
     - 955
     - reported
   * - Cell area (um2)
     - 6,885
     - 6,885
     - reported
   * - Power on the workload at TT (mW)
     - 86.2
     - 86.2
     - below 110
   * - Macro power (mW)
     - 64.88
     - 64.88
     - at most 84.2
   * - Insertion, dividers included
     - 359.2 (234.4 at FF)
     - 359.2 (234.4 at FF)
     - 420, margin at least 30
   * - Trunk, clk_ck branch
     - 51.4, 60.6
     - 51.4, 60.6
     - 60 for the trunk; the branch is a figure from release 1.6 (100 before)
   * - Divider and mux, clk_h / clk_q
     - 72.9 / 69.2
     - 72.9 / 69.2
     - figures from release 1.6 (100 before)
   * - Tree clk_ck / clk_h / clk_q
     - 247.2 / 225.0 / 224.7
     - 247.2 / 225.0 / 224.7
     - figures from release 1.6 (230 before, so clk_ck missed in release 1.5)
   * - Branch and tree clk_ck / clk_h / clk_q
     - 307.8 / 297.9 / 293.8 (not a row of the report)
     - 307.8 / 297.9 / 293.8
     - 330 from release 1.6
   * - Skew clk_ck / clk_h / clk_q
     - 44.7 / 38.2 / 20.7
     - 44.7 / 38.2 / 20.7
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 41.2 / 28.7 / 7.5 (31.7 / 23.6 / 2.9 at FF)
     - 41.2 / 28.7 / 7.5 (31.7 / 23.6 / 2.9 at FF)
     - 80
   * - Latest clk_ck sink past the divided clocks' latest
     - 9.9
     - 9.9
     - none in release 1.5's plan; a figure without a limit from release 1.6
   * - Clock-path slew, own check
     - 66.5 (61.6 at FF)
     - 66.5 (61.6 at FF)
     - 80, goal 75
   * - Static IR drop
     - 1.19% (8.36 mV) on VSS, 0.98% on VDD
     - 1.19% (8.36 mV) on VSS, 0.98% on VDD
     - 3%

The views
=========

``make views`` ran on the release layout from the release commit, one corner a session. Its first start, beside ``make signoff-faults``, stopped after 1 s, because both makes checked the stage stamps at once and one removed the other's temporary stamp file (``rm: cannot remove 'build/wdb/stamps/pdn.new'``). The stamps were left unchanged, and started again once the fault run had passed its only target with a stage database as a prerequisite, ``make views`` ran through (499 s). The mean register clock arrivals are release 1.5's:

.. list-table::
   :header-rows: 1

   * - Mean register clock arrival (ps)
     - SS
     - TT
     - FF
   * - clk_ck
     - 302.0
     - 234.5
     - 198.6
   * - clk_h
     - 298.2
     - 230.1
     - 193.6
   * - clk_q
     - 299.2
     - 234.5
     - 200.2
   * - clk_cfg
     - 41.6
     - 34.3
     - 30.4

Memory
======

A sampler read the resident size of every process below the sign-off command every 5 s while it ran (1,978 s), and the machine's memory in use every 30 s through the whole run. The sign-off command's processes peaked at 29.2 GB together, 341 s after it started, when the timing, routing and RTL proof items overlapped. The proof against the RTL (``rtl``) peaked at 6.49 GB in its Yosys process (``read_slang``), 419 s in. The whole run peaked at 29.9 GB in use on the machine, during the sign-off command, and at 23.1 GB before it (the detailed router reports about 21 GB for itself in the ECO). The machine has 47 GB, so a second sign-off run beside the first, as in release 1.5, needs more than it has. Run one sign-off at a time.

The release check
=================

``signoff run signoff/wdb.toml --release --out build/signoff/release_run`` ran on the release layout once ``make signoff`` had ended, with nothing beside it (13:05 to 13:31 UTC, 1,600 s):

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 1513 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its proof against the RTL passed as the release run's had, and its record item passed 18 of 18. The release run's ``--record`` wrote ``runs/signoff.csv`` with the same values as release 1.5's.

Faults
======

``make signoff-faults`` on the release layout, from the release commit, caught all 12 deliberate faults (1,649 s): ``signoff-faults: 0 of 12 faults not caught``. The two new faults of the clock report failed on their rows:

.. code-block:: text

    clock-report-margin-fault (trunk and clk_ck branch buffers regular-Vt)
    ss     branch and tree, clk_ck                342.1     330.0   MISS
    ss     insertion delay                        415.5     420.0   pass
    ss     margin left                              4.5      30.0   MISS

    clock-report-branch-fault (clk_ck branch buffers regular-Vt)
    ss     branch and tree, clk_ck                341.4     330.0   MISS
    ss     margin left                             27.2      30.0   MISS

What was not done
=================

No stage of the flow changed, so the clk_ck tree and the latest clk_ck sink are release 1.5's. The changes that the traces propose (a delay buffer placed at the load end of a net that crosses a macro column, a clock wire model refitted on the extracted nets, and padding that does not depend on where a subtree falls against the step) were not made or tried. Why the tree stage's register session at FF needed 221 hold cells in release 1.5 against 335 in release 1.4 was not traced. The memory figures come from samples every 5 s (the sign-off command) and every 30 s (the machine), so a shorter peak could be missed. The ECO's detailed route still passes the whole die, and the drain fill-choice mutant still survives (29 of 30 mutants caught).
