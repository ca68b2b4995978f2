# eupen-wdb

The write data buffer of a mobile LPDDR5X controller, one per x16 channel. It takes half-line write beats from the front end on clk_h, merges them into 64-byte lines in 256 entries (32 sets of `WAYS` ways), and drains each line to the DFI as four beats of 128 data and 16 DMI bits when the scheduler grants its set. Partial lines become a read-merge-write when on-die ECC or link ECC is on, and reads that hit a buffered line are forwarded. The block is RTL in SystemVerilog, built flat in ASAP7 at clk_ck 1,066.7 MHz (SS, 0.63 V, 100 C) with its own Yosys and OpenROAD scripts, 22 register-file macros and about 49,000 cells.

![Final layout](runs/layout_release.png)

Release 1.0 is the layout of the release run (run record *Release run (release 1.0)* in `runs/`): one `make signoff` from a fresh clone of commit 20eef98 with an empty build folder, at 12 threads. The picture shows it: line macros in two facing structures in the middle band, tag macros in the north-west, fe_ and fwd_ pins on the west, dfi_ on the east. The sign-off command gave **SIGNOFF PASS** on it, and `signoff run signoff/wdb.toml --release` gave SIGNOFF PASS too. One of the project's own checks misses, the clock trees' segments of the plan's insertion budget, so the design is **not signed off**. The release carries that miss, listed in `signoff/pending` and below. The run repeats the fourth closing run's second pass exactly (equal placement, tree, hold and final netlist), which passed the same checks only on a second pass in its own build. The flow at main has changed since: it repairs hold by class of path, which on the fifth closing run's build passed sign-off with 1,357 hold cells where release 1.0 has 2,287, but it has not yet been run from a clean checkout (see the open items).

## Targets and measured results

Figures come from the release run (commit 20eef98), through `signoff run --record` and the own checks of `make signoff` (run record *Release run (release 1.0)*, with the command's lines, the own checks' lines and the clock-pair report beside it in `runs/`), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold, both modes, SS, TT and FF | met at sign-off | met: setup +10.9 ps, hold +4.4 ps, worst over both modes and every corner | signoff, release |
| Slew, capacitance | within Liberty and SDC limits | met at every corner and mode | signoff, release |
| Throughput in and out | 17.0 GB/s each | 17.07 and 17.07 GB/s | signoff, release |
| Size | about 49,000 cells as placed | 47,731 placed cells before the clock tree, 50,852 after the ECO | release |
| Outline and starting utilization | 1.6:1, 54%; die 22,870 to 23,330 um2 | die 120.15 x 192.24 um (1.6000:1, 23,097.6 um2), 54.05% | own check and signoff goals, release |
| SLVT share | at most 25% of cells | 1.95% | own check, release |
| Routing, DRC, LVS | SIGNOFF PASS | pass: 0 router violations, 0 antenna violations, deck and LVS pass | signoff, release |
| Static IR drop | under 3% per rail | 2.13% (14.9 mV) on VSS, 1.67% on VDD | signoff, release |
| Final netlist against the RTL | proved | proved, with 3 of 29,475 compare points resting on 20,000 random cycles | signoff, release |
| Clock-pin slew | 60 ps at TT (sign-off), 80 ps on every clock path at SS and FF (own SDC limit) | met: sign-off's clock checks pass; 72.2 ps at SS and 67.7 ps at FF on the own check | signoff and own check, release |
| Insertion delay, dividers included | 420 ps at SS | 389.6 ps at SS, 255.3 ps at FF | own check, release |
| Insertion budget by segment (plan) | trunk 60, branch 100, tree 230, margin 30 ps | **miss**: trees clk_ck 269.5, clk_h 236.5, clk_q 243.7 ps at SS; trunk 53.9, clk_ck branch 66.2, margin 30.4 kept | own check, release |
| Skew in each domain | 80 ps | clk_ck 57.8, clk_h 48.7, clk_q 28.0 ps at SS; 40.3, 29.1, 16.1 at FF | own check, release |
| Arrival spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q | 80 ps, SS and FF | 45.8, 33.8, 21.2 ps at SS and 34.8, 23.6, 14.6 at FF (pair report) | own checks, release |
| Hold cells | well under 2,000 after the tree | 2,287 on the release layout (58 on scan hops, 529 on port paths, 1,700 functional); 1,357 (49, 527, 781) with hold repaired by class of path, the flow at main, on a pass that re-ran the ECO in the fifth closing run's build | `scripts/hold_buffers.tcl`, release; closing_fifth (fourth pass) |
| Scan shift through all 8 chains | flushes | pass on the final netlist | own check, release |
| Four-state reset simulation | no control output unknown | pass | own check, release |
| Coverage | 90% of lines and branches | 97.7% and 98.3% | signoff, release; CI |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff, release; CI |
| Power | reported | 189.8 mW on the workload at TT | signoff, release |

## What is closed and what is open

Closed:

- The specification (*Write data buffer specification*, with its Pipeline section), the interface (*Write data buffer interface*), the review table (*Design review*) and the *Integration notes*.
- The entry protocol is model-checked in Murphi (`make model`), and each of eight deliberate protocol bugs gives a counterexample.
- The RTL at 8 ways with all 22 macros, and a self-checking testbench of 12 runs that passes on the RTL and on the synthesized and final netlists. A test-mode reset release shows every divided domain clocked by clk_ck.
- The flow from RTL to GDS as one `make signoff`, with an ECO stage on the routed layout that times the extracted wires against the port budgets as sign-off does, repairs shift-mode hold and then functional setup and hold, and the hand-off views (`make views`), built from the release layout.
- Release 1.0: one `make signoff` from a clean checkout (commit 20eef98) whose layout passes every item of the sign-off command, and `signoff run --release` on it (SIGNOFF PASS, 29 checks).
- Every item of the sign-off command on the release layout: timing in both modes at every corner, slew and load, clocks, static IR drop, the proof of the final netlist against the RTL, routing, DRC, LVS, crossings, structure, equivalence, the gate-level runs, coverage and mutants (SIGNOFF PASS).
- The clock trees' insertion, skew, pair spread and clock-path slew at SS and FF. Clock nets are routed on M2 to M7 (run record *Clock routing trials*), every tree wire over 40 um is buffered, early registers on clock nets above the leaves get delay buffers of their own (run record *Second closing run, stopped after detailed routing*), and the delay buffers of the balancing run along the wire from their driver while overloaded clock nets are split (run record *Fourth closing run*).

The RTL is frozen at commit b256afa. One change followed with its reason: commit 7b449bf packs `drain.stage_valid`, because synthesis numbered the flops of the unpacked array from its last element and the proof against the RTL paired them end for end.

Open, each own miss in `signoff/pending` with its figure:

- The trees' segments of the plan's insertion budget: clk_ck 269.5, clk_h 236.5 and clk_q 243.7 ps at SS against 230 each, while the insertion (389.6 ps) keeps its 30 ps margin and every tree is within its segment at FF. Cause, found on the fourth closing run's layout, which the release repeats: the trees are balanced to a target that the tree stage takes from clk_h's latest sink before any padding (410.0 ps on its estimate); the padding then makes the nets above it lighter, and the latest sinks of clk_ck and clk_h less their delay buffers reach only 345.2 and 346.7 ps on the routed layout, so each tree's latest path carries 43 ps or more of balancing delay below its root, which the plan counts as tree. Attempts: the first closure run's rebuilt trees (305 to 324 ps), clock nets on M2 to M7 (266.9 ps for clk_ck), the 40 um buffer distance (271.8 ps), the tree builder's own latency balancing turned off (a trial, 140 ps deeper, stopped), and a balance in two passes that aims at the depth measured after a first padding (a trial: trees 251.0, 249.7 and 225.0 ps on the estimate against 284.1, 260.2 and 263.2, insertion 406.8 against 417.3 ps). The last left one clock net at 146 ps of slew, because within the tree stage the estimate leaves out the wires of nets that the stage has just edited, so it is not in the flow; running the stage's edits in a session of their own is the next step (run record *Fifth closing run*).
- Hold cells: release 1.0 has 2,287 against the goal of well under 2,000. The cause is found: a repair session that loads both corners gives a divided clock the slow corner's latency at the fast corner, so about 490 endpoints that the hold stage repairs are not misses at FF. The flow at main (commits 1b3df0e, 2a08129 and 4b8c14a) repairs register paths with one corner loaded at a time and port paths with both, gives each net that the ECO routes again a new database net (the ECO's incremental route left 4 of them unrouted before), and times each hold session on the extracted wires again after its repair, adding a delay cell where an endpoint is still short (the repair had counted a shift-mode port path as mended from an estimate, and sign-off found it 5.8 ps short). On the fifth closing run's build, with the ECO run again, that flow gave SIGNOFF PASS with 1,357 hold cells, setup +15.3 ps and hold +3.4 ps (run record *Fifth closing run*, third and fourth passes). Its stages before the ECO come from that run, so the flow at main has not yet been run from a clean checkout, and release 1.0 keeps the earlier flow. On that layout the worst clock-path pin read 78.3 ps against 80.
- One mutant survives: an inverted fill choice in drain whose two outcomes look the same at the ports. Three proof attempts stand (`make mutant-proof`): a whole-block shadow proof (undecided), a step lemma (proved), and the premise lemma split into nine invariant groups, of which the premise and six groups are proved and the retire-queue and age-order groups are undecided after 600 s each.
- The pipeline model leaves out the skid register and lookups at consecutive clk_q edges.
- A write notice taken just before `rst_n` loses its data phase, and a front end that writes one line at every clk_h edge can keep a lookup retrying. The specification places both on the controller (review rows WR-23 and WR-24).

`make signoff-faults` on the release layout caught all 8 faults, the clock-pair fault among them (it now slows the clk_q tree with regular-Vt twins of its buffers, which keep their pins, so its copy extracts).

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
