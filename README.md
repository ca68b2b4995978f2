# eupen-wdb

The write data buffer of a mobile LPDDR5X controller, one per x16 channel. It takes half-line write beats from the front end on clk_h, merges them into 64-byte lines in 256 entries (32 sets of `WAYS` ways), and drains each line to the DFI as four beats of 128 data and 16 DMI bits when the scheduler grants its set. Partial lines become a read-merge-write when on-die ECC or link ECC is on, and reads that hit a buffered line are forwarded. The block is RTL in SystemVerilog, built flat in ASAP7 at clk_ck 1,066.7 MHz (SS, 0.63 V, 100 C) with its own Yosys and OpenROAD scripts, 22 register-file macros and about 49,000 cells.

![Final layout](runs/layout_release_1_1.png)

Release 1.1 is the layout of its release run (run record *Release run (release 1.1)* in `runs/`): one `make signoff` from a fresh clone of commit ffa1f58 with an empty build folder, at 12 threads. The picture shows it: line macros in two facing structures in the middle band, tag macros in the north-west, fe_ and fwd_ pins on the west, dfi_ on the east. The sign-off command gave **SIGNOFF PASS** on it, and `signoff run signoff/wdb.toml --release` gave SIGNOFF PASS too. One row of the project's own clock report misses, the clk_ck tree's segment of the plan's insertion budget, so the design is **not signed off**. The release carries that miss, listed in `signoff/pending` and below.

Release 1.1 keeps release 1.0's RTL, constraints and placement. Its tree stage runs its edits in sessions of their own and balances the trees in passes, its hold repair works by class of path from the tree onwards, and its hold sessions on the routed layout time the nets they edit by their placement estimate. Against release 1.0 it has 1,276 hold cells instead of 2,287, 57.8 ps of worst clock-path slew instead of 72.2, 382.4 ps of insertion instead of 389.6, and two of its three trees within their segment.

Release 1.0 (commit 20eef98, run record *Release run (release 1.0)*) gave SIGNOFF PASS with all three trees over their segment and 2,287 hold cells.

## Targets and measured results

Figures come from the release run of release 1.1 (commit ffa1f58), through `signoff run --record` and the own checks of `make signoff` (run record *Release run (release 1.1)*, with the command's lines, the own checks' lines and the clock-pair report beside it in `runs/`), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold, both modes, SS, TT and FF | met at sign-off | met: setup +13.6 ps, hold +5.2 ps, worst over both modes and every corner | signoff, release 1.1 |
| Slew, capacitance | within Liberty and SDC limits | met at every corner and mode | signoff, release 1.1 |
| Throughput in and out | 17.0 GB/s each | 17.07 and 17.07 GB/s | signoff, release 1.1 |
| Size | about 49,000 cells as placed | 47,731 placed cells before the clock tree, 49,811 after the ECO | release 1.1 |
| Outline and starting utilization | 1.6:1, 54%; die 22,870 to 23,330 um2 | die 120.15 x 192.24 um (1.6000:1, 23,097.6 um2), 54.05% | own check and signoff goals, release 1.1 |
| SLVT share | at most 25% of cells | 1.9% | own check, release 1.1 |
| Routing, DRC, LVS | SIGNOFF PASS | pass: 0 router violations, 0 antenna violations, deck and LVS pass | signoff, release 1.1 |
| Static IR drop | under 3% per rail | 2.13% (14.9 mV) on VSS, 1.67% on VDD | signoff, release 1.1 |
| Final netlist against the RTL | proved | proved, with 3 of 29,475 compare points resting on 20,000 random cycles | signoff, release 1.1 |
| Clock-pin slew | 60 ps at TT (sign-off), 80 ps on every clock path at SS and FF (own SDC limit), 75 ps as the flow's goal | met: sign-off's clock checks pass; 57.8 ps at SS and 50.8 ps at FF on the own check | signoff and own check, release 1.1 |
| Insertion delay, dividers included | 420 ps at SS, with 30 ps of margin | 382.4 ps at SS (margin 37.6), 248.5 ps at FF | own check, release 1.1 |
| Insertion budget by segment (plan) | trunk 60, branch 100, tree 230, margin 30 ps | **miss** on the clk_ck tree: 243.9 ps at SS; clk_h and clk_q trees 228.3 and 228.8, trunk 51.8, clk_ck branch 86.6 | own check, release 1.1 |
| Skew in each domain | 80 ps | clk_ck 52.5, clk_h 43.6, clk_q 14.8 ps at SS; 37.7, 26.9, 15.1 at FF | own check, release 1.1 |
| Arrival spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q | 80 ps, SS and FF | 47.3, 38.9, 13.3 ps at SS and 34.5, 31.7, 10.9 at FF (pair report) | own checks, release 1.1 |
| Hold cells | well under 2,000 after the tree | 1,276 (709 functional, 43 on scan hops, 524 on port paths) | `scripts/hold_buffers.tcl`, release 1.1 |
| Scan shift through all 8 chains | flushes | pass on the final netlist | own check, release 1.1 |
| Four-state reset simulation | no control output unknown | pass | own check, release 1.1 |
| Coverage | 90% of lines and branches | 97.7% and 98.3% | signoff, release 1.1; CI |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff, release 1.1; CI |
| Power | reported | 189.6 mW on the workload at TT, 5.75 mW of it in the clock cells | signoff, release 1.1 |

## What is closed and what is open

Closed:

- The specification (*Write data buffer specification*, with its Pipeline section), the interface (*Write data buffer interface*), the review table (*Design review*) and the *Integration notes*.
- The entry protocol is model-checked in Murphi (`make model`), and each of eight deliberate protocol bugs gives a counterexample.
- The RTL at 8 ways with all 22 macros, and a self-checking testbench of 12 runs that passes on the RTL and on the synthesized and final netlists. A test-mode reset release shows every divided domain clocked by clk_ck. The testbench is locked and equals the locked copy (`signoff lock`).
- The flow from RTL to GDS as one `make signoff`, with an ECO stage on the routed layout that times the extracted wires against the port budgets as sign-off does, repairs shift-mode hold and then functional setup and hold, and the hand-off views (`make views`), built from the release layout.
- Release 1.1: one `make signoff` from a clean checkout (commit ffa1f58) whose layout passes every item of the sign-off command, `signoff run --release` on it (SIGNOFF PASS, 29 checks), and its hand-off views. Release 1.0 (commit 20eef98) stays in `runs/` as history.
- Every item of the sign-off command on the release layout: timing in both modes at every corner, slew and load, clocks, static IR drop, the proof of the final netlist against the RTL, routing, DRC, LVS, crossings, structure, equivalence, the gate-level runs, coverage and mutants (SIGNOFF PASS).
- The clock trees' insertion, skew, pair spread and clock-path slew at SS and FF, and the clk_h and clk_q trees' segments. The tree stage runs its edits in sessions of their own, splits slow nets after the balance at slews that keep 5 ps of routed margin, and balances in passes to the depth of the padded trees (run record *Tree stage trials for release 1.1*).
- Hold cells: 1,276 on the release layout, with hold repaired by class of path and the routed layout's hold sessions timing their edited nets by placement estimate; sign-off's hold agrees with those sessions within 0.2 ps.
- The clock report and the pair report give one spread for each pair, the pair report's, and the clock report takes the clk_ck root from the chain that fans out (it took a mux bypass chain before).
- The route and ECO stages share one detailed-route procedure, and their reports read the constraints again after the extracted wires.

The RTL is frozen at commit b256afa. One change followed with its reason: commit 7b449bf packs `drain.stage_valid`, because synthesis numbered the flops of the unpacked array from its last element and the proof against the RTL paired them end for end.

Open, each own miss in `signoff/pending` with its figure:

- The clk_ck tree's segment of the plan's insertion budget: 243.9 ps at SS against 230, while the clk_ck branch carries 86.6 of its 100 ps and the insertion (382.4 ps) keeps 37.6 ps of margin. Cause: the clk_ck root takes whole delay steps only, from its tree's padded depth, and the padding below it brings its latest sink (`dfi_tx.line_data[74]_reg`) 10.4 ps past clk_h's latest. Attempts, on the placement estimate unless named: the stage's edits in sessions of their own (more nets split, insertion 431.8 against 417.3 ps), the tree builder's delay chains removed (455.5 ps), larger clock buffers and divider flops (every tree later), splitting after the balance in up to four passes (414.3 ps, trees 261.0, 248.2 and 248.5 ps), and a trim of delay chains that overshoot the target (none found to trim). Release 1.1 carries the four-pass balance, which reached 243.9, 228.3 and 228.8 ps on its routed layout. Filling the clk_ck branch to its 100 ps with no clk_ck sink later than clk_h's would bring the tree to about 220 ps by these figures (run records *Tree stage trials for release 1.1* and *Release run (release 1.1)*).
- The requirements ask for clk_h and clk_q as generated clocks on the divider flops. The constraints create them on the mux gate after each flop. One attempt on the flops was made on the release 1.0 layout: the flop has only QN, so the clocks must be inverted, and the sign-off command's port reference (`at_mean_arrival`) stops on an inverted clock (run record *Generated clocks on the divider flops*). Its suggested `mean_clock_arrival` with falling-edge port delays was not tried.
- The ECO's detailed route passes the whole die (about 1,040 nets, 1,572 s of the ECO's time): this OpenROAD's detailed router takes no net list or area, and its first passes build a worker on every tile.
- One mutant survives: an inverted fill choice in drain whose two outcomes look the same at the ports. Three proof attempts stand (`make mutant-proof`): a whole-block shadow proof (undecided), a step lemma (proved), and the premise lemma split into nine invariant groups, of which the premise and six groups are proved and the retire-queue and age-order groups are undecided after 600 s each.
- The pipeline model leaves out the skid register and lookups at consecutive clk_q edges.
- A write notice taken just before `rst_n` loses its data phase, and a front end that writes one line at every clk_h edge can keep a lookup retrying. The specification places both on the controller (review rows WR-23 and WR-24).

`make signoff-faults` on the release 1.1 layout caught all 8 faults.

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
| `make views` | The hand-off views in `build/wdb/views`: GDS, netlists, LEF abstract, Liberty at SS, TT and FF, SPEF and per-mode SDC |
| `make signoff` | Everything to GDS, `signoff run signoff/wdb.toml`, then the own checks, failing on any miss; `SIGNOFF_ARGS=--record` records the command's figures in `runs/signoff.csv` |
| `make signoff-scripts`, `make signoff-faults` | The own checks alone, and each check on its deliberate fault (`tests/cases/faults`) |
| `make clock-report`, `make clock-pairs` | Tree insertion and skew, and the per-pair arrival spread of clk_ck, clk_h and clk_q |
| `make clock-census` | The clock cells of a database (`CLOCK_ODB`) counted by role |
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
