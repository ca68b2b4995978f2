###############################
Write data buffer interface
###############################

The write data buffer meets four neighbours. The front end writes beats on the west edge and receives forwarded lines there, the scheduler talks to it on the north edge, the PHY takes its write data and returns merge reads on the east edge, and a host reads and writes its registers over a slow asynchronous port. This document gives what you see at each port, fully enough to verify the block from its ports. The design behind it is described in *Write data buffer specification*, whose Pipeline section gives the cycle detail that the rules below refer to.

Every handshake is sampled at the rising edge of the clock named for its port. A transfer happens at an edge at which valid and ready are both high. The block never relies on an input's valid staying high without a transfer. Where the block drives valid (``sch_wr_valid``, ``sch_rd_valid``), it holds valid and its data stable until the transfer.

Addresses and lines
===================

A line is 64 bytes. Its address ``A[27:0]`` is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Use
   * - Rank
     - ``A[4]``
     - Part of the set
   * - Bank
     - ``A[3:0]``
     - Part of the set, bank group ``A[1:0]``
   * - Set
     - ``A[4:0]``
     - One of 32 sets of ``WAYS`` ways, named by ``sch_grant_set``, ``sch_pend`` and ``sch_stall_set``
   * - Tag
     - ``A[27:5]``
     - Compared in the set, 23 bits

A beat with ``fe_half`` = h carries line bytes 32h to 32h+31, which are line bits 256h+255 to 256h, and ``fe_strb[i]`` marks byte 32h+i valid. The forward uses the same layout. A DFI beat b (0 to 3) carries line bits 128b+127 to 128b, so byte k of the beat is line byte 16b+k, and word w (0 or 1) of the beat is its bits 64w+63 to 64w.

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_ck``
     - in
     - 1
     -
     - 1,066.7 MHz (937.5 ps) from the PHY's PLL. The shift clock in shift mode.
   * - ``clk_sync``
     - in
     - 1
     - clk_ck
     - Divider phase pulse from the controller's clock control
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the clk_ck, clk_h and clk_q domains, low active
   * - ``clk_cfg``
     - in
     - 1
     -
     - 100 MHz register-port clock, asynchronous to clk_ck. The shift clock of chain 7 in shift mode.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Reset of the register port's clk_cfg half, low active

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fe_valid``
     - in
     - 1
     - clk_h
     - A beat is offered
   * - ``fe_ready``
     - out
     - 1
     - clk_h
     - The block takes a beat at this edge if ``fe_valid`` is high
   * - ``fe_addr``
     - in
     - 28
     - clk_h
     - Line address
   * - ``fe_half``
     - in
     - 1
     - clk_h
     - Half of the line that the beat carries
   * - ``fe_data``
     - in
     - 256
     - clk_h
     - Data of the half line
   * - ``fe_strb``
     - in
     - 32
     - clk_h
     - Byte strobes, 1 for a byte to be written

Forwarding
----------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fwd_valid``
     - out
     - 1
     - clk_h
     - A forwarded beat is on the bus. There is no ready.
   * - ``fwd_tag``
     - out
     - 4
     - clk_h
     - ``sch_req_tag`` of the lookup that hit
   * - ``fwd_half``
     - out
     - 1
     - clk_h
     - Half of the line in this beat, 0 first
   * - ``fwd_data``
     - out
     - 256
     - clk_h
     - Bytes of the half line. A byte whose strobe is 0 has no defined value.
   * - ``fwd_strb``
     - out
     - 32
     - clk_h
     - 1 for each byte that the buffer holds

Scheduler link
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sch_req_valid``
     - in
     - 1
     - clk_q
     - A lookup is offered
   * - ``sch_req_ready``
     - out
     - 1
     - clk_q
     - Low while the logic that serves lookups is in reset, high otherwise
   * - ``sch_req_addr``
     - in
     - 28
     - clk_q
     - Line address of the lookup
   * - ``sch_req_tag``
     - in
     - 4
     - clk_q
     - Scheduler's own tag, returned with the answer and the forward
   * - ``sch_rsp_valid``
     - out
     - 1
     - clk_q
     - An answer is on the bus, for one clk_q cycle
   * - ``sch_rsp_hit``
     - out
     - 1
     - clk_q
     - The line is in the buffer and will be forwarded
   * - ``sch_rsp_retry``
     - out
     - 1
     - clk_q
     - The lookup must be issued again. ``sch_rsp_hit`` is then 0.
   * - ``sch_rsp_tag``
     - out
     - 4
     - clk_q
     - ``sch_req_tag`` of the lookup answered
   * - ``sch_grant_valid``
     - in
     - 1
     - clk_q
     - A grant is offered
   * - ``sch_grant_set``
     - in
     - 5
     - clk_q
     - Set that the grant names
   * - ``sch_grant_ready``
     - out
     - 1
     - clk_q
     - Low while the grant queue is full or in reset
   * - ``sch_wr_valid``
     - out
     - 1
     - clk_q
     - A write notice is offered
   * - ``sch_wr_addr``
     - out
     - 28
     - clk_q
     - Line address of the write
   * - ``sch_wr_ready``
     - in
     - 1
     - clk_q
     - The scheduler takes the write notice
   * - ``sch_rd_valid``
     - out
     - 1
     - clk_q
     - A merge-read notice is offered
   * - ``sch_rd_addr``
     - out
     - 28
     - clk_q
     - Line address of the merge read
   * - ``sch_rd_ready``
     - in
     - 1
     - clk_q
     - The scheduler takes the merge-read notice
   * - ``sch_pend``
     - out
     - 32
     - clk_q
     - Bit s is 1 while set s holds an OPEN entry, so a grant for s would be used
   * - ``sch_stall_valid``
     - out
     - 1
     - clk_q
     - A beat waits for its set, sampled once in each clk_q cycle
   * - ``sch_stall_set``
     - out
     - 5
     - clk_q
     - Set of the waiting beat
   * - ``sch_merge_pend``
     - in
     - 1
     - clk_q
     - High while any merge read of this block that the scheduler has accepted has not returned its four beats

DFI
---

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dfi_wrdata_en``
     - out
     - 1
     - clk_ck
     - A write data beat is on the bus
   * - ``dfi_wrdata``
     - out
     - 128
     - clk_ck
     - Write data beat
   * - ``dfi_wrdata_dmi``
     - out
     - 16
     - clk_ck
     - Inverted byte mask, or link-ECC check bits
   * - ``dfi_rddata_valid``
     - in
     - 1
     - clk_ck
     - A read data beat is on the bus, for any read of the channel
   * - ``dfi_rddata_merge``
     - in
     - 1
     - clk_ck
     - The beat belongs to a merge read of this block. Meaningful only with ``dfi_rddata_valid``.
   * - ``dfi_rddata``
     - in
     - 128
     - clk_ck
     - Read data beat
   * - ``dfi_rddata_dmi``
     - in
     - 16
     - clk_ck
     - Link-ECC check bits of the read beat

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - Request, held until ``cfg_ack`` is high
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 6
     - clk_cfg
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - Write data. Bits 31 to 16 are not used by any register.
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - Acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - Read data, valid while ``cfg_ack`` is high after a read

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects clk_ck for the clk_h and clk_q flops
   * - ``scan_en``
     - in
     - 1
     - shift
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 8
     - shift
     - Chain inputs, chain 7 on clk_cfg and the others on clk_ck
   * - ``scan_out``
     - out
     - 8
     - shift
     - Chain outputs

Clock phase
===========

``clk_sync`` is high for single clk_ck cycles. When it is sampled high at clk_ck edge k, clk_h and clk_q rise at edge k+1 and then every two and every four clk_ck cycles. Every block on the same clk_ck must keep the same relation, so that the front end and the scheduler see this block's clk_h and clk_q phase at the boundary. A pulse in phase changes nothing, and you may give one at every clk_q period. A pulse out of phase shortens one clk_h or clk_q cycle, so it is allowed only while ``rst_n`` is low. The timing of the first pulse after power-up is given in the Resets section of *Write data buffer specification*.

Handshakes and timing
=====================

Ingress
-------

The block takes one beat at each clk_h edge at which ``fe_valid`` and ``fe_ready`` are high, so a line of two beats enters in two clk_h cycles. ``fe_ready`` is low while ``rst_n`` is asserted, while ``CTRL.ENABLE`` is 0, and after ``rst_n`` until ``sch_merge_pend`` has been seen low once. A beat waits when its line is held by a closed entry, or when it misses in a set with no FREE way. While it waits, its set is reported on ``sch_stall_valid`` and ``sch_stall_set`` with the timing that the Pipeline section gives, so a wait that ends within a clk_q cycle may not be reported. The block takes at most two more beats, and ``fe_ready`` then stays low until the wait ends. Beats are written in the order in which they were accepted.

Every accepted beat is written. Its bytes with strobe 1 replace the line's bytes, and bytes with strobe 0 are left alone. A beat with no strobe set is accepted and opens or keeps an entry like any other.

Lookup and answer
-----------------

A lookup is taken at the clk_q edge n at which ``sch_req_valid`` and ``sch_req_ready`` are high. The answer register is loaded at clk_q edge n+2 exactly, so ``sch_rsp_valid`` and its fields are high in the clk_q cycle that starts at edge n+2, with ``sch_rsp_tag`` equal to the lookup's tag. One lookup can be taken at every clk_q edge, and the answers come in the same order.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``sch_rsp_hit``
     - ``sch_rsp_retry``
     - Meaning
   * - 1
     - 0
     - Hit. The line's entry is not FREE, and the line is forwarded.
   * - 0
     - 0
     - Miss. No entry holds the line and no beat of it is in flight.
   * - 0
     - 1
     - Retry. A beat of the line has been accepted on ``fe_`` but is not yet in an entry (skid register, hand-off, compare stage or a waiting beat). Nothing is forwarded.

A lookup sees every beat accepted on ``fe_`` up to a cut-off clk_h edge that is fixed relative to edge n, and no later beat. The Pipeline section gives that edge. On a hit, the forwarded bytes are the line's contents made of exactly those beats, with DRAM data filled in if the line has completed a merge read by then.

Forward
-------

After a hit, the line is forwarded as two beats in consecutive clk_h cycles, ``fwd_half`` 0 and then 1, each with ``fwd_valid`` high and ``fwd_tag`` equal to the lookup's tag. ``fwd_strb`` marks the bytes that the buffer holds. The first beat comes a fixed number of clk_h cycles after the answer, given in the Pipeline section, and never more than four. Forwards come in the order of their lookups, and the forwards of lookups taken at consecutive clk_q edges follow each other without a gap. There is no ready, so the scheduler must take every forwarded beat.

A hit whose two ``fwd_strb`` words are all ones is complete. For any other hit the scheduler reads the line from DRAM and puts the bytes marked by ``fwd_strb`` over the DRAM data.

Grants
------

A grant is taken at a clk_q edge at which ``sch_grant_valid`` and ``sch_grant_ready`` are high, and at most one is taken in each clk_q cycle. It names a set. The oldest full OPEN entry of that set, or the oldest partial one when none is full, is queued for draining. An entry counts as full here when each half was written by a beat with all 32 strobes set. A grant that finds no OPEN entry in its set is dropped and counted in ``GRANT_DROPS``, with no other effect. ``sch_pend`` is a hint taken one or more cycles earlier, so a grant chosen from it can still be dropped.

Queued lines are closed one at a time, in an order that changes bank group (``A[1:0]``) from one line to the next where the queue allows it. The sequencer takes the oldest queued line whose bank group differs from that of the line closed before it, or the oldest line when none differs or when the oldest has been passed three times. Age here is the order in which lines joined the issue queue. Write notices follow the close order, except that a line that needs a merge read gets its write notice after its fill.

Write notices and the data phase
--------------------------------

A write notice is taken at the clk_q edge at which ``sch_wr_valid`` and ``sch_wr_ready`` are high. Let c be the clk_ck edge that coincides with that clk_q edge. ``dfi_wrdata_en`` is then high in exactly four consecutive clk_ck cycles, the first of which starts at edge c + ``WRLAT``. Beat b of the line is on ``dfi_wrdata`` and ``dfi_wrdata_dmi`` in the cycle that starts at edge c + ``WRLAT`` + b. Notices taken at consecutive clk_q edges give data phases that follow each other without a gap, which is the channel's peak rate.

Merge reads and their returns
-----------------------------

A merge-read notice is taken at the clk_q edge at which ``sch_rd_valid`` and ``sch_rd_ready`` are high. Its data returns as four beats marked by ``dfi_rddata_valid`` and ``dfi_rddata_merge`` at clk_ck edges, beat 0 first. The returns of accepted merge-read notices come in notice order, and the beats of one return are never interleaved with those of another merge read, though unmarked beats of other reads may come between them. The block takes every marked beat at the edge at which it is on the bus, since the DFI read path has no ready.

The returned bytes fill only the bytes of the line whose mask bit is 0. With ``CTRL.LINK_ECC_EN`` set, each word passes the decoder first. A single-bit error, in a data bit or a check bit, is corrected and counted in ``ECC_CORRECTED``, one count for each word. A return with any uncorrectable word is counted once in ``ECC_UNCORRECTED`` and is not used, and the block gives a new merge-read notice for the same line. A line gets at most three merge reads. If the third return is also uncorrectable, its data is used as decoded, an uncorrectable word as received. ``STATUS.UNCORR_ERR`` is set and the line is written. The check bits sent with that write are computed over the filled data.

A merge read whose four beats have not all returned ``MERGE_TIMEOUT`` clk_ck cycles after its notice was taken sets ``STATUS.MERGE_TIMEOUT``. The block keeps waiting for it and never issues it again.

A marked beat that arrives while no merge read is outstanding is discarded. After ``rst_n``, every marked beat is discarded until ``sch_merge_pend`` has been seen low once.

Drain modes and DMI
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - ``LINK_ECC_EN``
     - ``ODECC_EN``
     - Full line
     - Partial line
   * - 0
     - 0
     - Written, DMI all 0
     - Written, ``dfi_wrdata_dmi[k]`` = 1 where byte k of the beat is not valid
   * - 0
     - 1
     - Written, DMI all 0
     - Merge read, fill without decoding, then written with DMI all 0
   * - 1
     - 0 or 1
     - Written, DMI carries the check bits
     - Merge read, decode and fill, then written with the check bits

With link ECC on, ``dfi_wrdata_dmi[8w+7:8w]`` carries check bits ``c[7:0]`` of word w of the beat, and read returns carry theirs on ``dfi_rddata_dmi`` alike. With link ECC off, ``dfi_rddata_dmi`` is ignored.

Link ECC code
-------------

The code is a (72,64) SECDED code over each 64-bit word. Data bit i (0 to 63) has the column code col(i), which is the (i+1)-th integer of the sequence 3, 5, 6, 7, 9, 10, 11, ..., the integers from 1 to 127 that are not powers of two, in increasing order. Data bit 0 has column 3 and data bit 63 has column 71. Check bit c[j], for j from 0 to 6, is the XOR of the data bits whose column has bit j set. c[7] is the XOR of all 64 data bits and of c[6:0], so the 72 bits have even parity. The data bits of each check bit are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check bit
     - Data bits (mask over bits 63 to 0)
   * - c[0]
     - ``0xAB55_5555_56AA_AD5B``
   * - c[1]
     - ``0xCD99_9999_9B33_366D``
   * - c[2]
     - ``0xF1E1_E1E1_E3C3_C78E``
   * - c[3]
     - ``0x01FE_01FE_03FC_07F0``
   * - c[4]
     - ``0x01FF_FE00_03FF_F800``
   * - c[5]
     - ``0x01FF_FFFF_FC00_0000``
   * - c[6]
     - ``0xFE00_0000_0000_0000``

For example, the word ``0x0000_0000_0000_0001`` has check bits ``0x83``, ``0x8000_0000_0000_0000`` has ``0xC7``, ``0x0123_4567_89AB_CDEF`` has ``0x9C``, and all ones has ``0xFF``.

To decode, the syndrome s is the recomputed c[6:0] XOR the received c[6:0], and p is the XOR of all 72 received bits.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - p
     - s
     - Result
   * - 0
     - 0
     - No error
   * - 1
     - 0
     - c[7] was flipped, data correct
   * - 1
     - a power of two, 2^j
     - c[j] was flipped, data correct
   * - 1
     - col(i), from 3 to 71
     - Data bit i was flipped and is corrected
   * - 1
     - any other value (above 71 and not a power of two)
     - Uncorrectable
   * - 0
     - not 0
     - Uncorrectable (double error)

Register port
-------------

The port runs a four-phase handshake on clk_cfg. You raise ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` held stable. The block raises ``cfg_ack``, with ``cfg_rdata`` valid for a read. You then drop ``cfg_req``, the block drops ``cfg_ack``, and you may start the next request at the first edge at which ``cfg_ack`` is low. While ``rst_n`` is high, ``cfg_ack`` rises at the third or fourth clk_cfg edge after the edge at which ``cfg_req`` is first sampled high, and it falls no later than the third edge after the edge at which ``cfg_req`` is first sampled low. While ``rst_n`` holds the register file in reset, ``cfg_ack`` does not rise, except just after the fall for an access that was performed before it (*Write data buffer specification*, Resets). A read returns the register as it was just before the access.

Registers
=========

Addresses are word addresses on ``cfg_addr``. An unmapped address reads 0 and ignores writes. Bits outside a register's fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 17 15 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x0
     - [0] ENABLE, opens ingress. [1] LINK_ECC_EN. [2] ODECC_EN.
   * - 0x01
     - STATUS
     - RO and W1C
     - 0x11
     - [0] EMPTY (RO), 1 while no entry is non-FREE and no beat is in flight. [1] UNCORR_ERR (W1C). [2] MERGE_TIMEOUT (W1C). [3] MODE_REFUSED (W1C). [4] MERGE_SYNC (RO), 1 after ``rst_n`` until ``sch_merge_pend`` has been seen low.
   * - 0x02
     - TWTR
     - RW
     - 16
     - [5:0] write-to-read turnaround in clk_ck cycles
   * - 0x03
     - WRLAT
     - RW
     - 12
     - [5:0] write latency in clk_ck cycles, 8 to 63
   * - 0x04
     - MERGE_TIMEOUT
     - RW
     - 1024
     - [15:0] merge-read timeout in clk_ck cycles
   * - 0x05
     - GRANT_DROPS
     - RO, a write clears
     - 0
     - [15:0] dropped grants, saturating
   * - 0x06
     - ECC_CORRECTED
     - RO, a write clears
     - 0
     - [15:0] corrected merge-return words, saturating
   * - 0x07
     - ECC_UNCORRECTED
     - RO, a write clears
     - 0
     - [15:0] uncorrectable merge returns, saturating
   * - 0x0F
     - ID
     - RO
     - 0x5744_0000 + ``WAYS``
     - [31:0] block identifier and ways per set

``LINK_ECC_EN``, ``ODECC_EN``, ``TWTR``, ``WRLAT`` and ``MERGE_TIMEOUT`` are protected, so that the block's mode and the DRAM's mode registers are changed together with no line in flight. A write that would change a protected field while ``CTRL.ENABLE`` is 1 or ``STATUS.EMPTY`` is 0, both as they were before the write, is refused. A write of ``WRLAT`` below 8 is refused as well. A refused write keeps the protected fields, sets ``STATUS.MODE_REFUSED``, and still writes ``CTRL.ENABLE``. Writing a field's present value is no change and is never refused, so you can clear ``CTRL.ENABLE`` with a read-modify-write of CTRL at any time.

A sticky flag that is set by an event in the same clk_ck cycle as a write that clears it stays set. A counter cleared by a write holds the events of that same cycle. ``ECC_CORRECTED`` can count two words in one clk_ck cycle.

Rules for the scheduler and the PHY
===================================

The block relies on the following rules. A testbench should check each of them on the neighbour's side, because the block cannot detect a breach.

- Every merge-read notice that the scheduler accepts returns exactly four beats marked by ``dfi_rddata_merge``, in notice order, never interleaved with another merge read's beats. ``dfi_rddata_merge`` is high only with ``dfi_rddata_valid``.
- ``sch_merge_pend`` is high from the edge at which a merge-read notice is accepted until its fourth beat has returned, for every merge read of this block, across a reset of this block too.
- From the edge at which a lookup is taken until its answer, and after a partial hit until it has issued that read's DRAM command, the scheduler takes no write notice for the same line. Otherwise the line could take a newer beat and drain between the lookup's cut-off and the DRAM read, and the read would return a mix of old and new bytes. Counting only from the answer is not enough.
- The scheduler presents no lookup of a line whose write notice is offered until it has taken that notice. Such a lookup is answered with a retry while a beat of the line waits behind the line's closed entry, and under the rule above a scheduler that repeated it at every clk_q edge would never take the notice, so ingress would stop for good.
- After ``rst_n`` alone, the scheduler presents again every lookup whose answer had not arrived, and cancels every DRAM write whose four data beats had not all been driven when ``rst_n`` fell.
- The front end does not write one line at every clk_h edge without pause. A lookup is answered with a retry while a beat of its line is in flight, so a read of such a line would retry without bound. The scheduler may instead hold such a read back until the front end pauses.
- The scheduler grants a set reported on ``sch_stall_set`` within a bounded time while its ``sch_pend`` bit is set, because the waiting beat stops ingress.
- The scheduler takes every offered write and merge-read notice within a bounded time, subject to the rule for partial hits. It issues the DRAM write of an accepted write notice so that the DRAM takes its data in the data phase given above, and issues each accepted merge read.
- The scheduler takes both forwarded beats of every hit, and issues a lookup again after a retry.
- The host changes ``LINK_ECC_EN`` and ``ODECC_EN`` together with the DRAM's mode registers, with ``CTRL.ENABLE`` at 0 and ``STATUS.EMPTY`` at 1.
- ``clk_sync`` keeps the phase relation given under Clock phase.

Requests on one line or resource
================================

The table gives the outcome wherever two requests can meet on one address or resource, at the ports. Where the outcome depends on the cycle, the rule is stated here and the cycle detail is in the Pipeline section.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Requests
     - Outcome
   * - Beat and lookup on one line
     - The lookup sees exactly the beats accepted up to its cut-off edge. A beat of those that is not yet in an entry makes the answer a retry. Otherwise the answer is a hit with the bytes of those beats, or a miss. A beat accepted after the cut-off edge changes neither the answer nor the forwarded bytes.
   * - Two beats to one line in consecutive clk_h cycles
     - The second beat merges into the entry that the first one opened or merged into, because a tag written in one cycle is bypassed to a read of the same set in that cycle. Where both write a byte, the later beat's value is kept.
   * - Two beats to one set in consecutive clk_h cycles
     - They are applied in acceptance order. The second never takes the way that the first one took. If the first takes the last FREE way, the second waits and its set is reported on ``sch_stall_set``.
   * - Grant and beat on one line
     - A beat that is matched to the entry before the sequencer closes it is part of that line's write. A beat matched after the close waits until the entry is FREE and then opens a new entry. At the ports, every accepted beat's bytes appear in exactly one write data phase of its line, and no beat appears in an earlier write than a beat of the same line accepted before it.
   * - Grant and allocation in one set
     - A new entry is queued by a grant only if it is OPEN when the grant is processed. Otherwise the grant takes another OPEN entry, or is dropped and counted. The Pipeline section gives the cycle (Grants and the drain).
   * - Lookup and retirement of the line
     - An entry with a forward pending is not freed until the forward has read the SRAMs, so a lookup that hits in the last RETIRE cycle still forwards the retiring line.
   * - Forward and allocation on one way
     - The forward carries the old line under the lookup's tag. A beat that needs that way waits, reported on ``sch_stall_set``, until the forward has read the SRAMs.
   * - Fill and beat on one SRAM write port
     - Both are written and neither is delayed at the ports. A line in MERGE_WAIT takes no beats, so the two always write different entries and the order is free.
   * - Drain and forward on one read port
     - Each gets its read. The order is free. A forward of a line in DRAIN or RETIRE carries the bytes of its write. A forward of a line whose fill is under way carries, for every byte marked in ``fwd_strb``, the line's current value, and bytes being filled from DRAM may or may not be marked.
   * - Register write and traffic
     - Protected fields never change with lines in flight. Clearing ``CTRL.ENABLE`` lowers ``fe_ready``, and beats accepted before it falls are kept and drained, while grants, lookups, notices and merge returns go on. Setting ``CTRL.ENABLE`` raises ``fe_ready`` within a fixed number of clk_h cycles, given in the Pipeline section. ``STATUS.EMPTY`` is a registered view of the entries and the beats in flight, timed as the Pipeline section gives.
   * - Reset and any transfer
     - No port takes a transfer while the logic behind it is in reset. The behaviour of each reset is given in the Resets section of *Write data buffer specification*.
