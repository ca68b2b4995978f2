###########################
Release run (release 1.7)
###########################

Release 1.7 lays out the RTL of commits eab2a9c and ffd5c2b, which mend three faults of release 1.6 (run record *RTL faults of release 1.6*): the merge-timeout time base, the count of corrected words of discarded beats, and the register port's completion across a fall of ``rst_n``. The flow, the constraints and the limits are release 1.6's. The RTL change is a full new run, not an ECO: the release 1.6 build was not kept on this machine, so an ECO would first have had to rebuild that layout, which takes as long as a new run.

The layout was built in a fresh clone of commit ffd5c2b with an empty build folder, by ``make build/wdb/6_final.gds FLOW_THREADS=12`` on cores 0 to 11. It started at 20:18 UTC on 27 December 2026 and ended 10,052 s later. The clone was then moved to commit 758d538, which adds the tests, the register port's reset testbench with its own check and faults, and the documents, and changes nothing that a layout stage reads. ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` there found every stage up to date (no stage ran again) and ran the sign-off command and the own checks (1,628 s). A first layout run from commit eab2a9c was stopped in the tree stage once the register port's testbench had shown the read-data hazard that ffd5c2b mends, and the run above started again from an empty build folder. Beside it ran the simulations of the new tests (not pinned to cores) and one CI run in a clean clone on cores 12 to 14. At the pinned thread count the layout does not depend on that. During the first five minutes of the sign-off command, ``make picture`` and ``make hold-trace`` ran on cores 12 to 14.

The sign-off command gave **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), timing in both modes at every corner among them (setup +15.6 ps, hold +4.9 ps), its proof against the RTL (7 of 7 items) and the gate-level runs of the bench with the new tests (24 of 24). Every own check of ``make signoff`` passed, the new ``reg_port_reset`` among them, and ``make signoff`` exited with status 0. Release 1.7 is **signed off**: the sign-off command passes in both modes and every own check passes.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), release 1.7
     - Time (s), release 1.6
   * - Synthesis, floorplan, power grid
     - 81, 25, 49
     - 131, 37, 81
   * - Global placement and placement
     - 857 and 111
     - 1,388 and 143
   * - Clock trees
     - 1,863
     - 2,568
   * - Functional hold: registers at FF, registers at SS, ports at both
     - 67, 60 and 97
     - 103, 92 and 168
   * - Shift-mode hold
     - 74
     - 113
   * - Global route and repair
     - 397
     - 506
   * - Detailed route
     - 3,095
     - 3,691
   * - Hold on the extracted wires: shift mode, registers at FF, registers at SS
     - 157, 154 and 153
     - 318, 317 and 365
   * - ECO
     - 2,737
     - 3,654
   * - Fill and GDS
     - 72
     - 110
   * - ``signoff run --record``
     - 1,291
     - 1,984
   * - Own checks after the command
     - 337
     - 508

Release 1.6's stages shared the machine with the test command and trace sessions for part of the run, and its sign-off command ran with nothing beside it. The command's lines, the own checks' lines and the clock-pair report are kept beside this record (``release_1_7_signoff.txt``, ``release_1_7_own_checks.txt``, ``release_1_7_clock_pairs.txt``), and the layout picture is ``layout_release_1_7.png``.

The layout
==========

Synthesis gives 44,949 cells (44,875 in release 1.6), the difference being the mends' flops and logic. The placement, the trees and the routes are new, since the netlist changed, and the floorplan, the macro rows and the pins are release 1.6's. The routed layout had a hold miss of 4.7 ps at FF on four clk_ck paths before the ECO. The ECO added 56 cells and resized two, and its hold sessions left +4.9 ps at FF. The ECO's detailed route left no violation.

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release 1.6 (9b0e6d6)
     - Release 1.7 (758d538)
     - Limit or goal
   * - Sign-off verdict
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (28)
     - SIGNOFF PASS
   * - Setup WNS (sign-off)
     - +15.9
     - +15.6
     - 0
   * - Hold WNS (sign-off), at FF
     - +3.3
     - +4.9
     - 0
   * - Placed cells, cell area (um2)
     - 49,621, 6,885
     - 49,956, 6,913
     - about 49,000
   * - Hold cells: functional, scan hops, ports
     - 287, 43, 511 (841)
     - 533, 60, 509 (1,102)
     - well under 2,000
   * - Clock cells
     - 955
     - 930
     - reported
   * - Power on the workload at TT (mW)
     - 86.2
     - 86.0
     - below 110
   * - Macro power (mW)
     - 64.88
     - 64.88
     - at most 84.2
   * - Insertion, dividers included
     - 359.2 (234.4 at FF)
     - 371.3 (240.7 at FF)
     - 420, margin at least 30
   * - Trunk, clk_ck branch
     - 51.4, 60.6
     - 52.7, 77.0
     - 60 for the trunk; the branch is a figure
   * - Divider and mux, clk_h / clk_q
     - 72.9 / 69.2
     - 72.2 / 68.7
     - figures
   * - Tree clk_ck / clk_h / clk_q
     - 247.2 / 225.0 / 224.7
     - 241.6 / 240.7 / 222.6
     - figures
   * - Branch and tree clk_ck / clk_h / clk_q
     - 307.8 / 297.9 / 293.8
     - 318.6 / 313.0 / 291.3
     - 330
   * - Skew clk_ck / clk_h / clk_q
     - 44.7 / 38.2 / 20.7
     - 58.3 / 41.9 / 17.2
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 41.2 / 28.7 / 7.5 (31.7 / 23.6 / 2.9 at FF)
     - 41.9 / 31.2 / 23.8 (29.0 / 18.4 / 11.7 at FF)
     - 80
   * - Latest clk_ck sink past the divided clocks' latest
     - 9.9
     - 5.6
     - a figure without a limit
   * - Clock-path slew, own check
     - 66.5 (61.6 at FF)
     - 71.1 (61.0 at FF)
     - 80, goal 75
   * - SLVT share
     - 2.13%
     - 2.10%
     - 25%
   * - Static IR drop
     - 1.19% (8.36 mV) on VSS, 0.98% on VDD
     - 1.19% (8.36 mV) on VSS, 0.98% on VDD
     - 3%

The clock trees
===============

.. code-block:: text

    ss     trunk to branch point                   52.7      60.0   pass
    ss     branch delay, clk_ck                    77.0         -   shown
    ss     tree, clk_ck                           241.6         -   shown
    ss     branch and tree, clk_ck                318.6     330.0   pass
    ss     divider and mux, clk_h                  72.2         -   shown
    ss     tree, clk_h                            240.7         -   shown
    ss     branch and tree, clk_h                 313.0     330.0   pass
    ss     divider and mux, clk_q                  68.7         -   shown
    ss     tree, clk_q                            222.6         -   shown
    ss     branch and tree, clk_q                 291.3     330.0   pass
    ss     insertion delay                        371.3     420.0   pass
    ss     margin left                             48.7      30.0   pass
    ss     skew, clk_ck (7298 sinks)               58.3      80.0   pass
    ss     skew, clk_h (1221 sinks)                41.9      80.0   pass
    ss     skew, clk_q (161 sinks)                 17.2      80.0   pass
    ss     skew, clk_cfg (49 sinks)                 2.2      80.0   pass
    ss     spread, clk_ck/clk_h (2246 sinks)       41.9      80.0   pass
    ss     spread, clk_ck/clk_q (432 sinks)        31.2      80.0   pass
    ss     spread, clk_h/clk_q (3 sinks)           23.8      80.0   pass
    clock_report: PASS

The insertion rose 12.1 ps to 371.3 ps, which leaves 48.7 ps of the 420 ps (30 ps at least). The clk_ck branch took 16.4 ps more and its tree 5.6 ps less, and the clk_h tree 15.7 ps more. The latest clk_ck sink, ``dfi_tx.line_data[61]_reg`` at 371.3 ps, is 5.6 ps past the divided clocks' latest (``forward.second_data[128]_reg``, 365.7 ps). The clk_h/clk_q spread rose from 7.5 to 23.8 ps on its one linked pair (``clocks.rst_h_n_reg`` to ``sched_link.lookup_ready_reg``). None of these was traced further, since each is inside its limit and the tree stage is release 1.6's.

The clock cells by role, from the census on the final layout: 5 roots, 6 bypass delay cells, 4 dividers, 16 clock gates, 44 macro gates, 268 tree levels, 283 leaves, 40 split buffers, 22 macro buffers, 241 balancing delay cells and 1 early-sink pad (930). No repair buffer stands on a clock net.

Hold cells by class and stage
=============================

.. code-block:: text

    Cells on 6_final by class and the stage that added them
      functional    533  5_1_hold_ff 483, 6_2_eco_shift 24, 6_2_eco_hold_ff 26
      scan           60  5_1_hold_ff 51, 5_1_hold 7, 6_2_eco_shift 2
      port          509  5_1_hold 506, 6_1_groute 2, 6_2_eco 1

The functional cells rose from 287 to 533, all of the rise in the tree stage's register session at FF (483 against 221). That session needed 335 cells in release 1.4 and 221 in release 1.5, and why it varies this much from one placement to the next was not traced.

Power
=====

Power on the workload at TT is 86.05 mW: clock cells 5.66, registers 9.46, logic 6.06 and macros 64.88 mW. The static drop at that power is 1.19% (8.36 mV) on VSS and 0.98% on VDD. ``make macro-power`` gives 22.67 mW on the macros' clock pins, as in release 1.6.

The release check
=================

``signoff run signoff/wdb.toml --release --out build/signoff/release`` ran on the layout after ``make signoff`` had ended (1,284 s) and gave **SIGNOFF PASS** (29 checks; frozen, antenna, rebuilt, levels and faults not applicable). ``make views`` and then ``make signoff-faults`` ran beside it on cores 12 to 14, one after the other, so no two makes shared the build folder at once.

The faults
==========

``make signoff-faults`` on the release layout caught all 14 faults (1,189 s), the two new faults of the register port's reset testbench among them:

.. code-block:: text

    signoff-faults: reg-port-reset-fault PASS in 13 s, reg_port_reset failed on the deliberate fault, as it must
    signoff-faults: reg-port-reload-fault PASS in 12 s, reg_port_reset failed on the deliberate fault, as it must
    signoff-faults: 0 of 14 faults not caught

The views
=========

``make views`` ran on the release layout from the release commit, one corner a session (472 s). The mean register clock arrivals, which the integration notes give for the chip's ``clk_ck`` tree:

.. list-table::
   :header-rows: 1

   * - Mean register clock arrival (ps)
     - SS
     - TT
     - FF
   * - clk_ck
     - 313.5
     - 244.1
     - 207.1
   * - clk_h
     - 310.5
     - 239.6
     - 201.6
   * - clk_q
     - 300.0
     - 235.0
     - 200.6
   * - clk_cfg
     - 40.4
     - 33.1
     - 29.3

Memory
======

A sampler read the machine's memory in use every 10 s from the start of ``make signoff``. It peaked at 33.3 GB, 331 s into the sign-off command, while ``make hold-trace`` ran beside it, and at 28.9 GB during the release check with ``make views`` and ``make signoff-faults`` beside it. The processes of the sign-off command alone were not sampled in this run.
