# eupen-wdb

The write data buffer of a mobile LPDDR5X controller, one per x16 channel. It takes half-line write beats from the front end on clk_h, merges them into 64-byte lines in 256 entries (32 sets of `WAYS` ways), and drains each line to the DFI as four beats of 128 data and 16 DMI bits when the scheduler grants its set. Partial lines become a read-merge-write when on-die ECC or link ECC is on, and reads that hit a buffered line are forwarded. The block is RTL in SystemVerilog, built flat in ASAP7 at clk_ck 1,066.7 MHz (SS, 0.63 V, 100 C) with its own Yosys and OpenROAD scripts, 22 register-file macros and about 49,000 cells.

![Final layout](runs/layout_release_1_4.png)

Release 1.4 is the layout of its release run (run record *Release run (release 1.4)* in `runs/`): one `make signoff` from a fresh clone of commit 94d8cf9 with an empty build folder, at 12 threads. The picture shows it: line macros in two facing structures in the middle band, tag macros in the north-west, fe_ and fwd_ pins on the west, dfi_ on the east. The sign-off command gave **SIGNOFF PASS** on it, with clk_h and clk_q generated on the clock flops, and `signoff run signoff/wdb.toml --release` gave SIGNOFF PASS too (29 checks, started when the GDS was written). SIGNOFF PASS in both modes and the passing clock-pair report are the specification's completion test. One row of the project's own clock report misses, the clk_ck tree's segment of the plan's insertion budget (260.4 ps against 230), so `make signoff` exits with status 2 and the design is **not signed off**. The miss is listed in `signoff/pending` and below.

Release 1.4 gates each macro port's clock by the port's own enable, 44 clock gates in the macros' wrappers, and decodes the tag read slot a cycle ahead so that every gate enable comes from registers. The block's power on the workload at TT fell from 190.0 to 86.1 mW, the macros' from 168.44 to 64.88 mW, the figure that release 1.3's enable counts predicted (run records *Macro power on release 1.3's layout* and *Release run (release 1.4)*). The tree stage hangs each macro's two gates below a buffer beside the macro on the nearest leaf's parent net (run record *Tree stage trials for release 1.4*). Against release 1.3 the insertion is 352.5 ps instead of 366.4, and the clk_h and clk_q trees take 227.0 and 220.0 ps, now within their segments, but the clk_ck tree takes 260.4 ps instead of 228.8.

Release 1.3 (commit 06d171b, run record *Release run (release 1.3)*) gave SIGNOFF PASS with the clk_h and clk_q trees 0.3 and 0.6 ps over their segments, release 1.2 (commit 919fd75) with the clk_h and clk_q trees over theirs, release 1.1 (commit ffa1f58) with the clk_ck tree over its segment, and release 1.0 (commit 20eef98) with all three trees over theirs.

## Targets and measured results

Figures come from the release run of release 1.4 (commit 94d8cf9), through `signoff run --record` and the own checks of `make signoff` (run record *Release run (release 1.4)*, with the command's lines, the own checks' lines and the clock-pair report beside it in `runs/`), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold, both modes, SS, TT and FF | met at sign-off | met: setup +17.5 ps, hold +3.7 ps, worst over both modes and every corner | signoff, release 1.4 |
| Slew, capacitance | within Liberty and SDC limits | met at every corner and mode | signoff, release 1.4 |
| Throughput in and out | 17.0 GB/s each | 17.07 and 17.07 GB/s | signoff, release 1.4 |
| Size | about 49,000 cells as placed | 47,957 placed cells before the clock tree, 49,621 after the ECO | release 1.4 |
| Outline and starting utilization | 1.6:1, 54%; die 22,870 to 23,330 um2 | die 120.31 x 192.51 um (1.6001:1, 23,161.3 um2), 54.02% | own check and signoff goals, release 1.4 |
| SLVT share | at most 25% of cells | 2.0% | own check, release 1.4 |
| Routing, DRC, LVS | SIGNOFF PASS | pass: 0 router violations, 0 antenna violations, deck and LVS pass | signoff, release 1.4 |
| Static IR drop | under 3% per rail | 1.19% (8.36 mV) on VSS, 0.98% on VDD at the workload's 86.1 mW with the specification's macro powers added; 2.13% and 1.67% on the same grid at release 1.3's 190.0 mW | signoff, releases 1.4 and 1.3 |
| Final netlist against the RTL | proved | proved, the 44 macro gates included (8,611 of 8,611 registers' clocks, 3,052 of 3,052 macro inputs), with 3 of 8,679 registers' next states resting on 64 random runs of 20,000 cycles | signoff, release 1.4 |
| clk_h and clk_q | generated clocks on the divider flops | created on the clock flops' QN pins, not inverted, source the clk_ck port | signoff, release 1.4 |
| Clock-pin slew | 60 ps at TT (sign-off), 80 ps on every clock path at SS and FF (own SDC limit), 75 ps as the flow's goal | met: sign-off's clock checks pass; 66.5 ps at SS and 61.4 ps at FF on the own check | signoff and own check, release 1.4 |
| Insertion delay, dividers included | 420 ps at SS, with 30 ps of margin | 352.5 ps at SS (margin 67.5), 230.4 ps at FF | own check, release 1.4 |
| Insertion budget by segment (plan) | trunk 60, branch 100, tree 230, margin 30 ps | **miss** on the clk_ck tree: 260.4 ps at SS, with the clk_ck branch at 41.1; clk_h and clk_q trees 227.0 and 220.0, trunk 50.9 | own check, release 1.4 |
| Skew in each domain | 80 ps | clk_ck 46.2, clk_h 39.1, clk_q 20.0 ps at SS | own check, release 1.4 |
| Arrival spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q | 80 ps, SS and FF | 41.6, 30.9, 12.4 ps at SS and 27.9, 21.5, 6.4 at FF (pair report) | own checks, release 1.4 |
| Clock cells | reported | 896 by role, 44 of them macro gates, no repair buffer on a clock net | own check (census), release 1.4 |
| Hold cells | well under 2,000 after the tree | 926 (365 functional, 48 on scan hops, 513 on port paths) | `scripts/hold_buffers.tcl`, release 1.4 |
| Scan shift through all 8 chains | flushes | pass on the final netlist | own check, release 1.4 |
| Four-state reset simulation | no control output unknown | pass | own check, release 1.4 |
| Coverage | 90% of lines and branches | 97.7% and 98.3% | signoff, release 1.4; CI |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff, release 1.4; CI |
| Power | reported | 86.1 mW on the workload at TT (190.0 in release 1.3): clock cells 5.73, registers 9.47, logic 6.00, macros 64.88, of which 22.67 on their clock pins and 39.20 the specification's added macro power | signoff and `make macro-power`, release 1.4 |

## What is closed and what is open

Closed:

- The specification (*Write data buffer specification*, with its Pipeline section), the interface (*Write data buffer interface*), the review table (*Design review*) and the *Integration notes*.
- The entry protocol is model-checked in Murphi (`make model`), and each of eight deliberate protocol bugs gives a counterexample.
- The RTL at 8 ways with all 22 macros, and a self-checking testbench of 12 runs that passes on the RTL and on the synthesized and final netlists. A test-mode reset release shows every divided domain clocked by clk_ck. The testbench is locked and equals the locked copy (`signoff lock`).
- The flow from RTL to GDS as one `make signoff`, with an ECO stage on the routed layout that times the extracted wires against the port budgets as sign-off does, repairs shift-mode hold and then functional setup and hold, and the hand-off views (`make views`), built from the release layout.
- Release 1.4: one `make signoff` from a clean checkout (commit 94d8cf9) whose layout passes every item of the sign-off command, `signoff run --release` on it (SIGNOFF PASS, 29 checks), and its hand-off views. Releases 1.3 (commit 06d171b), 1.2 (commit 919fd75), 1.1 (commit ffa1f58) and 1.0 (commit 20eef98) stay in `runs/` as history.
- Every item of the sign-off command on the release layout: timing in both modes at every corner, slew and load, clocks, static IR drop, the proof of the final netlist against the RTL, routing, DRC, LVS, crossings, structure, equivalence, the gate-level runs, coverage and mutants (SIGNOFF PASS).
- clk_h and clk_q are generated clocks on the QN pins of their clock flops, not inverted, with their source at the clk_ck port, in every stage (the tree stage included), in sign-off and in the hand-off views' flat-timing constraints. The clock flops hold the complement of the next phase and drive only their muxes, which synthesis checks. On the release 1.2 layout every register's clock latency and every clock pair's worst slack equal those of clocks created on the muxes, but for two port paths, which lose the mux's own pessimism credit (3 to 5 ps at SS) because the timer removes pessimism only up to a generated clock's source pin (run record *Generated clocks on the divider flops*).
- The macro clocks: each macro port's clock is gated by the port's enable, and the macros draw 64.88 mW on the workload at TT (168.44 in release 1.3), equal to what release 1.3's enable counts predicted. `make macro-power`, an own check of `make signoff`, splits each macro's power by pin and fails on its deliberate fault.
- The clock trees' insertion (352.5 ps, 13.9 ps below release 1.3), skew, pair spread and clock-path slew at SS and FF, and the clk_h and clk_q trees' segments (227.0 and 220.0 ps). The tree stage runs its edits in sessions of their own, copies each clock gate whose registers spread over more than 150 um, places every gate a quarter of the way to its registers, balances in passes to the depth of the padded trees, fills the clk_ck branch with finer delay cells past its whole steps, and brings back sinks that the padding put past the balance (run records *Tree stage trials for release 1.1*, *Tree stage trials for release 1.2* and *Tree stage trials for release 1.3*, review row WR-27).
- No repair buffer stands on a clock net. The tree builder no longer repairs clock wires on its own (it had put `wire10470` on a clock leaf net in release 1.2), the repairs after the tree stage mark clock nets dont_touch, and the clock census fails on a repair buffer on a clock net, as an own check of `make signoff` and on its deliberate fault.
- Shift-mode hold: each clock mux's bypass of three BUFx2 matches the clock flop's clock to QN, and the tree stage's shift-mode session adds 7 hold cells (none in release 1.3, 206 in release 1.2, review row WR-26).
- Hold cells: 926 on the release layout (1,179 in release 1.3), with hold repaired by class of path and the routed layout's hold sessions timing their edited nets by placement estimate.
- The clock report and the pair report give one spread for each pair, the pair report's, and the clock report takes the clk_ck root from the chain that fans out (it took a mux bypass chain before).
- The route and ECO stages share one detailed-route procedure. Their reports read the constraints again after the extracted wires and give each mode's worst slack with that mode's case analysis, one corner a session, so that their hold figures agree with sign-off's. The report scripts read Liberty and set up their sessions through one set of procedures (`scripts/timing_session.tcl`).

The RTL is frozen at commit b256afa. Two changes followed with their reasons. Commit 7b449bf packs `drain.stage_valid`, because synthesis numbered the flops of the unpacked array from its last element and the proof against the RTL paired them end for end. Commit 4d29da0 makes clk_h and clk_q in clock flops that hold the complement of the next phase, because the kit's flops have only QN and a mapped divider put an inverter between the flop and its mux, so a clock created on the flop had to be inverted (run record *Generated clocks on the divider flops*). Commit 94d8cf9 gates each macro port's clock by the port's enable, because the macros' clock pins took 126.2 of release 1.3's 190.0 mW on the workload while the ports were enabled in 18% of their cycles, and decodes the tag read slot a cycle ahead so that the tag read enable comes from registers (run record *Macro power on release 1.3's layout*, review row WR-28).

Open, each own miss in `signoff/pending` with its figure:

- The clk_ck tree's segment of the plan's insertion budget: 260.4 ps at SS against 230, while the clk_ck branch keeps only 41.1 of its 100 ps, the insertion (352.5 ps) keeps 67.5 ps of margin and the clk_h and clk_q trees (227.0 and 220.0 ps) are within theirs. Cause: in this placement the clk_ck tree's deepest sinks hang in the north-west below a tree-builder net that the split sessions broke into two split buffers in a row, with a third split a level below, so the clk_ck tree was 348.5 ps deep without its delay buffers against clk_h's 379.6 and its root took one delay step. Trial E of *Tree stage trials for release 1.4* gave 323.0 ps on the trial placement. No fix was tried.
- The fit rounds act on the lowest delay or macro buffer above a late sink only, and a macro buffer at its largest size stops them (release 1.3's latest clk_ck sink). In release 1.4 the latest clk_ck sink is a register 1.9 ps past the divided clocks' latest.
- Clock cells: 896, of which 44 are the macro gates (844 in release 1.3). The clock cells draw 5.73 mW at TT (5.98 in release 1.3).
- Hold cells on port paths rose from 503 to 513 and on scan hops from 41 to 48 against release 1.3, while the functional ones fell from 635 to 365. The rises were not traced to their paths.
- The ECO's detailed route passes the whole die (1,039 nets, 2,239 s for the ECO stage): this OpenROAD's detailed router takes no net list or area, and its first passes build a worker on every tile.
- One mutant survives: an inverted fill choice in drain whose two outcomes look the same at the ports. Three proof attempts stand (`make mutant-proof`): a whole-block shadow proof (undecided), a step lemma (proved), and the premise lemma split into nine invariant groups, of which the premise and six groups are proved and the retire-queue and age-order groups are undecided after 600 s each.
- The tree stage's fit sessions also run after a pass whose splits make the next pass rebalance from scratch, which discards their delay-buffer edits (about 2 minutes a pass).
- The pipeline model leaves out the skid register and lookups at consecutive clk_q edges.
- A write notice taken just before `rst_n` loses its data phase, and a front end that writes one line at every clk_h edge can keep a lookup retrying. The specification places both on the controller (review rows WR-23 and WR-24).

`make signoff-faults` on the release 1.4 layout caught all 10 faults, the macro power report's among them.

The block is flat, so there is no flat-timing script across levels.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs, then runs `make ci`: `signoff run signoff/wdb.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its own stage checks, `signoff run --early` on the placed database, and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/wdb/1_synth.v`, every functional flop a scan flop |
| `make floorplan pdn place` | Floorplan, power grid, global placement with scan stitching, repair at SS and FF, detailed placement |
| `make ci-flow` | The flow through global placement and `scripts/check_floorplan.tcl` |
| `make model` | The Murphi protocol models (outside CI, needs the rumur package) |
| `make bench` | The testbench under `signoff` |
| `make cts hold shift-hold global-route route` | Clock trees with the scan chains reordered along them, functional and shift-mode hold repair, global and detailed routing |
| `make eco finish` | Repair on the extracted routed layout and incremental routing, then fill and GDS from its result |
| `make views` | The hand-off views in `build/wdb/views`: GDS, netlists, LEF abstract, Liberty at SS, TT and FF, SPEF, and per-mode SDC at the block's pins and for flat timing |
| `make signoff` | Everything to GDS, `signoff run signoff/wdb.toml`, then the own checks, failing on any miss; `SIGNOFF_ARGS=--record` records the command's figures in `runs/signoff.csv` |
| `make signoff-scripts`, `make signoff-faults` | The own checks alone, and each check on its deliberate fault (`tests/cases/faults`) |
| `make clock-report`, `make clock-pairs` | Tree insertion and skew, and the per-pair arrival spread of clk_ck, clk_h and clk_q |
| `make macro-power` | Each macro's power split into clock pins and other pins from a sign-off run's power and activity, with the enabled cycles of each port and the power that clocks gated by those enables leave (an own check of `make signoff`) |
| `make clock-census` | The clock cells of a database (`CLOCK_ODB`) counted by role, failing on a repair buffer on a clock net (an own check of `make signoff`) |
| `make hold-trace` | Hold cells by class (functional, scan hop, port path) and by the stage that added them, from each stage's database, with the ports and scan hops they serve (a report) |
| `make clock-subtree` | The clock cells below named cells (`CLOCK_SUBTREE_ROOTS`) in a tree stage database, with place, input slew, loads and arrival at SS on the estimate (a report) |
| `make mutant-proof` | The formal proofs for the surviving fill-choice mutant (outside CI; it stops at the first undecided invariant group) |
| `make picture` | The layout picture from a database |

Each stage restarts only when the content of its inputs changes. `build/` holds every output and is never committed.

The project needs these installed tools: `signoff` (the sign-off command, which is the only sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for `make model` the Debian package rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and reset behaviour
- `doc/interface.rst`: ports, registers, handshakes and the outcome where requests meet
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
