#################
Integration notes
#################

The write data buffer ``wdb`` is one flat ASAP7 block of 120.64 x 193.05 um. The application processor carries four instances, one for each x16 channel of the LPDDR5X controller, and each instance serves its own channel's front end, scheduler, register port and DFI. Its ports and registers are specified in *Write data buffer interface*, and its floorplan, clocking and budgets in *Write data buffer specification*. These notes cover what you need to place the four instances in the chip and time them there.

Placement
=========

Place each instance with its east edge towards its channel's PHY, because the DFI pins and ``clk_ck`` are on that edge. The front end's ``fe_`` and ``fwd_`` pins are on the west edge, with lane j at the height of the block's row j, and the scheduler and register port are on the north edge. The block obstructs M1 to M7 over its whole outline, so the chip can route across it on M8 and M9 only. A mirrored instance (MY) puts DFI on the west edge. Its north and south pins then lie at 120.64 um minus their offset, so you must check that they still fall on the chip's M5 tracks.

Clocks
======

``clk_ck`` enters on M6 at the middle of the east edge, with ``clk_sync`` on M4 beside it. The block divides ``clk_ck`` by 2 and by 4 into clk_h and clk_q, and ``clk_sync`` sets their phase. Drive ``clk_sync`` from the clock control of the channel, registered on the same ``clk_ck``, to every block of that channel that divides ``clk_ck``, so that the front end's clk_h and the scheduler's clk_q have the phase of this block's. The rules for the pulse are given in *Write data buffer interface* (Clock phase).

The port budgets count from the mean clock arrival at the block's registers. Balance the chip's ``clk_ck`` tree so that the edge reaches each instance's ``clk_ck`` pin earlier than the neighbouring registers by the block's own mean latency, so that the registers on both sides of every port see the same mean arrival. The Liberty models carry that latency in every ``clk_ck`` arc, so chip-level timing with them shows any error in that balance as slack. The clk_h and clk_q ports need no tree of their own at the chip, because each block balances its divided trees to its ``clk_ck`` tree. Inside this block, the sinks that exchange data between ``clk_ck`` and a divided clock must lie within 80 ps of each other, which the clock-pair report of every sign-off run checks.

The mean latency was measured by ``make views`` on release 1.9's signed-off layout (run record *Release run (release 1.9)*), with extracted parasitics and one corner in each session.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean register clock arrival
     - SS
     - TT
     - FF
   * - ``clk_ck``
     - 308.9 ps
     - 239.8 ps
     - 202.8 ps
   * - clk_h
     - 307.6 ps
     - 237.1 ps
     - 199.1 ps
   * - clk_q
     - 308.7 ps
     - 240.4 ps
     - 203.2 ps
   * - ``clk_cfg``
     - 39.0 ps
     - 31.9 ps
     - 28.0 ps

Resets
======

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through synchronizers inside the block, so they need no synchronizing outside it. Their effect is specified in *Write data buffer specification* (Resets), and the chip's reset control must keep the following:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Order at power-up
   * - ``cfg_rst_n``
     - 4 clk_cfg cycles (40 ns)
     - Asserted no later than ``rst_n``
   * - ``rst_n``
     - 16 clk_ck cycles (15.0 ns)
     - Released at least 12 clk_ck cycles after a ``clk_sync`` pulse given while it is low

``rst_n`` and ``cfg_rst_n`` must be high in shift mode. If the controller asserts ``rst_n`` without resetting the scheduler, the scheduler must keep the rules that *Write data buffer interface* gives for that case.

Power
=====

``VDD`` and ``VSS`` are the block's M7 straps, 0.544 um wide, which run north to south over the whole height. Connect every strap from M8 along its length. On the workload the block draws 86.1 mW at the typical corner (0.70 V), about 123 mA for each instance: 5.73 mW in the clock cells, 9.47 mW in the registers, 6.00 mW in the logic and 64.88 mW in the macros, of which 39.20 mW is the specification's macro power for static IR drop. Each macro port's clock is gated by its enable, so the macros' power follows their accesses.

The block's static IR-drop limit is 3% of the supply on each rail (21 mV at 0.70 V), measured from its own M7 pins at the specification's macro powers. That is the block's share of the chip's drop budget. The drop of the chip's grid to the block's pins adds to it, so your grid must stay within what the chip's budget leaves after the block's 3%. On the release 1.9 layout the block's own drop is 1.23% (8.62 mV) on VSS and 0.94% on VDD at that power. On the same grid with every macro clocked on every edge (release 1.3, 190.0 mW) it was 2.13% (14.9 mV) and 1.67%.

Scan
====

In shift mode (``test_mode`` and ``scan_en`` high) eight chains run between ``scan_in[7:0]`` and ``scan_out[7:0]`` at 100 MHz. Chain 7 shifts on ``clk_cfg`` and the others on ``clk_ck``. Each chain holds the flops of one clock domain. The lengths on the last layout are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Flops
     - Domain
   * - 0 to 3
     - 1,448 each
     - clk_ck
   * - 4
     - 1,447
     - clk_ck
   * - 5
     - 1,220
     - clk_h
   * - 6
     - 160
     - clk_q
   * - 7
     - 44
     - clk_cfg

A full load therefore takes 1,448 shift cycles (14.5 us). The kit's scan flop has only an inverted output, so some chains invert. Take the order and the parity of each chain from ``scan_chains.txt`` in the views, which the flow writes when it stitches the chains. Tie ``test_mode`` and ``scan_en`` low in the chip's functional mode.

Views
=====

``make views`` builds every view from a checkout and the installed tools after the final stage, into ``build/wdb/views/``. None is kept in the repository. It reads the LEF and each Liberty back into OpenROAD once, so a view that can't be read stops the build.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Use
   * - ``wdb.gds``
     - The chip's stream-out. The register-file macros are empty cells, since the kit ships no layout for them.
   * - ``wdb.lef``
     - Placement and routing of the chip: the outline, every signal pin with its layer and shape, the ``VDD`` and ``VSS`` straps as pins, and obstructions on M1 to M7 over the whole block
   * - ``wdb_ss.lib``, ``wdb_tt.lib``, ``wdb_ff.lib``
     - Timing of the chip with the block as one cell
   * - ``wdb.v``
     - Final netlist without fill and tap cells, for simulation, equivalence and flat timing
   * - ``wdb_physical.v``
     - Final netlist with every fill and tap cell, for the chip's LVS
   * - ``wdb.spef``
     - Parasitics extracted from the final layout, for flat timing with ``wdb.v``. ASAP7 has one set of extraction rules, so this file serves every corner.
   * - ``wdb_func.sdc``, ``wdb_shift.sdc``
     - The clocks and port budgets of each mode at the block's pins, with clk_h and clk_q as clocks at the boundary. Derates and the crossings inside the block are left out.
   * - ``wdb_func_flat.sdc``, ``wdb_shift_flat.sdc``
     - Each mode's constraints as the block's sign-off reads them, with clk_h and clk_q generated on the divider flops and each port budget referred to a register, for timing the block flat with ``wdb.v`` and ``wdb.spef``
   * - ``scan_chains.txt``
     - Order and parity of the scan chains

Each Liberty model describes ``func`` mode, written from the extracted layout in a session with only its corner loaded, because a session with several corners gives the fast model the slow clock-to-output. The clock ports carry no driving cell while it is written, because ``write_timing_model`` would count that cell into every arc.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Model
     - Corner
     - Conditions
   * - ``wdb_ss.lib``
     - SS
     - 0.63 V, 100 C
   * - ``wdb_tt.lib``
     - TT
     - 0.70 V, 25 C
   * - ``wdb_ff.lib``
     - FF
     - 0.77 V, 0 C

Note that the models have limits:

- They carry no on-chip variation and no macro derate, because ``write_timing_model`` sets the derates aside. Apply the chip's own derates to the block's arcs.
- They time only the ports whose clock enters at a pin (``clk_ck`` and ``clk_cfg``). The ``fe_``, ``fwd_`` and ``sch_`` ports are timed by clk_h and clk_q, which are made inside the block, so the models have no arcs for them. Time those ports flat, or hold them to their budgets in ``wdb_func.sdc``.
- ``shift`` mode has no model. Its budgets are in ``wdb_shift.sdc``.

Flat timing
===========

clk_h and clk_q are generated inside the block on the QN pins of its two clock flops, ``clocks.half_divider_reg/QN`` (divided by 2) and ``clocks.quarter_divider_reg/QN`` (divided by 4). Both are created with their source at the block's ``clk_ck`` pin and with ``clk_ck`` as their master, and neither is inverted. Their rising edges come with a rising edge of ``clk_ck``, and every register of each clock captures on its rising edge. No false path, multicycle path or clock group is set among the three clocks.

To time the ``fe_``, ``fwd_`` and ``sch_`` ports at the chip, read ``wdb.v`` for each instance with ``read_spef -path`` and ``wdb.spef``, and create two generated clocks for each instance on its clock flops, for example for instance ``u_wdb0``:

.. code-block:: tcl

    create_generated_clock -name clk_h_0 -source [get_pins u_wdb0/clk_ck] -master_clock clk_ck \
        -divide_by 2 [get_pins u_wdb0/clocks.half_divider_reg/QN]
    create_generated_clock -name clk_q_0 -source [get_pins u_wdb0/clk_ck] -master_clock clk_ck \
        -divide_by 4 [get_pins u_wdb0/clocks.quarter_divider_reg/QN]

Propagate every clock, and hold ``test_mode`` and ``scan_en`` of each instance at 0. The front end's and the scheduler's own clk_h and clk_q are then timed against these clocks on their paths to and from the block, and need the same phase (see Clocks). To time the block alone flat, read ``wdb.v``, ``wdb.spef`` and ``wdb_func_flat.sdc``.

Every timing figure of the block, the models included, rests on the register files' typical-only timing view and is therefore an estimate.

Sign-off
========

The block is signed off on release 1.9's layout (built from commit 9a5d144): the sign-off command gave SIGNOFF PASS in both modes, every one of the project's own checks passed, the clock report and the clock-pair report among them, and ``signoff run --release`` gave SIGNOFF PASS. Each clock's branch and tree together must stay within 330 ps below the branch point (at SS clk_ck 320.5 ps, clk_h 313.5, clk_q 302.9), because the tree stage balances the sinks to one depth and moving delay between the clk_ck branch and its tree changes no arrival. For the chip only the insertion matters, 369.7 ps at SS against the 420 ps that the chip's tree is planned against, and the mean latencies above.
