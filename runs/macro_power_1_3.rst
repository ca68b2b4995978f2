##########################################
Macro power on release 1.3's layout
##########################################

Release 1.3 draws 190.0 mW on the workload at TT, and 168.44 mW of it is in the 22 register-file macros. This record splits that figure by pin and counts the cycles in which each macro port is enabled, before the macro clocks are gated. The figures come from release 1.3's release run (commit 06d171b, *Release run (release 1.3)*): the sign-off command's power table and the pin activity of its workload simulation on the final netlist. No simulation was run for this record, and the testbench was not changed.

How the figures are made
========================

``make macro-power`` runs ``scripts/macro_power.py`` on a sign-off run's folder. For each macro it reads the instance power from ``power/instances.tsv``, the toggle rate and the share of time high of ``rclk``, ``wclk``, ``ren_in`` and ``wen_in`` from ``activity/activity.tcl``, and the clock pins' energy per edge from the macro's Liberty in the PDK (1.345 pJ on each rising and each falling edge, for both macros). A clock pin's power is its edge rate times that energy. The other pins' power is the rest of the instance's internal power plus its switching power. The enable's share of time high, times the workload's 5,312 clk_ck cycles, gives the port's enabled cycles, since every enable is set by a clk_ck register and holds for whole cycles. The power that gated clocks would leave is each clock pin's power times its enable's share.

The sign-off command adds the specification's macro power for static IR drop (2.0 mW for each line macro, 0.8 mW for each tag macro, 39.20 mW in all) to each macro's instance power, and the script adds it too. The script fails when the pins do not sum to within 1% of the run's macro power; ``make macro-power-fault`` leaves one macro out of the instance table and sees it fail (160.57 against 168.44 mW).

The counts cover the whole workload run that the power check uses (4,980.7 ns, 5,312 cycles), reset and start included, because that is the window of the activity file. A count over a steady-state window alone would need a simulation of its own.

Results
=======

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pins (mW each)
     - Read cycles (each)
     - Write cycles (each)
     - Gated clock pins (mW each)
   * - Group 0 data slices, 8
     - 5.74
     - 1,398 (26.3%)
     - 1,050 (19.8%)
     - 1.32
   * - Group 0 mask
     - 5.74
     - 2,448 (46.1%)
     - 2,099 (39.5%)
     - 2.46
   * - Group 1 data slices and mask, 9
     - 5.74
     - 0
     - 0
     - 0.00
   * - Tag macro 0
     - 5.74
     - 4,199 (79.1%)
     - 956 (18.0%)
     - 2.78
   * - Tag macro 1
     - 5.74
     - 4,199 (79.1%)
     - 94 (1.8%)
     - 2.32
   * - Tag macros 2 and 3
     - 5.74
     - 4,199 (79.1%)
     - 0
     - 2.27

.. code-block:: text

   macro_power: 22 macros, clock pins 126.23 mW, other pins 0.17 mW, leakage 2.84 mW, added by the limits 39.20 mW
   macro_power: sum 168.44 mW against the run's macro power 168.44 mW (total 189.96 mW)
   macro_power: enabled port cycles, reads 30431, writes 11545, of 233728 port cycles
   macro_power: clock pins gated by their enables 22.67 mW, macro power 64.88 mW

The clock pins take 126.23 mW, and the other pins, leakage and the added IR-drop figure 42.21 mW, which gating does not change. The ports are enabled in 18% of their cycles, so clocks gated by the enables would leave 22.67 mW on the clock pins and 64.88 mW for the macros, 38.5% of release 1.3's figure. The workload writes and reads only group 0's entries, so the nine macros of group 1 would see no clock edge. The tag macros are read in 79% of cycles, by the ingress, the lookup and the drain in turn, so their read clocks save little.
