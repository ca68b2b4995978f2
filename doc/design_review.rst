#############
Design review
#############

Each row is a case in which the plan failed as first written, worked through to a concrete failure, with the fix that the specification now carries and the test or run that must show it. WR-01 to WR-12 carry the plan's review rows DR-01 to DR-12, named in the second column. WR-13 to WR-17 came from a second reading of the plan, WR-18 to WR-22 from working the specification's own figures through, WR-23 and WR-24 from the protocol models, WR-25 from the trial of generated clocks on the divider flops, WR-26 and WR-27 from the layouts of release 1.2, WR-28 from release 1.3's power on the workload, WR-29 from release 1.4's clk_ck tree, and WR-30 from release 1.5's insertion budget. *Write data buffer specification* and *Write data buffer interface* hold the resulting rules.

.. list-table::
   :header-rows: 1
   :widths: 6 6 7 31 28 22

   * - Id
     - Plan row
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - WR-01
     - DR-01
     - High
     - The divider was held in reset, so clk_h and clk_q stopped, and their synchronous-reset flops kept ``fe_ready`` and ``sch_wr_valid`` high. Beats and write notices were taken for the whole reset. At release the divider phase came from a local synchronizer, so clk_h could start inverted against the front end, leaving about 92 ps of the 845 ps budget.
     - The divider runs through every reset and takes its phase from ``clk_sync``. Every valid, ready and acknowledge output is gated by its domain's asynchronously asserted reset, and the domains are released in a stated order.
     - Bench runs ``reset_core`` and ``reset_both``, check DR-01 (no handshake completes in reset, and clk_h and clk_q ports change only on their own edges across a reset)
   * - WR-02
     - DR-02
     - High
     - ``dfi_rddata_valid`` carries every read of the channel. An ordinary read returning ahead of a merge read filled the partial line with another line's bytes, and every later fill was shifted by one. A merge read that never returned held its way for good.
     - ``dfi_rddata_merge`` marks merge-read beats. ``MERGE_TIMEOUT`` sets a sticky flag (see WR-13 for why the read is not issued again).
     - Bench run ``ecc``, checks DR-02 (ordinary returns interleaved with merge returns) and merge-timeout-no-reissue (a merge return held back)
   * - WR-03
     - DR-03
     - High
     - A lookup for a line whose beat was accepted but still waiting (behind a closed entry or a full set) hit the old entry or missed, so the read got stale data from the buffer or from DRAM.
     - Lookups are compared with every accepted beat not yet in an entry, and a match is answered with a retry.
     - Bench run ``stall``, check DR-03 (lookups to a line whose beat waits behind a closed entry and behind a full set)
   * - WR-04
     - DR-04
     - High
     - A drained line's address exists only in the tag SRAMs, but both tag-read slots of each clk_h cycle went to ingress and lookups. At peak rate the drain could not form its notices.
     - Four tag-read slots in each clk_q cycle, two for ingress, one for a lookup and one for the drain, phased by a leaf-level clk_ck counter.
     - Bench run ``workload``, check DR-04 (17.0 GB/s on both figures with a lookup in every clk_q cycle)
   * - WR-05
     - DR-05
     - High
     - A merge return with an uncorrectable link-ECC error was written, so the DRAM's on-die ECC was computed over bad bytes and the error became permanent.
     - The merge read is issued again, at most three reads in all. Only the third uncorrectable return is used, and it sets a sticky error flag.
     - Bench run ``ecc``, check DR-05 (a double error in one, and in three successive, returns of one line)
   * - WR-06
     - DR-06
     - Medium
     - A grant could close a line between its two halves. The second half then waited through a merge read, the write and the turnaround with ingress stopped, and caused a second read-merge-write. The stall was not reported because the beat hit its own line.
     - A grant takes the oldest full OPEN entry, else the oldest partial one. OPEN and QUEUED entries take beats until the close. A beat waiting on its own line is reported on ``sch_stall_set``.
     - Bench run ``stall``, check DR-06 (a grant between the two halves of a line)
   * - WR-07
     - DR-07
     - Medium
     - A lookup that hit an entry in its last RETIRE cycle let the entry become FREE. A beat allocated the way, and the forward, which shares the read port with the drain, returned the new half line under the old ``fwd_tag``.
     - An entry with a forward pending is not freed until the forward has read the SRAMs.
     - Murphi cycle model, and bench run ``forward``, check DR-07 (lookups across the end of RETIRE)
   * - WR-08
     - DR-08
     - Medium
     - After ``rst_n`` alone the register file returned to its defaults while the DRAM kept link ECC on. A change of ``LINK_ECC_EN`` with a partial line in flight wrote that line under the wrong DMI meaning.
     - Ingress stays closed after ``rst_n`` until ``CTRL.ENABLE`` is set. The mode and timing fields change only while ``CTRL.ENABLE`` is 0 and ``STATUS.EMPTY`` is 1.
     - Bench runs ``regs`` (checks DR-08 and mode-refused) and ``reset_core`` (``fe_ready`` after ``rst_n``)
   * - WR-09
     - DR-09
     - High
     - Trunk (75 ps), divider flop (72 ps) and clock mux (54 ps, an AO22 since the kit has no MUX2) ahead of a tree of about 230 ps gave about 430 ps of insertion against 420 ps, before the clock gates.
     - Divider, muxes, clock gates and clock buffers are SLVT, clock nets are on M5 and above, and the insertion has a budget for each segment (60, 100, 230 and 30 ps).
     - Insertion-delay script after clock tree synthesis at SS, for each segment and the total
   * - WR-10
     - DR-10
     - Medium
     - The divider flops are clocked at the branch point, about 360 ps ahead of the other clk_ck sinks, so clk_ck logic taking its slot phase from them broke the 80 ps skew. In shift mode the bypassed divided clocks lead clk_ck, and chains mixed the three clocks.
     - The slot phase comes from a leaf-level counter. The divider flops exchange data only with themselves and their phase-load register, and are left out of the skew figures with that reason. Each chain holds one clock domain.
     - Skew and arrival-spread scripts at SS and FF, and the scan-chain check in CI
   * - WR-11
     - DR-11
     - Medium
     - With slices 0 to 4 in one structure and 5 to 8 in the other, beat lane j served slices in two rows up to 134 um apart, so the ``fe_`` and ``fwd_`` pins could not sit at their slice height.
     - Slice j is row j of the west structure and slice j+4 row j of the east structure, the mask is the fifth west row, and lane j is pinned at row j.
     - Floorplan check in CI (pin sides and order, macro orientation) and the placed layout picture
   * - WR-12
     - DR-12
     - Low
     - M1 to M4 are blocked over the macros and M5 and M7 run north to south, so about 290 east-west wires in each 33.6 um row rely on M6, where stock straps take 18% of the tracks.
     - M6 is the only east-west layer over the macros, and its straps are thinned there to a 16.8 um pitch, with M5 and M7 carrying the supply.
     - Global-route congestion map and overflow at the first placement run
   * - WR-13
     -
     - High
     - Lines X and Y wait for merge reads issued in the order X, Y. X times out and is issued again, so the order becomes X, Y, X. If the first read of X was lost, Y's data fills X. If it was only late (behind a refresh), X's data fills Y. The block cannot tell late from lost, so one case always writes wrong data.
     - A timeout sets the sticky flag and the block keeps waiting, never issuing the read again. The interface requires four marked beats for every accepted notice, in notice order.
     - Murphi message model, and bench run ``ecc``, check merge-timeout-no-reissue (a return held past ``MERGE_TIMEOUT``, no second notice, the line filled with its own data)
   * - WR-14
     -
     - High
     - Entry E is QUEUED with bytes 0 to 31 valid and on-die ECC on. A beat writing bytes 32 to 39 of the line reads the tag at clk_ck edge 0. At edge 1 its match is registered, and the sequencer samples E's mask and closes E. At edge 2 the beat is written. The sampled mask lacks bytes 32 to 39, so the merge fill overwrites them with DRAM data. With ECC off, a drain reading at edge 1 misses the beat as well.
     - The sequencer first closes the entry to new matches (ISSUE). It samples the mask and reads the data only after every beat matched before the close has been written, at least two clk_ck cycles later.
     - Murphi cycle model, and bench run ``stall``, check close-race (beats around the close of a queued line)
   * - WR-15
     -
     - Medium
     - DRAM holds 00 00 in bytes 0 and 1 of line L, and an OPEN entry holds only byte 0 = A0. A lookup hits and A0 is forwarded. A beat then writes B0 B1 and merges, and L drains before the scheduler's DRAM read is issued. DRAM returns B0 B1 and the scheduler puts A0 over byte 0, so the read returns A0 B1, a value the line never held.
     - An interface rule now requires the scheduler to take no write notice for the line from the edge at which the lookup is taken until, after a partial hit, it has issued that read's DRAM command. The rule runs from the lookup, because the message model found the same mix when it was counted from the answer. The block is unchanged.
     - The bench's scheduler keeps the rule in every run and asserts it (check partial-hit-read-order, required in run ``forward``), and the Murphi message model checks the read's data under it
   * - WR-16
     -
     - High
     - ``sch_req_valid`` had no ready. In the first clk_q cycle after ``rst_n`` rises the clk_q logic is still in reset, so a lookup given then, or during the reset, was lost. No answer followed and the scheduler's read waited forever.
     - New output ``sch_req_ready``, low until all logic that serves lookups is out of reset. The answer counts from the edge at which valid and ready are both high.
     - Bench runs ``reset_core`` and ``reset_both``, checks req-ready-reset and first-access-after-reset
   * - WR-17
     -
     - High
     - The scheduler has accepted a merge read for line X when ``rst_n`` alone is pulsed. The host sets ``CTRL.ENABLE``, and partial line Y issues its own merge read. X's return, delayed by a refresh, comes first and is marked, so it fills Y's missing bytes, which are written without an error. The read's return time has no bound, so no reset length can cover it.
     - New input ``sch_merge_pend``. After ``rst_n``, marked returns are discarded and ``fe_ready`` stays low until it has been seen low, shown in ``STATUS.MERGE_SYNC``.
     - Bench run ``reset_core``, check stale-merge-discard (a reset with merge reads outstanding, returned after it)
   * - WR-18
     -
     - High
     - ``clk_sync`` has 609 ps of its 937.5 ps outside the block, counted from the mean clk_ck arrival at the registers, about 390 ps. A phase-load register clocked with the divider at the branch point, about 60 ps, captures 330 ps earlier, which leaves 937.5 - 609 - 28 - 330 - 20 = -50 ps before any wire from the east pin to the centre. That register also stands 330 ps from the mean, where port registers must be near it.
     - Only the two divider flops are clocked at the branch point. The phase-load register is an ordinary leaf of the clk_ck tree beside them, and its path to the divider flops, with an early capture clock, has about 500 ps.
     - Sign-off timing of ``clk_sync`` at SS and FF, and the check of clock arrival at port registers
   * - WR-19
     -
     - Medium
     - Every macro input needs 50 ps of hold, 55 ps with the derate, plus 8 ps of uncertainty, and an LVT register beside it gives about 30 ps of clock-to-output at FF. With the macro clocks balanced to the registers, about 3,000 macro inputs (144 on each line macro, 104 on each tag macro) miss hold by some 30 ps, which costs thousands of delay cells, several percent of the planned 49,000 cells.
     - The macros are clocked from the register tree about 30 ps before the registers' mean, inside the 80 ps window. Their read paths gain the same amount, and their input paths have over 600 ps to spare.
     - Hold at FF in sign-off, and the hold-buffer count after clock tree synthesis in the run records
   * - WR-20
     -
     - Low
     - A crossing between clk_ck and a divided clock is one clk_ck cycle long, but the timer applies the capturing clock's uncertainty. A path into clk_q loses 112.5 ps (3% of 3,750 ps), 84 ps more than a clk_ck path, and a path into clk_h loses 56.3 ps. The plan gave only clk_ck's 28 ps.
     - No change to the targets. The budgets use the capturing clock's uncertainty, and every crossing is register to register, which leaves 655 ps for the last step of the lookup answer.
     - Setup at SS in sign-off
   * - WR-21
     -
     - Low
     - The core was sized at 1.6:1 and a margin of 2.16 um added on all four edges, which gives a die of 1.58:1 (119.0 by 187.9 um on an early netlist), outside the outline.
     - The die is sized at 1.6:1 and the core is taken from it with the same margin, so the core stands at about 1.62:1.
     - Outline and utilization script on the floorplan
   * - WR-22
     -
     - Low
     - The kit's scan flop keeps an unconditional hold check on its data pin, so functional paths are still timed in shift mode. There the bypassed clk_h and clk_q trees lead clk_ck by the divider's share of the matching delay, about 60 ps, and the about 360 bits that cross from clk_h and clk_q into clk_ck miss hold. A flow that repairs hold with ``test_mode`` held at 0 never sees these paths.
     - No change in the design. Hold is repaired with the shift-mode constraints as well as the functional ones. The added delay, about 30 ps at SS, fits the 740 ps left on the ingress hand-off.
     - Hold at FF in shift mode in sign-off
   * - WR-23
     -
     - Medium
     - The scheduler has taken a write notice for line L when ``rst_n`` alone is asserted, before the data phase has ended. ``dfi_wrdata_en`` falls at once, so the DRAM write gets no data or part of it, and L in DRAM is undefined. The plan gave no rule for that write.
     - The block cannot finish the write after a reset. The interface now requires the controller to cancel every DRAM write whose four beats had not all been driven when ``rst_n`` fell, and to present again every lookup whose answer had not arrived.
     - Bench runs ``reset_core`` and ``reset_both``, whose scheduler drops such writes and lookups at the reset
   * - WR-24
     -
     - Low
     - A lookup is answered with a retry while a beat of its line is in flight. A front end that writes line L at every clk_h edge keeps a beat of L in flight at every lookup, so a read of L retries without bound. The message model's liveness proof needs the front end to pause.
     - No change in the block. The interface now requires that the front end does not write one line without pause, or that the scheduler hold such a read back.
     - Message model liveness, with a front end that pauses
   * - WR-25
     -
     - Medium
     - The requirements ask for generated clocks on the divider flops. The divider registers were mapped to the kit's QN-only flop with an inverter between QN and the clock mux, and the same nets fed the next-state logic. A clock created on QN had to be inverted, so its registers captured on its falling edge. Sign-off's port reference then found no register clocked on the rising edge, and the timer gave the clk_h to clk_q path 3,750 ps instead of 1,875 ps.
     - Each divided clock comes from a clock flop that holds the complement of the next phase, mapped to DFFHQNx1. Its QN carries the clock in its true phase and drives only the mux's A1, and the generated clock is created there. The phase registers feed only the next-state logic.
     - Synthesis check that each clock flop's QN net has exactly one load, the mux's A1. Every bench run on the RTL and in gatesim, the rtl check in sign-off, and sign-off's timing with the clocks on the flops
   * - WR-26
     -
     - Low
     - In shift mode the clock muxes pass clk_ck to the clk_h and clk_q trees through a bypass delay that was sized for the divider flop and its inverter. With the clock flop driving its mux directly, the bypass (three BUFx4 and the mux, 57.0 ps at FF) ran 13.6 ps longer than the divider path (43.4 ps). Every shift-mode path into the clk_h and clk_q trees lost that much hold, and the tree stage's shift-mode session added 206 hold cells (137 on ``fe_`` inputs, 16 on ``sch_`` inputs, 53 on clk_ck to clk_h or clk_q paths), where release 1.1 needed 23.
     - Each bypass input is given three BUFx2, which match the clock flop's clock to QN and mux within 0.4 ps at FF and 2.2 ps at SS.
     - The shift-mode hold session's cell count in the release run, and sign-off's shift-mode hold
   * - WR-27
     -
     - Medium
     - One clock gate (``forward.out_gate``) serves the forward output registers, which follow the ``fwd_`` pins along the whole west edge, 180 um from end to end. The tree below it was the deepest of the block, 253.8 ps below the mux on the placement estimate, and the tree stage padded every other tree to that depth, so the clk_h and clk_q trees missed their 230 ps segments (238.1 and 240.9 ps in release 1.2).
     - The tree stage copies a clock gate whose registers spread over more than 150 um, one copy for each 150 um along the longer side, each with the same enable and test enable and placed among its group, and places each gate a quarter of the way from its root to its registers.
     - The clock report and the proof of the final netlist against the RTL in the release run, the gate-level runs and the scan check
   * - WR-28
     -
     - Medium
     - Every macro port was clocked by clk_ck on every edge, and the plan hung the macros on ungated branches. The macros' Liberty charges 1.345 pJ on each clock edge whatever ``ren_in`` and ``wen_in`` hold, so on release 1.3's workload the 44 clock pins drew 126.2 mW, three quarters of the macros' 168.4 mW and two thirds of the block's 190.0 mW at TT, while the ports were enabled in 18% of their cycles.
     - Each macro port's clock is gated by the port's own enable in the macro's wrapper, with ``scan_en`` as the test enable, 44 gates in all. The tree stage hangs each macro's two gates below a buffer beside the macro, a sibling of the nearest register leaf's parent, sized to clock the macro with that leaf. The tag read enable is chosen by slot registers decoded a cycle ahead, so every gate enable comes from registers through a few gates.
     - ``make macro-power`` in the release run (clock-pin and other power of each macro, and the power that the enables predict), sign-off's power, timing, proof and gate-level runs, and the clock census's macro gates
   * - WR-29
     -
     - Medium
     - The split rule gave every load alone in its half a split buffer halfway to it. In release 1.4 a net with two clock buffers, 30 and 78 um from its driver, was split because the far one read 75.0 ps of slew; each got a split buffer, and the one in front of the near buffer (``clock_half_31``) shared no load and repeated no wire. It lay on the clk_ck tree's latest path, which was 348.5 ps deep without its delay buffers, and the clk_ck tree took 260.4 ps of its 230 ps segment.
     - A clock buffer or gate alone in its half of a split net stays on the net when it lies within 40 um of the driver, the tree builder's buffer distance; a load farther away still gets its split buffer as a repeater.
     - ``make cts`` and ``make clock-report`` on release 1.4's placement beside an unchanged control (run record *Tree stage, release 1.5*), and the clock report in the release run
   * - WR-30
     -
     - Low
     - The budget split the part below the branch point into 100 ps of divider and mux (or clk_ck branch) and 230 ps of tree. In release 1.5 the clk_ck branch was 60.6 ps and its tree 247.2 ps, a miss of the tree segment, though the clk_ck path below the branch point (307.8 ps) was within the 330 ps that the two segments add up to, and the insertion (359.2 ps) kept 60.8 ps of margin. The tree stage pads every sink to one depth, so the split follows from that depth, and moving delay between the clk_ck branch and its tree changes no arrival, skew, spread or common-path credit. The report showed the margin without failing on it.
     - Each clock's branch and tree are held together within 330 ps. The clock report fails on the trunk, each clock's branch and tree, the insertion, a margin under 30 ps, each domain's skew and each pair's spread, and prints the branch and tree as figures without a limit.
     - The clock report in the release run of release 1.6, and ``make signoff-faults`` (``clock-report-margin-fault`` and ``clock-report-branch-fault``)
