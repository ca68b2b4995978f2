#########################################
Tree stage trials for release 1.1
#########################################

Release 1.0's trees take 269.5 (clk_ck), 236.5 (clk_h) and 243.7 ps (clk_q) at SS of their 230 ps segments, and one clock net below ``dfi_tx.line_clock`` routed at 72.2 ps of slew in that run and at 78.3 ps in the fifth closing run, against the SDC's 80. These trials change the tree stage only. Each one ran the stage (``make cts``) on release 1.0's placed database ``4_place.odb`` (equal checksum), in a build of its own, at 2 to 6 threads, and was judged on the placement estimate by ``make clock-report`` on its ``5_cts.odb`` and by a scratch probe of every clock net's worst pin slew. None was routed. The flow is row G; the release 1.1 run routes it.

The clock report counted the clk_ck root wrongly until commit 3b66ce1. It took whichever buffer chain on the branch net came last, which was one of the two delay chains in front of the muxes' bypass inputs, so the clk_ck root buffer and its delay buffers were counted into the tree instead of the branch. Figures marked with an asterisk below were read with the old report.

Results on the estimate
=======================

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Splits before the balance
     - First balance round, latest sink ck / h / q (ps)
     - Insertion (ps)
     - Trees ck / h / q (ps)
     - Worst clock net (ps)
   * - Release 1.0: one session
     - 12 + 2 + 1 at 75 ps
     - 332.9 / 410.0 / 345.6
     - 417.3
     - 284.1* / 260.2 / 263.2
     - 77.1
   * - A: edits in sessions of their own, two passes
     - 13 + 3 + 2 at 75 ps
     - 332.9 / 421.9 / 365.7
     - 431.8
     - 300.2* / 266.2 / 268.7
     - 67.4
   * - B: A, with the tree builder's delay chains removed
     - 16 + 3 + 2 at 72 ps
     - 318.8 / 446.1 / 365.7
     - 455.5
     - 323.8* / 292.5 / 291.2
     - not probed
   * - C: A, with BUFx16f and BUFx24 as further sizes
     - 11 + 3 + 2 at 72 ps
     - 345.1 / 434.9 / 394.1
     - stopped
     - stopped
     - stopped
   * - D: A, with DFFHQNx2 or DFFHQNx3 dividers
     - at 72 ps
     - 332.9 / 426.4 / 371.2 (x2), 332.9 / 436.2 / 381.4 (x3)
     - stopped
     - stopped
     - stopped
   * - E: A, split only over 90 ps before the balance and at 72 ps (60 on leaves) once padded
     - 9 + 1 at 90 ps
     - 332.9 / 408.0 / 321.9
     - 403.8
     - 269.9 / 246.8 / 249.4
     - 86.8
   * - F: E in up to four passes
     - 9 + 1 at 90 ps
     - 332.9 / 408.0 / 321.9
     - 415.0
     - 261.8 / 248.2 / 259.7
     - 71.7
   * - G: F, each root's steps taken from its padded depth (the flow)
     - 9 + 1 at 90 ps
     - 332.9 / 408.0 / 321.9
     - 414.3
     - 261.0 / 248.2 / 248.5
     - 71.7
   * - H: G, with the last delay buffer taken off each chain whose sinks lie more than half a step past the target
     - 9 + 1 at 90 ps
     - 332.9 / 408.0 / 321.9
     - 414.3, the same database as G
     - 261.0 / 248.2 / 248.5
     - 71.7

On G the clk_ck branch reads 88.6 ps against its 100 ps segment, skew 45.7, 30.3 and 15.2 ps and spread 41.0, 28.7 and 14.9 ps at SS. On release 1.0's tree the estimate read 15 to 28 ps more than the routed layout for each of these figures (417.3 against 389.6 ps of insertion).

Causes and fixes
================

In one session, the estimate after an edit through the database kept the old wires of some edited nets, so the split loop saw 14.9 ps where a fresh session read 145.5 ps (fifth closing run). Run in sessions of their own (A), the split rounds see every slow net and split more of them, and each split puts a stage on every sink below it: insertion rose by 14.5 ps while the worst net fell from 77.1 to 67.4 ps.

The tree builder balances each clock's register tree against its gated trees with chains of BUFx12f (five on clk_h, four on clk_ck). On A the five on clk_h set clk_h's latest sink. Removing them (B) moved the register tree's root onto the clk_h root net, 80 um away, and that net was then split, which added a stage to the whole clk_h tree. Its derate option does not stop the chains: the command's Tcl does not pass ``-delay_buffer_derate`` on, and ``cts::set_delay_buffer_derate 0`` set directly gave the same nine. They stay. Larger buffers (C) and larger divider flops (D) made every tree later: their input pins load the nets above them more than their drive saves.

Before the balance the nets carry every pin, while the balance's delay chains take their pins off the nets above them, so most nets that A split were fast enough once padded. E splits only nets over 90 ps before the balance, which the padding cannot time sensibly, and the rest once padded. Its second pass aimed 16 ps lower, padded less, and left two nets at 86.8 and 84.7 ps. F runs up to four passes, splitting after each, until no net is split and the target lies within half a step of the padded depth; it stopped after three. In F each root took its steps from its unpadded tree, which reads deeper than the padded one (clk_ck by 19.8 ps on E), and the padding below the root closed the rest. G takes each root's steps from its own tree's padded depth, which took 11.2 ps off the clk_q tree.

On G the latest clk_ck sink stood 10.5 ps past the last pass's target. H looked for delay chains whose sinks overshoot the target by more than half a step, after each pass's padding, and found none, so it wrote the same database as G and is not in the flow.

What stays
==========

The clk_h tree sets the target. On A its latest sinks lay below the gate of ``forward.out_clock`` (293 registers with 90 um of mean sink wire), behind two of the builder's levels, the gate, two more levels and two split stages. On G clk_h reaches 396.2 ps on the estimate without any delay buffer, 239.1 ps below its mux. The clk_q tree, whose root delay counts into its tree, then takes the same target less its own mux delay. None of these trials brought every tree within 230 ps on the estimate. The release 1.1 run routed G (run record *Release run (release 1.1)*): 382.4 ps of insertion with trees of 243.9, 228.3 and 228.8 ps at SS, a clk_ck branch of 86.6 ps and 57.8 ps of worst clock-path slew. The clk_ck tree still misses. Its root takes whole steps only and leaves 13.4 ps of its branch budget unused, and its latest sink lies 10.4 ps past clk_h's.
