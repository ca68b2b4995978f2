###########################
Release run (release 1.4)
###########################

The release run was one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit 94d8cf9 with an empty build folder, on cores 0 to 11. It started at 21:54 UTC on 26 December 2026 and ended 12,574 s later. Release 1.4 gates each macro port's clock by the port's own enable, 44 clock gates in the macros' wrappers, and takes the tag read enable from slot registers decoded a cycle ahead (review row WR-28). Its tree stage hangs each macro's two gates below a buffer beside the macro, a sibling of the nearest register leaf's parent, and takes a delay step off a tree's root when its late sinks have no delay or macro buffer above them (run record *Tree stage trials for release 1.4*).

The sign-off command gave **SIGNOFF PASS** (28 checks passed, exit status 0). Of the project's own checks, nine pass, the new macro power report among them, and ``clock_report`` misses on one row, as listed in ``signoff/pending``: the clk_ck tree takes 260.4 ps at SS of its 230 ps segment, because the clk_ck branch kept only 41.1 of its 100 ps. ``make signoff`` ended with exit status 2, so release 1.4 is cut from this run with that miss listed, and the design is not signed off. ``signoff run signoff/wdb.toml --release`` on the same layout gave SIGNOFF PASS (29 checks).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, power grid
     - 81, 24, 54
     - 44,875 cells, die 120.31 x 192.51 um
   * - Global placement and placement
     - 825 and 97
     - 47,957 placed cells
   * - Clock trees, 64 sessions
     - 1,702
     - 4 gate copies, 44 macro gates below 22 macro buffers, four balance passes, target 379.6 ps at SS on the placement estimate, 888 clock cells
   * - Functional hold: registers at FF, registers at SS, ports at both
     - 79, 78 and 112
     - 374, 0 and 3 hold cells
   * - Shift-mode hold
     - 74
     - 7 hold cells
   * - Global route and repair
     - 356
     - 0 overflow, setup +15.9 ps at SS
   * - Detailed route
     - 2,681
     - 0 violations, 0 antenna violations, setup +17.3 ps at SS on the extracted wires
   * - Hold on the extracted wires: shift mode, registers at FF, registers at SS
     - 233, 223 and 222
     - 22, 10 and 0 hold cells
   * - ECO
     - 3,148
     - 32 cells added, 1,008 nets routed, 0 violations, setup +17.5 ps at SS
   * - Fill and GDS
     - 102
     -
   * - ``signoff run --record``
     - 1,990
     - SIGNOFF PASS, 28 checks passed
   * - Own checks
     - 488 after the command
     - nine pass, the new macro power report among them, and ``clock_report`` misses on one row, as listed in ``signoff/pending``: the clk_ck tree takes 260.4 ps at SS of its 230 ps segment, because the clk_ck branch kept only 41.1 of its 100 ps

The tree stage's own estimate gave insertion 386.8 ps and trees of 275.3, 248.5 and 240.6 ps. The clk_ck tree's deepest sinks in natural terms (arrival less the delay buffers above them) hang in the north-west below ``clkbuf_3_5_0_clock_ck_root_net_regs``, whose net the split sessions broke into a chain of two split buffers (``clock_half_31`` with one load, then ``clock_half_1``), with a third split (``clock_half_12``) one level down. The clk_ck tree was therefore 348.5 ps deep without its delay buffers, against 379.6 for clk_h, and its root took one whole delay step, which left the branch at 41.1 ps. No macro buffer stands on that path. That placement of the tree's upper levels differs from the trial placement, where trial E's clk_ck tree was 323.0 ps deep.

Sign-off
========

The command's lines, the own checks' lines and the clock-pair report of this run are kept beside this record (``release_1_4_signoff.txt``, ``release_1_4_own_checks.txt``, ``release_1_4_clock_pairs.txt``), and the layout picture is ``layout_release_1_4.png``.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 738 s
    PASS  power        4 of 4 items passed, 1148 s
    PASS  gatesim      24 of 24 items passed, 1443 s
    PASS  ir           2 of 2 items passed, 1553 s
    PASS  rtl          7 of 7 items passed, 1901 s
    SIGNOFF PASS wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The proof against the RTL takes the 44 macro gates with the rest: ``8611 of 8611 registers' clocks and edges proved equal to the RTL`` and ``3052 of 3052 macro inputs proved equal to the RTL``, with 3 of 8,679 registers' next states resting on the random runs as before. The gate-level runs pass on the synthesized and the final netlist from three random starts and from all ones, and the locked testbench gives 17.07 GB/s in and out. The clock report, from the own checks:

.. code-block:: text

    ss     trunk to branch point                   50.9      60.0   pass
    ss     branch delay, clk_ck                    41.1     100.0   pass
    ss     divider and mux, clk_h                  72.7     100.0   pass
    ss     divider and mux, clk_q                  68.7     100.0   pass
    ss     tree, clk_ck                           260.4     230.0   MISS
    ss     tree, clk_h                            227.0     230.0   pass
    ss     tree, clk_q                            220.0     230.0   pass
    ss     margin left                             67.5      30.0   kept
    ss     insertion delay                        352.5     420.0   pass

    Earliest and latest sink of each domain at ss
      clk_ck     306.3 entries.age[683]_reg/CLK
                 352.5 entries.state[13]_reg/CLK
      clk_h      311.5 forward.fwd_data[155]_reg/CLK
                 350.6 ingress.ready_reg/CLK
      clk_q      319.6 sched_link.sch_rd_addr[17]_reg/CLK
                 339.6 sched_link.grant_set_q[4]_reg/CLK

The clk_h and clk_q trees are now within their segments, and the insertion is 13.9 ps below release 1.3's. The latest clk_ck sink is a register 1.9 ps past the divided clocks' latest. The worst clock-pin slew at SS (66.5 ps, own check) is at a macro read gate's clock pin.

Power
=====

.. code-block:: text

    macro_power: 22 macros, clock pins 22.67 mW, other pins 0.17 mW, leakage 2.84 mW, added by the limits 39.20 mW
    macro_power: sum 64.88 mW against the run's macro power 64.88 mW (total 86.08 mW)
    macro_power: enabled port cycles, reads 30431, writes 11545, of 233728 port cycles
    macro_power: clock pins gated by their enables 22.67 mW, macro power 64.88 mW

The macros draw 64.88 mW on the workload at TT, 38.5% of release 1.3's 168.44 mW and equal to the figure that release 1.3's enable counts gave (run record *Macro power on release 1.3's layout*). Their clock pins draw 22.67 mW, against 126.23. 39.20 mW of the macro figure is the specification's macro power for static IR drop, which the sign-off command adds to each macro. The block draws 86.08 mW in all.

.. list-table::
   :header-rows: 1

   * - Power on the workload at TT (mW)
     - Release 1.3 (06d171b)
     - Release 1.4 (94d8cf9)
   * - Total
     - 189.96
     - 86.08
   * - Clock cells
     - 5.98
     - 5.73
   * - Registers
     - 9.43
     - 9.47
   * - Logic
     - 6.10
     - 6.00
   * - Macros, of which clock pins
     - 168.44, 126.23
     - 64.88, 22.67

The static drop at that power is 1.19% (8.36 mV) on VSS and 0.98% (6.88 mV) on VDD, both at tag macro 0, against 2.13% and 1.67% at release 1.3's 190.0 mW on the same grid. Sign-off computes the drop at the workload's power with the specification's macro power added to each macro, so release 1.3's figure stands for the same grid with every macro clocked on every edge.

Release 1.3 against release 1.4
===============================

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release 1.3 (06d171b)
     - Release 1.4 (94d8cf9)
     - Limit or goal
   * - Clock gates
     - 16 (3 copies)
     - 17 (4 copies) and 44 macro gates
     - reported
   * - Setup WNS (sign-off)
     - +17.1
     - +17.5
     - 0
   * - Hold WNS (sign-off), at FF
     - +0.3
     - +3.7
     - 0
   * - Hold cells of the stages: registers at FF, ports, shift mode, extracted sessions
     - 624, 509, 0, 44
     - 374, 3, 7, 32
     - well under 2,000
   * - Clock cells
     - 844
     - 896 (852 without the macro gates)
     - reported
   * - Cell area (um2)
     - 6,862
     - 6,887
     - reported
   * - Power on the workload at TT (mW)
     - 190.0
     - 86.1
     - below 110
   * - Macro power (mW)
     - 168.44
     - 64.88
     - at most 84.2
   * - Insertion, dividers included
     - 366.4 (239.3 at FF)
     - 352.5 (230.4 at FF)
     - 420, margin 30
   * - Trunk, clk_ck branch
     - 51.4, 86.2
     - 50.9, 41.1
     - 60, 100
   * - Divider and mux, clk_h / clk_q
     - 72.6 / 68.5
     - 72.7 / 68.7
     - 100
   * - Tree clk_ck / clk_h / clk_q
     - 228.8 / 230.3 / 230.6
     - 260.4 / 227.0 / 220.0
     - 230
   * - Skew clk_ck / clk_h / clk_q
     - 47.8 / 36.0 / 24.5
     - 46.2 / 39.1 / 20.0
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 36.9 / 32.2 / 7.1 (33.2 / 29.2 / 1.9 at FF)
     - 41.6 / 30.9 / 12.4 (27.9 / 21.5 / 6.4 at FF)
     - 80
   * - Clock-path slew, own check
     - 57.8 (50.8 at FF)
     - 66.5 (61.4 at FF)
     - 80, goal 75
   * - Static IR drop
     - 2.13% (14.9 mV) on VSS, 1.67% on VDD
     - 1.19% (8.36 mV) on VSS, 0.98% on VDD
     - 3%

The clock cells by role, from the census on each final layout:

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.3
     - Release 1.4
   * - Roots, bypass delay, dividers
     - 5, 6, 4
     - 5, 6, 4
   * - Clock gates
     - 16
     - 17
   * - Macro gates
     - 0
     - 44
   * - The tree builder's levels above the leaves
     - 275
     - 307
   * - Leaves
     - 281
     - 261
   * - Split buffers
     - 48
     - 49
   * - Macro buffers
     - 22
     - 22
   * - Balancing delay
     - 187
     - 181
   * - Total
     - 844
     - 896

Hold cells
==========

``scripts/hold_buffers.tcl`` on the final layout counts 926 hold cells, against 1,179 in release 1.3:

.. list-table::
   :header-rows: 1

   * - Class of path
     - Release 1.3
     - Release 1.4
   * - Functional, between registers and macros
     - 635
     - 365
   * - Scan hops
     - 41
     - 48
   * - Ports
     - 503
     - 513
   * - Total
     - 1,179
     - 926

The functional cells fell by 270, and the tree stage's register session at FF added 374 cells against 624. The scan-hop class rose by 7 and the port class by 10. Those were not traced to their paths in this run: the port session of the tree stage added 3 cells (509 in release 1.3), so most port cells on this layout come from the placement stage's repair, which this record did not read.

The views
=========

``make views`` ran on the release layout from the release commit (536 s), one corner a session. The clocks are given as the functional constraints define them, and the mean register clock arrival that the chip's tree balances to:

.. list-table::
   :header-rows: 1

   * - Mean register clock arrival (ps)
     - SS
     - TT
     - FF
   * - clk_ck
     - 297.2
     - 230.9
     - 195.4
   * - clk_h
     - 295.0
     - 227.6
     - 191.4
   * - clk_q
     - 294.0
     - 230.0
     - 196.0
   * - clk_cfg
     - 41.2
     - 34.0
     - 30.1

The mean arrivals fell by 10.2 (clk_ck), 2.4 (clk_h) and 12.8 ps (clk_q) at SS against release 1.3.

The release check
=================

``signoff run signoff/wdb.toml -j 4 --release`` ran on the same layout on cores 6 to 11, beside the release run's own command, started when the GDS was written (00:42 UTC):

.. code-block:: text

    PASS  clocks       22 of 22 items passed, 3001 s
    PASS  rtl          7 of 7 items passed, 3038 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Faults
======

``make signoff-faults`` on the release layout, from the release commit, caught all 10 deliberate faults (1,032 s): each own check failed on its fault as it must (``signoff-faults: 0 of 10 faults not caught``). The new fault leaves one line macro out of the power run's instance table, and the macro power report failed with ``macro_power: FAIL, the pins sum to 62.75 mW, more than 1% from the run's 64.88 mW``.

What was not done
=================

The clk_ck tree's depth in this placement was found after the run, from its tree stage's databases; no trial of a fix ran. The trials judged the macro gates on a placement of the gated netlist before the wrappers' two gates were moved into a module of their own, and the release's placement differs from it. The ECO's detailed route still covers the whole die.
