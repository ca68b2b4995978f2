#########################################
Tree stage trials for release 1.3
#########################################

In release 1.2 the clk_h and clk_q trees took 238.1 and 240.9 ps of their 230 ps segments at SS. The balance was set by one subtree, the registers below the gate of ``forward.out_clock``, and every other tree was padded to its depth. Every trial below ran the tree stage (``make cts``) on release 1.2's ``4_place.odb`` in a build of its own, with ``CTS_GATE_SPAN`` and ``CTS_GATE_POSITION`` set on the command line, and was judged by ``make clock-report`` on the placement estimate. Only the release run was routed.

The deep subtree
================

On release 1.2's placement, ``forward.out_gate`` drives 293 registers (``forward.fwd_data``, ``fwd_strb``, ``fwd_tag``, ``fwd_half``) that follow the ``fwd_`` pins along the west edge, 35.6 um wide and 180.6 um tall, and the placer put the gate itself at their north end (36.9, 179.6 um). Other gates spread as far: the three ``ingress`` gates over 150 um, ``line_store.read_gate``, ``forward.second_gate``, ``dfi_tx.line_gate`` and ``dfi_rx.slot_gate`` over 135 to 139 um. The tree builder builds one tree below each gate, so a gate whose registers run the height of the die gets a tree as tall, with long wires between its levels.

The tree stage now copies such a gate. A gate whose registers spread over more than ``CTS_GATE_SPAN`` (um) gets one copy for each further span along the longer side of its registers. The registers are sorted along that side and cut into equal groups, and each copy takes one group, with the gate's own clock, enable and test enable. Each gate and copy is then placed ``CTS_GATE_POSITION`` of the way from its clock root to the middle of its own registers. A copied gate is a cloned cell in the final netlist, which sign-off's proof against the RTL takes as an enable of the same registers.

Results on the estimate
=======================

.. list-table::
   :header-rows: 1

   * - Trial: span (um), gate position
     - Insertion (ps)
     - clk_ck branch (ps)
     - Trees ck / h / q (ps)
     - Skew ck / h / q (ps)
     - Spreads ck/h, ck/q, h/q (ps)
   * - K: release 1.2, no copies, 0.5
     - 408.5
     - 98.9
     - 245.4 / 258.5 / 265.0
     - 51.3 / 32.4 / 32.1
     - 49.4 / 37.2 / 19.3
   * - M: no copies, 0.25 (release 1.2's trial)
     - 396.5
     - 87.4
     - 244.9 / 249.4 / 251.3
     - 48.3 / 34.6 / 23.3
     - 46.4 / 33.2 / 3.4
   * - A: 150, 0.5 (3 copies)
     - 406.3
     - 96.7
     - 245.4 / 260.9 / 251.4
     - 55.9 / 44.8 / 23.3
     - 54.0 / 39.3 / 16.4
   * - B: 50, 0.5 (24 copies)
     - stopped in the second pass
     - 
     - clk_h 394.2 ps unpadded, against 383.2 in A
     - 
     - 
   * - D: 50, 0.9 (24 copies)
     - stopped in the second pass
     - 
     - clk_h 412.5 ps unpadded
     - 
     - 
   * - B2: 150, 0.1 (3 copies)
     - stopped in the second pass
     - 
     - clk_h 391.3 ps unpadded, against 380.5 in C
     - 
     - 
   * - C: 150, 0.25 (3 copies)
     - 394.6
     - 87.4
     - 243.0 / 247.1 / 251.2
     - 46.4 / 36.4 / 23.3
     - 44.5 / 30.8 / 11.3
   * - D2: 100, 0.25 (8 copies)
     - 387.6
     - 65.2
     - 256.4 / 249.0 / 253.0
     - 38.0 / 26.1 / 25.6
     - 33.5 / 25.9 / 19.7
   * - E: C with a faster leaf buffer for late sinks
     - 405.8
     - 87.5
     - 254.0 / 247.1 / 249.4
     - 57.5 / 36.4 / 22.0
     - 46.1 / 24.9 / 10.3

A, B, C and D ran at 3 threads with release 1.2's shift bypass, B2 and D2 at 3 threads and E at 9 with the bypass of three BUFx2 (review row WR-26), which only the shift mode times. B, D and B2 were stopped once their unpadded depth in the second pass was clearly worse than a trial beside them. The trunk reads 64.2 ps on the estimate in every trial, against 52.6 routed in release 1.2.

What the trials show
====================

Copies alone did little. In A the deepest clk_h sinks still lay below the northern copy of ``forward.out_gate``, whose own tree took 192 ps before the first balance pass (gate clock pin at 210.1 ps, sink at 402.3 ps): the copy's 146 registers still span 90 um, and the tree builder strung them on nets of 74.6 and 106.9 um on either side of a split buffer. Many small copies (B, D) made clk_h deeper, probably because every copy then waits for the root tree to reach it. Moving the gates towards their roots helped most, and a quarter of the way served better than a tenth (B2). C, copies at 150 um with each gate a quarter of the way, gave the shallowest trees and was routed in the release run.

In C the latest clk_ck sink, ``line_store.groups[0].mask_cycle_reg``, ended a 40.2 um leaf of 30 registers on a BUFx8, 9.0 ps past the divided clocks' latest sink with no delay buffer above it. E gave such sinks a faster leaf buffer in the fit sessions. Its passes then went another way, and its last pass split one net after the balance. The latest clk_ck sink became a macro's read clock (``line_store.groups[0].slices[4].data.memory/rclk``) at 405.8 ps, 20.9 ps past the divided clocks, and the fit rounds found every buffer above it at its largest size. The leaf fit was dropped. D2 kept every clk_ck sink before the divided clocks' latest and gave the lowest insertion, but its clk_ck branch filled only 65.2 ps, so its clk_ck tree segment read 256.4 ps.

The release run routed C's setting, and its tree stage gave C's trees within 0.4 ps. On the extracted layout the trees took 228.8, 230.3 and 230.6 ps and the insertion 366.4 ps, against 223.5, 238.1, 240.9 and 372.7 ps in release 1.2 (run record *Release run (release 1.3)*). The routed trees came to 0.92 to 0.94 of the estimate, as in earlier releases, so C's 247.1 and 250.8 ps on the estimate left the clk_h and clk_q trees a fraction of a picosecond over their segments.

The repair buffer
=================

The buffer ``wire10470`` (BUFx16f) on the clock leaf net below ``clknet_leaf_7_ingress.in_clock`` in release 1.2 was present from the tree stage's first session (``00_build.odb``), and not in ``4_place.odb``. The tree builder put it there: its own repair of long clock wires (``clock_tree_synthesis -repair_clock_nets``) names its buffers as the resizer does. The tree stage now builds without that repair, since its split sessions fix slew on every clock net. The repairs after the tree stage (the hold sessions, the repairs at global route and the ECO's) mark every clock net dont_touch while they run. ``make clock-census`` fails on a repair buffer on a clock net and is one of the own checks of ``make signoff``. On release 1.2's layout it failed on ``wire10470``. The deliberate fault of ``make signoff-faults`` hangs a buffer named ``wire99999`` on a clock leaf net: on release 1.2's layout the census then failed on both buffers, and on release 1.3's on ``wire99999`` alone.
