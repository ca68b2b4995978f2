###########################
Release run (release 1.5)
###########################

The release run was one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit 785148c with an empty build folder, on cores 0 to 11. It started at 02:56 UTC on 27 December 2026 and ended 15,222 s later. Release 1.5 changes the tree stage only: a clock buffer or gate alone in its half of a split net stays on the net within 40 um of the driver (run record *Tree stage, release 1.5*, review row WR-29). The RTL, the testbench and every limit are release 1.4's.

The sign-off command gave **SIGNOFF FAIL** (27 checks passed, one failed): its ``rtl`` item did not run to an end, because the kernel's out-of-memory killer ended its Yosys process (``read_slang: yosys exited with -9``; the kernel log names ``yosys.bin`` at 6.1 GB). The memory ran out because ``signoff run signoff/wdb.toml --release`` on the same layout had been started beside the release run's own sign-off when the GDS was written, as in release 1.4, and both proofs against the RTL ran at once. Every other item passed: timing in both modes at every corner (setup +15.9 ps, hold +3.3 ps), slew and load, clocks, power, static IR drop, routing, DRC, LVS, equivalence, the gate-level runs, coverage and mutants. The ``rtl`` item was then run alone on the same layout (``signoff run signoff/wdb.toml --only rtl --out build/signoff/rtl_alone``, 1,662 s) and passed (7 of 7 items, SIGNOFF PARTIAL since it ran alone); see *The proof against the RTL* below. Of the project's own checks, nine pass and ``clock_report`` misses on one row, as listed in ``signoff/pending``: the clk_ck tree takes 247.2 ps at SS of its 230 ps segment (260.4 in release 1.4). ``make signoff`` ended with exit status 2. Release 1.5 is cut from this run with these misses listed, and the design is **not signed off**.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, power grid
     - 86, 29, 61
     - 44,875 cells, die 120.31 x 192.51 um
   * - Global placement and placement
     - 983 and 97
     - the same placement as release 1.4's (the tree stage then repeated the change's trial on release 1.4's placement figure for figure)
   * - Clock trees, 63 sessions
     - 2,131
     - one load kept on its net by the new rule (``clock_half_1``, 29.6 um), four balance passes, target 379.6 ps at SS on the estimate, 947 clock cells
   * - Functional hold: registers at FF, registers at SS, ports at both
     - 98, 88 and 128
     - 256, 0 and 512 hold cells (from the hold trace)
   * - Shift-mode hold
     - 93
     - 3 hold cells
   * - Global route and repair
     - 521
     - 0 overflow, no setup violation
   * - Detailed route
     - 4,179
     - 0 violations
   * - Hold on the extracted wires: shift mode, registers at FF, registers at SS
     - 313, 337 and 315
     - 42, 25 and 0 hold cells
   * - ECO
     - 3,430
     - 72 cells added, 1,094 nets routed, setup +15.9 ps at SS
   * - Fill and GDS
     - 126
     -
   * - ``signoff run --record``
     - 1,624
     - SIGNOFF FAIL: 27 checks passed, ``rtl`` failed (its Yosys process killed for memory)
   * - Own checks
     - 581 after the command
     - nine pass; ``clock_report`` misses on the clk_ck tree (247.2 ps against 230)

Stage times are longer than release 1.4's (placement 983 against 825 s, detailed route 4,179 against 2,681 s) because trials and the test command ran on cores 12 to 14 during the run; at the pinned thread count the results do not depend on that.

The command's lines, the own checks' lines and the clock-pair report of this run are kept beside this record (``release_1_5_signoff.txt``, ``release_1_5_own_checks.txt``, ``release_1_5_clock_pairs.txt``), and the layout picture is ``layout_release_1_5.png``.

The clock trees
===============

.. code-block:: text

    ss     trunk to branch point                   51.4      60.0   pass
    ss     branch delay, clk_ck                    60.6     100.0   pass
    ss     divider and mux, clk_h                  72.9     100.0   pass
    ss     divider and mux, clk_q                  69.2     100.0   pass
    ss     tree, clk_ck                           247.2     230.0   MISS
    ss     tree, clk_h                            225.0     230.0   pass
    ss     tree, clk_q                            224.7     230.0   pass
    ss     margin left                             60.8      30.0   kept
    ss     insertion delay                        359.2     420.0   pass
    ss     skew, clk_ck (7290 sinks)               44.7      80.0   pass
    ss     skew, clk_h (1221 sinks)                38.2      80.0   pass
    ss     skew, clk_q (161 sinks)                 20.7      80.0   pass
    ss     skew, clk_cfg (48 sinks)                 3.6      80.0   pass
    ss     spread, clk_ck/clk_h (2246 sinks)       41.2      80.0   pass
    ss     spread, clk_ck/clk_q (428 sinks)        28.7      80.0   pass
    ss     spread, clk_h/clk_q (3 sinks)            7.5      80.0   pass

    Earliest and latest sink of each domain at ss
      clk_ck     314.5 dfi_tx.stream_data[39]_reg/CLK
                 359.2 dfi_tx.line_data[141]_reg/CLK
      clk_h      311.1 forward.second_strb[7]_reg/CLK
                 349.3 ingress.ready_reg/CLK
      clk_q      324.5 sched_link.sch_rd_addr[17]_reg/CLK
                 345.3 sched_link.grant_set_q[4]_reg/CLK
      clk_cfg     65.1 reg_port.request_wdata[7]_reg/CLK

The clk_ck tree is 13.2 ps shallower than release 1.4's and the clk_ck branch takes 60.6 ps instead of 41.1, but the tree is still 17.2 ps over its segment. On the estimate the change took the clk_ck tree from 275.3 to 255.6 ps (routed 0.967 of it, against 0.946 in release 1.4). What limits it is in the run record *Tree stage, release 1.5*: the latest clk_ck sinks in natural terms hang in the north-west below a split buffer that stands 4 um from the tree builder's buffer that it drives, two stages where the wire needs one, and the tag macros below the 78 um repeater come within about 5 ps of them.

The latest clk_ck sink, ``dfi_tx.line_data[141]_reg`` at 359.2 ps, is 9.9 ps past the divided clocks' latest (``ingress.ready_reg`` at 349.3 ps), so the plan's rule that no clk_ck sink passes the divided clocks' latest sink does not hold on this layout (release 1.4: a register 1.9 ps past). On the estimate the latest clk_ck sink was 5.2 ps before the divided clocks' latest; why that register came late on the routed wires was not traced. The skews, the pair spreads (pair report) and the clock-path slew pass: worst clock pin 66.5 ps at SS (a macro read gate's clock pin, as in release 1.4) and 61.6 ps at FF.

Hold cells by class and stage
=============================

``make hold-trace`` on the release build (run record *Hold cells by class and stage, releases 1.3 and 1.4* for the method):

.. code-block:: text

    stage               cells    functional +/-          scan +/-          port +/-
    4_place                 0             +0/-0             +0/-0             +0/-0
    5_cts                   0             +0/-0             +0/-0             +0/-0
    5_1_hold_ff           256           +221/-0            +35/-0             +0/-0
    5_1_hold_ss           256             +0/-0             +0/-0             +0/-0
    5_1_hold              768             +0/-0             +7/-0           +505/-0
    5_2_shift_hold        771             +0/-0             +0/-0             +3/-0
    6_1_groute            771             +0/-0             +0/-0             +0/-0
    6_route               771             +0/-0             +0/-0             +0/-0
    6_2_eco_shift         813            +41/-0             +1/-0             +0/-0
    6_2_eco_hold_ff       838            +25/-0             +0/-0             +0/-0
    6_2_eco_hold_ss       838             +0/-0             +0/-0             +0/-0
    6_2_eco               841             +0/-0             +0/-0             +3/-0
    6_final               841             +0/-0             +0/-0             +0/-0
    
    Cells on 6_final by class and the stage that added them
      functional    287  5_1_hold_ff 221, 6_2_eco_shift 41, 6_2_eco_hold_ff 25
      scan           43  5_1_hold_ff 35, 5_1_hold 7, 6_2_eco_shift 1
      port          511  5_1_hold 505, 5_2_shift_hold 3, 6_2_eco 3

Port paths by port:

.. code-block:: text

      port          511  5_1_hold 505, 5_2_shift_hold 3, 6_2_eco 3
      port          258  fe_data[]  (5_1_hold 256, 5_2_shift_hold 2)
      port          131  dfi_rddata[]  (5_1_hold 128, 6_2_eco 3)
      port           32  fe_strb[]  (5_1_hold 32)
      port           29  sch_req_addr[]  (5_1_hold 28, 5_2_shift_hold 1)
      port           28  fe_addr[]  (5_1_hold 28)
      port           16  dfi_rddata_dmi[]  (5_1_hold 16)
      port            5  sch_grant_set[]  (5_1_hold 5)
      port            4  sch_req_tag[]  (5_1_hold 4)
      port            2  scan_en  (5_1_hold 2)
      port            1  fe_half  (5_1_hold 1)
      port            1  clk_sync  (5_1_hold 1)
      port            1  dfi_rddata_valid  (5_1_hold 1)
      port            1  sch_req_valid  (5_1_hold 1)
      port            1  sch_grant_valid  (5_1_hold 1)
      port            1  dfi_rddata_merge  (5_1_hold 1)

.. list-table::
   :header-rows: 1

   * - Class, and the stages that added it
     - Release 1.4
     - Release 1.5
   * - Functional: registers at FF, shift session on the routed wires, registers at FF on the routed wires
     - 365: 335, 20, 10
     - 287: 221, 41, 25
   * - Scan hops: registers at FF, port session, shift session on the routed wires
     - 48: 39, 7, 2
     - 43: 35, 7, 1
   * - Ports: port session, shift-mode session, global route, ECO
     - 513: 503, 7, 3, 0
     - 511: 505, 3, 0, 3
   * - Total
     - 926
     - 841

The port class fell by 2: the shift-mode session added 3 cells (fe_data twice, sch_req_addr once) instead of 7, scan_en keeps 2 cells from the port session and none from global route (3 in release 1.4), and the ECO added 3 on dfi_rddata. The tree stage's register session at FF added 221 functional cells against 335. Why the register sessions needed fewer cells on this tree was not traced to paths.

Power
=====

.. code-block:: text

    macro_power: 22 macros, clock pins 22.67 mW, other pins 0.17 mW, leakage 2.84 mW, added by the limits 39.20 mW
    macro_power: sum 64.88 mW against the run's macro power 64.88 mW (total 86.23 mW)
    macro_power: enabled port cycles, reads 30431, writes 11545, of 233728 port cycles
    macro_power: clock pins gated by their enables 22.67 mW, macro power 64.88 mW

.. list-table::
   :header-rows: 1

   * - Power on the workload at TT (mW)
     - Release 1.4 (94d8cf9)
     - Release 1.5 (785148c)
   * - Total
     - 86.08
     - 86.23
   * - Clock cells
     - 5.73
     - 5.86
   * - Registers
     - 9.47
     - 9.48
   * - Logic
     - 6.00
     - 6.01
   * - Macros, of which clock pins
     - 64.88, 22.67
     - 64.88, 22.67

The static drop at that power is 1.19% (8.36 mV) on VSS and 0.98% (6.88 mV) on VDD, as in release 1.4.

Release 1.4 against release 1.5
===============================

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release 1.4 (94d8cf9)
     - Release 1.5 (785148c)
     - Limit or goal
   * - Sign-off verdict
     - SIGNOFF PASS (28)
     - SIGNOFF FAIL: 27 passed, ``rtl`` killed for memory
     - SIGNOFF PASS
   * - Setup WNS (sign-off)
     - +17.5
     - +15.9
     - 0
   * - Hold WNS (sign-off), at FF
     - +3.7
     - +3.3
     - 0
   * - Hold cells: functional, scan hops, ports
     - 365, 48, 513 (926)
     - 287, 43, 511 (841)
     - well under 2,000
   * - Clock cells
     - 896
     - 955
     - reported
   * - Cell area (um2)
     - 6,887
     - 6,885
     - reported
   * - Power on the workload at TT (mW)
     - 86.1
     - 86.2
     - below 110
   * - Macro power (mW)
     - 64.88
     - 64.88
     - at most 84.2
   * - Insertion, dividers included
     - 352.5 (230.4 at FF)
     - 359.2 (234.4 at FF)
     - 420, margin 30
   * - Trunk, clk_ck branch
     - 50.9, 41.1
     - 51.4, 60.6
     - 60, 100
   * - Divider and mux, clk_h / clk_q
     - 72.7 / 68.7
     - 72.9 / 69.2
     - 100
   * - Tree clk_ck / clk_h / clk_q
     - 260.4 / 227.0 / 220.0
     - 247.2 / 225.0 / 224.7
     - 230
   * - Skew clk_ck / clk_h / clk_q
     - 46.2 / 39.1 / 20.0
     - 44.7 / 38.2 / 20.7
     - 80
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 41.6 / 30.9 / 12.4 (27.9 / 21.5 / 6.4 at FF)
     - 41.2 / 28.7 / 7.5 (31.7 / 23.6 / 2.9 at FF)
     - 80
   * - Latest clk_ck sink past the divided clocks' latest
     - 1.9
     - 9.9
     - none (plan)
   * - Clock-path slew, own check
     - 66.5 (61.4 at FF)
     - 66.5 (61.6 at FF)
     - 80, goal 75
   * - Static IR drop
     - 1.19% (8.36 mV) on VSS, 0.98% on VDD
     - 1.19% (8.36 mV) on VSS, 0.98% on VDD
     - 3%

The clock cells by role, from the census on each final layout:

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.4
     - Release 1.5
   * - Roots, bypass delay, dividers
     - 5, 6, 4
     - 5, 6, 4
   * - Clock gates, macro gates
     - 17, 44
     - 17, 44
   * - The tree builder's levels above the leaves
     - 307
     - 307
   * - Leaves
     - 261
     - 261
   * - Split buffers
     - 49
     - 46
   * - Macro buffers
     - 22
     - 22
   * - Balancing delay
     - 181
     - 243
   * - Total
     - 896
     - 955

No repair buffer stands on a clock net. The split buffers fell by 3 (the one the new rule kept off, and two fewer splits in the later passes). The balancing delay rose by 62 cells; the role was not traced to its nets in this session, so which branches took the added delay buffers, and why, is open.

The views
=========

``make views`` ran on the release layout from the release commit (595 s), one corner a session. The mean register clock arrival that the chip's tree balances to:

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

The mean arrivals rose by 4.8 (clk_ck), 3.2 (clk_h) and 5.2 ps (clk_q) at SS against release 1.4; the integration notes give the new figures.

The proof against the RTL
=========================

Run alone on the release layout after the release run, on cores 12 to 14, ``signoff run signoff/wdb.toml --only rtl`` gave:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 1584 s
            note: not a full proof: 3 of 29531 compare points rest on 20000 random cycles (dfi_rx.fill_beat[2], drain.queue_passes[0]_reg, drain.queue_passes[1]_reg)
    SIGNOFF PARTIAL wdb (not signed off): 1 passed; not run: lock, design, bench, ...

with ``8611 of 8611 registers' clocks and edges proved equal to the RTL`` and ``3052 of 3052 macro inputs proved equal to the RTL``. This is one item run on its own, not the release run's verdict: the release run's sign-off stays SIGNOFF FAIL.

The release check
=================

``signoff run signoff/wdb.toml -j 4 --release`` ran on the same layout on cores 6 to 11, beside the release run's own command, started when the GDS was written (06:33 UTC), 3,856 s:

.. code-block:: text

    ERROR rtl          0 of 1 items passed, 1026 s
            error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out); ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL wdb (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Its own proof against the RTL ran out of time while the release run's proof ran beside it, and the release run's proof was the one that the kernel's out-of-memory killer ended. Starting the release check beside the release run's own sign-off, as in release 1.4, is what failed both; the two must run one after the other on this machine. Every other item of the release check passed.

Faults
======

``make signoff-faults`` on the release layout, from the release commit, caught all 10 deliberate faults (1,174 s): ``signoff-faults: 0 of 10 faults not caught``.

What was not done
=================

The clk_ck tree is still over its segment, and the sign-off verdict of the release run is SIGNOFF FAIL for the reason above; neither the release run's sign-off nor the release check was run again in this session. The balancing delay cells' rise (181 to 243), the latest clk_ck sink's 9.9 ps past the divided clocks' latest, and the register hold session's fall from 335 to 221 cells were not traced to their nets or paths.
