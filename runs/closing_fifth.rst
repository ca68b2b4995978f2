###################
Fifth closing run
###################

The run was one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` in a fresh clone of commit b97b69c with an empty build folder, on cores 0 to 11, meant as the release run. It started at 15:45 UTC. Commit b97b69c repaired hold by class of path: register paths with one corner loaded at a time, port paths with both (see *Trials before the run*). The run's placement and tree repeat the fourth closing run's exactly (equal checksums of ``4_place.odb`` and ``5_cts.odb``).

The run stopped in the ECO after 6,952 s with FLW-0063: nets remained without a wire after the ECO's detailed route, which itself reported 0 violations. Commit 3b9dbe8 tried a fix, and ``make signoff`` ran again in the same build, where make's content stamps re-ran only the ECO (1,900 s); it stopped the same way and named the nets: ``net12006``, ``net12013``, ``net12014`` and ``net12024``. Neither pass reached fill, GDS, the sign-off command or the own checks. Commit 938c830 took the hold split out of the flow again for the release run. Two more passes in a copy of this build, after the release run, re-ran the ECO onward with the split back in the flow (commit 1b3df0e): the third with a new database net for each net that the ECO routes again (commit 2a08129), which routed clean and failed the sign-off command on one shift-mode hold path, and the fourth with the hold sessions timed again on the extracted wires (commit 4b8c14a), which gave **SIGNOFF PASS** with 1,357 hold cells (see *Third and fourth passes*). No view, fault run or layout picture was made from this run.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, power grid
     - 88, 24, 60
     - as the fourth closing run
   * - Global placement and placement
     - 971 and 112
     - ``4_place.odb`` equal to the fourth closing run's
   * - Clock trees
     - 419
     - ``5_cts.odb`` equal to the fourth closing run's
   * - Hold: register paths at FF alone, at SS alone, port paths at both
     - 83, 82, 133
     - 777 endpoints and 773 buffers, none, 519 endpoints and 508 buffers
   * - Shift-mode hold
     - 95
     - 10 buffers
   * - Global route and repair
     - 295
     - 0 overflow, 49,857 cells (50,824 in the fourth closing run), setup +14.8 ps at SS; repair: 25 slew buffers, 2 hold buffers on port paths
   * - Detailed route
     - 2,610
     - 0 violations, 0 antenna violations
   * - ECO hold sessions: shift mode, register paths at FF, at SS
     - 119, 89, 89
     - 41, 20 and 0 buffers
   * - ECO session
     - about 1,680
     - 4 slew and 3 hold buffers; 68 cells added, 3 resized, 134 nets with new pins, 1,104 nets to route; FLW-0063
   * - ECO again after commit 3b9dbe8 (second pass)
     - 1,900 in all
     - the same counts; FLW-0063, 4 nets without a wire

The hold stages of this run left 1,291 hold buffers before routing, where the fourth closing run's left 2,137.

The ECO failure
===============

The ECO session starts an incremental global route, repairs, legalizes the new and resized cells, removes the wires of every net whose pins changed since ``6_route.odb``, and ends the incremental route before the detailed route. The incremental route takes up only the nets that it sees change inside that session. The hold sessions that run before it (the shift mode in the fourth closing run; now also register paths at FF and at SS) add their buffers in sessions of their own, so the router learns of their nets only where the ECO's legalization moves a buffer; a net whose buffer stays where the repair put it keeps the guides of the routed layout, which do not reach the new pins. The global route took 110 of the 134 nets whose pins had changed (54 of 56 in the fourth closing run, whose ECO passed). Commit 3b9dbe8 connected one pin of each such net again inside the incremental route, meant to mark it for the router; the count stayed at 110, so that did not reach the router. The 4 nets left open are the outputs of 4 hold buffers that the FF session on register paths added (``hold12007``, ``hold12014``, ``hold12015`` and ``hold12025``), each placed within 1 um of the register that it feeds, near the west edge; read from that session's database, the nets have no guide. A third try, after this record's flow change and outside the flow, moved every added cell by one database unit and back inside the incremental route; the route still took 110 nets, so a move does not reach the router either. The next step is to give each net that has pins but no guide after the incremental route a guide of its own, or to route those nets globally again, and to check the guides before the detailed route.

Third and fourth passes
=======================

Both passes ran in a copy of this run's build (``/var/cache`` copy of its folder, stages up to the detailed route kept), from a clone with the hold split back in the flow. make's content stamps re-ran the ECO's four sessions, fill and GDS, the sign-off command and the own checks. The third pass ran on cores 12 to 14 at 3 threads beside the release run; the fourth ran the ECO at 12 threads and the checks at 8. Before the fourth pass the floorplan stage ran once more (the shared procs had changed) and wrote a database equal to this run's by checksum; the stamps of the later stages before the ECO were then rewritten without running them, because their scripts' changes touch only the sessions on extracted wires.

Unrouted nets. A probe on the FF session's database (``6_2_eco_hold_ss.odb``) found 20 nets with two or more pins and neither guide nor wire, the outputs of the 20 hold buffers that the FF session had added. An incremental global route around no edit routed none of them; connecting a pin of each again routed none; moving each buffer by 54 database units and back routed none; destroying each net and creating it again under the same name, with its pins connected again, routed all 20. Commit 2a08129 does that for every net that the ECO routes again, keeping its signal type and any non-default rule. In the third pass the incremental route then routed all 1,104 such nets (110 before), and the detailed route ended with 0 violations.

The third pass's sign-off failed on one item: hold in shift mode at FF, -5.8 ps at ``sch_rd_ready`` to ``sched_link.read_accept_q_reg/D`` (1 of 20,353 endpoints), the same path as the fourth closing run's first-pass miss. The ECO's shift-mode session had found that endpoint at -3.6 ps and ended its repair at +5.2 ps over every endpoint, yet read again from its own database with the same parasitics the endpoint was still at -3.6 ps, with no cell added on its path. In the session, after the repair, the port net ``sch_rd_ready`` carried 7.4 fF and 12.9 ps where its extracted wire gives 3.3 fF and 6.1 ps: the resizer estimates each net that it edits, and keeps that estimate for a net that it restores, so the repair counted the endpoint as mended. Commit 4b8c14a reads the extracted wires and the constraints again after each hold session on a routed database and puts a delay cell in front of each endpoint still under the margin. On this build it added one, at ``sched_link.read_accept_q_reg/D``, in the shift-mode session; the FF and SS sessions found none.

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Release run
     - Fifth closing run, fourth pass
     - Limit
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     -
   * - Setup WNS (sign-off)
     - +10.9
     - +15.3
     - 0
   * - Hold WNS (sign-off)
     - +4.4
     - +3.4
     - 0
   * - Hold cells on the final layout
     - 2,287 (58 scan, 529 port, 1,700 functional)
     - 1,357 (49 scan, 527 port, 781 functional)
     - well under 2,000 (goal)
   * - Cell area (um2)
     - 6,972
     - 6,877
     - reported
   * - Insertion, dividers included
     - 389.6
     - 386.3
     - 420
   * - Tree clk_ck / clk_h / clk_q
     - 269.5 / 236.5 / 243.7
     - 269.3 / 233.0 / 244.9
     - 230
   * - Spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q (pair report)
     - 45.8 / 33.8 / 21.2
     - 50.0 / 40.9 / 25.5
     - 80
   * - Clock-path slew, own check
     - 72.2
     - 78.3
     - 80

The ECO sessions took 162, 188 and 173 s and the ECO's routing session 1,643 s at 12 threads; the sign-off command took 1,348 s and the own checks 336 s more at 8 threads. Every own check passed but ``clock_report``, as on the release run. The worst clock-path pin reads 78.3 ps, 1.7 ps under the limit, at ``clkbuf_leaf_1_dfi_tx.line_clock/A``, a sibling of the release layout's worst pin (``clkbuf_leaf_0_dfi_tx.line_clock/A``, 72.2 ps) on the same parent net, so that margin depends on the router. The stages before the ECO of this result come from this run's first pass, not from a run of a clean checkout; a clean run of the flow at commit 4b8c14a has not been made.

Trials before the run
=====================

All trials start from the fourth closing run's placed database (``4_place.odb``, equal to this run's by checksum) and use the flow of commit b97b69c unless stated.

Hold repair by class of path
----------------------------

A session that loads both corners gives a divided clock the slow corner's latency up to its divider at FF too. Register paths were therefore repaired with one corner loaded at a time and port paths with both (commit b97b69c, taken out again by commit 938c830 after this run's ECO failure). On the fourth closing run's tree at 8 threads:

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints missing
     - Hold buffers added
   * - Register paths, FF alone
     - 777
     - 773
   * - Register paths, SS alone
     - 0
     - 0
   * - Port paths, SS and FF
     - 519
     - 508
   * - Shift mode, every path, SS and FF
     - 10
     - 10
   * - The fourth closing run's hold and shift stages (every path, SS and FF)
     - 1,888 and 3
     - 2,137 in both

Global route then had 0 overflow and +14.8 ps of setup at SS (+12.1 ps on the same tree before), and its repair added 2 hold buffers on port paths. Read at FF alone on the placement estimate, every register path of that database met hold (worst +3.0 ps). A first version removed the session's exceptions after the repair with ``unset_path_exceptions``; that session grew past 43 GB and was stopped, so in commit b97b69c the exceptions stayed for the session and the stage reports said that their hold figures covered one class.

Clock tree balance
------------------

The fourth closing run's trees were balanced to 408.7 ps on the tree stage's estimate, while their latest sinks, less the balancing delay buffers on their paths, reached 346 to 347 ps on the routed layout (clk_ck 345.2, clk_h 346.7, clk_q about 306 ps): the latest sink of each tree carries 43 ps or more of balancing delay, and that delay lies below the roots, inside the tree segments. In the tree stage, clk_h's latest sink read 410.0 ps before any padding; once padded, the trees' latest sinks less their delay buffers reached only 376.5 ps on the same estimate.

Trial of a balance in two passes (the first measures that depth, the second removes every delay buffer and balances to it) on the placement estimate, against the fourth closing run's tree:

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement estimate
     - Fourth closing run's tree
     - Two passes
   * - Insertion delay (ps)
     - 417.3
     - 406.8
   * - Trees, clk_ck / clk_h / clk_q (ps)
     - 284.1 / 260.2 / 263.2
     - 251.0 / 249.7 / 225.0
   * - Skew, clk_ck / clk_h / clk_q (ps)
     - 46.3 / 41.2 / 26.7
     - 41.9 / 55.2 / 21.6
   * - Clock-path slew over 70 ps
     - 1 net, 77.1 ps
     - 3 nets, worst 146.2 ps at ``clock_split_7/A``

The two-pass tree left the BUFx12f above the forward.out_clock leaves driving 9 loads over 154 um (146.2 ps at ``clock_split_7/A``), which the first pass had hidden behind a delay buffer and which then set clk_h's latest sink. The split step should have split that net; it had read 14.9 ps there. Within the tree stage the placement estimate left out the wires of nets that the stage had edited through the database: a net read 14.9 ps of slew and identical arrivals at loads 106 um apart until a later estimate gave it 145.5 ps. Five remedies were tried on the split step and none held for every net: an estimate before each split round, propagated clocks from the tree builder on, a timing query before each estimate, a full invalidation of the delays after it, and two estimates in a row. Rebuilding the timing graph before each estimate (``sta::network_changed``) dropped wires instead: the balance aimed at 374.7 ps, and the fresh session's report then read 413.1 ps of insertion. In a fresh session on the tree database, moving ``clock_split_7`` onto that net through the database and estimating once gave 127.1 ps at once, so the missing wires belong to the tree stage's session, after the tree builder has run in it; the next step is to run the stage's own edits in a session of their own. Because the two-pass tree would very likely fail the clock-path slew limit on the routed layout, it was not put into the flow, and this run builds the fourth closing run's tree.
