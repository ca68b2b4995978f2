# eupen-wdb

The write data buffer of a mobile LPDDR5X controller, one per x16 channel. It takes half-line write beats from the front end on clk_h, merges them into 64-byte lines in 256 entries (32 sets of `WAYS` ways), and drains each line to the DFI as four beats of 128 data and 16 DMI bits when the scheduler grants its set. Partial lines become a read-merge-write when on-die ECC or link ECC is on, and reads that hit a buffered line are forwarded. The block is RTL in SystemVerilog, built flat in ASAP7 at clk_ck 1,066.7 MHz (SS, 0.63 V, 100 C) with its own Yosys and OpenROAD scripts, 22 register-file macros and about 49,000 cells.

![Final layout](runs/layout_release_1_5.png)

Release 1.5 is the layout of its release run (run record *Release run (release 1.5)* in `runs/`): one `make signoff` from a fresh clone of commit 785148c with an empty build folder, at 12 threads. The picture shows it: line macros in two facing structures in the middle band, tag macros in the north-west, fe_ and fwd_ pins on the west, dfi_ on the east. Release 1.5 changes the tree stage only: a clock buffer or gate alone in its half of a split net stays on the net within 40 um of the driver, because release 1.4's split sessions had put a split buffer that shares no load and repeats no wire on the clk_ck tree's latest path (run record *Tree stage, release 1.5*, review row WR-29). The clk_ck tree fell from 260.4 to 247.2 ps and the clk_ck branch rose from 41.1 to 60.6 ps, but the tree is still 17.2 ps over its 230 ps segment.

The sign-off command gave **SIGNOFF FAIL** on this layout: 27 of its items passed, and its proof against the RTL (`rtl`) did not run to an end, because the kernel's out-of-memory killer ended its Yosys process while `signoff run signoff/wdb.toml --release` proved the same layout beside it. Every other item passed, timing in both modes among them (setup +15.9 ps, hold +3.3 ps). Run alone on the layout afterwards, the `rtl` item passed (8,611 of 8,611 registers' clocks and 3,052 of 3,052 macro inputs proved equal to the RTL), but that is one item, not a verdict. `signoff run signoff/wdb.toml --release`, the run beside it, gave SIGNOFF FAIL too, 28 passed, its own `rtl` item out of time for the same reason. `make signoff` exits with status 2 (the sign-off command and the clk_ck tree's row of the own clock report), so the design is **not signed off**. Both misses are listed in `signoff/pending` and below.

Release 1.4 (commit 94d8cf9, run record *Release run (release 1.4)*) gave SIGNOFF PASS in both modes with the clk_ck tree at 260.4 ps, over its segment, and gated each macro port's clock by the port's own enable (power on the workload 190.0 to 86.1 mW). Release 1.3 (commit 06d171b) gave SIGNOFF PASS with the clk_h and clk_q trees 0.3 and 0.6 ps over their segments, release 1.2 (commit 919fd75) with the clk_h and clk_q trees over theirs, release 1.1 (commit ffa1f58) with the clk_ck tree over its segment, and release 1.0 (commit 20eef98) with all three trees over theirs.

## Targets and measured results

Figures come from the release run of release 1.5 (commit 785148c), through `signoff run --record` and the own checks of `make signoff` (run record *Release run (release 1.5)*, with the command's lines, the own checks' lines and the clock-pair report beside it in `runs/`), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in both modes | **SIGNOFF FAIL**: 27 items passed; the proof against the RTL was killed for memory while a second sign-off run proved the same layout | signoff, release 1.5 |
| Setup and hold, both modes, SS, TT and FF | met at sign-off | met: setup +15.9 ps, hold +3.3 ps, worst over both modes and every corner | signoff, release 1.5 |
| Slew, capacitance | within Liberty and SDC limits | met at every corner and mode | signoff, release 1.5 |
| Throughput in and out | 17.0 GB/s each | 17.07 and 17.07 GB/s | signoff, release 1.5 |
| Size | about 49,000 cells as placed | 47,957 placed cells before the clock tree, 49,621 after the ECO | release 1.4 (release 1.5 has the same placement) |
| Outline and starting utilization | 1.6:1, 54%; die 22,870 to 23,330 um2 | die 120.31 x 192.51 um (1.6001:1, 23,161.3 um2), 54.02% | own check and signoff goals, release 1.5 |
| SLVT share | at most 25% of cells | 2.13% | own check, release 1.5 |
| Routing, DRC, LVS | SIGNOFF PASS | pass: 0 router violations, 0 antenna violations, deck and LVS pass | signoff, release 1.5 |
| Static IR drop | under 3% per rail | 1.19% (8.36 mV) on VSS, 0.98% on VDD at the workload's 86.2 mW with the specification's macro powers added; 2.13% and 1.67% on the same grid at release 1.3's 190.0 mW | signoff, releases 1.5 and 1.3 |
| Final netlist against the RTL | proved | release 1.5: not run to an end in the release run (Yosys killed for memory), proved when run alone afterwards (8,611 of 8,611 registers' clocks, 3,052 of 3,052 macro inputs; `--only rtl`, not a verdict); release 1.4: proved, the 44 macro gates included (8,611 of 8,611 registers' clocks, 3,052 of 3,052 macro inputs), with 3 of 8,679 registers' next states resting on 64 random runs of 20,000 cycles | signoff, releases 1.5 and 1.4 |
| clk_h and clk_q | generated clocks on the divider flops | created on the clock flops' QN pins, not inverted, source the clk_ck port | signoff, release 1.5 |
| Clock-pin slew | 60 ps at TT (sign-off), 80 ps on every clock path at SS and FF (own SDC limit), 75 ps as the flow's goal | met: sign-off's clock checks pass; 66.5 ps at SS and 61.6 ps at FF on the own check | signoff and own check, release 1.5 |
| Insertion delay, dividers included | 420 ps at SS, with 30 ps of margin | 359.2 ps at SS (margin 60.8), 234.4 ps at FF | own check, release 1.5 |
| Insertion budget by segment (plan) | trunk 60, branch 100, tree 230, margin 30 ps | **miss** on the clk_ck tree: 247.2 ps at SS (260.4 in release 1.4), with the clk_ck branch at 60.6; clk_h and clk_q trees 225.0 and 224.7, trunk 51.4 | own check, release 1.5 |
| Skew in each domain | 80 ps | clk_ck 44.7, clk_h 38.2, clk_q 20.7 ps at SS | own check, release 1.5 |
| Arrival spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q | 80 ps, SS and FF | 41.2, 28.7, 7.5 ps at SS and 31.7, 23.6, 2.9 at FF (pair report) | own checks, release 1.5 |
| No clk_ck sink past the divided clocks' latest (plan) | none | **miss**: `dfi_tx.line_data[141]_reg` 9.9 ps past at SS (1.9 ps in release 1.4), cause not traced | own check (clock report), release 1.5 |
| Clock cells | reported | 955 by role (896 in release 1.4), 44 of them macro gates, 243 balancing delay cells (181), no repair buffer on a clock net | own check (census), release 1.5 |
| Hold cells | well under 2,000 after the tree | 841 (287 functional, 43 on scan hops, 511 on port paths), by stage in the release record | `make hold-trace`, release 1.5 |
| Scan shift through all 8 chains | flushes | pass on the final netlist | own check, release 1.5 |
| Four-state reset simulation | no control output unknown | pass | own check, release 1.5 |
| Coverage | 90% of lines and branches | 97.7% and 98.3% | signoff, release 1.5; CI |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff, release 1.5; CI |
| Power | reported | 86.2 mW on the workload at TT (86.1 in release 1.4, 190.0 in release 1.3): clock cells 5.86, registers 9.48, logic 6.01, macros 64.88, of which 22.67 on their clock pins and 39.20 the specification's added macro power | signoff and `make macro-power`, release 1.5 |

## What is closed and what is open

Closed:

- The specification (*Write data buffer specification*, with its Pipeline section), the interface (*Write data buffer interface*), the review table (*Design review*) and the *Integration notes*.
- The entry protocol is model-checked in Murphi (`make model`), and each of eight deliberate protocol bugs gives a counterexample.
- The RTL at 8 ways with all 22 macros, and a self-checking testbench of 12 runs that passes on the RTL and on the synthesized and final netlists. A test-mode reset release shows every divided domain clocked by clk_ck. The testbench is locked and equals the locked copy (`signoff lock`).
- The flow from RTL to GDS as one `make signoff`, with an ECO stage on the routed layout that times the extracted wires against the port budgets as sign-off does, repairs shift-mode hold and then functional setup and hold, and the hand-off views (`make views`), built from the release layout.
- Release 1.4: one `make signoff` from a clean checkout (commit 94d8cf9) whose layout passes every item of the sign-off command, `signoff run --release` on it (SIGNOFF PASS, 29 checks), and its hand-off views. Release 1.5 (commit 785148c) is cut from its release run with the misses listed under Open. Releases 1.3 (commit 06d171b), 1.2 (commit 919fd75), 1.1 (commit ffa1f58) and 1.0 (commit 20eef98) stay in `runs/` as history.
- Every item of the sign-off command on the release 1.4 layout (on release 1.5's, every item but the proof against the RTL, which was killed for memory): timing in both modes at every corner, slew and load, clocks, static IR drop, the proof of the final netlist against the RTL, routing, DRC, LVS, crossings, structure, equivalence, the gate-level runs, coverage and mutants (SIGNOFF PASS).
- clk_h and clk_q are generated clocks on the QN pins of their clock flops, not inverted, with their source at the clk_ck port, in every stage (the tree stage included), in sign-off and in the hand-off views' flat-timing constraints. The clock flops hold the complement of the next phase and drive only their muxes, which synthesis checks. On the release 1.2 layout every register's clock latency and every clock pair's worst slack equal those of clocks created on the muxes, but for two port paths, which lose the mux's own pessimism credit (3 to 5 ps at SS) because the timer removes pessimism only up to a generated clock's source pin (run record *Generated clocks on the divider flops*).
- The macro clocks: each macro port's clock is gated by the port's enable, and the macros draw 64.88 mW on the workload at TT (168.44 in release 1.3), equal to what release 1.3's enable counts predicted. `make macro-power`, an own check of `make signoff`, splits each macro's power by pin and fails on its deliberate fault.
- The clock trees' insertion (359.2 ps in release 1.5, margin 60.8), skew, pair spread and clock-path slew at SS and FF, and the clk_h and clk_q trees' segments (225.0 and 224.7 ps). The tree stage runs its edits in sessions of their own, copies each clock gate whose registers spread over more than 150 um, places every gate a quarter of the way to its registers, balances in passes to the depth of the padded trees, fills the clk_ck branch with finer delay cells past its whole steps, and brings back sinks that the padding put past the balance (run records *Tree stage trials for release 1.1*, *Tree stage trials for release 1.2* and *Tree stage trials for release 1.3*, review row WR-27).
- No repair buffer stands on a clock net. The tree builder no longer repairs clock wires on its own (it had put `wire10470` on a clock leaf net in release 1.2), the repairs after the tree stage mark clock nets dont_touch, and the clock census fails on a repair buffer on a clock net, as an own check of `make signoff` and on its deliberate fault.
- Shift-mode hold: each clock mux's bypass of three BUFx2 matches the clock flop's clock to QN, and the tree stage's shift-mode session adds 7 hold cells (none in release 1.3, 206 in release 1.2, review row WR-26).
- Hold cells: 841 on the release 1.5 layout (926 in release 1.4, 1,179 in release 1.3), with hold repaired by class of path and the routed layout's hold sessions timing their edited nets by placement estimate. `make hold-trace` gives each class by the stage that added it: no hold cell comes from placement, and the tree stage's port session adds the port cells (run record *Hold cells by class and stage, releases 1.3 and 1.4*).
- The clock report and the pair report give one spread for each pair, the pair report's, and the clock report takes the clk_ck root from the chain that fans out (it took a mux bypass chain before).
- The route and ECO stages share one detailed-route procedure. Their reports read the constraints again after the extracted wires and give each mode's worst slack with that mode's case analysis, one corner a session, so that their hold figures agree with sign-off's. The report scripts read Liberty and set up their sessions through one set of procedures (`scripts/timing_session.tcl`).

The RTL is frozen at commit b256afa. Two changes followed with their reasons. Commit 7b449bf packs `drain.stage_valid`, because synthesis numbered the flops of the unpacked array from its last element and the proof against the RTL paired them end for end. Commit 4d29da0 makes clk_h and clk_q in clock flops that hold the complement of the next phase, because the kit's flops have only QN and a mapped divider put an inverter between the flop and its mux, so a clock created on the flop had to be inverted (run record *Generated clocks on the divider flops*). Commit 94d8cf9 gates each macro port's clock by the port's enable, because the macros' clock pins took 126.2 of release 1.3's 190.0 mW on the workload while the ports were enabled in 18% of their cycles, and decodes the tag read slot a cycle ahead so that the tag read enable comes from registers (run record *Macro power on release 1.3's layout*, review row WR-28).

Open, each own miss in `signoff/pending` with its figure:

- The sign-off command on release 1.5's layout: SIGNOFF FAIL, 27 items passed, the proof against the RTL (`rtl`) not run to an end because the kernel's out-of-memory killer ended its Yosys process while a second sign-off run (`--release`) proved the same layout beside it. The two runs must not run side by side on this machine's 47 GB. Listed in `signoff/pending`.
- The clk_ck tree's segment of the plan's insertion budget: 247.2 ps at SS against 230 (260.4 in release 1.4), with the clk_ck branch at 60.6 of its 100 ps, the insertion (359.2 ps) keeping 60.8 ps of margin and the clk_h and clk_q trees (225.0 and 224.7 ps) within theirs. The split rule of release 1.5 took the split buffer that shared no load off the clk_ck tree's latest path; the latest clk_ck sinks in natural terms now hang below a split buffer that stands 4 um from the tree builder's buffer that it drives, with the tag macros below their 78 um repeater about 5 ps earlier (run record *Tree stage, release 1.5*). A trial that merged such buffers took 4.3 ps more off the estimate, not enough, and was not adopted.
- The latest clk_ck sink (`dfi_tx.line_data[141]_reg`) is 9.9 ps past the divided clocks' latest at SS on release 1.5's layout, against the plan's rule; on the estimate it was 5.2 ps before. Not traced.
- The fit rounds act on the lowest delay or macro buffer above a late sink only, and a macro buffer at its largest size stops them (release 1.3's latest clk_ck sink). In release 1.4 the latest clk_ck sink is a register 1.9 ps past the divided clocks' latest.
- Clock cells: 955, of which 44 are the macro gates (896 in release 1.4). The balancing delay cells rose from 181 to 243, not traced to their nets. The clock cells draw 5.86 mW at TT (5.73 in release 1.4).
- Hold cells by class are traced to their stages and ports (`make hold-trace`); why the tree stage's register session at FF needed 221 cells in release 1.5 against 335, and why release 1.4's shift-mode session needed a second cell on seven input ports, was not traced to the paths' timing.
- The ECO's detailed route passes the whole die (1,039 nets, 2,239 s for the ECO stage): this OpenROAD's detailed router takes no net list or area, and its first passes build a worker on every tile.
- One mutant survives: an inverted fill choice in drain whose two outcomes look the same at the ports. Three proof attempts stand (`make mutant-proof`): a whole-block shadow proof (undecided), a step lemma (proved), and the premise lemma split into nine invariant groups, of which the premise and six groups are proved and the retire-queue and age-order groups are undecided after 600 s each.
- The tree stage's fit sessions also run after a pass whose splits make the next pass rebalance from scratch, which discards their delay-buffer edits (about 2 minutes a pass).
- The pipeline model leaves out the skid register and lookups at consecutive clk_q edges.
- A write notice taken just before `rst_n` loses its data phase, and a front end that writes one line at every clk_h edge can keep a lookup retrying. The specification places both on the controller (review rows WR-23 and WR-24).

`make signoff-faults` on the release 1.5 layout caught all 10 faults, the macro power report's among them, as on release 1.4's.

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
