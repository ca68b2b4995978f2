###################
First closing run
###################

This is the first run of the whole flow and sign-off as one command: ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit 318dcfd with an empty build folder, on cores 0 to 11 of the machine. It started at 21:44 UTC and ended 9,952 s later (2 h 46 min). The clock routing chosen in the clock routing trials and the leaf repair's fix were its only changes against the first closure run.

The verdict is SIGNOFF FAIL. The trees now meet the sign-off command's clock checks, and 25 of its checks pass, ir, rtl, drc, lvs and routing among them. Three small misses are left in slack and electrical, and the project's clock report misses the clk_ck/clk_h spread by 4.3 ps.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 105
     - 44,774 cells
   * - Floorplan and power grid
     - 33 and 64
     - die 120.15 x 192.24 um, 54.05%
   * - Global placement and placement
     - 1,047 and 152
     - 47,601 cells, clk_ck +98.2 ps at SS on the estimate
   * - Clock trees
     - 442
     - 48,370 cells, balance target 399.2 ps at SS, 7,329 scan hops moved
   * - Functional and shift-mode hold
     - 171 and 108
     - 2,041 and 27 endpoints, 50,524 cells
   * - Global route and repair
     - 355
     - 0 overflow, 592 mm, clk_ck +7.2 ps at SS, 50,689 cells
   * - Detailed route
     - 3,094
     - 0 violations, 0 antenna violations, 496 mm, 548,587 vias
   * - ECO
     - 2,266
     - 3 hold buffers for 5 endpoints, 937 nets rerouted, 0 violations
   * - Fill and GDS
     - 115
     -
   * - ``signoff run --record``
     - 1,662
     - SIGNOFF FAIL, 25 checks pass
   * - Own checks
     - 333
     - 5 pass, 4 fail

The global route took 6 minutes against 17.5 in the first closure run, and it ended with the same 591,873 um as trial F of the clock routing trials. The ECO stage found 5 hold endpoints on the extracted route and added 3 buffers, and most of its 38 minutes went into the detailed router's passes over the whole die. Hold cells on the final layout, by ``scripts/hold_buffers.tcl``: 2,297 (95 on scan hops, 534 on port paths, 1,668 functional), 4.5% of the cells, against 3,048 on the first closure run's route.

Sign-off
========

The command's lines and the own checks' are kept beside this record.

.. code-block:: text

    FAIL  clocks       22 of 23 items passed, 1081 s
            fail pending/*: nothing fails under the pending row wdb:clocks: remove the row
    OPEN  electrical   7 of 13 items passed, 241 s
            fail slew/func/FF: 9 pins over; worst _76560_/A 0.3577 ns (at most 0.32), ...
    OPEN  slack        40 of 42 items passed, 243 s
            fail setup/func/SS: -0.010389 ns (at least 0), dfi_rddata[55] to dfi_rx.arrived_data[55]_reg/D; 1 of 20355 endpoints miss
            fail hold/shift/FF: -0.006268 ns (at least 0), sch_merge_pend to sched_link.merge_pend_q_reg/D; 2 of 20353 endpoints miss
    SIGNOFF FAIL wdb (not signed off): 25 passed; failed: clocks; open: slack, electrical

``clocks`` fails only because its pending row no longer has anything to excuse, so the row is removed. The clock-pin slew and the port clock checks pass.

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - First closure run, before its ECO
     - This run
     - Limit
   * - Insertion, dividers included (``clock_report``)
     - 491.2
     - 384.6
     - 420
   * - Skew clk_ck / clk_h / clk_q
     - 172.3 / 137.8 / not listed
     - 60.6 / 77.5 / 20.1
     - 80
   * - Spread clk_ck/clk_h, SS and FF
     - 188.8 and not listed
     - 84.3 and 68.5
     - 80
   * - Setup WNS (sign-off)
     - -7.6
     - -10.4 on one port input
     - 0
   * - Hold WNS at FF (sign-off)
     - -20.1 on 33 macro inputs
     - -6.3 on two shift-mode port inputs
     - 0
   * - Worst slew (sign-off)
     - 0.3668 ns on a clock pad buffer
     - 0.3577 ns on a tie net
     - 0.32 ns
   * - Static IR drop
     - 2.13%
     - 2.13% (14.9 mV)
     - 3%
   * - Power on the workload, TT
     - 190.2 mW
     - 189.9 mW
     - reported

The three misses of the command have these causes:

- The setup miss is a DFI input. ``dfi_rddata[55]`` passes a HB4xp67 hold cell of 166.7 ps at SS before its input buffer, and its capture register's clock arrives 53.7 ps before the reference register's, so 10.4 ps are missing. The flow's own timing of the same extracted route gave +1.5 ps at the ECO stage, so the ECO saw nothing to repair.
- The hold miss is in shift mode only, ``sch_merge_pend`` into ``sched_link.merge_pend_q_reg`` at FF. The ECO stage times the functional mode alone.
- The slew miss is one TIELOx1 that drives the input of nine ``cfg_rdata`` port buffers along the north edge, 0.35 ns at every corner. No repair looks at a tie net.

The own checks:

- ``clock_report`` fails on two lines. The clk_ck/clk_h spread is 84.3 ps at SS, and the clk_ck tree takes 266.9 ps of its 230 ps segment. The clk_ck branch, which matches the divider and mux, uses 66.2 of its 100 ps, so branch and tree together are 3.1 ps over their 330 ps, and the total keeps 35.4 ps of its 30 ps margin.
- ``clock_slew`` and ``clock_pairs`` stop on ``clknet_1_0__leaf_clock_h_root_net_regs``, a clock net with no load. The leaf repair's fix did not cover it. The tree builder made a two-leaf tree for the six registers of ``clock_h_root_net_regs``, and the far-register move took all of one leaf's registers to other leaves.
- ``scan_shift``, ``four_state``, ``slvt_share`` (1.8%), ``outline`` (54.05%, 1.6000:1) and ``check_floorplan`` pass.

Fixes that followed
===================

Commit 92ceebb runs ``repair_tie_fanout`` for TIELO and TIEHI in placement, after the ports are buffered. On this run's power-grid database it gave 28 tie cells with one load each. The tree stage now removes clock buffers that drive nothing, and on this run's ``5_cts.odb`` it removed exactly ``clkbuf_1_0__f_clock_h_root_net_regs``. Neither change has been through a full run. The slack misses need the ECO stage to time the shift mode too and to repair with a margin that covers the difference between its timing and sign-off's. That is not done.

ECO trials on this run's route
==============================

Two trials repeated the ECO stage on a copy of this run's detailed route, each followed by the finish stage and ``signoff run --only slack,electrical,clocks`` on the result.

Trial 1 ran the stage with ``repair_tie_fanout`` added before the repairs, a setup margin of 15 ps and a hold margin of 10 ps. ``electrical`` passed, 13 of 13 items, so a tie cell for each load removes the slew miss. ``slack`` still failed: setup -12.9 ps on ``dfi_rddata[55]`` (2 endpoints) and hold -6.2 ps in shift mode. The setup repair had swapped the input's hold cell (``hold11830``, HB4xp67) for a BUFx4, and the hold repair that follows put a new HB4xp67 in front of it.

That hold cell is far larger than the path needs. Timed at FF alone on sign-off's parasitics, the path keeps 63.9 ps of hold slack with the cell, which adds 67.4 ps, so it needs about 4 ps of delay. With both corners loaded, as in the flow, the slack reads 58.4 ps. The delay cell that the repair chose costs 166.7 ps at SS, where the path misses setup by 10.4 ps. A hold repair that chooses the smallest delay cell covering the miss, or a setup repair that may downsize a delay cell while hold holds, would close the path. Neither is in the flow.

Trial 2 ran the stage as it now stands (commit f09c2a2): a shift-mode hold repair in a session of its own, then the functional repair with a setup margin of 15 ps and a hold margin of 5 ps, which takes its before-state from ``6_route.odb`` and legalizes and routes the new cells of both sessions. The first session added 2 buffers (``sch_merge_pend`` and ``sch_rd_ready``), the second 6 hold buffers and 3 Vt swaps, and the detailed route of 950 nets ended with 0 violations. ``slack`` passed, 42 of 42 items, with ``dfi_rddata[55]`` at +2.6 ps, and ``clocks`` passed, 22 of 22. The hold cell there is still a HB4xp67, so that margin rests on the cell's load and not on a rule. ``electrical`` failed as on this run, since the tie fix sits in placement and this trial started from the routed database.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - This run
     - Trial 1
     - Trial 2
   * - Setup, func, SS
     - -10.4 ps, 1 endpoint
     - -12.9 ps, 2 endpoints
     - pass
   * - Hold, shift, FF
     - -6.3 ps, 2 endpoints
     - -6.2 ps, 2 endpoints
     - pass
   * - Slew, every corner and mode
     - 0.358 ns, 9 pins
     - pass
     - 0.350 ns, 9 pins

Views and faults
================

``make views`` ran afterwards in the same checkout (352 s at 4 threads) and built every hand-off view from this layout: ``wdb.gds``, ``wdb.lef`` (120.15 x 192.24 um, 1,149 pins), ``wdb.v`` and ``wdb_physical.v``, ``wdb.spef``, ``wdb_ss.lib``, ``wdb_tt.lib`` and ``wdb_ff.lib`` (1,172 ports each, one corner a session), ``wdb_func.sdc`` and ``wdb_shift.sdc`` (44 and 20 constraints) and ``scan_chains.txt``. OpenROAD read the LEF and each Liberty back. The mean register clock arrivals it measured are in the *Integration notes* (Clocks).

``make signoff-faults`` ran beside it and caught 5 of its 8 faults: scan_shift, four_state, slvt_share, outline and check_floorplan each failed on their fault. ``clock_pairs`` and ``clock_slew`` failed on the empty clock net before they reached theirs, so their faults are not shown on this layout. The clock report's fault stopped at once, because the two ``make`` runs raced on one stamp file; run again alone, it failed as it must, but since ``clock_report`` already fails on this layout, that run shows nothing about the fault.

``signoff run --release`` was not run, because this layout is not the release.
