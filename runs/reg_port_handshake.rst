########################################
Register port handshake at the ports
########################################

A one-line fault of the register port passed every test of CI at commit 1ea7c02. Line 135 of ``wdb_reg_port``, the condition under which the clk_cfg acknowledge falls, read

::

   end else if (acknowledge || !cfg_req && !ack_seen) begin

for ``acknowledge && !cfg_req && !ack_seen``. With it, ``cfg_ack`` is high for one clk_cfg cycle: it falls at the edge after the one at which it rose, whatever ``cfg_req`` and the clk_ck acknowledge do. A request that is still high at the next edge starts again, is performed a second time and is acknowledged a second time. The interface's Register port section lets the requester drop ``cfg_req`` when it likes after ``cfg_ack`` and has the block drop ``cfg_ack`` after that, so both are faults at the block's ports.

Why the sign-off bench passes on it
===================================

The sign-off bench's requester drops ``cfg_req`` at the first falling edge of clk_cfg after it sees ``cfg_ack`` high, and then waits for ``cfg_ack`` to fall, failing only if it stays high for 200 edges. Its monitor fails on ``cfg_ack`` rising with no request or during a reset. With the fault, ``cfg_ack`` falls at the edge right after it rose, at which ``cfg_req`` is still sampled high; to that requester this looks like a prompt fall. Its requester never holds ``cfg_req`` past that edge, so the second access never happens. The bench's twelve runs, on a copy of the project with the fault applied, all passed (``signoff run signoff/wdb.toml --only bench``: 16 of 16 items). Its workload run took 5,088 cycles there against 5,312 on the RTL, since its register accesses end sooner; the bench has no check on that figure.

The bench (``tb/``) is locked as it stands, so the test is a second bench.

The handshake bench
===================

``tests/wdb_cfg_handshake_tb.sv`` instantiates ``wdb`` with its default of eight ways and drives only the register port; every other input is held idle, ``sch_merge_pend`` low. After both resets it makes about 200 accesses (160 requests, and a read back after about half of the writes). The requester raises ``cfg_req`` with its fields at a falling edge of clk_cfg, holds it for 0 to 6 edges after it sees ``cfg_ack``, drops it and changes the fields at once, and raises the next request 0 to 4 edges after it sees ``cfg_ack`` low; 0 is the first edge at which ``cfg_ack`` is low. The accesses begin with one read at each hold from 0 to 6, then pick at random among reads of every register and of unmapped addresses, and writes that the block takes or refuses (a protected field changed while ``CTRL.ENABLE`` is 1, a ``WRLAT`` below 8).

A monitor samples the ports 20 ps before each rising edge of clk_cfg, as the block's flops see them, and fails when:

- ``cfg_ack`` rises at other than the third or fourth edge after the edge at which ``cfg_req`` is first sampled high, or with ``cfg_req`` low, or a second time for one request;
- ``cfg_ack`` is not high by the fourth edge;
- ``cfg_ack`` falls at an edge at which ``cfg_req`` is sampled high, or later than the third edge after the edge at which ``cfg_req`` is first sampled low, or is still high after that edge;
- after a read, ``cfg_rdata`` differs from the register as it was just before the access when ``cfg_ack`` rises, or changes while ``cfg_ack`` is high.

The expected values come from a model of the interface's Registers section. No traffic is offered, so ``STATUS.EMPTY`` stays 1 and the three counters stay 0. The three runs, ``+seed=1`` to ``+seed=3``, start clk_cfg at 10.70, 10.13 and 9.56 ns, against clk_ck from 1.0 ns, and each draws its own accesses.

It is the sign-off configuration's extra bench, so the sign-off command's coverage and mutants checks run it beside the sign-off bench. ``make cfg-handshake`` (``scripts/cfg_handshake.sh``) builds it alone with Verilator on a copy of the RTL, with any patches given applied first, and runs the configuration's three runs. It is a step of CI and an own check of ``make signoff``, and ``cfg-handshake-fault`` in ``make signoff-faults`` plants the fault above.

Results
=======

At commit 3f88c5b, ``make cfg-handshake`` on the RTL (about 45 s to build, 1 s a run):

::

   cfg_handshake: seed=1 passed in 1 s, 208 acknowledges rose and 208 fell, held 688 edges under cfg_req
   cfg_handshake: seed=2 passed in 1 s, 199 acknowledges rose and 199 fell, held 616 edges under cfg_req
   cfg_handshake: seed=3 passed in 1 s, 211 acknowledges rose and 211 fell, held 730 edges under cfg_req

``make cfg-handshake-fault`` (``tests/cases/faults/reg_port_early_ack_fall.patch``, the line above): all three runs fail, each first at the first access, a read of ID with no hold:

::

   BENCH FAIL handshake: cfg_ack fell at an edge at which cfg_req is sampled high, read of 0f, held 0 edges (220.680 ns)
   ...
   BENCH FAIL handshake: cfg_ack rose with cfg_req low, read of 02, held 2 edges (430.680 ns)
   BENCH FAIL handshake: cfg_ack rose again for one request, read of 02, held 2 edges (430.680 ns)
   cfg_handshake failed on the deliberate fault, as it must

Three more altered copies of ``wdb_reg_port``, made outside the project for this record and not kept, were run through ``scripts/cfg_handshake.sh``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - Completion from the synchronized acknowledge two clk_cfg flops later
     - All three runs fail: no ``cfg_ack`` by the fourth edge, and ``cfg_ack`` rose at the fifth
   * - Bit 0 of ``cfg_rdata`` loaded as 0
     - All three runs fail on ``cfg_rdata``, for example 00000006 for 00000007 on a read of CTRL
   * - ``!ack_seen`` left out of the fall of the acknowledge
     - All three runs pass

The last change lets ``cfg_ack`` fall before the clk_ck acknowledge has, so that a new request could meet the old acknowledge. At the specification's clocks no output can show it: the clk_ck acknowledge falls about three clk_ck cycles (under 3 ns) after the request falls at the edge at which ``cfg_ack`` rises, and a new request can complete no sooner than four clk_cfg edges (40 ns) after that edge. It would show only with clk_ck slower than about 150 MHz, which the specification does not provide for.

With the extra bench, the coverage check reaches 974 of 976 lines (99.8%) and 407 of 410 branches (99.3%); the sign-off bench alone, which is what binds at a release, reaches 97.7% and 98.3% as before. The 20 lines that only the handshake bench reaches are the WRLAT delay selects 1 and 3 of ``wdb_dfi_tx`` (lines 189 to 194, 203 to 208, 228 to 231 and 238 to 241), reached because it writes ``WRLAT`` values that the sign-off bench never drains a line at; with no traffic, nothing is checked there. The mutants check catches 29 of 30 over all modules and 20 of 20 in control logic, the same with the sign-off bench alone; drain's inverted fill choice is the one survivor, as before, and the line-135 fault was not among the mutants drawn. These figures are from ``signoff run signoff/wdb.toml --only lock,design,bench,coverage,mutants`` at commit 3f88c5b (4 min 39 s).

CI (``bash .ci/run`` in a clean clone of commit 3f88c5b with an empty home folder) passed in 712 s: the sign-off command's lock, design, bench, coverage and mutants checks (293 s), the reset testbench (9 s), the handshake bench (40 s), the flow through global placement (281 s) and ``signoff run --early`` (89 s).

What it does not cover
======================

- It runs on the RTL only. The gate-level runs of the sign-off command run the sign-off bench alone, and extra benches do not count at a release. No layout of this commit was made, and the release 1.8 layout was not judged again.
- ``make signoff-faults`` as a whole, now of 15 faults, was not run: it needs a routed layout, and none is on this machine. ``cfg-handshake-fault`` was run alone.
- No reset falls during its accesses, and no traffic runs beside them; the sign-off bench's ``reset_cfg``, ``reset_both`` and ``regs`` runs cover those.
- The requester changes its outputs only at falling edges of clk_cfg, and each run keeps one phase of clk_cfg against clk_ck.
- DFI write timing at a ``WRLAT`` whose delay select is 1 or 3 is run by no bench with a line to drain.
