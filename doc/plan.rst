###############################
Write data buffer specification
###############################

The write data buffer (``wdb``) holds the write data of one x16 LPDDR5X channel between the controller's front end and the DFI. It takes half-line write beats from the front end, merges them into 64-byte lines, and sends each line to the PHY as four DFI beats once the scheduler grants its bank. The application processor carries four of these blocks, one per channel. The block is built in ASAP7 as one flat level with the top module ``wdb``, and it runs at 1,066.7 MHz at the slow corner (SS, 0.63 V, 100 C).

A beat carries a 28-bit line address, one half of the line (256 data bits) and 32 byte strobes. The tag match merges it into the entry that already holds its line, or allocates one of the ``WAYS`` ways of the beat's rank and bank. When the scheduler grants a set, the drain sequencer queues the oldest line of that set and sends it on DFI as four beats of 128 data bits and 16 DMI bits. DMI carries the inverted byte mask, or the link-ECC check bits when link ECC is on. With on-die ECC or link ECC on, a partial line is completed by a read-merge-write. The block asks the scheduler for a merge read, fills the missing bytes from the returned data, and then drains the line as full. While a line is buffered, and during the write-to-read turnaround after its write, a scheduler lookup for it is answered as a hit and the line is forwarded to the scheduler.

A line enters every two clk_h cycles and drains every four clk_ck cycles. That is 64 bytes per 3.75 ns, or 17.07 GB/s, which is the channel's peak. The buffer has 32 sets of ``WAYS`` ways. ``WAYS`` is 8 as planned, and any value from 6 to 8 is accepted after trial synthesis, at the same throughput. At 8 ways the block has 256 entries, 22 SRAM macros and about 49,000 cells as placed.

Every port, register and handshake is specified in the interface document (*Write data buffer interface*). This document covers the design behind it, the floorplan and clocking, and the budgets.

Units and pipeline
==================

Each unit is one module in one file, named as below in the RTL, the scripts and the documents.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Function
   * - ``wdb``
     - all
     - Top level, instantiates the units
   * - ``wdb_clocks``
     - clk_ck
     - Divide-by-2 and divide-by-4 flops and their phase load, test clock muxes, reset synchronizers and release order
   * - ``wdb_ingress``
     - clk_h
     - ``fe_`` port, skid register, hand-off of each beat to clk_ck
   * - ``wdb_tag_match``
     - clk_ck
     - Tag SRAM read, 8-way 23-bit compare, way select, allocation, tag write and its bypass
   * - ``wdb_entries``
     - clk_ck
     - Entry state flops, age order in each set, free and pending vectors
   * - ``wdb_line_store``
     - clk_ck
     - 16 data and 2 mask SRAMs, write-port and read-port arbitration, read registers
   * - ``wdb_drain``
     - clk_ck
     - Grant queue, bank-group order, turnaround window, write and merge-read notices
   * - ``wdb_dfi_tx``
     - clk_ck
     - Line-to-four-beat serializer, link-ECC encoder, DMI select, east output registers
   * - ``wdb_dfi_rx``
     - clk_ck
     - East input registers, link-ECC decoder, fill beats for read-merge-write
   * - ``wdb_forward``
     - clk_h
     - Capture of a forwarded line, two-beat ``fwd_`` output
   * - ``wdb_sched_link``
     - clk_q
     - Grant and lookup capture, hit-or-miss answer register, pending vector
   * - ``wdb_reg_port``
     - clk_cfg, clk_ck
     - Four-phase request and acknowledge, synchronizers, register file in clk_ck
   * - ``wdb_ecc_encode``, ``wdb_ecc_decode``
     - none
     - (72,64) SECDED code of the link ECC
   * - ``wdb_sram_128x64``, ``wdb_sram_32x46``, ``wdb_clock_gate``, ``wdb_clock_mux``, ``wdb_sync``
     -
     - Wrappers for ``fakeregfile_128x64``, ``fakeregfile_32x46``, the ICG cell, a clock mux built from an AO22 cell (the kit has no MUX2) and a two-flop synchronizer

A beat is accepted on ``fe_`` at a clk_h edge, held in the skid register and handed to clk_ck. The tag SRAMs have one read port, which is shared in a fixed pattern. Each clk_q cycle holds four clk_ck slots on it. Two belong to ingress, one to a scheduler lookup and one to the drain, which reads the tag of the line that it is about to issue because the line address on the write and merge-read notices exists only in the tag SRAMs. The slot phase comes from a clk_ck phase counter among the leaf-level flops, never from the divider flops, because those are clocked far ahead of the other clk_ck sinks.

In its slot, the tag row of the beat's set is read. On the next clk_ck edge the compare and way select are registered, which is the one clk_ck cycle that the architecture allows for them. One cycle later the entry state and the tag are updated, and the beat's data and strobes are written into the line macros with the strobes expanded to a bit mask. A tag written in one cycle is bypassed to a read of the same set in that cycle. The slot owner is decoded one cycle ahead into two registers, so the tag read enable, which also opens the tag macros' read clock gates, is a choice among three registered requests and waits for no slot count.

Wide registers that load once per beat or per line (the read registers, the serializer's line register and the forward capture) are clock-gated through ``wdb_clock_gate``. Cells are LVT and RVT. SLVT is kept to the clock path and to logic paths that need it, and to at most 25% of the cells.

.. include:: pipeline.rst

Memories
========

All macros are the kit's register files, each behind its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 20 8 52 20

   * - Macro
     - Count
     - Contents
     - Size (um)
   * - ``fakeregfile_128x64``
     - 16
     - Line data. ``way[2]`` selects one of two groups of 8 macros, the row is ``{set, way[1:0]}``, and macro ``k`` of a group holds line bits ``64k+63:64k`` (slice ``k``)
     - 8.36 x 33.60
   * - ``fakeregfile_128x64``
     - 2
     - Byte-valid mask, one macro for each group, row ``{set, way[1:0]}``, bit ``i`` for byte ``i`` of the line
     - 8.36 x 33.60
   * - ``fakeregfile_32x46``
     - 4
     - Tags. Macro ``way[2:1]``, row ``set``, the tag of ``way[0] = 0`` in bits 22 to 0 and that of ``way[0] = 1`` in bits 45 to 23
     - 6.08 x 16.80

A beat writes the four data macros of its half in one group, with its strobes expanded to bits as the write mask. It sets its strobes in the group's mask macro by a masked write of ones. A new allocation writes the whole 64-bit mask row, so the mask never needs a read-modify-write. A drain or a forward reads 512 data bits and 64 mask bits from one group in one clk_ck cycle. For ``WAYS`` below 8 the unused ways are never allocated, and all 22 macros are still instantiated.

Every macro port is clocked by clk_ck through a clock gate of its own in the macro's wrapper, which the port's enable opens, with ``scan_en`` as its test enable. The macros' Liberty charges 1.345 pJ on every rising and every falling clock edge whatever the enables hold, 2.87 mW for each clock pin at 1,066.7 MHz, so a port clocked on every edge draws that power in every idle cycle. On release 1.3's workload the ports were enabled in 18% of their cycles and the clock pins took 126.2 of the macros' 168.4 mW (run record *Macro power on release 1.3's layout*). A read returns the row as it was before a write to the same row at the same edge, and the output holds until the next read. The kit gives the macros a typical timing view only (218 ps from clock to read data, 50 ps setup and hold on every input). A 10% derate is applied to them, so you should count 240 ps for a read and 55 ps for setup and hold. Every figure that rests on these views is an estimate. The macros have all their signal pins on one vertical edge, on M4, and block M1 to M4 over their whole area. Their supply pins are M4 stripes across the full width at a pitch of 0.768 um.

Entry protocol
==============

Each entry is in one of seven states. A line has at most one entry that is not FREE.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - State
     - Meaning
     - Takes beats
     - Lookup hits
   * - FREE
     - Not in use
     - no
     - no
   * - OPEN
     - Allocated, collecting beats
     - yes
     - yes
   * - QUEUED
     - Taken by a grant, waiting for the sequencer
     - yes
     - yes
   * - ISSUE
     - Closed to new matches, byte mask not yet sampled
     - no
     - yes
   * - MERGE_WAIT
     - Partial line waiting for its merge read
     - no
     - yes
   * - DRAIN
     - Write notice given, data phase not finished
     - no
     - yes
   * - RETIRE
     - Inside the write-to-read turnaround window
     - no
     - yes

A beat that hits an OPEN or QUEUED entry merges into it. A beat that misses allocates a FREE way of its set and opens a new entry. A beat whose line is held by a closed entry (ISSUE, MERGE_WAIT, DRAIN or RETIRE) waits until that entry is FREE and then allocates a new one. A beat that misses in a set with no FREE way also waits. While a beat waits, ingress is stopped and its set is reported to the scheduler, which must grant it. A wait that ends within a clk_q cycle may not be reported (Status outputs).

A grant names a set. The sequencer takes the oldest full OPEN entry of that set, or the oldest partial one when none is full, and moves it to QUEUED. An entry counts as full for this choice when each half was written by a beat with all 32 strobes set. A grant for a set with no OPEN entry is dropped and counted. Queued lines are closed in an order that changes bank group from one line to the next where the queue allows it, and no line is passed more than three times.

Closing a line takes two steps. The sequencer first moves the entry to ISSUE, which closes it to new matches. It samples the byte mask only after every beat that matched the entry before the close has been written, at least two clk_ck cycles later. Without that order, a beat that matched in the cycle of the close would be written after the mask was sampled, and a merge fill would overwrite its bytes with old DRAM data.

A full line, or any line while on-die ECC and link ECC are both off, gets a write notice and moves to DRAIN. A partial line with either ECC on gets a merge-read notice and waits in MERGE_WAIT. Its four returned beats pass the link-ECC decoder and fill the bytes whose mask bit is 0, the mask row is set to all ones, and the line then gets its write notice as a full line. An uncorrectable return is counted, and the merge read is issued again a limited number of times before the line is written with a sticky error flag set. A merge read that does not return within ``MERGE_TIMEOUT`` clk_ck cycles sets another sticky flag and is waited for, never issued again, because returns carry no identifier and a second read would shift every later return by one line.

A line in DRAIN moves to RETIRE after its fourth DFI beat and stays there for ``TWTR`` clk_ck cycles, the write-to-read turnaround window. It then becomes FREE, unless a forward is pending. An entry with a forward pending stays until the forward has read the SRAMs, so a way is never reallocated under a forward.

A lookup hits any entry that is not FREE. It is also compared with every beat that has been accepted on ``fe_`` but is not yet written into an entry (skid register, hand-off, compare stage and a waiting beat). Such a match is answered with a retry, and the scheduler issues the lookup again. The numbers, answers and port-level orderings of this protocol are given in *Write data buffer interface*.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Clock
     - Period
     - Source
     - Runs
   * - clk_ck
     - 937.5 ps
     - Port, from the PHY's PLL
     - SRAM ports, tag match, entries, drain, DFI
   * - clk_h
     - 1,875 ps
     - Divide-by-2 of clk_ck
     - Ingress, forwarding
   * - clk_q
     - 3,750 ps
     - Divide-by-4 of clk_ck
     - Scheduler link
   * - clk_cfg
     - 10 ns
     - Port, asynchronous to the others
     - Register port handshake

The dividers are two flops on clk_ck without a reset, and they run through every reset. clk_h is the half-rate flop and clk_q the quarter-rate flop, arranged so that every clk_q rising edge coincides with a clk_h and a clk_ck rising edge. Their phase is loaded from ``clk_sync``, a clk_ck-synchronous pulse that the controller's clock control gives to every block on the same clk_ck, so the front end, the scheduler and this block see one clk_h and clk_q phase. A pulse in phase changes nothing. The phase relation at the port is given in *Write data buffer interface*.

Each divided clock passes through ``wdb_clock_mux``, which selects clk_ck when ``test_mode`` is high. clk_h and clk_q are generated clocks of clk_ck on the QN pins of their clock flops (see Clocking). Each path among the three clocks is timed at its tightest edge pair, which is one clk_ck cycle between clk_ck and a divided clock and one clk_h cycle between clk_h and clk_q. No false path, multicycle path or clock group is set among them, so you must keep those crossings register to register. clk_cfg is asynchronous to all three.

Resets
------

``rst_n`` resets the clk_ck, clk_h and clk_q domains, the register file included, because it sits in clk_ck. ``cfg_rst_n`` resets the clk_cfg half of the register port. Both are asserted asynchronously and released through one synchronizer for each domain. ASAP7 has no scan flop with an asynchronous reset, so the logic takes synchronous resets from these synchronizers. Every valid, ready and acknowledge output is gated by its domain's asynchronously asserted reset. No port can therefore accept a transfer while the logic behind it is in reset, even before the first clock edge.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - While it is asserted
     - After it is released
   * - ``rst_n``
     - From the falling edge, ``fe_ready``, ``fwd_valid``, ``sch_req_ready``, ``sch_rsp_valid``, ``sch_grant_ready``, ``sch_wr_valid``, ``sch_rd_valid``, ``sch_stall_valid`` and ``dfi_wrdata_en`` are low. Every buffered line and every beat in flight is lost. A lookup taken before the fall whose answer has not been given gets none. A write whose notice was taken but whose four beats have not all been driven gets no further beats, so its DRAM line is undefined unless the controller cancels the write. Marked DFI returns are dropped. A register request gets no ``cfg_ack``, except that an access which the clk_ck half performed before the fall can still be acknowledged at the first or second clk_cfg edge after it. An acknowledge stays until ``cfg_req`` is low. The dividers keep running in phase.
     - Every entry is FREE and every register has its reset value, so ``CTRL.ENABLE`` is 0 and ingress stays closed until you set it. Ingress also stays closed, and marked DFI returns are discarded, until ``sch_merge_pend`` has been seen low once, so that a merge read issued before the reset can never fill a new line. A register request still pending is served with the reset values.
   * - ``cfg_rst_n``
     - ``cfg_ack`` is low from the falling edge, and a request in flight is dropped. A write in flight may or may not have taken effect, so you should read it back. Traffic and the register contents are not affected.
     - The next request starts once the clk_ck half has dropped its acknowledge of the dropped one. An access in the first clk_cfg cycle after the release is then served normally.

When both are asserted together, the whole block is reset. The domains of ``rst_n`` are released in the order clk_ck, clk_q, clk_h, so that the scheduler link is ready before ingress opens and the clk_ck pipeline is ready before either. The number of edges of each step is given in the Pipeline section.

The minimum lengths cover every clock, pipeline and handshake that each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - What it must clear
   * - ``rst_n``
     - 16 clk_ck cycles (15.0 ns, 4 clk_q cycles)
     - At power-up the dividers start in any state, and only a ``clk_sync`` pulse sets their phase. The clock control gives that pulse within the first 4 clk_ck cycles of the reset, and the remaining 12 cycles give every clk_h and clk_q flop at least three edges of the final phase while its reset is active. An out-of-phase pulse can shorten one clk_h or clk_q cycle, and these edges clear whatever that cycle left behind. Every control register of the pipelines is cleared directly at the first edge of its own clock, and the wide data registers are qualified by cleared valid bits, so the pipelines need only one edge of each clock inside the reset. The beat hand-off from clk_h to clk_ck and the answer from clk_ck to clk_q lie inside the domains of this reset, so both ends are cleared together. The register port's handshake sets the lower bound in time. An acknowledge that the reset cuts short on the clk_ck side must leave the clk_cfg synchronizer before the sampled clk_cfg copy of the core reset releases, which a reset of more than one clk_cfg plus one clk_ck cycle (10.9 ns) always allows. An access acknowledged after the fall must have left the clk_ck request synchronizer before the core takes accesses again, which needs one clk_cfg less one clk_ck cycle (9.1 ns). At power-up, a request flop on the clk_cfg side that starts at 1 must be cleared and flushed through the clk_ck synchronizer before the core releases, which needs one clk_cfg plus two clk_ck cycles (11.9 ns).
   * - ``cfg_rst_n``
     - 4 clk_cfg cycles (40 ns)
     - Any pulse that meets the flops' clear width clears the clk_cfg half, because the block starts a new request only after it has seen the clk_ck acknowledge low. The four cycles make sure that, before the release, a clock edge has cleared the request (the first edge may come a full cycle after the fall), the clk_ck half has seen the request drop and dropped its acknowledge (under three clk_ck cycles), and the acknowledge synchronizer has carried the low level (two edges). The first request after the release is then served at once.

At power-up you must assert ``cfg_rst_n`` no later than ``rst_n``, give the ``clk_sync`` pulse while ``rst_n`` is low, and release ``rst_n`` no earlier than 12 clk_ck cycles after that pulse.

Modes
-----

The block has two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are high, and the shift clock of 100 MHz enters on ``clk_ck`` and on ``clk_cfg``. The clk_h and clk_q flops are then clocked by clk_ck through the muxes. Eight chains are used, and each chain holds the flops of one clock domain only, so the shift-mode skew between the bypassed divided clocks and clk_ck touches no chain. Chains 0 to 4 hold the clk_ck flops, chain 5 the clk_h flops and chain 6 the clk_q flops, all shifting on clk_ck, and chain 7 holds the clk_cfg flops and shifts on clk_cfg. The clk_ck chains set the shift length. The clock flops, their phase registers, the phase-load register and the reset synchronizers are on no chain, and no chain ends on a synchronizer's first stage. The chains are stitched by location after global placement and reordered along the clock trees once these are built, so that consecutive flops share a leaf buffer wherever a chain allows it. Each chain keeps its length, its first and last flop and its ports. A shift hop between two leaves carries their skew as a hold requirement, and on the first routed layout such hops took 2,586 of the 8,866 hold buffers. ``rst_n`` and ``cfg_rst_n`` must be high in shift mode.

Floorplan
=========

Outline and core
----------------

The die is a 1.6:1 rectangle that stands north to south, because more than 900 of its pins are on the west and east edges. The core is sized so that the standard cells with scan, plus the macros, fill 54% of it at the start. Until the first synthesis gives the cell area, the estimate below is used, and the floorplan script recomputes every figure from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells with scan (estimate)
     - 5,400 um2
   * - 18 line macros at 8.36 x 33.60 um
     - 5,056 um2
   * - 4 tag macros at 6.08 x 16.80 um
     - 409 um2
   * - Core area at 54%
     - 20,120 um2
   * - Margin from core to die, on every edge
     - 2.16 um (eight rows)
   * - Die at 1.6:1
     - 115.7 um wide, 185.1 um high
   * - Core
     - 111.3 um wide, 180.7 um high (1.62:1)

The die, which is the block's outline, is sized at 1.6:1 and the core is taken from it, so the core stands slightly taller than 1.6:1. The script then rounds the core height to whole rows (0.27 um) and the width to whole sites (0.054 um), which leaves the estimate at about 111.3 by 180.6 um of core and 54.0% utilization. The release 1.9 layout's own netlist gives a die of 120.64 x 193.05 um (23,288.8 um2, 1.6003:1), a core of 116.32 x 188.73 um and 54.02% at the start.

Macro structures
----------------

The macros keep their pins on a vertical edge (orientations R0 and MY), because the pins are on M4 at one edge and M1 to M4 are blocked above them. The 18 line macros form two structures. Each structure is a pair of macro columns facing each other across a channel 15 um wide, which makes it 8.36 + 15.0 + 8.36 = 31.72 um wide. One row of a structure is one bit slice, with its group-0 macro west of the channel (MY) and its group-1 macro east of it (R0), so the group select and the read register of that slice sit in the channel at the pins. Slice j is row j of the west structure and slice j+4 is row j of the east structure, for j from 0 to 3, and the mask is the fifth row of the west structure. Both structures stand on the south edge of the core and stack their macros at the 33.6 um macro height, which is a whole number of M4 tracks, so every pin stays on track.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Structure
     - Size
   * - West, slices 0 to 3 and the mask
     - 31.72 um wide, 5 x 33.6 = 168.0 um high
   * - East, slices 4 to 7
     - 31.72 um wide, 4 x 33.6 = 134.4 um high
   * - Tags, 2 x 2 macros facing across a channel
     - The width of the west band, 2 x 16.8 = 33.6 um high
   * - Halo around the macros
     - 1.08 um (four rows), 2.16 um for the macro power grid

The width left by the two structures (about 47.9 um) is shared as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Band
     - Width
     - Contents
   * - West
     - 40%, about 19 um
     - Ingress and forwarding, lane j at the height of row j. The tag macros in the north-west corner, against the north edge of the core.
   * - Middle
     - 20%, about 10 um
     - Clock root, dividers and clock muxes at the centre of the core, read-address and write-address buffering
   * - East
     - 40%, about 19 um
     - Serializer, ECC encoder and decoder, DFI registers against the east edge
   * - North, above the east structure
     - about 46 um high
     - Tag match, entry state, drain sequencer, scheduler link, register port

The west structure takes 168.0 um of the 180.7 um core height, so the four tag macros stand beside its top rows, not above it. They form two facing columns of two macros, whose channel takes whatever the west band leaves between them (about 7 um, and at least 4 um). The tag match sits in and beside that channel, and the entry state east of it, near the north pins of the scheduler link.

Beat lane j (``fe_data[64j+63:64j]`` and ``fwd_data[64j+63:64j]``) serves slices j and j+4, which lie at one height, so its west pins are placed at the height of row j. A read register and the forward capture or the serializer are at most about 60 um apart, which the budgets below allow for. The channels are limited to 50% placement density so that the router can reach about 420 macro pins in each row.

Pins
----

The pin counts come from the port list in *Write data buffer interface*. The west and east pins use M4 and M6, and the north and south pins M5.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``fe_`` (319) and ``fwd_`` (294)
     - 613
     - Lane j at row j, ``fe_`` on M4 and ``fwd_`` on M6, 72 pins on each layer in 33.6 um (0.47 um, about 10 M4 tracks). Control pins at the mask row.
   * - East
     - ``dfi_`` (291), ``clk_ck``, ``clk_sync``
     - 293
     - Along the east structure, write pins on M4 and read pins on M6, byte lanes 0 to 7 south of the middle and 8 to 15 north of it, about 0.9 um on each layer. ``clk_ck`` and ``clk_sync`` within 1 um of the middle.
   * - North
     - ``sch_`` (147), ``cfg_`` (73), ``clk_cfg``, ``rst_n``, ``cfg_rst_n``
     - 223
     - ``sch_`` over the west half (0.38 um), ``rst_n`` at the middle, the register port and its clock and reset over the east half (0.75 um)
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - Within 10 um of the middle

The densest stretch is a beat lane, with 144 pins in 33.6 um on two layers. Each DFI byte lane keeps its data and DMI pins together, so the serializer and the decoder take each byte from one place.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins. Over the logic, the M5 and M6 straps are 0.12 um and 0.288 um wide at a pitch of 5.4 um. The M7 straps are 0.544 um wide and stand in VDD and VSS pairs at a pitch of 5.4 um, so that at least one pair crosses every macro.

Each macro column has a grid of its own. Its M5 straps are 0.504 um wide and lie exactly under the M7 pairs, where they cross every M4 supply stripe of the macros below. The line macros get M6 straps at a pitch of 8.4 um, four VDD and four VSS straps to a macro, and the tag macros keep the core's M6 straps. Where an M6 strap crosses an M7 pair, M7, M6 and M5 are joined by stacked vias, so that no macro current runs along M6, and pdngen trims each M6 strap to the stacks that it joins. This matters because M1 to M4 are blocked over the macros and M5 and M7 run north to south, so M6 is the only east-west layer there, and about 290 east-west signals of each 33.6 um row rely on it. The core grid keeps 2.16 um away from both vertical edges of each line macro column, and the halo leaves out the top and bottom, because the macros of a column abut and a halo above and below would cut their M5 straps short. The M7 pairs start 1 um into the core. This keeps the pair over the east tag column, and the M5 straps under it, clear of the mask macro's halo, which would remove them.

The drop budget is 3% of the supply on each rail, which is 21 mV at the typical corner (0.70 V) where the workload's power is measured. The grid is sized for 2.5% (17.5 mV). The specification's 2.0 mW for a data or mask macro and 0.8 mW for a tag macro are added to the power that the macros' Liberty views give for the workload (about 5.9 mW for each macro), so the grid must carry the following currents. These figures are for macros clocked on every edge, as up to release 1.3. With the macro clocks gated (release 1.4) a macro draws about 3 mW with the specification's power added, and the same grid stands with more margin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power
     - Current at 0.70 V
     - Density
   * - Data or mask macro (18)
     - 7.88 mW
     - 11.3 mA
     - 40 uA/um2
   * - Tag macro (4)
     - 6.67 mW
     - 9.5 mA
     - 93 uA/um2
   * - Standard cells
     - 23.6 mW
     - 34 mA
     - about 2 uA/um2

The macros set the grid. The worst path is into a line macro that has one VDD strap above it, as in the two columns whose second M7 pair falls just outside the macro. The analysis takes 0.46 ohm per square on M5, and 8.2 and 11.8 ohm for each V6 and V5 cut, and the drop adds up as follows:

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Segment
     - Resistance
     - Drop
   * - M6 to M7 vias, 21 cuts, a quarter of the macro's current each
     - 0.39 ohm
     - 1.1 mV
   * - M5 to M6 vias, 9 cuts, the same current
     - 1.31 ohm
     - 3.7 mV
   * - M5 strap, halfway between stacks 8.4 um apart
     - 0.92 ohm/um
     - 2.7 mV
   * - M4 to M5 vias, 8 cuts on each of 43 stripes
     - 0.034 ohm
     - 0.4 mV
   * - Total, against 17.5 mV
     -
     - about 8 mV

A tag macro draws more current for its area, but it is half as high and has three core M6 straps over it, which gives about 9 mV by the same sum. The M7 pins are fed along their whole length, so they add nothing. The first grid had one M6 strap for each line macro, two cuts at each of its M5 crossings and about 2 um of M6 between M7 and M5. At the full macro current it read 6.1% on both rails.

With the M7 pairs 5.4 um apart, the cells' current runs at most 2.7 um along M6 before it reaches M7.

This grid was put in place of the first one on the first routed layout and analysed at that layout's workload power (192 mW). It read 1.67% on VDD and 2.13% on VSS, both worst at a macro of the west tag column, and under 1% at the line macros. The tag macros read more than the sum above, because the pair over the west tag column lies 1 um from the macros' west edge, and their M4 stripes carry the current up to 5 um to it. The signed-off drop is the one measured on the final layout. On the release runs of releases 1.0 to 1.3 it was 2.13% (14.9 mV) on VSS and 1.67% on VDD, as on the third and fourth closing runs. On release 1.4, at the workload's 86.1 mW, it is 1.19% (8.36 mV) on VSS and 0.98% on VDD.

Clocking
--------

``clk_ck`` enters at the middle of the east edge and is carried on M6 to the centre of the core, where the dividers and clock muxes are placed, so that all three trees start at one point. The tree stage balances the three clocks' sinks to one depth, so the clk_ck branch takes about the delay of the divider and mux. The divider, the clock muxes, the clock gates and the clock buffers are SLVT. Clock nets are routed on the signal layers, M2 to M7. Held to M5 to M7, the branches that cross the macro columns were detoured by the global router round congested cells, up to three times their length.

Each divided clock comes from a clock flop of its own, ``clocks.half_divider_reg`` and ``clocks.quarter_divider_reg``, clocked by clk_ck. The kit's flops that synthesis may use have only QN, and a register mapped in the usual way gets an inverter between QN and its mux, so a clock created on the flop would have to be inverted. Each clock flop therefore holds the complement of its next phase, so that QN carries the clock in its true phase and drives the A1 input of its mux and nothing else. The phase registers ``half_phase`` and ``quarter_phase`` keep counting and feed only the next-state logic. Synthesis maps each clock flop to an SLVT DFFHQNx1 and stops if its QN net has any load other than its mux. The clock flops are assigned with blocking assignments, so that in simulation clk_h and clk_q rise before any clk_ck register updates, as they do in the balanced trees. An instance of the kit's flop takes its simulation model from Liberty, which updates QN after the clk_ck registers, and every clk_ck to clk_h or clk_q transfer at a common edge would then simulate as a zero-cycle path.

clk_h and clk_q are generated clocks of clk_ck, divided by 2 and by 4, created on the QN pins of the clock flops (``clocks.half_divider_reg/QN`` and ``clocks.quarter_divider_reg/QN``) with their source at the ``clk_ck`` port. Neither is inverted, and every register of either clock captures on its rising edge, which rises with a clk_ck rising edge. Every stage, sign-off and the hand-off views use this form. The tree builder finds each divided clock at its clock flop's QN net, skips that net because the mux is its only sink, and builds the tree below the root buffer that the tree stage places after the mux. On the first layout with these clock flops, the tree stage wrote the same database with the clocks on the flops as with the clocks on the muxes (run record *Release run (release 1.2)*). No false path, multicycle path or clock group is set among clk_ck, clk_h and clk_q in any mode. The only exceptions in the constraints are the bounds on the clk_cfg crossings and on the asynchronous resets.

Insertion delay, dividers included, must stay under 420 ps at the slow corner, to match the controller's other blocks. It is spent as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget at SS
   * - Trunk from the east pin to the branch point at the centre, about 60 um
     - 60 ps
   * - Below the branch point, for each of clk_ck, clk_h and clk_q: its branch (the clk_ck branch, or the divider flop and clock mux) and its tree to the sinks, up to about 150 um of Manhattan distance
     - 330 ps
   * - Margin
     - at least 30 ps
   * - Total
     - 420 ps

Up to release 1.5 the budget split the part below the branch point into 100 ps for the divider and mux, or the matching delay on the clk_ck branch, and 230 ps for each tree. The tree stage does not build to that split. It pads every sink to the deepest padded path, so the clk_ck branch takes whatever delay that depth leaves and the clk_ck tree the rest. The paths of the three clocks part at the branch point, so each clock's branch and tree together are the part of its clock paths that is not shared. Delay moved between the clk_ck branch and the clk_ck tree therefore changes no arrival, no skew, no pair spread and no common-path credit. The old split was not even measured alike for the three clocks, since clk_q's root buffer counts into its tree and clk_ck's into its branch. From release 1.6 each clock's branch and tree are held together within 330 ps, the sum of the old segments, and the clock report (``make clock-report``) fails on the trunk, on each clock's branch and tree, on the insertion, on a margin under 30 ps, on each domain's skew and on each pair's spread. It still prints each branch (or divider and mux) and each tree as a figure without a limit. Release 1.5's figures below the branch point were 307.8 ps for clk_ck (60.6 + 247.2), 297.9 for clk_h and 293.9 for clk_q (review row WR-30).

The release run of release 1.9 measured 369.7 ps of insertion at SS with 50.3 ps of margin, 49.2 ps of trunk, and 320.5 (clk_ck: 40.9 ps of branch and 279.6 of tree), 313.5 (clk_h) and 302.9 ps (clk_q) below the branch point, each within 330 ps (run record *Release run (release 1.9)*). The trees are balanced to the depth of the deepest padded tree, so each tree's figure is what that depth leaves after the trunk and the branch or divider. clk_q's root delay counts into its tree, and clk_ck's into its branch.

The trees below the branch point are built by the tree builder from leaf clusters of up to 30 registers and 30 um across, with a buffer on every tree wire longer than 40 um, so that no wire above the leaves is long enough for the router's choice of layer to move its delay (one such net of 116 um took 40 ps in one run and 79 ps in the next). A clock gate whose registers spread over more than 150 um is copied, one copy for each 150 um along the longer side of its registers, and each copy takes its share of them, sorted along that side, with the same enable and test enable. One gate in front of the forward output registers, which follow the ``fwd_`` pins along the whole west edge, had a tree below it 253.8 ps deep on the estimate, and every other tree was padded to it. Each clock gate is then placed a quarter of the way from its root to the middle of its registers, which took 9 ps off the deepest tree against halfway. Registers left more than a cluster's diameter from their leaf are moved to a nearer leaf of the same tree, or given a leaf buffer of their own. The tree stage then runs as a string of sessions, each of which reads the database that the one before wrote, because within one session the placement estimate kept the old wires of nets edited through the database (a net that read 14.9 ps of slew in the session read 145.5 ps in a fresh one). Every clock buffer and gate is upsized until its pins see at most 55 ps of slew at the slow corner on the placement estimate, which keeps the routed clock-pin slew within the 60 ps that sign-off allows at the typical corner. A net whose driver reaches the largest size with its pins still too slow is split: each half of its loads gets a buffer of its own at its middle, and a load alone gets one halfway to it, save a clock buffer or gate alone in its half within 40 um of the driver (the tree builder's buffer distance), which stays on the net. A split buffer in front of such a load shares no load and repeats no long wire; it only adds a stage, and in release 1.4 one such buffer, made when a net with two clock buffers 30 and 78 um from its driver was split for the far one's slew, lay on the clk_ck tree's latest path (run record *Tree stage, release 1.5*, review row WR-29). Otherwise the split adds the same stage to every load of the net, so the tree below stays balanced. Before the balancing only nets over 90 ps are split, because the balancing's delay buffers take pins off the nets above them and most slower nets are fast enough once padded. After each balancing pass a net above the leaves is split over 72 ps and a leaf net over 60 ps. On the release 1.0 layout the extracted slew read up to 1.04 times the estimate above the leaves and up to 1.25 times on leaf nets, so these thresholds keep the routed clock-pin slew 5 ps under the constraints' 80 ps. The clock cells are legalized before the trees are balanced, since legalizing them afterwards moved them by up to 8 um and added 14 ps to the latest sink. The earlier trees are then delayed in front of their root buffers by whole delay steps, and early branches in front of their drivers, until their latest sinks meet the latest sink of the three trees; rounding a root to the nearest step instead set the target 9.2 ps past the latest tree in a trial. A register or macro that hangs on a net above the leaves is delayed on its own in the same way. Each chain of delay buffers runs from the driver of the net towards the pin it delays, so that each buffer drives a share of the wire; a chain that would leave more than 80 um to each buffer starts a segment away from the driver. The drivers are sized once more after the balancing. Because the padding makes the nets above it lighter, each pass measures how deep the padded trees are without their delay buffers. Where the target lies half a step or more past that depth, or a net was split after the pass, the next pass removes every delay buffer and balances again to the measured depth, each root taking its steps from its own tree's padded depth. The stage runs up to four passes, and further passes, up to eight in all, while the last one ends with a tree whose latest sink lies more than half a step past its limit on the estimate, because a net split after the padding puts a stage in front of sinks that may have no delay buffer above them. The tree builder's own delay chains, which balance each register tree against the gated trees of its clock, are kept: removed, they left the clk_h register tree's root on the clk_h root net, which was then split (run record *Tree stage trials for release 1.1*). In each pass after the first, finer delay cells fill the clk_ck branch past the root's whole steps, up to the balance or 99 ps on the estimate. After each pass's splits, a sink left past the balance gets a faster size of the lowest delay or macro buffer above it, or loses that delay buffer, because a delay buffer that drives a long wire adds more than a step. A macro buffer already at its largest size hands this to the nearest delay buffer above it. A tree whose late sinks have no such buffer above them loses one delay step at its root. In the fit rounds no clk_ck sink may pass the divided clocks' latest sink (run record *Tree stage trials for release 1.2*). This limit bounds the depth of the clk_ck tree on the estimate and protects no path: on release 1.5's layout the clk_ck sinks past the divided clocks' latest that exchange data with clk_h or clk_q are within 3.0 ps of it at SS with at least 38.3 ps of hold, and none exchanges data at FF (run record *Clock traces on release 1.5's layout*). The clock report lists the latest sink of each domain, from which the routed figure is read, and sets no limit on it, since timing between the clocks is held by the pair spread and by sign-off.

Skew must stay within 80 ps in each domain, and between the clk_ck, clk_h and clk_q sinks that exchange data. The two divider flops are clocked at the branch point, about 330 ps ahead of the other clk_ck sinks. They take data only from the phase registers and the phase-load register, and they drive only their muxes, so they are left out of the skew figures, and the reports say so. The phase registers and the phase-load register are placed beside them but are clocked as ordinary leaves of the clk_ck tree, like the slot counter's own copy of ``clk_sync``. The ``clk_sync`` budget counts from the mean clock arrival, so a phase-load register at the branch point would lose those 330 ps and miss it. From these leaf-level registers to the divider flops the capture clock is early, which leaves about 500 ps for those short paths and makes their hold trivial.

The spread between two of the synchronous clocks is measured over the sinks that exchange data between them. A sink is the clock pin of a register or a macro. Clock gates are cells of the tree, and a path into a gate's enable is timed against the gate's own clock pin, so neither the gate nor that path counts. A sink of one clock exchanges data with the other clock when a timed path runs between it and a sink of the other clock, in either direction. Each such register pair contributes both its clock pins, the launching one on one side and the capturing one on the other. The spread of a pair is the latest minus the earliest late arrival of the rising edge over the sinks of both sides, and it must be within 80 ps at SS and at FF. Each corner is timed alone on extracted parasitics, because with both loaded a divided clock's latency mixes the corners. The divider flops have no timed path to a clk_h or clk_q sink, and they are left out for the reason given above. The clock-pair report of ``make signoff`` (``make clock-pairs``) lists, for each pair and corner, the launching and capturing sinks of each side, the earliest and latest of them, the spread and the linked register pair whose arrivals differ most, so that you can repeat the figure from the report.

In shift mode the clock muxes pass clk_ck to the clk_h and clk_q trees without the dividers. Each mux bypass input is therefore given three BUFx2, about a clock flop's clock to QN (27 ps at the fast corner), so the three trees keep their functional balance in shift mode and the shift paths into the divided trees need only a few hold buffers. Release 1.2 kept the three BUFx4 that had matched the divider and its inverter, so the clk_h and clk_q trees came 14 ps late in shift mode and the shift-mode hold session took 206 hold cells (review row WR-26).

The line and tag macros are clocked from the register tree, not from a tree of their own. Each macro port has a clock gate of its own in the macro's wrapper, opened by the port's enable (``read_enable`` or ``write_enable``), the enable that the macro's own ``ren_in`` or ``wen_in`` takes, and ``scan_en`` as its test enable. The 44 gates are not shared. The data slices of a group share one read enable and pairs of slices one write enable, so sharing would save gates, but a shared gate serves macros spread over 130 um of the die's height and needs a tree of its own below it, while a gate at each clock pin keeps the macros where the macro buffers had them. The 44 gates take about 25 um2, and each loads its clock net with 2 to 6 fF and takes a few fJ on each edge, against 1.345 pJ at a macro clock pin. The tree stage takes the gates off clk_ck before the tree builder runs and hangs each macro on a buffer beside it, a sibling of the nearest register leaf's parent. The buffer drives the macro's two gates, each at its clock pin, so the macro sees two stages below that net as the leaf's registers do. The buffer and the gates are sized together (BUFx2 to BUFx12f, ICGx4 to ICGx8DC) so that the macro is clocked with that leaf's registers, and the balancing pads a macro that is still early. The trials behind this choice are in run record *Tree stage trials for release 1.4*. A macro must not hang below a register gate, because it would then be clocked only while that gate is open.

Every macro input needs 55 ps of hold plus 8 ps of uncertainty, and a register beside it gives about 30 ps of clock-to-output at the fast corner, so the macro inputs take hold cells. A gate's enable is set up against the gate's own clock pin, one stage ahead of the macro's, and every enable comes from registers through a few gates: the data and mask read enables are registers, the write enables decode the beat and fill registers, and the tag read enable chooses among three registered requests by the slot registers (*Pipeline* above). The gates' setup is timed at sign-off without an exception.

Budgets
=======

The budgets below are at the slow corner, with 5% OCV on cells and nets and the 10% macro derate included in the delays. The setup uncertainty of a path is that of its capturing clock (28.1 ps for clk_ck, 56.3 ps for clk_h and 112.5 ps for clk_q), which is 3% of that clock's own period and not of the path's window. A crossing between clk_ck and a divided clock is one clk_ck cycle long, and one between clk_h and clk_q is one clk_h cycle long. Port budgets count from the mean clock arrival at the port registers. A register costs about 70 ps of clock-to-output and 20 ps of setup in LVT. The clock reserve is 30 ps between neighbouring sinks and the full 80 ps of skew between distant ones or between domains.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 12 14 20

   * - Segment
     - Clocks
     - Window
     - Uncertainty and reserve
     - Fixed delays
     - Left for logic and wire
   * - Tag read, 23-bit compare and way select
     - clk_ck to clk_ck
     - 937.5
     - 28 + 30
     - 240 read, 20 setup
     - 620
   * - SRAM read to read register in the channel
     - clk_ck to clk_ck
     - 937.5
     - 28 + 30
     - 240 read, 20 setup
     - 620, for the group select and 10 um
   * - Read register to serializer, about 60 um
     - clk_ck to clk_ck
     - 937.5
     - 28 + 80
     - 90
     - 740
   * - Read register to forward capture, about 60 um
     - clk_ck to clk_h
     - 937.5
     - 56 + 80
     - 90
     - 710
   * - DFI output register to pin
     - clk_ck to port
     - 328.5
     - 28 + 30
     - 70
     - 200, so the registers stand against the east edge
   * - Pin to DFI input register
     - port to clk_ck
     - 328.5
     - 28 + 30
     - 20
     - 250
   * - ``clk_sync`` pin to the phase-load and slot registers
     - port to clk_ck
     - 328.5
     - 28 + 30
     - 20
     - 250, for about 60 um to the centre
   * - Ingress hand-off
     - clk_h to clk_ck
     - 937.5
     - 28 + 80
     - 90
     - 740
   * - ``fe_`` pins to skid register, ``fe_ready`` and ``fwd_`` to pins
     - port and clk_h
     - 1,030
     - 56 + 30
     - 20 in, 70 out
     - 920 in, 870 out
   * - Lookup, front and skid registers to their clk_ck copies
     - clk_q or clk_h to clk_ck
     - 937.5
     - 28 + 80
     - 90
     - 740 for the wire alone, since every compare works from the copies
   * - Merge-return register through the ECC decoder to the fill register
     - clk_ck to clk_ck
     - 937.5
     - 28 + 30
     - 90
     - 790, for about eight XOR levels, with the error flags registered before the entry state and the drain use them
   * - Lookup to answer register, last step into clk_q
     - clk_ck to clk_q
     - 937.5
     - 113 + 80
     - 90
     - 655
   * - ``sch_`` pins to and from the link registers
     - port and clk_q
     - 2,250
     - 113 + 30
     - 20 in, 70 out
     - 2,090 in, 2,040 out
   * - Write register to macro input, about 60 um
     - clk_ck to clk_ck
     - 937.5
     - 28 + 80 + 30 early macro clock
     - 70, 55 setup
     - 675

All figures are in ps. The tag read and compare is the tightest logic segment. Its 620 ps must hold the compare of eight 23-bit tags, the hit and way select, the free-way choice by age and the tag-write bypass, so the tag match is placed beside the tag macros. The SRAM read into the channel has ample slack by design, because the read register isolates the macro output, whose slew grows quickly with load, from the 60 um run that follows. The lookup answer spans two clk_q cycles (eight clk_ck cycles) with one lookup slot in each clk_q cycle, and only its last step, from a clk_ck register into the clk_q answer register, is a short path. The register port's paths cross clock domains through synchronizers and are bounded to one clk_ck period. Note that ``dfi_rddata_valid`` and ``dfi_rddata_merge`` also enable the clock gate of the merge-return register. A gate's enable must be set up before the gate's own clock, which leads the registers by about 40 ps, so that gate stands against the east edge with about 210 ps left for the input path.

On the release run of release 1.1 every segment above met its budget at sign-off, with +13.6 ps of setup slack at worst (+10.9 ps on release 1.0's). The tag read and compare kept 104.7 ps of slack at SS, with 239.8 ps of macro read, to ``tag_match.lookup_way[1]_reg``, timed alone on that run's extracted parasitics (106.6 ps on release 1.0's, 123.2 ps on the third closing run's).

For hold, every crossing among clk_ck, clk_h and clk_q is a same-edge path between trees that match within 80 ps, with 8 ps of hold uncertainty. The macro inputs are covered by the early macro clock described under Clocking.

The flow repairs hold by class of path, each in a session of its own. With both corners loaded in one session, a divided clock takes the slow corner's latency up to its divider at the fast corner too, so a repair there mends misses that sign-off, which reads one corner at a time, does not see: on the fourth closing run's tree 1,841 endpoints missed with both corners loaded and 1,179 with the fast corner alone. Register-to-register and register-to-macro paths are therefore repaired with one corner loaded, FF and then SS, and port paths with both, because a repair of the port paths at FF alone broke setup at SS on 43 DFI port paths (-109 ps). The shift mode is repaired with both corners, since its muxes bypass the dividers. The same split runs after the tree, at global route (port paths only) and in the ECO on the extracted wires. On the fourth closing run's tree the hold stage then added 773 buffers at FF, none at SS and 508 on port paths, against 2,134 in one repair of every path at both corners. The hold sessions on the routed layout only add their buffers, and the ECO's own session places and routes them. Its incremental global route takes up only the nets that change while it runs, so the ECO gives each net that it routes again a new database net. Each session on the extracted wires times the nets that its repair edited by their placement estimate, because they have no wire yet, and every other net by its extracted wire, all written into one SPEF that the next session reads. It then puts a delay cell in front of every endpoint still under the margin. On the release 1.1 layout sign-off's worst hold agreed with these sessions within 0.2 ps in each mode and corner. Release 1.0 was built before the split and has 2,287 hold cells, and release 1.1 has 1,276 (709 functional, 43 on scan hops and 524 on port paths).

Verification and sign-off
=========================

Protocol models
---------------

The entry protocol and the tag-match pipeline are model-checked in Murphi before their RTL is written, at the smallest size at which requests collide: one set of two ways and three lines. The message model covers beats, grants, lookups, notices, merge returns, resets and retirement, and treats any message that a state does not expect as an error. The cycle model follows the tag-match pipeline clock by clock with all its tables, and with only the stalls and bypasses stated here. Both check that a line has at most one entry, that a lookup returns the newest bytes or a retry, that the writes of a line reach DFI in order, and that the protocol cannot deadlock under a fair scheduler. ``make model`` runs them outside CI, and each counterexample becomes a bench test.

Model results
-------------

Both models were run with rumur on four threads, each well inside the five-minute limit, and found no error. Every invariant held, every liveness property was proved, and every review case that they cover as a reachable state was reached.

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 14 14

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - Message model
     - One set, two ways, three lines, two bytes a line, both ECC modes, at most one ``rst_n`` pulse
     - 1,031,618
     - 51 s
     - No error
   * - Cycle model
     - One set, two ways, three lines, two bytes a line, one rule for each clk_ck edge
     - 894,688
     - 155 s
     - No error

Three lines are the fewest at which a beat can miss in a full set of two ways, and without that stall the WR-07 case cannot be reached. Each beat writes a new value of its byte, and values are stored relative to the newest, so a lost, stale or reordered byte always shows without version numbers in the state.

The message model leaves out cycle timing, beats in flight ahead of the tag match, register writes and mode changes, ``cfg_rst_n``, more than one reset, and a reset while a write notice waits for its data phase. The cycle model leaves out the answer and forward port timing (its check is made at the forward read), the skid register and the clk_h hand-off, notice handshakes, merge timeouts, uncorrectable returns and resets (all in the message model), and the bank-group order, which is empty with one set. Drain and retirement may fall on any edge in it, which covers every ``WRLAT`` and ``TWTR``.

Neither model fixes the grant's oldest-first choice or the bank-group order, so they hold for any such policy. Where the models had to decide something that this specification had left open, the specification now takes the following.

- The partial-hit rule runs from the lookup, not from its answer. Counted from the answer, a beat could merge, the line drain and its write notice be taken between the lookup and the answer, and the read would return a mix of old and new bytes. *Write data buffer interface* states the rule.
- After ``rst_n`` alone, a lookup taken before the reset whose answer has not been given gets none, and the scheduler presents it again.
- A lookup is retried for as long as a beat of its line is in flight, so the front end must not write one line without pause. The interface states the rule.
- The first forward beat comes with the answer, not before it.

The cycle model was checked with a slot plan one clk_ck edge earlier than the Pipeline section's, and with a cut-off one clk_h edge earlier, because the RTL registers each beat at the pins before its tag read. Its checks hold for that plan only. It must be changed to the Pipeline section's slots and cut-off and run again. In the RTL's plan, the earliest write into a way held for a forward comes three edges after the forward read, where the model's plan had one edge of margin.

Each counterexample comes from a deliberate fault, kept as a patch, and shows a rule that the RTL must keep. ``make -C model faults`` checks that each patch still fails with its stated message.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Fault
     - Failure found
     - Bench run and check
   * - Mask sampled in the close cycle
     - A beat matched at the close is written after the sample, so the drained line misses an accepted byte, or a merge fill overwrites it (WR-14)
     - ``stall``, close-race
   * - Way freed under a pending forward
     - The forward reads a way that is FREE or holds another line (WR-07)
     - ``forward``, DR-07
   * - No tag write bypass
     - Two beats of a new line in consecutive clk_h cycles open two entries for one line
     - Every run with full lines, scoreboard of writes and lookups
   * - Lookup not compared with the compare stage
     - A lookup misses while newer bytes are buffered (WR-03)
     - ``stall``, DR-03, and lookups aimed at lines just written in ``forward`` and ``random``
   * - Merge read issued again at its timeout
     - A return arrives when the block expects none (WR-13)
     - ``ecc``, merge-timeout-no-reissue
   * - No merge sync after ``rst_n``
     - A merge read issued before the reset fills a new line (WR-17)
     - ``reset_core``, stale-merge-discard
   * - Partial-hit rule counted from the answer
     - A read returns a mix of old and new bytes (WR-15)
     - The bench's scheduler keeps the rule in every run, check partial-hit-read-order
   * - Merge-read wait narrower than the time base
     - A prompt return across a wrap of the time base sets ``STATUS.MERGE_TIMEOUT``, or a wait past 0xFFFF never does
     - ``merge``, merge-timeout-limit
   * - Only the head of the merge queue timed
     - A merge read behind a held one is flagged only when it reaches the head, and never if its wait there has passed the 2^17-cycle time base
     - ``ecc``, merge-timeout-behind
   * - Corrected words counted before the beat is taken
     - A discarded stray beat counts in ``ECC_CORRECTED``
     - ``ecc``, stray-beat-discard
   * - Register completion decoded from an asynchronously cleared term
     - ``rst_n`` falling at a clk_cfg edge splits the request and acknowledge flops, so an acknowledged access is performed again or ``cfg_ack`` rises with no request
     - Register-port unit testbench (``make reg-port-reset``), which deposits the split state
   * - Register acknowledge dropped one edge after it rises
     - ``cfg_ack`` falls while ``cfg_req`` is high, and a request held past that edge is performed and acknowledged again
     - Register port handshake bench (``make cfg-handshake``), which holds ``cfg_req`` up to six edges after ``cfg_ack``

Reference model and testbench
-----------------------------

A transaction-level reference model follows this specification and the interface document. The self-checking top-level testbench is written from them by someone other than the RTL's author. It drives the neighbours as the interface rules require, compares every port against the model, and names each check after the review row (DR-01 to DR-08) or the rule that it covers. Every run reports its progress as it goes, and a watchdog ends a run that stops making progress.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``workload``
     - Full lines and a lookup in every clk_q cycle. It prints ``FIGURE ingress_gbytes_per_s`` and ``FIGURE drain_gbytes_per_s`` over the steady state, with a goal of 17.0 for each, and gives the activity for power.
   * - ``merge``
     - Partial lines, merges and allocations, read-merge-write in each ECC mode, then with ``MERGE_TIMEOUT`` at 0xFFFF one merge read returned at exactly its limit and one a cycle later, the first waiting across cycle 65,536 after the release
   * - ``ecc``
     - Marked beats with single and double errors while no merge read is outstanding, single and double link-ECC errors in merge returns, three uncorrectable returns of one line, ordinary returns between merge returns, a return held past ``MERGE_TIMEOUT``, then a merge read behind a held one, flagged at its own limit and only once, and one that reaches the head after a wait past 131,072 cycles
   * - ``forward``
     - Lookups on lines just written and across the end of RETIRE, the read-before-write rule for partial hits
   * - ``stall``
     - A full set and its stall, a beat behind a closed entry, a grant between the halves of a line, beats around the close of a queued line
   * - ``regs``
     - Reset values, ingress closed until ``CTRL.ENABLE``, refused mode writes, counters
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic at each clk_q phase with merge reads outstanding, at the minimum length, and an access in the first cycle after it
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in each cycle of a register request, and an access in the first cycle after it
   * - ``reset_both``
     - Both resets together at their minimum lengths, and ``rst_n`` alone in each cycle of a register request
   * - ``random``
     - Random traffic on every port against the model

A second bench of the same top, ``wdb_cfg_handshake_tb``, drives the register port alone, with no traffic, in three runs at three phases of clk_cfg. Its requester holds ``cfg_req`` for 0 to 6 edges after it sees ``cfg_ack`` and raises the next request 0 to 4 edges after ``cfg_ack`` is low. At every clk_cfg edge it checks that ``cfg_ack`` rises at the third or fourth edge after the request and once for it, falls only at an edge at which ``cfg_req`` is sampled low and no later than the third edge after that, and that ``cfg_rdata`` holds the register's value while ``cfg_ack`` is high. The sign-off command's coverage and mutants checks run it as the configuration's extra bench, and ``make cfg-handshake`` runs it alone.

Sign-off
--------

Sign-off is ``signoff run signoff/wdb.toml``, in both modes at the slow and fast corners. The project's own scripts measure what that command doesn't: skew and insertion delay, the per-pair arrival spread of clk_ck, clk_h and clk_q at both corners (within 80 ps), the SLVT share, the starting utilization and outline, clock slew wherever the constraints limit it, a scan shift through every chain, a four-state simulation in which no control output is unknown after reset, a unit testbench of the register port that lets ``rst_n`` fall in every phase of an access, and the register port's handshake at the block's ports with the request held after its acknowledge. The block is flat, so no timing across levels is needed.

The RTL is frozen at commit b256afa, after the first routed layout and its sign-off run. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit. Commit 7b449bf declares ``drain.stage_valid`` as a packed vector, because synthesis numbered the flops of the unpacked array from its last element and the proof against the RTL paired them end for end, with the function unchanged. Commits eab2a9c and ffd5c2b mend three faults of release 1.6, in the merge-timeout time base, in the count of corrected words and in the register port's completion across a fall of ``rst_n`` (run record *RTL faults of release 1.6*). Commit 55f584a times every outstanding merge read from its own notice, where release 1.7 timed only the head of the merge queue (run record *RTL fault of release 1.7*).
