###########################
RTL faults of release 1.6
###########################

Three faults were found in the RTL of release 1.6 (commit 941adb6). Each was mended at its cause (commits eab2a9c and ffd5c2b), and each has a test that fails on the release 1.6 RTL and passes on the mended RTL. The bench runs keep their names and plusargs. The two bench tests were added to existing runs, because the bench already has the twelve runs that the sign-off command allows. The register-port test is a unit testbench of its own, because it has to deposit state inside the register port, which the sign-off bench may not do.

Merge-timeout time base
=======================

The time base and the merge-read stamps in ``wdb_drain`` were 16 bits wide, and their difference was widened to 17 bits before the compare with ``MERGE_TIMEOUT + 1``. A wait that crossed a wrap of the time base, at every multiple of 65,536 cycles after the release of ``rst_n``, read as 65,536 cycles longer, so a prompt return set ``STATUS.MERGE_TIMEOUT``. Taking the difference in 16 bits would have cleared that case but could never flag a wait past ``MERGE_TIMEOUT`` = 0xFFFE or 0xFFFF. The time base and stamps are now 17 bits, and the difference is taken modulo 2^17, which holds every wait up to ``MERGE_TIMEOUT + 2``.

The ``merge`` run now ends with ``MERGE_TIMEOUT`` = 0xFFFF and two merge reads. The first is noticed 18,838 cycles after the release and its fourth beat is sampled at exactly edge c + 0xFFFF, so its wait crosses cycle 65,536. The second's fourth beat is sampled at c + 0x10000. STATUS must read 0x00 after the first and 0x05 after the second, exactly. The bench also checks that each return came at the intended edge, and fails if the first notice moves past cycle 65,536.

::

   release 1.6 RTL:  BENCH FAIL merge-timeout-limit: STATUS 04 after a return at edge c + MERGE_TIMEOUT, expected 00 (79210.680 ns, edge 84491)
   mended RTL:       STATUS 00 after the return at edge c + 0xFFFF, expected 00 (MERGE_TIMEOUT clear)
                     STATUS 05 after the return at edge c + 0x10000, expected 05 (MERGE_TIMEOUT set)

Three altered copies of ``wdb_drain``, made outside the project for this test and not kept, each failed only this check: the flag one edge early (STATUS 04 after the first read), one edge late (STATUS 01 after the second) and the difference taken in 16 bits (STATUS 01 after the second).

Stray marked beats in ECC_CORRECTED
===================================

``wdb_dfi_rx`` registered the corrected-word count from every decoded marked beat, while a beat that no merge read waits for is dropped one edge later by ``take_beat``. A stray beat with single errors was therefore counted in ``ECC_CORRECTED``, though not in ``ECC_UNCORRECTED``. The count is now registered from ``take_beat``, one edge later than before.

The ``ecc`` run now starts with eight marked beats while no merge read is outstanding, with ``CTRL`` = 0x3: code words with one flipped data bit in each word of the first four beats and two adjacent flipped bits in each word of the last four. ``ECC_CORRECTED`` and ``ECC_UNCORRECTED`` must read 0 and STATUS 0x01.

::

   release 1.6 RTL:  BENCH FAIL stray-beat-discard: ECC_CORRECTED 8, ECC_UNCORRECTED 0, STATUS 01, expected 0, 0, 01 (edge 458)
   mended RTL:       stray beats: ECC_CORRECTED 0, ECC_UNCORRECTED 0, STATUS 01, expected 0, 0, 01

On the release 1.6 RTL the run also fails its first read of register 06 and six later ones, each carrying the same extra count of 8.

Register port across a fall of rst_n
====================================

``finish = request & ack_seen & core_ready`` in ``wdb_reg_port`` used ``core_ready``, the clk_cfg copy of the core reset, which ``rst_ck_n`` clears at any time, as a data term. The request flop, the acknowledge flop and the 32 load enables of ``cfg_rdata`` each decode ``finish``, so a fall of ``rst_n`` that reached them on both sides of one clk_cfg edge could leave request and acknowledge both set. Nothing cleared that state: ``cfg_ack`` rose, and after the release the write was performed again, ``cfg_ack`` rose again with ``cfg_req`` low, and the next access was acknowledged without being performed.

``core_ready`` is now sampled by one more clk_cfg flop (``core_ready_sampled``), so completion changes only at clk_cfg edges. An access that the clk_ck half performed before the fall can then be acknowledged at the first or second clk_cfg edge after the fall, which the Resets table of the specification now states. That exposed a second hazard, found by the unit testbench below: while ``rst_n`` held the core, the clk_ck half started an access at every edge, because ``ack_ck`` was held low while the request was still seen, and reloaded ``read_data_ck`` with reset values while clk_cfg could load it. Accesses now also need ``core_on``, a clk_ck flop that samples ``rst_ck_n``, so from the fall on no access starts and the read data holds.

Every other place where an asynchronously asserted reset or a reset synchronizer output reaches the D input of a flop was read in the RTL. ``rst_q_n`` and ``rst_h_n`` take ``rst_ck_n`` and ``rst_q_n`` and are cleared by ``rst_n`` itself. ``sched_link.lookup_ready`` takes ``rst_h_n`` and is cleared by ``rst_q_n``, which falls with it, and the clk_q logic is cleared again at the following edges of the reset. The remaining uses gate outputs (``fe_ready``, ``fwd_valid``, the scheduler link's valid and ready outputs, ``dfi_wrdata_en`` and ``cfg_ack``).

The unit testbench (``make reg-port-reset``) runs the register port with the clk_ck reset synchronizer at eight phase offsets between clk_ck and clk_cfg. It lets ``rst_n`` fall 30 ps before each of seven clk_cfg edges of a CTRL = 0x1 write and of a TWTR read, and in the middle of each of 75 clk_ck cycles, and holds it for 16 to 18 clk_ck cycles. It samples ``finish`` 1 ps before and after the fall, and where the two differ it deposits after the next edge the split state that a real circuit can take (request and acknowledge both set, or a read-data load split between the low and high half). On the mended RTL it also keeps ``core_ready_sampled`` at 1 for one edge, as a late sample of the fall can, which gives the second-edge acknowledge. It checks only what the host and the register file show: no ``cfg_ack`` without a request, an acknowledged write never performed again, an acknowledge after the fall only at the first or second edge and only for an access performed before it, the value read, and the next accesses after the release.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Release 1.6 (941adb6)
     - RESULT FAIL, 24 of 1328 trials failed, 48 errors (CTRL.ENABLE set again after the release; cfg_ack rose while cfg_req was low; a read returned 0x57440008 and, with the split load, 0x5744002a)
   * - Completion sampled, accesses still started during the reset (``tests/cases/faults/reg_port_read_reload.patch``)
     - RESULT FAIL, 81 of 1424 trials failed, 81 errors (a read acknowledged after the fall returned the reset value 16)
   * - Mended, with completion from ``core_ready`` again (``tests/cases/faults/reg_port_completion_split.patch``)
     - RESULT FAIL, 24 of 1440 trials failed, 48 errors
   * - Mended (ffd5c2b)
     - RESULT PASS, 1424 trials at 8 clock phases, no errors. Acknowledged before the fall, at the first and second edge after it, and after the release: for each phase and kind 38, 13, 1 and 37 trials.

Both patches are faults of ``make signoff-faults`` (``reg-port-reset-fault`` and ``reg-port-reload-fault``), and the bench is one of the own checks of ``make signoff`` and a step of CI. It gives the same lines under Verilator and Icarus and runs in about 12 s.

The bench shows the outcome of the split state that the release 1.6 RTL can take, and that the mended RTL's completion does not change at a fall of ``rst_n``. It does not model path delays, metastability or resolution time. The 30 ps lead, the 100 ps window in which a deposit is made and the deposited states are assumptions. On the mended RTL no split is ever deposited, so there it shows the zero-delay behaviour and the emulated late sample. It cannot show that no other asynchronous term splits a decision, and the reading of the RTL above stands in for that. The CTRL write it uses sets a field to the value it already has after a second performance, so for an access that was not acknowledged a second performance cannot be seen, and only "an acknowledged write is not performed again" is checked. ``cfg_rst_n`` and both resets together are not swept by it (the ``reset_cfg`` and ``reset_both`` runs of the bench cover them at zero delay).

Other runs
==========

CI (``bash .ci/run`` in a clean clone of commit a05b7af with an empty home folder, on three cores) passed in about 19 minutes. Its ``signoff run signoff/wdb.toml --only lock,design,bench,coverage,mutants`` gave bench 16 of 16 items, lines 97.7% (948 of 970), branches 98.3% (403 of 410), mutants 29 of 30 over all modules and 20 of 20 in control logic, and the register port's reset testbench passed. The one survivor is drain's inverted fill choice, as on release 1.6 (``make mutant-proof``). The ``merge`` run grew from 18,475 to 84,779 cycles and the ``ecc`` run from 10,965 to 11,520, so the merge run now sets the time of the gate-level runs. The layout and sign-off of the mended RTL are in the run record *Release run (release 1.7)*.

Weaknesses that remain
======================

- The bench's model accepts either value of ``STATUS.MERGE_TIMEOUT`` within 24 cycles of the limit. Only the 0xFFFF case above checks the boundary exactly.
- Stray marked beats are tested only with the block idle after a reset, not while lines wait for a merge-read notice that was not yet taken.
- Only the head of the merge queue is timed. A merge read behind a head that is still outstanding more than 131,072 cycles after its notice reads its own wait modulo 2^17 when it becomes the head, so its flag can come late or not at all if the host cleared ``STATUS.MERGE_TIMEOUT`` in between. No test reaches it, since it needs a PHY silent for about 123 us.
- The bench's scheduler does not keep the rule that no lookup of a line is presented while that line's write notice is offered and not taken (*Write data buffer interface*, Rules for the scheduler and the PHY).
