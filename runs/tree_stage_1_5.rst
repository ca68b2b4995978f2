#########################################
Tree stage, release 1.5
#########################################

Release 1.4's clk_ck tree took 260.4 ps at SS of its 230 ps segment (run record *Release run (release 1.4)*). This record traces the split chain that the release record named as the cause, on release 1.4's own tree stage databases, and then gives the trials of the changed split rule.

The trace
=========

What was run: ``make clock-subtree`` (``scripts/clock_subtree.tcl``, committed with this record) on the tree stage's session databases of the release 1.4 run (the folder ``5_cts_steps`` of the release build, clone of 94d8cf9, 12 threads), with ``CLOCK_SUBTREE_ROOTS=clkbuf_3_5_0_clock_ck_root_net_regs``. Each line gives a cell, its place in um, the slew at its input, its loads and the arrival at its output, at SS on the placement estimate of that session's database.

After the macro session (``01_macros``), the upper buffer drove eight clock cells: six macro buffers (four at x 9 to 15 um, two at x 33 and 45 um) and two tree builder buffers one level down:

.. code-block:: text

    clkbuf_3_5_0_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (55.4, 147.2): input slew 57.2 ps, 8 loads, 8 clock cells, worst load slew 122.6 ps, output arrival 202.5 ps
      clock_macro_21 BUFx2_ASAP7_75t_SL at (32.7, 168.5): input slew 98.5 ps, 2 loads, 0 clock cells, worst load slew 67.7 ps, output arrival 286.1 ps
      clock_macro_12 BUFx2_ASAP7_75t_SL at (44.7, 168.5): input slew 84.5 ps, 2 loads, 0 clock cells, worst load slew 67.3 ps, output arrival 279.7 ps
      clock_macro_3 BUFx2_ASAP7_75t_SL at (9.4, 189.2): input slew 122.6 ps, 2 loads, 0 clock cells, worst load slew 68.3 ps, output arrival 296.8 ps
      clock_macro_2 BUFx2_ASAP7_75t_SL at (15.3, 189.2): input slew 122.0 ps, 2 loads, 0 clock cells, worst load slew 68.3 ps, output arrival 296.6 ps
      clock_macro_1 BUFx2_ASAP7_75t_SL at (9.4, 172.4): input slew 117.0 ps, 2 loads, 0 clock cells, worst load slew 68.1 ps, output arrival 294.3 ps
      clock_macro_0 BUFx2_ASAP7_75t_SL at (15.3, 172.4): input slew 116.5 ps, 2 loads, 0 clock cells, worst load slew 68.1 ps, output arrival 294.1 ps
      clkbuf_4_11__f_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (66.6, 161.4): input slew 59.0 ps, 12 loads, 12 clock cells, worst load slew 50.9 ps, output arrival 247.9 ps
      clkbuf_4_10__f_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (46.4, 161.4): input slew 73.0 ps, 10 loads, 10 clock cells, worst load slew 93.8 ps, output arrival 249.4 ps

The early split round (``02_split``, slews over 90 ps) halved the eight loads along x: ``clock_half_0`` took the four west macro buffers, ``clock_half_1`` the other four. The net of the upper buffer then had two loads, one 30 um and one 78 um away (Manhattan, centre to centre). After the first balance pass (``13_resize``) the far load read 75.0 ps of input slew, over the split slew of 72 ps, and the near one 51.9 ps:

.. code-block:: text

    clkbuf_3_5_0_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (56.8, 147.3): input slew 19.1 ps, 2 loads, 2 clock cells, worst load slew 75.0 ps, output arrival 231.7 ps
      clock_half_1 BUFx8_ASAP7_75t_SL at (44.9, 165.1): input slew 51.9 ps, 4 loads, 4 clock cells, worst load slew 18.1 ps, output arrival 278.8 ps
      clock_half_0 BUFx8_ASAP7_75t_SL at (12.6, 181.0): input slew 75.0 ps, 4 loads, 4 clock cells, worst load slew 23.0 ps, output arrival 293.1 ps

The next split round (``14_split``) split that net. Each half held one load, and the rule "a load alone in its half gets a buffer halfway to it" gave each load a split buffer: ``clock_half_30`` on the 78 um wire to ``clock_half_0``, and ``clock_half_31`` in front of ``clock_half_1``, 15 um from it:

.. code-block:: text

    clkbuf_3_5_0_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (56.8, 147.3): input slew 19.1 ps, 2 loads, 2 clock cells, worst load slew 26.9 ps, output arrival 231.2 ps
      clock_half_31 BUFx8_ASAP7_75t_SL at (51.2, 156.3): input slew 21.4 ps, 1 loads, 1 clock cells, worst load slew 15.7 ps, output arrival 261.4 ps
      clock_half_30 BUFx8_ASAP7_75t_SL at (35.0, 164.3): input slew 26.9 ps, 1 loads, 1 clock cells, worst load slew 30.1 ps, output arrival 267.5 ps

Neither split buffer shares its load with anything. ``clock_half_30`` repeats a long wire, whose load alone read 75.0 ps. ``clock_half_31`` repeats none: its load read 51.9 ps while the net still drove the far wire, and the split slew was exceeded at the other load. It only added a stage (about 30 ps at its output against the upper buffer's) in front of ``clock_half_1``, below which ``clock_half_12`` and the clk_ck tree's latest sinks in natural terms hang. No later round removed it; in the finished tree (``63_finish``):

.. code-block:: text

    clkbuf_3_5_0_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (56.8, 147.3): input slew 18.6 ps, 2 loads, 2 clock cells, worst load slew 9.6 ps, output arrival 198.7 ps
      clock_pad_3_1_2 BUFx4_ASAP7_75t_SL at (56.5, 147.6): input slew 9.4 ps, 1 loads, 1 clock cells, worst load slew 38.6 ps, output arrival 230.1 ps
      clock_half_31 BUFx8_ASAP7_75t_SL at (56.6, 156.5): input slew 9.6 ps, 1 loads, 1 clock cells, worst load slew 17.5 ps, output arrival 222.5 ps

The cause is the rule, not the slew figure: the split was right for the far load and wrong for the near one. The fix below keeps a clock buffer or gate that is alone in its half on the net when it lies within reach of the driver.

The change
==========

A clock buffer or gate that is alone in its half of a split net stays on the net when it lies within 40 um of the net's driver (Manhattan, centre to centre; ``CTS_SPLIT_REACH``, the tree builder's own buffer distance). A load alone farther away still gets its split buffer halfway to it, as a repeater, and a register or macro alone in its half keeps it too, since a sink on a leaf net is not padded on its own. The plan's Clocking section and review row WR-29 carry the rule.

Trials on the release's placement
=================================

Both trials ran ``make cts`` at 12 threads, side by side on seven cores each, in builds of their own that started from the release 1.4 build's placement (``4_place.odb`` of the clone of 94d8cf9; the flow before the tree stage is unchanged, so this is the placement that release 1.5 has), and were judged by ``make clock-report`` on the placement estimate. The control ran the unchanged tree stage (commit 0b66897) and gave exactly release 1.4's estimate figures (insertion 386.8 ps, trees 275.3, 248.5 and 240.6 ps, depth without delay buffers 348.5 ps on clk_ck and 379.6 ps on clk_h in the last pass), so the tree stage repeats at 12 threads on other cores. The change ran from the release commit.

In the change's run, the rule took effect once, in the split round after the first balance pass: ``Clock net split: clock_half_1 stays on clknet_3_5_0_clock_ck_root_net_regs, 29.6 um from its driver``, and ``clock_half_0`` got its repeater as before. No net was split in the last pass (the control split one, a stage late).

.. list-table::
   :header-rows: 1

   * - At SS on the estimate
     - Control (release 1.4's tree stage)
     - The change
   * - clk_ck depth without delay buffers, passes 1 to 3 (ps)
     - 336.9, 348.1, 348.5
     - 336.9, 333.7, 333.9
   * - Branch fill in the last pass
     - 1 step, chain 25.9 of 31.1 ps
     - 1 step and 1 finer cell, chain 44.6 of 45.7 ps
   * - Trunk, clk_ck branch (ps)
     - 64.7, 41.6
     - 64.7, 61.2
   * - Trees clk_ck / clk_h / clk_q (ps)
     - 275.3 / 248.5 / 240.6
     - 255.6 / 248.5 / 240.6
   * - Insertion, margin (ps)
     - 386.8, 33.2
     - 386.8, 33.2
   * - Skew clk_ck / clk_h / clk_q (ps)
     - 39.6 / 32.8 / 22.8
     - 33.6 / 38.5 / 22.8
   * - Spreads ck/h, ck/q, h/q (ps)
     - 40.6 / 26.9 / 7.5
     - 38.8 / 28.7 / 7.5
   * - At FF: clk_ck tree, skew clk_h, spread ck/h (ps)
     - 182.3, 38.1, 41.6
     - 171.7, 43.7, 43.7

The clk_ck tree came 19.7 ps shallower on the estimate and the branch took that much more. Release 1.4's routed trees came to 0.946 (clk_ck) and 0.91 to 0.915 (clk_h, clk_q) of these estimates, so the change alone points to a routed clk_ck tree near 242 ps, still over 230. The trials were not routed; the release run routes the change.

What limits the clk_ck tree now
===============================

The clk_ck sinks that are latest without delay buffers (``5_cts.odb`` of the change's run, each stage's delay at SS on the estimate) are registers in the north-west below one path, with no delay buffer on it:

.. code-block:: text

    sched_link.copy_pend[29]_reg/CLK at 381.2 ps:
      clkbuf_3_5_0 21 < clock_half_1 33 < clkbuf_4_10__f 20 < clock_half_12 32 < clkbuf_leaf_49 38

``clock_half_1`` now hangs directly on the upper net, but it stands 4 um from the tree builder's buffer ``clkbuf_4_10__f_clock_ck_root_net_regs`` that it drives, and that buffer drives only the two split buffers that the early split gave its net (``clock_half_12`` and ``clock_half_13``). Two stages stand where the wire needs one. The tag macros' read clocks, below the 78 um repeater ``clock_half_30``, ``clock_half_0``, their macro buffers and gates, come within about 5 ps of that path. A further change would have to take a stage off both.

One such change was tried after the release run had started, on spare cores (three cores, 12 threads) and in a build of its own on the same placement, and was not adopted: after the early split rounds, a session took out each tree builder buffer that drives only clock buffers or gates and stands within 10 um of the split buffer that drives it, and handed its loads to that split buffer's net (``CTS_MERGE_REACH``, in a work tree only, not committed). It took out two: ``clkbuf_4_10__f_clock_ck_root_net_regs`` (5.2 um from ``clock_half_1``) and ``clkbuf_4_5__f_clock_ck_root_net_regs`` (8.0 um from ``clock_half_3``). On the estimate the clk_ck depth without delay buffers came to 325.0, 325.6 and 330.0 ps in the three passes, one net was split in the last pass (a stage late), the branch took 65.2 ps and the clk_ck tree 251.3 ps (4.3 ps below the change alone; clk_h and clk_q trees 248.5 and 240.9, insertion 386.8, skew 36.2 / 38.5 / 22.8, spreads 38.5 / 30.2 / 7.1 ps). At release 1.4's ratio of routed to estimated depth that is about 238 ps routed, still over 230, so the merge alone does not close the segment either.
