######################################
Clock traces on release 1.5's layout
######################################

These traces were run on release 1.5's databases (release run of commit 785148c) on spare cores while the release run of release 1.6 went on. They are reports and change no stage. Each figure is a late rising arrival at SS in functional mode on the extracted final layout (``6_final.odb``) or on the tree stage's placement estimate (``5_cts.odb``), one corner a session, unless it says otherwise. The sessions read the constraints and wire models as ``make clock-report`` does and repeat its figures on ``6_final.odb`` (359.2 ps for the latest clk_ck sink, 349.3 and 345.3 ps for clk_h and clk_q). They were run with session scripts kept outside the repository, so they are not rebuilt by ``make``. The proposed changes are for a later release and were not made or tried.

The latest clk_ck sink
======================

``dfi_tx.line_data[141]_reg`` sets the insertion (359.2 ps) and the clk_ck skew. On the estimate it was 5.2 ps before the divided clocks' latest sink, routed it is 9.9 ps past. The sink itself did not get later: it came 22.1 ps earlier than on the estimate (381.4 to 359.2 ps). The divided clocks' latest sink came earlier by more, and the swing of 15.1 ps splits as follows.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part of the swing, estimate to routed
     - ps
   * - The estimate's latest divided-clock sink, ``forward.fwd_tag[2]_reg`` (386.8 ps), fell 52.4 ps once routed, and ``ingress.ready_reg`` (378.8 to 349.3 ps) became the latest. It had been 8.0 ps before ``fwd_tag[2]``.
     - +8.0
   * - Below the branch point the ``line_data[141]`` path lost 8.9 ps and the ``ingress.ready`` path 16.1 ps
     - +7.2
   * - Trunk, and the estimate's latest clk_ck sink (``entries.full[438]_reg``, 0.2 ps after ``line_data[141]``)
     - -0.1
   * - Total, from -5.2 to +9.9 ps
     - +15.1

Half of the swing comes from the estimate. The flow's clock wire model (0.038 kOhm/um and 0.222 fF/um) was fitted when clock nets ran on M5 to M7 only. On this layout the nets with the tree's non-default rule extract at 0.11 to 0.13 fF/um and long nets without one at 0.16 to 0.19 fF/um, and M5 and M6 have half the resistance or less. The ``fwd_tag[2]`` path carries about 258 um of long tree wire in four nets of 40 to 101 um, which the estimate read at 62.5 ps and the extraction at 40.5 ps.

The other half sits on one net. ``clock_pad_3_3_7_net`` is driven by a balancing delay buffer (BUFx4) that stands just east of the line macro column at x 46.6 to 55.0 um, and its load, the leaf buffer ``clkbuf_leaf_16_dfi_tx.line_clock`` (23 registers of ``dfi_tx.line_data``), stands west of it. The pins are 35.7 um apart, and the net was routed 61.8 um round the macro's south end, 32.5 um of it on M3. The global route guides of ``6_1_groute.odb`` already take the detour, and why the global router did not cross on M5 or M6 over the macro was not traced. The net's delay rose from 6.6 to 11.7 ps and the leaf buffer's input slew from 36.1 to 50.5 ps. The matching pad net on the clk_h path (``clock_pad_3_1_90_net``, 38.2 um) was routed straight on M4 to M6, and its delay fell from 7.0 to 3.7 ps. No cell on the five traced paths changed between ``5_cts.odb``, ``6_route.odb`` and ``6_final.odb``, so no hold cell or resize is involved. The ECO added 1.7 ps to ``line_data[141]`` (357.5 ps on ``6_route.odb``).

.. list-table:: Nets of the clk_ck path that changed most (``5_cts.odb`` estimate against ``6_final.odb``)
   :header-rows: 1

   * - Net
     - Pins apart (um)
     - Routed (um)
     - Routed by layer (um)
     - Net delay (ps)
   * - ``clock_pad_3_3_7_net``
     - 35.7
     - 61.8
     - M2 4.9, M3 32.5, M4 12.1, M5 10.6, M6 1.7
     - 6.6 to 11.7
   * - ``clknet_1_0__leaf_dfi_tx.line_clock``
     - 59.2
     - 80.4
     - M2 3.0, M3 3.3, M5 34.3, M6 39.8
     - 1.9 to 1.9
   * - ``dfi_tx.line_clock``
     - 34.4
     - 34.6
     - M2 1.4, M3 33.1
     - 7.9 to 5.5
   * - ``clock_trunk_net``
     - 57.9
     - 57.8
     - M4 5.3, M5 1.3, M6 51.0
     - 15.8 to 7.1

Proposed: in the tree stage, find clock nets above the leaves whose pins lie on opposite sides of a macro column and put the delay buffer at the load end of its chain, so that the larger parent drives the crossing, or keep such a net on M5 and M6. Refit the clock wire model on release 1.5's extracted clock nets, apart for nets with and without the non-default rule, so that the balance on the estimate holds once routed.

The rule on clk_ck sinks past the divided clocks
================================================

The plan's rule that no clk_ck sink may pass the divided clocks' latest sink came with the fit rounds (run record *Tree stage trials for release 1.2*) as their limit for clk_ck, and its stated aim was the depth of the clk_ck tree: a clk_ck branch filled to the divider's delay with no clk_ck sink after clk_h's would have brought the clk_ck tree to about 220 ps (run record *Release run (release 1.1)*). The records name no data path behind it.

On ``6_final.odb`` at SS, 233 clk_ck sinks pass the divided clocks' latest sink (``ingress.ready_reg``, 349.3 ps). Of these, 77 exchange data with clk_h or clk_q, every one within 3.0 ps of it, and the sinks that set the 9.9 ps (``dfi_tx.line_data``) and the next 7.1 ps (``entries.state``) exchange none. At FF, 22 clk_ck sinks pass the divided clocks' latest sink (``sched_link.grant_set_q[4]_reg``, 230.9 ps), and none exchanges data with clk_h or clk_q.

.. list-table:: Paths between the late clk_ck sinks and clk_h or clk_q at SS (slack in ps)
   :header-rows: 1

   * - Late clk_ck sinks
     - Other side
     - Latest, past the divided clocks
     - Worst setup
     - Worst hold
   * - ``ingress.hand_data`` (22), capture from clk_h
     - ``ingress.skid_data``, ``skid_valid``, ``in_data``
     - +3.0
     - 281.0
     - 38.3
   * - ``ingress.hand_strb`` (2), capture from clk_h
     - ``ingress.in_strb``, ``skid_strb``, ``skid_valid``
     - +1.7
     - 299.9
     - 101.5
   * - ``drain.merge_time`` (2), capture from clk_q
     - ``sched_link.read_accept_q``
     - +2.1
     - 472.8
     - 173.9
   * - ``drain.granted_sets`` (1), capture from clk_q
     - ``sched_link.grant_set_q``
     - +0.1
     - 435.4
     - 189.3
   * - ``line_store.read_data`` (50), launch to clk_h
     - ``forward.fwd_data``, ``second_data``
     - +2.0
     - 510.2
     - 72.9

The worst slack over every register-to-register crossing among the three clocks is +3.3 ps of hold at FF, on the clk_h to clk_ck hand-off ``ingress.skid_data[124]_reg`` to ``ingress.hand_data[124]_reg``, and it equals sign-off's hold figure. Its capture clock (227.7 ps at FF) is not past the divided clocks' latest, so the rule does not reach it: the pair's own 41.9 ps of clock skew sets it. The rule therefore protects no path's timing on this layout. It stays in the tree stage as the fit rounds' limit, and the clock report lists the latest sink of each domain without a limit on their difference. Timing between the clocks is held by the pair spread and by sign-off's setup and hold.

Balancing delay cells, releases 1.4 and 1.5
===========================================

The clock census counts 181 balancing delay cells in release 1.4 and 243 in release 1.5, the same on ``5_cts.odb`` and ``6_final.odb`` of each. All 62 added cells come from the last of the four balancing passes, whose cells are the only ones kept. clk_h is the deepest tree in every pass of both releases, and its tree is the same in both, so the pass targets (393.1, 379.2, 386.7 and 379.6 ps on the estimate) did not move.

.. list-table:: Balancing delay cells by tree and role (census on ``5_cts.odb``)
   :header-rows: 1

   * - Tree
     - Role
     - Release 1.4
     - Release 1.5
   * - Branch
     - Root delay steps and finer cells
     - 1 + 0
     - 1 + 1
   * - clk_ck
     - Pads in front of early branches
     - 146
     - 192
   * - clk_h
     - Pads in front of early branches
     - 18
     - 33
   * - clk_q
     - Root delay steps
     - 3
     - 3
   * - clk_ck and clk_h
     - The tree builder's own delay cells (``delaybuf_*``)
     - 13
     - 13
   * - All
     - Total
     - 181
     - 243

The split rule of release 1.5 took one stage off the clk_ck tree's latest path, so the clk_ck tree without delay cells fell from 348.5 to 333.9 ps in the pass before the last. The branch then had 45.7 ps to fill against 31.1, and took a BUFx2 finer cell after its whole step, which put every clk_ck sink about 19 ps later before padding. That moved every clk_ck subtree against the grid of whole steps. A pad session gives a net that is k + r steps early k pads in front of its driver and leaves the remainder r to the branches below. The gated half of the clk_ck tree was 2.17 steps early in release 1.4 and 1.39 in release 1.5, so it took one pad at the top against two, and 24 more went below. One register quarter (``clkbuf_1_0_0_clock_ck_root_net_regs``) was 1.00 step early in release 1.4, which one pad covered, and 0.19 in release 1.5, so its leaves were padded one by one (+22). The root step that now drives the finer cell is faster (22.0 against 25.0 ps), so the step, the mean of the root steps, fell from 23.74 to 23.12 ps. That brought 16 leaf buffers below ``ingress.skid_gate.icg_copy_1``, 0.79 to 0.99 of the old step early, over the step in clk_h (+15).

The added cells take 6.5 um2 (balancing cells 20.95 to 27.48 um2 on ``6_final.odb``, about 0.1% of the cell area). The clock cells drew 5.86 mW against 5.73 on the workload at TT, a figure that covers the whole changed tree. The pads' own share of power and any link to the hold cells were not measured.

Proposed: take the delay step from a fixed figure or from the root steps that drive a root buffer, so that a finer cell on the clk_ck branch does not shorten it, and put one finer cell in front of a driver above the leaves whose remainder passes the smallest finer cell (about 14 ps) instead of padding its branches one by one. A trial on release 1.5's placement, judged by ``make clock-census`` and ``make clock-report``, would show whether the count falls without raising skew.

What was not done
=================

The global router's reason for the detour of ``clock_pad_3_3_7_net`` (its layer usage over the macro) and the cause of that net's capacitance rise in the ECO were not read. Coupling was not separated from ground capacitance. ``6_route.odb`` was traced at SS only. The pad rounds of the tree stage were not replayed. The cause of the balancing cells rests on the fill and pad databases of each pass and the per-round counts. Why the pass before the last placed 114 more cells in release 1.5 was grouped by subtree only, since those cells were removed. The session scripts are not part of the repository.
