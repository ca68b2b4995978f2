###########################################
Generated clocks on the divider flops
###########################################

clk_h and clk_q come from the divider flops ``clocks.half_phase_reg`` and ``clocks.quarter_phase_reg``, which are clocked by clk_ck at the branch point. Each flop is a DFFHQNx1 with only a QN output, and an inverter stands between QN and the AO22 gate of its test clock mux. The block's requirements ask for generated clocks on the divider flops, while the functional constraints create both clocks on the mux outputs (``clocks.half_mux.and_or/Y`` and ``clocks.quarter_mux.and_or/Y``). This record tries the flop form once on the release 1.0 layout and keeps the mux form. It also records the clock report taking its pair spreads from the pair report.

Every run below read a copy of the release run's ``6_final.odb`` (equal checksum) in this branch's build folder, on cores 12 to 14. The report targets were run as ``make -o build/wdb/6_final.odb ...``, so that make takes the copied database as it is.

The attempt
===========

Commit 8487eba created both clocks on the QN pins for sign-off, hand-off and every stage but the clock tree:

.. code-block:: tcl

    create_generated_clock -name clk_h -source [get_ports clk_ck] -master_clock clk_ck -divide_by 2 -invert \
        [get_pins clocks.half_phase_reg/QN]
    create_generated_clock -name clk_q -source [get_ports clk_ck] -master_clock clk_ck -divide_by 4 -invert \
        [get_pins clocks.quarter_phase_reg/QN]

QN is low while the divided clock is high, so each clock is inverted. The tree stage was given a constraints file of its own with the mux form (``FLOW_TREE_SDC``), because the tree builder crashed on a generated clock at a divider's output (*Write data buffer specification*, Clocking). ``divided_clock_structure`` learned to find the mux after a divider, and gave the same dividers, inverters, muxes and bypass pins from either form.

Waveforms and latencies
=======================

Scratch OpenROAD sessions at SS, which are not part of the project, read each form in turn on the parasitics of the release sign-off run. The ports were referred to the ideal clock edge in both forms (the falling edge for the flop form), because the flop form cannot use ``at_mean_arrival`` (see below).

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Mux form (release 1.0)
     - Flop form (8487eba)
   * - clk_h waveform (ps)
     - rise 0, fall 937.5, period 1,875
     - rise 937.5, fall 1,875, period 1,875
   * - clk_q waveform (ps)
     - rise 0, fall 1,875, period 3,750
     - rise 1,875, fall 3,750, period 3,750
   * - Active edge at the registers
     - rising edge of the clock
     - falling edge of the clock
   * - Source latency, clk_h (ps)
     - 145.6, to the mux output
     - 102.1, to QN
   * - Latency at the clk_h registers, least early and most late (ps)
     - 285.7 and 382.1
     - 285.7 and 382.1
   * - Latency at the clk_q registers, least early and most late (ps)
     - 303.7 and 380.0
     - 303.7 and 380.0
   * - Late latency at ``ingress.in_data[157]_reg``, ``clocks.rst_h_n_reg``, ``clocks.rst_q_n_reg`` (ps)
     - 344.5, 368.9, 357.6
     - 344.5, 368.9, 357.6
   * - Setup slack, ``clocks.rst_h_n_reg`` to ``sched_link.lookup_ready_reg`` (clk_h to clk_q)
     - +1,375.3 (window 1,875 ps)
     - +3,250.3 (window 3,750 ps)
   * - Endpoints clk_h to clk_ck, clk_q to clk_ck
     - 467, 161
     - 469, 162

The latency at every register is the same. Every register endpoint (19,832) was compared by its worst path from a register, for setup and for hold, and all but one have the same slack within 0.01 ps. Two things differ. OpenSTA pairs the one clk_h to clk_q path's launch at 0 with the capture at 3,750 ps, so that path gets twice its real window. The inverter and the mux now carry the clock, so the dividers' next-state logic reads clk_h and clk_q as data, and three clock-as-data paths appear, such as ``clocks.half_phase_reg/QN (clock source 'clk_h')`` to ``clocks.half_phase_reg/D`` (hold +47.3 ps).

Sign-off and the reports
========================

``taskset -c 12-14 signoff run signoff/wdb.toml --only timing -j 3 -v --out build/signoff/genclk_timing`` stopped after 192 s. Every timing check failed on the same line of the functional session at SS:

.. code-block:: text

    ERROR slack        0 of 1 items passed, 191 s
            error run: openroad exited with 1: Error: constraints/wdb_func.sdc:61: at_mean_arrival: clk_h reaches every register inverted; use mean_clock_arrival; see .../timing/func/SS/sta.log
    SIGNOFF FAIL wdb (not signed off): 0 passed; failed: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions

Line 61 is ``set h_outside [at_mean_arrival clk_h]``. With the tree built, the port budgets are referred to the register nearest the mean arrival on the clock's rising edge, and with the flop form no register is clocked on that edge. The project's reports stop on the same error when they read the constraints: ``make clock-report`` (25 s) with ``clock_report: the ss session failed: child process exited abnormally``, and ``make clock-pairs`` (54 s) with ``clock_pairs: FAIL, no figures for ss``.

The tree stage also ran once with the flop form, unplanned. ``make clock-report``, in a build folder that held only the copied final files, rebuilt the flow from synthesis, and the tree stage of this branch still reads ``FLOW_SDC``. It ran for 671 s. The tree builder took QN's net as the root of clk_h and the inverter's output (``clocks.half_mux.clk_function``, 4 sinks, the divider's next-state gates among them) as a clock net. The stage's balancing read ``clk_ck 348.4 clk_h 2324.3 clk_q 4126.9`` in its first round, with each divided clock's edge time counted, and padded 403 delay buffers towards 4,125.2 ps. It then stopped on the same ``at_mean_arrival`` error when it read the constraints after the tree. The hold, routing, ECO and fill stages read them in the same way after the tree, and were not run.

.. list-table::
   :header-rows: 1

   * - Check on the release layout
     - Mux form (release 1.0)
     - Flop form (8487eba)
   * - ``signoff run --only timing``
     - 8 of 8 checks pass, setup +10.9 ps, hold +4.4 ps
     - SIGNOFF FAIL, the constraints stop at line 61
   * - Clock report
     - FAIL on the tree segments only, insertion 389.6 ps
     - the SS session fails
   * - Pair report at SS
     - PASS, spreads 45.8, 33.8 and 21.2 ps
     - FAIL, no figures

Commit 4d84bb0 reverts the attempt and writes the reason in the functional constraints. The same sign-off command on the reverted constraints (``--out build/signoff/genclk_timing_mux``, 1,169 s) passed all 8 timing checks, and every figure that it printed equals the release run's: setup +10.9 ps, hold +4.4 ps, 41,880 timed endpoints, 16 exceptions over 504 endpoints. clk_h and clk_q stay on the mux outputs, where the timer traces the same source latency through the divider flop and the mux, so the requirement for clocks on the divider flops is not met as written.

The clock report's spread
=========================

The clock report counted a pair's spread over the clock pins at both ends of each endpoint's worst path, clock gates included, and the pair report over every register and macro of the launching clock in each endpoint's fan-in, clock gates left out. On the release layout at SS the clock report gave 44.0 ps over 1,674 sinks for clk_ck/clk_h, and the pair report 45.8 ps over 2,246. The pair report's definition is now a procedure (``pair_spreads`` in ``scripts/clock_pairs.tcl``) that both reports call in their own timing sessions. Skew and insertion stay the clock report's own.

.. list-table::
   :header-rows: 1

   * - Spread (ps) and sinks
     - Clock report, release 1.0
     - Clock report, now
     - Pair report, now
   * - clk_ck/clk_h, SS
     - 44.0 (1,674)
     - 45.8 (2,246)
     - 45.8 (1,027 + 1,219)
   * - clk_ck/clk_q, SS
     - 33.8 (426)
     - 33.8 (428)
     - 33.8 (268 + 160)
   * - clk_h/clk_q, SS
     - 21.2 (3)
     - 21.2 (3)
     - 21.2 (1 + 2)
   * - clk_ck/clk_h, FF
     - 30.2 (1,672)
     - 34.8 (2,246)
     - 34.8
   * - clk_ck/clk_q, FF
     - 23.6 (426)
     - 23.6 (428)
     - 23.6
   * - clk_h/clk_q, FF
     - 14.6 (3)
     - 14.6 (3)
     - 14.6

``make clock-pairs`` (150 s) printed the release run's report line for line. ``make clock-report`` (174 s) printed the release run's figures but for the spread rows, and still fails on the three tree segments that ``signoff/pending`` lists. ``make clock-report-fault`` (170 s) still fails the report on its late macro, as it must, with the 7 misses of the release run's fault log: the three tree segments at SS, the clk_ck tree at FF, the insertion at SS and the clk_ck skew at both corners. The late macro's write clock pin belongs to no pair, so the spread rows pass with the fault, as they did before this change.

What was not done
=================

The sign-off's message points to ``mean_clock_arrival``. That was not tried, because the ports would then be fixed numbers against each clock's falling edge, and the flow's hold sessions that load both corners would time the FF port paths against the SS mean. It would also leave the clk_h to clk_q window at 3,750 ps. A waveform whose falling edge lies at 0 (a negative edge shift) was not tried either. ``scripts/clock_slew.tcl`` and the tree stage's balancing take a divided clock's source to be its mux and its registers' edge to be at 0, and were not changed. ``make views`` and the flow after the tree were not run with the flop form. The unplanned tree stage ran on this branch's own synthesis and placement, and wrote no database.

Clocks on the clock flops (release 1.2)
=======================================

Release 1.2 makes each divided clock in a clock flop of its own, ``clocks.half_divider_reg`` and ``clocks.quarter_divider_reg``. Each holds the complement of its next phase, so that its QN carries the clock in its true phase and drives only A1 of its mux's AO22 gate. Synthesis checks that single load, and the check stopped synthesis on an RTL copy that gave ``half_clock`` a second load (``selection contains 2 elements instead of the asserted 1``). The phase registers feed only the next-state logic, so no clock net is read as data. The clocks are created on the QN pins, not inverted, with their source at the ``clk_ck`` port:

.. code-block:: tcl

    create_generated_clock -name clk_h -source [get_ports clk_ck] -master_clock clk_ck -divide_by 2 \
        [get_pins clocks.half_divider_reg/QN]
    create_generated_clock -name clk_q -source [get_ports clk_ck] -master_clock clk_ck -divide_by 4 \
        [get_pins clocks.quarter_divider_reg/QN]

Every stage reads this form. The tree stage ran once with it on the release candidate's placement (run record *Tree stage trials for release 1.2*) and wrote the same database as with the clocks on the muxes, so it keeps no constraints of its own.

The form was judged on the release layout (run record *Release run (release 1.2)*), because no routed database of the new clock flops existed before that run. The release's sign-off run, whose timing, clocks, exceptions, constrained and sdc checks read this form, passed. Scratch OpenROAD sessions, which are not part of the project, then read each form in turn on that layout with the sign-off run's parasitics, one corner a session, the mux form from a copy of the constraints with both clocks on the AO22 outputs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clocks on the muxes
     - Clocks on the clock flops
   * - clk_h waveform (ps)
     - rise 0, fall 937.5, period 1,875
     - the same
   * - clk_q waveform (ps)
     - rise 0, fall 1,875, period 3,750
     - the same
   * - Registers on the rising edge of clk_ck, clk_h, clk_q
     - 8,650, 1,221, 161
     - the same, and none on a falling edge
   * - Late clock latency at each register and macro clock pin, SS and FF
     - 8,698 pins
     - equal at every pin
   * - clk_h to clk_q window, ``clocks.rst_h_n_reg`` to ``sched_link.lookup_ready_reg``
     - 1,875 ps, setup +1,568.5 ps at SS
     - the same
   * - Worst setup and hold slack of each clock pair, SS and FF
     - 
     - equal, but for the port paths below

Two port-path figures differ at SS, each far from its limit: the setup slack from ``fe_valid`` to the enable of ``ingress.skid_gate.icg`` (clk_h) reads +495.3 ps on the flops against +499.9 on the muxes, and from ``sch_wr_ready`` (clk_q) +1,545.5 against +1,548.8. Both forms refer these budgets to the same registers (``ingress.skid_data[242]_reg`` and ``sched_link.read_took_q_reg``), and the difference was not traced further. The mux stage is clock source latency in one form and clock network in the other, which the timer may treat differently for a port budget referred to a register. At FF the same two differ by 2.7 and 2.1 ps, and five port-path figures by 0.05 ps or less. The clk_ck budgets refer to another register in each form (``drain.merge_mask[238]_reg`` on the flops, ``entries.age[61]_reg`` on the muxes), because with the clocks on the muxes the two clock flops count as clk_ck registers (7,246 against 7,244), which moves the mean by 0.08 ps.

The two port-path differences
=============================

The two port-path differences above come from clock reconvergence pessimism, and from nothing else. Scratch sessions on the release 1.2 layout at SS (``6_final.odb`` with the sign-off run's SS parasitics, one corner loaded) reported both paths in each form with the full clock path expanded. Source latency, data arrival, capture arrival and the input delay's reference pins are the same in both forms, edge for edge. In these sessions both forms referred the budgets to ``ingress.in_addr[0]_reg`` (clk_h) and ``sched_link.lookup_addr[0]_reg`` (clk_q), not to the registers named above, which the earlier sessions read with other free ports. Only the pessimism removal differs:

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Check
     - Clocks on the flops (ps)
     - Clocks on the muxes (ps)
   * - ``fe_valid`` to ``ingress.skid_gate.icg/ENA``
     - setup
     - +495.30, pessimism removed 12.06
     - +499.90, pessimism removed 16.66
   * - ``fe_valid`` to ``ingress.in_valid_reg/D``
     - hold
     - +139.37
     - +143.97
   * - ``sch_wr_ready`` to ``sched_link.sch_wr_addr[7]_reg/D``
     - setup
     - +1,545.47
     - +1,548.79
   * - ``sch_wr_ready`` to ``sched_link.sch_wr_addr[7]_reg/D``
     - hold
     - +270.40
     - +273.72

For a port path whose budget is referred to a register, the timer removes pessimism only up to the generated clock's own source pin. Each credit equals the late minus the early arrival at that pin: 98.58 - 86.52 = 12.06 ps at ``clocks.half_divider_reg/QN``, and 125.32 - 108.66 = 16.66 ps at ``clocks.half_mux.and_or/Y``. With the clocks on the flops the AO22 mux lies past the source, so its own spread of late against early delay (4.6 ps on clk_h, 3.3 ps on clk_q at SS, 2.7 and 2.1 ps at FF) is no longer credited. The shared buffers below the mux are credited in neither form. Register-to-register paths keep the same slack, because their common point lies deeper in the tree. The flop form is the more pessimistic of the two, so sign-off's figures are safe. The rule was inferred from these numbers, and the timer's source was not read.
