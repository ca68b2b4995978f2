#########################################
Tree stage trials for release 1.2
#########################################

Release 1.1's clk_ck tree took 243.9 ps at SS of its 230 ps segment. Its root took whole delay steps only, which left 13.4 ps of the clk_ck branch's 100 ps unused, and the padding below the root put its latest sink 10.4 ps past clk_h's. Release 1.2 adds two kinds of session to the tree stage, and its clock flops drive their muxes with no inverter between. Every trial below ran the tree stage (``make cts``) on a placed database in a build of its own and was judged by ``make clock-report`` on the placement estimate. Only the release run was routed.

Fill and fit
============

A fill session follows the root round of every pass after the first, in which each root takes its steps from the depth that the pass before measured. It tries each finer delay cell (BUFx2, BUFx3, BUFx5 and BUFx6f, which add 14 to 19 ps in front of the root buffer) on top of the whole steps, and one whole step fewer with up to three finer cells, and keeps the longest chain that neither passes the balance nor takes the branch past 99 ps on the estimate. On release 1.1's tree the estimate read the branch 2.3 ps longer than the routed layout. A remainder under one finer cell is filled only by trading a whole step for two finer cells. In the first trial the whole steps gave 68.7 ps of a 78.5 ps allowance, and every finer cell alone overshot it.

Fit sessions follow each pass's splits. A delay buffer that drives a long wire adds more than a step. In release 1.1's tree one such buffer at the driver of a 45 um leaf wire added 48.6 ps and put ``entries.state[719]_reg`` 10.5 ps past the target. Each fit round takes the lowest delay or macro buffer above every sink more than 1 ps past its limit. It moves that buffer to the next faster size (BUFx4, BUFx6f, BUFx12f, or the macro buffer sizes), or takes a delay buffer out once it is at the fastest. The limit is the pass's target, and for clk_ck the earlier of the target and the divided clocks' latest sink. Up to four rounds run, each a session of its own.

Results on the estimate
=======================

.. list-table::
   :header-rows: 1

   * - Tree stage and placed database
     - Insertion (ps)
     - clk_ck branch (ps)
     - Trees ck / h / q (ps)
     - Skew ck / h / q (ps)
     - Spreads ck/h, ck/q, h/q (ps)
   * - G: release 1.1's stage on its own placement (run record *Tree stage trials for release 1.1*)
     - 414.3
     - 88.6
     - 261.0 / 248.2 / 248.5
     - 45.7 / 30.3 / 15.2
     - 41.0 / 28.7 / 14.9
   * - J: G with fill and fit, on release 1.1's placement
     - 407.2
     - 99.4
     - 243.1 / 248.2 / 249.1
     - 31.3 / 30.3 / 15.8
     - 31.8 / 22.6 / 10.4
   * - K: J on the placement of the new clock flops (the flow of release 1.2)
     - 408.5
     - 98.9
     - 245.4 / 258.5 / 265.0
     - 51.3 / 32.4 / 32.1
     - 49.4 / 37.2 / 19.3
   * - L: K with each clock gate three quarters of the way to its registers
     - stopped after the first pass
     - 
     - clk_h 408.2 ps unpadded, against 395.4 in K
     - 
     - 
   * - M: K with each clock gate a quarter of the way to its registers
     - 396.5
     - 87.4
     - 244.9 / 249.4 / 251.3
     - 48.3 / 34.6 / 23.3
     - 46.4 / 33.2 / 3.4

J ran on release 1.1's ``4_place.odb`` with its constraints, at 6 threads, and its first passes ran an earlier fill that tried finer cells alone. K is the tree stage of the release 1.2 run (the release candidate's and the release run's ``5_cts.odb`` are equal byte for byte). L and M ran on the same ``4_place.odb`` at 3 threads, with ``CTS_GATE_POSITION`` set on the command line.

The tree stage was also run once with clk_h and clk_q created on the clock flops (``constraints/wdb_func.sdc`` in every session) on the release candidate's placement. The tree builder reported the QN net behind each clock flop as the clock's net, skipped it with CTS-0041 (one sink), and built the trees below the stage's root buffers as before. The stage wrote a ``5_cts.odb`` equal byte for byte to the one that it wrote with the clocks on the muxes, so the tree stage now reads the flow's constraints and the copy in the mux form was dropped.

What the trials show
====================

On release 1.1's placement, fill and fit took 17.9 ps off the clk_ck tree and 14.4 ps off the clk_ck skew. The latest clk_ck sink, a macro's write clock, lay 2.0 ps past clk_h's latest. On the new placement (K) three things limit the trees:

- clk_h's own tree sets the balance. Its deepest sinks (``forward.fwd_tag[*]_reg``) lie below the gate of ``forward.out_clock``, a split buffer and a net of 80.7 um above it, 253.8 ps below the mux on the estimate with no delay buffer on the path. The clock flop now drives its mux directly, so the divider and mux take 73.5 ps instead of 92.4, and clk_h's tree segment keeps all of its own depth.
- clk_q's deepest sinks lie below three split buffers and two root delay steps, 7.1 ps past the balance, where no delay buffer is left for a fit round to resize.
- The latest clk_ck sink (``line_store.groups[0].mask_cycle_reg``) lies below a split buffer and a leaf of 30 registers, with no delay buffer on its path. The root's depth, measured in the pass before, was 24 ps shallower than in the last pass, so the chain filled to 79.0 ps put that sink 15 ps past the balance.

Moving each clock gate towards its registers (L) made clk_h deeper. Moving it towards its root (M) took 9.1 ps off clk_h's depth and brought the three trees within 6.4 ps of each other on the estimate. By the release 1.1 ratio of routed to estimated tree (0.92 to 0.93), M would give trees of about 228, 229 and 231 ps. M was not routed.
