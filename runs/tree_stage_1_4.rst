#########################################
Tree stage trials for release 1.4
#########################################

Release 1.4 gives each macro port a clock gate of its own in the macro's wrapper (44 gates, run record *Macro power on release 1.3's layout* for the reason). Up to release 1.3 the tree stage hung each macro's two clock pins on a buffer beside the macro, a sibling of the nearest register leaf, sized so that the macro was clocked with that leaf's registers. The macro clock pins now hang below the gates, so the stage must decide where the gates go.

Every trial below ran the tree stage (``make cts``) in a build of its own on one placement of the gated netlist (synthesis, floorplan and placement at 8 threads from the release 1.4 sources) and was judged by ``make clock-report`` on the placement estimate. A and B ran at 7 threads side by side, C at 12, D and E at 7. Only the release run was routed.

Trials
======

A. Each gate is taken off clk_ck before the tree builder runs, like the macro pins before, and hung on the net above the nearest register leaf, beside its own macro pin, in place of the macro buffer. The gate is sized among ICGx2 to ICGx5 to the leaf's mean arrival.

B. The gates are left to the tree builder as ordinary gates: each is placed a quarter of the way from the clk_ck root to its macro, and the builder builds the tree below it.

C. As A, with the faster DC gates (ICGx5p33DC to ICGx8DC) among the sizes, and with a fit rule that takes one delay step off a tree's root when its late sinks have no delay or macro buffer above them.

D. As release 1.3, a buffer beside each macro as a sibling of the nearest leaf, now driving the macro's two gates, which stand at its clock pins. The buffer and the gates are sized together to the leaf's mean arrival.

E. As D, with the buffer a sibling of the nearest leaf's parent, so that the macro sees two stages below that net, buffer and gate, as the leaf's registers see the parent and the leaf.

Results on the estimate
=======================

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion (ps)
     - clk_ck branch (ps)
     - Trees ck / h / q (ps)
     - Skew ck / h / q (ps)
     - Spreads ck/h, ck/q, h/q (ps)
   * - Release 1.3's setting on release 1.2's placement (C of *Tree stage trials for release 1.3*)
     - 394.6
     - 87.4
     - 243.0 / 247.1 / 251.2
     - 46.4 / 36.4 / 23.3
     - 44.5 / 30.8 / 11.3
   * - A: gates on the leaf's parent net
     - 406.6
     - 84.9
     - 247.7 / 252.0 / 271.9
     - 33.3 / 28.9 / 28.8
     - 35.8 / 42.0 / 10.0
   * - B: gates to the tree builder
     - 406.5
     - 36.9
     - 291.1 / 249.1 / 272.1
     - 42.3 / 37.0 / 28.8
     - 37.0 / 55.3 / 23.1
   * - C: A with DC gates and the root step
     - 409.5
     - 84.9
     - 259.9 / 252.0 / 249.7
     - 45.5 / 28.9 / 28.8
     - 45.3 / 49.7 / 20.6
   * - D: buffer and gates, sibling of the leaf
     - stopped after sizing
     - 
     - 12 of 22 macros 8 to 24 ps past their leaves at the largest sizes
     - 
     - 
   * - E: buffer and gates, sibling of the leaf's parent
     - 394.8
     - 75.6
     - 254.4 / 249.5 / 249.9
     - 36.2 / 30.3 / 19.4
     - 31.6 / 19.4 / 6.0

What the trials show
====================

In B the builder gave each gate a tree of its own from near the root, the macros came early, and the clk_ck tree without its delay buffers was 370.7 ps deep against 331.2 in A, so the clk_ck branch kept only 36.9 ps. Hanging the gates below the register tree, as the macro buffers were, is the better structure.

In A and B alike the latest clk_q sink, ``sched_link.grant_set_q[4]_reg``, was 17.7 ps past the target on the estimate: the placement left it far from its leaf, so it got a leaf buffer of its own at the end of a 64.5 um net, and with no delay buffer above it the fit rounds could not bring it back while its root carried four delay steps. C's root rule took one step off the clk_q root and put it at 383.6 ps. In A the macros' gates at ICGx5, the largest of the ordinary gate sizes, left the latest macro 9.7 ps past the target (``line_store.groups[0].slices[3].data.memory/rclk`` at 397.3 ps, an ICGx5 driving its 25 fF pin in 49 ps). The DC gates drive it in about 25 ps, but in C, with two gate clock pins of up to 6 fF on the parent net for each macro, the balancing split three more nets than in A, one of them in the last pass, and the latest clk_ck sink, ``tag_match.drain_tag[14]_reg``, sat below two split buffers at 409.5 ps.

D keeps one buffer input on the parent net for each macro, but a buffer and a gate below the parent net are one stage more than the leaf, and 12 of the 22 macros stayed 8 to 24 ps past their leaves at BUFx12f and ICGx8DC. D was stopped after its sizing session. (A first run of D and of E placed the macro buffer at a leaf's location instead of beside its macro, by a variable reused in the script, and was stopped. The figures above are from the runs after that fix.)

In E the sizing session brought 19 of the 22 macros within 1.7 ps of their leaves' mean arrival, and the balancing padded the three early ones (7.9, 21.7 and 55.1 ps early). The tree without its delay buffers was 323.0 ps deep on clk_ck, against 331.2 in A, no net was split in the last pass, and the clk_q root took one step fewer through the new rule (clk_q latest 382.5 ps). E gave the same insertion as release 1.3's setting on its placement (394.8 against 394.6 ps), the lowest skew and spreads of the trials, and was routed in the release run. Its latest clk_ck sink is a macro's write clock (``line_store.groups[1].slices[1].data.memory/wclk``, 394.8 ps), 6.9 ps past the divided clocks' latest, at the end of a chain whose delay and macro buffers the fit rounds had already taken to their largest sizes. Its clk_ck tree (254.4 ps) is 11.4 ps deeper than release 1.3's setting gave, and all three trees lie over 245 ps on the estimate, while the routed trees of earlier releases came to 0.92 to 0.94 of it.

Every trial's clk_h tree is 4.9 ps deeper on this placement than release 1.3's setting was on release 1.2's (252.0 against 247.1 ps), with ``ingress.in_data[4]_reg`` and the ``forward.out_gate`` copies setting the depth. The macros don't hang on the clk_h tree, so that difference comes from the placement of the gated netlist, not from the macro gates.

The release run
===============

The release run's placement differs from the trials' one, because the release sources keep each wrapper's two gates in a module of their own, which renames them. Its tree stage gave insertion 386.8 ps and trees of 275.3, 248.5 and 240.6 ps on the estimate, and the macro sizing left 9 of the 22 macros more than 9 ps early, which the balancing padded. On the extracted layout the trees took 260.4, 227.0 and 220.0 ps and the insertion 352.5 ps (run record *Release run (release 1.4)*). The clk_ck tree was 348.5 ps deep without its delay buffers in the last pass, against 323.0 in trial E, because the split sessions broke one upper net of the north-west into a chain of two split buffers with a third below, on a path with no macro buffer.
