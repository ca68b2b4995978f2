#################
Integration notes
#################

The write data buffer is one flat ASAP7 block, ``wdb``, placed once for each x16 channel of the LPDDR5X controller. Its ports and registers are specified in *Write data buffer interface*, and its floorplan, clocking and budgets in *Write data buffer specification*. These notes give what you need to place it in the chip.

Hand-off views
==============

``make views`` is to build every view below from a checkout and the installed tools, after routing. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The routed block, streamed with the platform's layer map, register-file macros included as the kit's abstracts
   * - LEF
     - Block abstract with the outline, every signal and supply pin, and obstructions on M1 to M7
   * - Liberty
     - Timing model of the block, one file for the slow corner and one for the fast corner, each written in a session with only that corner loaded so that the fast view never carries slow clock-to-output times
   * - Netlist
     - Final Verilog netlist with scan, clock tree and repair cells
   * - SPEF
     - Parasitics extracted from the final layout, one file for each corner
   * - SDC
     - One constraint set for each mode, ``func`` and ``shift``, in ps and fF

Every figure that rests on the register-file macros is an estimate, because the kit gives them a typical timing view only. The constraints derate the macros by 10% for that reason.

Clocks
======

``clk_ck`` comes from the PHY's PLL and enters at the middle of the east edge. Insertion delay inside the block, dividers included, is at most 420 ps at the slow corner, to match the controller's other blocks. The port budgets count from the mean clock arrival at the block's port registers, so you should balance the chip's clk_ck tree to this block's pin in the same way as to its neighbours, so that the registers on both sides of each port see the same mean arrival.

The block makes its own clk_h (533.3 MHz) and clk_q (266.7 MHz) from clk_ck, edge-aligned with it, with every clk_q rising edge on a clk_h and a clk_ck rising edge. The front end (clk_h) and the scheduler (clk_q) must see the same phase at the boundary. To get it, drive ``clk_sync`` from the controller's clock control, registered on the same clk_ck, to every block that divides clk_ck. When ``clk_sync`` is sampled high at clk_ck edge k, clk_h and clk_q rise at edge k+1, and each neighbour's dividers must keep the same relation. A pulse in phase changes nothing, so a pulse at every clk_q period is fine. A pulse out of phase is allowed only while ``rst_n`` is low. The ``clk_sync`` pin sits beside ``clk_ck`` at the middle of the east edge.

``clk_cfg`` (100 MHz) is asynchronous to the other clocks. In shift mode the 100 MHz shift clock enters on ``clk_ck`` and on ``clk_cfg``.

Resets
======

``rst_n`` resets the clk_ck, clk_h and clk_q domains, and ``cfg_rst_n`` the register port's clk_cfg half. Both are asserted asynchronously and need no synchronizing outside the block. At power-up, follow the order and the minimum lengths given in the Resets section of *Write data buffer specification*, which include a ``clk_sync`` pulse while ``rst_n`` is low. The controller's reset of the scheduler should normally be asserted with ``rst_n``. If ``rst_n`` is asserted alone, the scheduler must keep the rules that *Write data buffer interface* gives for it: ``sch_merge_pend`` kept correct across the reset, lookups without an answer presented again, and writes whose data phase was cut short cancelled.

Supply pins
===========

``VDD`` and ``VSS`` are the M7 straps that run north to south across the block. Connect every strap from above along its length. The block's static drop is held under 3% of the supply on each rail, measured from these pins, at the workload's power with 2.0 mW for each data or mask macro and 0.8 mW for each tag macro. The chip grid's own drop to the pins comes on top of that, so the chip must keep its share of the drop budget separately.

Port budgets
============

The budgets below are the time that the logic outside the block may take, counted from the mean clock arrival at the port registers. Clock inputs are driven by a ``BUFx4_ASAP7_75t_R``, other inputs by a ``BUFx2_ASAP7_75t_R``, and every output is loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 14 22

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Note
   * - ``dfi_``
     - East
     - clk_ck
     - 609 ps
     - 609 ps
     - Spent in the PHY's retiming at the die edge
   * - ``clk_sync``
     - East
     - clk_ck
     - 609 ps
     -
     -
   * - ``fe_``, ``fwd_``
     - West
     - clk_h
     - 845 ps
     - 845 ps
     - 45% of clk_h
   * - ``sch_``
     - North
     - clk_q
     - 1,500 ps
     - 1,500 ps
     - 40% of clk_q, adjacent neighbour
   * - ``cfg_``
     - North
     - clk_cfg
     - 5 ns
     - 5 ns
     - 50% of clk_cfg
   * - ``rst_n``, ``cfg_rst_n``
     - North
     - async
     -
     -
     - Assertion bounded to one clk_ck period
   * - Every port in shift mode
     -
     - shift clock
     - 5 ns
     - 5 ns
     - 50% of the 10 ns shift period

The minimum input and output delay is 0 on every port, so hold is checked against the same mean arrival. Lane j of ``fe_data`` and ``fwd_data`` (bits 64j+63 to 64j, with strobes 8j+7 to 8j) is pinned at the height of the block's row j, counted from the south, so route the front end's lanes to match.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation at the clock rates above
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on ``clk_ck`` and ``clk_cfg``, with ``rst_n`` and ``cfg_rst_n`` high

There are eight chains on ``scan_in`` and ``scan_out``, and each holds the flops of one clock domain. Chains 0 to 4 hold clk_ck, chain 5 clk_h and chain 6 clk_q, all shifting on ``clk_ck``, and chain 7 holds clk_cfg and shifts on ``clk_cfg``. The kit's scan flop has only an inverted output, so take the order and the polarity of each chain from the final netlist.

What is not yet delivered
=========================

The flow is brought up through synthesis, floorplan, power grid and placement first, on the full-size design with every macro. Clock tree synthesis, routing, the hand-off views and sign-off come later, and ``make views`` does not build anything yet. No figure in these notes has been measured on a routed layout, and the block is not signed off. Until a full sign-off run passes in both modes, treat the interface timing above as the specification's budget, not as a result.
