###########################
Release run (release 1.2)
###########################

The release run was one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit 919fd75 with an empty build folder, on cores 0 to 11. It started at 10:06 UTC on 26 December 2026 and ended 11,954 s later. Its RTL makes clk_h and clk_q in clock flops that hold the complement of the next phase, its constraints create both clocks on those flops' QN pins in every stage, and its tree stage fills the clk_ck branch with finer delay cells and brings back sinks that the padding put past the balance (run records *Generated clocks on the divider flops* and *Tree stage trials for release 1.2*). Its route and ECO reports give each mode's slack with that mode's case analysis.

A release candidate of commit e992648 ran the same flow from 09:00 and was stopped in detailed routing at 10:06, because the clock-slew check of that commit took each divided clock's source to be its mux and would have failed on the clocks at the flops. Its tree stage wrote the same ``5_cts.odb`` as this run's, byte for byte.

The sign-off command gave **SIGNOFF PASS** (28 checks passed, exit status 0), with clk_h and clk_q generated on the clock flops. Of the project's own checks, seven pass and ``clock_report`` misses on two rows, as listed in ``signoff/pending``: the clk_h and clk_q trees take 238.1 and 240.9 ps at SS of their 230 ps segments. The clk_ck tree (223.5 ps) is now within its segment, and the insertion (372.7 ps against 420) keeps 47.3 ps of margin. ``make signoff`` therefore ended with exit status 2. Release 1.2 is cut from this run with those misses listed, and the design is not signed off. ``signoff run signoff/wdb.toml --release`` on the same layout gave SIGNOFF PASS (29 checks).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, power grid
     - 82, 27, 47
     - 44,751 cells, die 120.15 x 192.24 um
   * - Global placement and placement
     - 784 and 124
     - 47,579 placed cells
   * - Clock trees, 67 sessions
     - 1,956
     - four balance passes, target 391.8 ps at SS on the placement estimate, 837 clock cells
   * - Functional hold: registers at FF, registers at SS, ports at both
     - 88, 79 and 126
     - 490, 0 and 512 hold cells
   * - Shift-mode hold
     - 88
     - 206 hold cells
   * - Global route and repair
     - 347
     - 0 overflow, setup +13.7 ps at SS
   * - Detailed route
     - 2,615
     - 0 violations, 0 antenna violations, setup +7.1 ps at SS on the extracted wires
   * - Hold on the extracted wires: shift mode, registers at FF, registers at SS
     - 209, 216 and 230
     - 44, 10 and 0 hold cells
   * - ECO
     - 2,584
     - 60 cells added, 4 resized, 1,051 nets routed, 0 violations, setup +17.3 ps at SS
   * - Fill and GDS
     - 97
     -
   * - ``signoff run --record``
     - 1,753
     - SIGNOFF PASS, 28 checks
   * - Own checks
     - 500 after the command
     - seven pass, clock_report misses

The command ran beside the ``--release`` check, which started on the layout as soon as its GDS was written, so its time is longer than release 1.1's.

Sign-off
========

The command's lines, the own checks' lines and the clock-pair report of this run are kept beside this record (``release_1_2_signoff.txt``, ``release_1_2_own_checks.txt``, ``release_1_2_clock_pairs.txt``), and the layout picture is ``layout_release_1_2.png``.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 299 s
    PASS  clocks       22 of 22 items passed, 1270 s
    PASS  sdc          21 of 21 items passed, 1276 s
    PASS  ir           2 of 2 items passed, 1454 s
    PASS  rtl          7 of 7 items passed, 1675 s
    SIGNOFF PASS wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock report, from the own checks:

.. code-block:: text

    ss     trunk to branch point                   52.6      60.0   pass
    ss     branch delay, clk_ck                    96.6     100.0   pass
    ss     divider and mux, clk_h                  72.8     100.0   pass
    ss     divider and mux, clk_q                  68.8     100.0   pass
    ss     tree, clk_ck                           223.5     230.0   pass
    ss     tree, clk_h                            238.1     230.0   MISS
    ss     tree, clk_q                            240.9     230.0   MISS
    ss     margin left                             47.3      30.0   kept
    ss     insertion delay                        372.7     420.0   pass

The release check on the same layout (``signoff run signoff/wdb.toml -j 4 --release``, on cores 6 to 11 beside the release run's own command, 3,227 s):

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 2651 s
    PASS  clocks       22 of 22 items passed, 2672 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clocks on the flops were judged on this layout against the mux form (run record *Generated clocks on the divider flops*): every register captures on its clock's rising edge, the clk_h to clk_q window is 1,875 ps, every register's clock latency equals the mux form's at SS and FF, and each clock pair's worst setup and hold slack is the mux form's but for two port paths.

Release 1.1 against release 1.2
===============================

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release 1.1 (ffa1f58)
     - Release 1.2 (919fd75)
     - Limit or goal
   * - clk_h and clk_q
     - generated on the mux outputs
     - generated on the clock flops' QN pins
     - on the divider flops
   * - Setup WNS (sign-off)
     - +13.6
     - +17.3
     - 0
   * - Hold WNS (sign-off), at FF
     - +5.2
     - +3.4 (shift mode)
     - 0
   * - Hold cells: functional, scan hop, port
     - 1,276: 709, 43, 524
     - 1,268: 553, 51, 664
     - well under 2,000
   * - Clock cells
     - 794
     - 848
     - reported
   * - Cell area (um2)
     - 6,864
     - 6,857
     - reported
   * - Power on the workload at TT (mW): total, clock, registers, logic, macros
     - 189.6: 5.75, 9.44, 6.02, 168.44
     - 190.0: 5.95, 9.44, 6.15, 168.44
     - reported
   * - Insertion, dividers included
     - 382.4 (248.5 at FF)
     - 372.7 (246.4 at FF)
     - 420, margin 30
   * - Trunk, clk_ck branch
     - 51.8, 86.6
     - 52.6, 96.6
     - 60, 100
   * - Divider and mux, clk_h / clk_q
     - 91.9 / 82.6
     - 72.8 / 68.8
     - 100
   * - Tree clk_ck / clk_h / clk_q
     - 243.9 / 228.3 / 228.8
     - 223.5 / 238.1 / 240.9
     - 230
   * - Skew clk_ck / clk_h / clk_q
     - 52.5 / 43.6 / 14.8
     - 42.9 / 39.5 / 25.3
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 47.3 / 38.9 / 13.3
     - 41.7 / 29.9 / 20.5
     - 80
   * - Clock-path slew, own check
     - 57.8 (50.8 at FF)
     - 57.7 (50.2 at FF)
     - 80, goal 75
   * - Static IR drop
     - 2.13% (14.9 mV) on VSS, 1.67% on VDD
     - 2.13% (14.9 mV) on VSS, 1.67% on VDD
     - 3%
   * - Mean register clock arrival clk_ck / clk_h / clk_q / clk_cfg, from the views
     - 323.4 / 314.8 / 322.7 / 41.8
     - 315.3 / 309.3 / 313.8 / 39.9
     - reported

The clock cells by role, from ``make clock-census`` on each final layout. The release script's census, run from the release commit, failed on three clock cells without a role, and was run again from commit 0bbb1f5, which names them. Release 1.2's census counts the clock flops and the muxes as dividers, since each flop's QN now carries a clock, the finer delay cells as balancing delay, and one repair buffer that the flow put on a clock leaf net (``wire10470``, a BUFx16f below ``clknet_leaf_7_ingress.in_clock``).

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.1
     - Release 1.2
   * - Roots (trunk, branch, three tree roots)
     - 5
     - 5
   * - Delay on the mux bypass inputs
     - 6
     - 6
   * - Dividers
     - 2
     - 4
   * - Clock gates
     - 13
     - 13
   * - The tree builder's levels above the leaves
     - 163
     - 178
   * - Leaves
     - 315
     - 315
   * - Split buffers
     - 33
     - 27
   * - Macro buffers
     - 22
     - 22
   * - Balancing delay (root and branch chains, the builder's delay chains)
     - 235
     - 234
   * - Delay chains of single early sinks
     - 0
     - 43
   * - Repair buffers on clock nets
     - 0
     - 1
   * - Total
     - 794
     - 848

The views
=========

``make views`` ran on the release layout from the release commit (413 s) and again from commit 0407af6, which also writes each mode's constraints for flat timing. Both wrote the same Liberty models and boundary constraints (``wdb_ss.lib`` and ``wdb_func.sdc`` compared equal). The models give each clock as the functional constraints define it, and the mean register clock arrival that the chip's tree balances to:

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
     - 315.3
     - 246.2
     - 209.2
   * - clk_h
     - 309.3
     - 239.3
     - 201.5
   * - clk_q
     - 313.8
     - 243.5
     - 205.4
   * - clk_cfg
     - 39.9
     - 32.7
     - 28.9

The boundary constraints (``wdb_func.sdc``) keep clk_h and clk_q as clocks at the block's pins, each with a comment that names its flop, and ``wdb_func_flat.sdc`` creates them with ``create_generated_clock -divide_by 2`` and ``-divide_by 4`` on ``clocks.half_divider_reg/QN`` and ``clocks.quarter_divider_reg/QN``.

Faults
======

``make signoff-faults`` on the release layout, from the release commit, caught all 8 deliberate faults: each own check failed on its fault as it must (``signoff-faults: 0 of 8 faults not caught``).

What was not done
=================

The form was judged on this layout rather than before the release run, because the only routed database of the new clock flops is this run's. The tree stage with the clock gates a quarter of the way to their registers, which took 9.1 ps off clk_h's depth on the estimate, was found while this run was under way and was not routed. The release check (``signoff run --release``) started on the layout as soon as its GDS was written, beside the release run's own sign-off command, and the release script's second release check was stopped after 11 s. ``make views`` ran twice on the layout: once from the release commit, as the release script does, and once from commit 0407af6, which also writes each mode's constraints for flat timing. The fault targets ran from the release commit.
