# eupen-wdb

The write data buffer of a mobile LPDDR5X controller, one per x16 channel. It takes half-line write beats from the front end on clk_h, merges them into 64-byte lines in 256 entries (32 sets of `WAYS` ways), and drains each line to the DFI as four beats of 128 data and 16 DMI bits when the scheduler grants its set. Partial lines become a read-merge-write when on-die ECC or link ECC is on, and reads that hit a buffered line are forwarded. The block is RTL in SystemVerilog, built flat in ASAP7 at clk_ck 1,066.7 MHz (SS, 0.63 V, 100 C) with its own Yosys and OpenROAD scripts, 22 register-file macros and about 49,000 cells.

![Final layout](runs/layout_release_1_8.png)

Release 1.8 is the layout of the RTL of commit 55f584a, which times every outstanding merge read for `STATUS.MERGE_TIMEOUT` from its own notice (run record *RTL fault of release 1.7*). It is a full new run with release 1.7's flow, constraints and limits (run record *Release run (release 1.8)* in `runs/`): the layout was built in a fresh clone of commit 331e157 with an empty build folder at 12 threads, and `make signoff` then ran in that clone at commit a8663de, which adds a slew stage after the ECO. The picture shows it: line macros in two facing structures in the middle band, tag macros in the north-west, fe_ and fwd_ pins on the west, dfi_ on the east.

The sign-off command gave **SIGNOFF PASS** on this layout in both modes (28 items passed), after the slew stage had swapped the one cell whose net the ECO left over the slew limit. Two own checks of `make signoff` failed at SS: the clk_ck skew and the clk_ck/clk_h spread are 82.9 ps against the specification's 80 ps, and the clk_ck branch and tree (356.5 ps) and the insertion margin (13.6 ps) miss the plan's budget, while the insertion itself, 406.4 ps, is inside 420 ps. Every figure at FF passes. Both misses stand in `signoff/pending`. Release 1.8 is **not signed off**. The cause is in the tree stage, whose fit rounds left the clk_ck tree late on this placement, and its fix needs a new run from the tree stage.

Release 1.7 (commit c4fac1f, layout from ffd5c2b) gave SIGNOFF PASS in both modes, `--release` SIGNOFF PASS, and every own check passed. It is the last signed-off release, and its figures are in its run record.

Release 1.6 (commit 9b0e6d6) gave SIGNOFF PASS in both modes on the release 1.6 RTL and restated the insertion budget: each clock's branch and tree below the branch point are held together within 330 ps, and the clock report fails on a margin under 30 ps (plan, *Clocking*, review row WR-30). Its layout repeated release 1.5's figure for figure.

Release 1.5 (commit 785148c) gave SIGNOFF FAIL because its proof against the RTL was killed for memory while a second sign-off run proved the same layout beside it, and its clk_ck tree took 247.2 ps of the 230 ps tree segment that the budget then had. Release 1.4 (commit 94d8cf9) gave SIGNOFF PASS in both modes with the clk_ck tree at 260.4 ps, over that segment, and gated each macro port's clock by the port's own enable (power on the workload 190.0 to 86.1 mW). Release 1.3 (commit 06d171b) gave SIGNOFF PASS with the clk_h and clk_q trees 0.3 and 0.6 ps over their segments, release 1.2 (commit 919fd75) with the clk_h and clk_q trees over theirs, release 1.1 (commit ffa1f58) with the clk_ck tree over its segment, and release 1.0 (commit 20eef98) with all three trees over theirs. Those tree figures were measured against the old split of 100 ps of divider and 230 ps of tree.

## Targets and measured results

Figures come from the release run of release 1.8 (layout from commit 331e157, `make signoff` at commit a8663de), through `signoff run --record` and the own checks of `make signoff` (run record *Release run (release 1.8)*, with the command's lines, the own checks' lines and the clock-pair report beside it in `runs/`), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in both modes, every own check passing | **SIGNOFF PASS**, 28 items; own checks: clock report and clock pairs **fail** (below), the other 10 pass; `--release` not run | signoff, release 1.8 |
| Setup and hold, both modes, SS, TT and FF | met at sign-off | met: setup +10.9 ps, hold +1.4 ps, worst over both modes and every corner | signoff, release 1.8 |
| Slew, capacitance | within Liberty and SDC limits | met at every corner and mode, after the slew stage swapped one cell (328.1 ps against 320 ps before it) | signoff, release 1.8 |
| Throughput in and out | 17.0 GB/s each | 17.07 and 17.07 GB/s | signoff, release 1.8 |
| Size | about 49,000 cells as placed | 50,487 placed cells after the ECO, 45,449 cells from synthesis | signoff, release 1.8 |
| Outline and starting utilization | 1.6:1, 54%; die 22,870 to 23,330 um2 | die 120.64 x 193.05 um (1.6003:1, 23,288.8 um2), 54.02% | own check and signoff goals, release 1.8 |
| SLVT share | at most 25% of cells | 2.24% | own check, release 1.8 |
| Routing, DRC, LVS | SIGNOFF PASS | pass: 0 router violations, deck and LVS pass | signoff, release 1.8 |
| Static IR drop | under 3% per rail | 1.23% (8.62 mV) on VSS, 0.94% on VDD at the workload's 86.0 mW with the specification's macro powers added; 2.13% and 1.67% on the same grid at release 1.3's 190.0 mW | signoff, releases 1.8 and 1.3 |
| Final netlist against the RTL | proved | proved in the release run: 578 of 578 outputs, 8,688 of 8,691 registers' next states, 8,623 of 8,623 registers' clocks, 3,052 of 3,052 macro inputs; the other 3 registers' next states rest on 64 random runs of 20,000 cycles with no difference | signoff, release 1.8 |
| clk_h and clk_q | generated clocks on the divider flops | created on the clock flops' QN pins, not inverted, source the clk_ck port | signoff, release 1.8 |
| Clock-pin slew | 60 ps at TT (sign-off), 80 ps on every clock path at SS and FF (own SDC limit), 75 ps as the flow's goal | met: sign-off's clock checks pass; 71.7 ps at SS and 60.2 ps at FF on the own check | signoff and own check, release 1.8 |
| Insertion delay, dividers included | 420 ps at SS, with at least 30 ps of margin | 406.4 ps at SS (margin 13.6, **miss** of the plan's margin), 266.5 ps at FF | own check, release 1.8 |
| Insertion budget by segment (plan) | trunk 60 ps; each clock's branch and tree together 330 ps | trunk 50.0; clk_ck **356.5** (branch 96.4, tree 260.1, **miss**), clk_h 323.3 (divider and mux 72.4, tree 250.9), clk_q 303.9 (68.6, 235.3) | own check, release 1.8 |
| Skew in each domain | 80 ps | clk_ck **82.9** (**miss**), clk_h 45.4, clk_q 28.0 ps at SS; 58.7, 32.4, 14.1 at FF | own check, release 1.8 |
| Arrival spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q | 80 ps, SS and FF | **82.9** (**miss**), 75.8, 17.2 ps at SS and 58.7, 49.5, 11.9 at FF (pair report) | own checks, release 1.8 |
| Clock cells | reported | 998 by role, 44 of them macro gates, 290 balancing delay cells, no repair buffer on a clock net | own check (census), release 1.8 |
| Hold cells | well under 2,000 after the tree | 1,142 (590 functional, 38 on scan hops, 514 on port paths), by stage in the release record | `make hold-trace`, release 1.8 |
| Scan shift through all 8 chains | flushes | pass on the final netlist | own check, release 1.8 |
| Four-state reset simulation | no control output unknown | pass | own check, release 1.8 |
| Register port with `rst_n` falling in every phase of an access | each access acknowledged once or served after the release | pass | own check, release 1.8 |
| Register port handshake at the ports, `cfg_req` held after `cfg_ack` | `cfg_ack` rises at the third or fourth clk_cfg edge, once a request, and falls only with `cfg_req` low, within three edges (interface) | pass, 3 runs of about 200 accesses on the RTL | `make cfg-handshake` at commit 3f88c5b; not run in release 1.8 |
| Coverage | 90% of lines and branches | 97.7% and 98.3% by the sign-off bench; 99.8% and 99.3% with the handshake bench | signoff, release 1.8; CI; `signoff run --only` at commit 3f88c5b |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff, release 1.8; CI |
| Power | reported | 86.0 mW on the workload at TT (190.0 in release 1.3): clock cells 5.66, registers 9.48, logic 6.00, macros 64.88, of which 22.67 on their clock pins and 39.20 the specification's added macro power | signoff and `make macro-power`, release 1.8 |

## What is closed and what is open

Closed:

- The specification (*Write data buffer specification*, with its Pipeline section), the interface (*Write data buffer interface*), the review table (*Design review*) and the *Integration notes*.
- The entry protocol is model-checked in Murphi (`make model`), and each of eight deliberate protocol bugs gives a counterexample.
- The RTL at 8 ways with all 22 macros, and a self-checking testbench of 12 runs that passes on the RTL and on the synthesized and final netlists. A test-mode reset release shows every divided domain clocked by clk_ck. The register port has a unit testbench of its own (`make reg-port-reset`) that lets `rst_n` fall in every phase of an access, and a second bench of the whole block (`make cfg-handshake`, `tests/wdb_cfg_handshake_tb.sv`) drives its four-phase handshake at the ports with `cfg_req` held for up to six edges after `cfg_ack`, checking at every clk_cfg edge when `cfg_ack` rises and falls and what `cfg_rdata` holds (run record *Register port handshake at the ports*).
- The three faults of release 1.6's RTL (run record *RTL faults of release 1.6*): a merge read waiting across a wrap of the time base set `STATUS.MERGE_TIMEOUT`, a discarded stray beat counted in `ECC_CORRECTED`, and a fall of `rst_n` at a clk_cfg edge could split the register port's handshake. Each is mended at its cause, and each has a test that fails on the release 1.6 RTL (the `merge` and `ecc` runs, and the register port's testbench).
- The fault of release 1.7's RTL (run record *RTL fault of release 1.7*): only the head of the merge queue was timed, so a merge read behind a held one was flagged late, or never after a wait past 131,072 cycles. Every outstanding merge read is now timed from its own notice (commit 55f584a), and the `ecc` run's merge-timeout-behind check fails on the release 1.7 RTL. Release 1.8 is its layout.
- The flow from RTL to GDS as one `make signoff`, with an ECO stage on the routed layout that times the extracted wires against the port budgets as sign-off does, repairs shift-mode hold and then functional setup and hold, a stage after it that repairs slew on the extracted wires by threshold-voltage swaps, which move no wire (release 1.8), and the hand-off views (`make views`), built from the release layout.
- Release 1.8: a layout from a clean checkout (commit 331e157) and `make signoff` on it at commit a8663de, with SIGNOFF PASS from the sign-off command and every own check passing but the clock report and the clock-pair report (open, below). Release 1.7 (commit c4fac1f, layout ffd5c2b) is the last release that is signed off, with `signoff run --release` SIGNOFF PASS. Releases 1.6 (commit 9b0e6d6), 1.5 (commit 785148c), 1.4 (commit 94d8cf9), 1.3 (commit 06d171b), 1.2 (commit 919fd75), 1.1 (commit ffa1f58) and 1.0 (commit 20eef98) stay in `runs/` as history.
- The insertion budget below the branch point is held per clock: each clock's branch and tree together within 330 ps (release 1.6). The clock report fails on the trunk, each clock's branch and tree, the insertion, a margin under 30 ps, each domain's skew and each pair's spread, and `make signoff-faults` shows it failing on the margin and on the clk_ck row.
- Every item of the sign-off command on the release 1.8 layout: timing in both modes at every corner, slew and load, clocks, static IR drop, the proof of the final netlist against the RTL, routing, DRC, LVS, crossings, structure, equivalence, the gate-level runs, coverage and mutants (SIGNOFF PASS).
- clk_h and clk_q are generated clocks on the QN pins of their clock flops, not inverted, with their source at the clk_ck port, in every stage (the tree stage included), in sign-off and in the hand-off views' flat-timing constraints. The clock flops hold the complement of the next phase and drive only their muxes, which synthesis checks. On the release 1.2 layout every register's clock latency and every clock pair's worst slack equal those of clocks created on the muxes, but for two port paths, which lose the mux's own pessimism credit (3 to 5 ps at SS) because the timer removes pessimism only up to a generated clock's source pin (run record *Generated clocks on the divider flops*).
- The macro clocks: each macro port's clock is gated by the port's enable, and the macros draw 64.88 mW on the workload at TT (168.44 in release 1.3), equal to what release 1.3's enable counts predicted. `make macro-power`, an own check of `make signoff`, splits each macro's power by pin and fails on its deliberate fault.
- The clock trees' insertion, branches, skew, pair spread and clock-path slew at SS and FF in release 1.7 (insertion 371.3 ps, margin 48.7), and every figure at FF and the clock-path slew in release 1.8. The tree stage runs its edits in sessions of their own, copies each clock gate whose registers spread over more than 150 um, places every gate a quarter of the way to its registers, balances in passes to the depth of the padded trees, fills the clk_ck branch with finer delay cells past its whole steps, and brings back sinks that the padding put past the balance (run records *Tree stage trials for release 1.1*, *Tree stage trials for release 1.2* and *Tree stage trials for release 1.3*, review row WR-27).
- No repair buffer stands on a clock net. The tree builder no longer repairs clock wires on its own (it had put `wire10470` on a clock leaf net in release 1.2), the repairs after the tree stage mark clock nets dont_touch, and the clock census fails on a repair buffer on a clock net, as an own check of `make signoff` and on its deliberate fault.
- Shift-mode hold: each clock mux's bypass of three BUFx2 matches the clock flop's clock to QN, and the tree stage's shift-mode session adds 10 hold cells in release 1.8, all on port paths (none in release 1.7, 3 in release 1.6, 7 in release 1.4, none in release 1.3, 206 in release 1.2, review row WR-26).
- Hold cells: 1,142 on the release 1.8 layout (1,102 in release 1.7, 841 in releases 1.5 and 1.6, 926 in release 1.4, 1,179 in release 1.3), with hold repaired by class of path and the routed layout's hold sessions timing their edited nets by placement estimate. `make hold-trace` gives each class by the stage that added it: no hold cell comes from placement, and the tree stage's port session adds the port cells (run record *Hold cells by class and stage, releases 1.3 and 1.4*).
- The clock report and the pair report give one spread for each pair, the pair report's, and the clock report takes the clk_ck root from the chain that fans out (it took a mux bypass chain before).
- The route and ECO stages share one detailed-route procedure. Their reports read the constraints again after the extracted wires and give each mode's worst slack with that mode's case analysis, one corner a session, so that their hold figures agree with sign-off's. The report scripts read Liberty and set up their sessions through one set of procedures (`scripts/timing_session.tcl`).

The RTL is frozen at commit b256afa, and each later change gives its reason in its commit. Commit 7b449bf packs `drain.stage_valid`, because synthesis numbered the flops of the unpacked array from its last element and the proof against the RTL paired them end for end. Commit 4d29da0 makes clk_h and clk_q in clock flops that hold the complement of the next phase, because the kit's flops have only QN and a mapped divider put an inverter between the flop and its mux, so a clock created on the flop had to be inverted (run record *Generated clocks on the divider flops*). Commit 94d8cf9 gates each macro port's clock by the port's enable, because the macros' clock pins took 126.2 of release 1.3's 190.0 mW on the workload while the ports were enabled in 18% of their cycles, and decodes the tag read slot a cycle ahead so that the tag read enable comes from registers (run record *Macro power on release 1.3's layout*, review row WR-28). Commits eab2a9c and ffd5c2b mend the three faults of release 1.6 (run record *RTL faults of release 1.6*). Commit 55f584a times every outstanding merge read from its own notice (run record *RTL fault of release 1.7*).

Open:

- Release 1.8's clock trees at SS (`signoff/pending`, run record *Release run (release 1.8)*): the clk_ck skew and the clk_ck/clk_h spread are 82.9 ps against the specification's 80 ps, and the clk_ck branch and tree take 356.5 ps of the plan's 330 ps, which leaves 13.6 ps of the 420 ps insertion against the plan's 30 ps margin. The tree stage's last fit rounds left the clk_ck tree at 445.2 ps on the estimate against its 391.7 ps target, with 11 delay buffers past it, after a balance pass that split three nets a stage late. No tree-stage change was tried in this release, since a run from the tree stage takes about three hours. Nothing of the sign-off command is open.
- The latest clk_ck sink was past the divided clocks' latest at SS in releases 1.6 and 1.7 (`dfi_tx.line_data[61]_reg`, 5.6 ps, in release 1.7; 9.9 ps in release 1.6), and in release 1.8 it is 33.1 ps past (`entries.full[86]_reg`, 406.4 ps, against `forward.second_data[54]_reg`, 373.3 ps). Traced on release 1.5's layout (run record *Clock traces on release 1.5's layout*): half of the swing against the estimate comes from the tree stage's clock wire model, which read the long clock nets of the estimate's latest clk_h path at 62.5 ps against 40.5 ps extracted, and half from one balancing pad net routed 61.8 um round a line macro for 35.7 um between its pins. Both changes proposed there are for a later release. The plan's rule on such sinks protects no path, so the figure has no limit.
- The balancing delay cells rose from 181 (release 1.4) to 243 (241 in release 1.7, 290 in release 1.8), traced to the whole-step padding: the clk_ck branch's finer cell moved every clk_ck subtree against the step and shortened the step, which pushed pads from a few upper drivers to many leaves (6.5 um2, run record *Clock traces on release 1.5's layout*). A change to the padding is proposed there, not made.
- The fit rounds act on the lowest delay or macro buffer above a late sink only, and a macro buffer at its largest size stops them (release 1.3's latest clk_ck sink).
- Hold cells by class are traced to their stages and ports (`make hold-trace`); why the tree stage's register session at FF needed 565 cells in release 1.8, 483 in release 1.7, 221 in release 1.5 and 335 in release 1.4, and why release 1.4's shift-mode session needed a second cell on seven input ports, was not traced to the paths' timing.
- The ECO session times the nets that it creates on wire-load models (OpenROAD's EST-0027 warning), so a buffer that it adds can come out over the slew limit once routed, as `wire11826` did in release 1.8 (328.1 ps against 320 ps). The slew stage after it repairs such a net by a threshold-voltage swap and stops the flow where no swap is enough. The ECO session itself is not changed.
- The ECO's detailed route passes the whole die (1,073 nets, 3,666 s for the ECO stage in release 1.8): this OpenROAD's detailed router takes no net list or area, and its first passes build a worker on every tile.
- One mutant survives: an inverted fill choice in drain whose two outcomes look the same at the ports. Three proof attempts stand (`make mutant-proof`): a whole-block shadow proof (undecided), a step lemma (proved), and the premise lemma split into nine invariant groups, of which the premise and six groups are proved and the retire-queue and age-order groups are undecided after 600 s each.
- The tree stage's fit sessions also run after a pass whose splits make the next pass rebalance from scratch, which discards their delay-buffer edits (about 2 minutes a pass).
- The tree stage's log counts of hold cells ("Inserted 3 hold buffers" for the port session) do not match the cells that the session adds (512 by `make hold-trace`); the records use the trace.
- Two makes on one build folder race on the stage stamps: in the release run of release 1.6, `make views` started beside `make signoff-faults` stopped after 1 s on a temporary stamp file that the other make had removed. Run such targets one after the other.
- The pipeline model leaves out the skid register and lookups at consecutive clk_q edges.
- The bench's model accepts either value of `STATUS.MERGE_TIMEOUT` within 24 cycles of the limit, and only the directed cases at the ends of the `merge` and `ecc` runs check it exactly (the limit at 0xFFFF, and reads behind a held one). No case has more than two merge reads outstanding with one late. Stray marked beats are tested only with the block idle after a reset.
- The register port's testbench deposits the split state that a fall of `rst_n` at a clk_cfg edge can leave and models no path delays or metastability (run record *RTL faults of release 1.6*). `cfg_rst_n` is not swept by it.
- The handshake bench runs on the RTL only, with no traffic and no reset during its accesses, and its requester changes its outputs only at falling edges of clk_cfg. The fall of the acknowledge waits for the clk_ck acknowledge to fall (`!ack_seen`), and no output can show that guard at the specification's clocks, so no bench tests it (run record *Register port handshake at the ports*).
- No bench drains a line at a `WRLAT` whose delay select in `wdb_dfi_tx` is 1 or 3: the sign-off bench never reaches those 20 lines, and the handshake bench reaches them with no traffic, so DFI write timing at those `WRLAT` values is not checked.
- The bench's scheduler does not keep the rule that no lookup of a line is presented while the line's write notice is offered and not taken (*Write data buffer interface*, Rules for the scheduler and the PHY).
- A write notice taken just before `rst_n` loses its data phase, and a front end that writes one line at every clk_h edge can keep a lookup retrying. The specification places both on the controller (review rows WR-23 and WR-24).

`make signoff-faults` on the release 1.7 layout caught all 14 faults, the register port testbench's two faults among them. On the release 1.8 layout it reported all 14 caught, but the clock report already fails there without a fault, so its three faults show nothing on that layout (run record *Release run (release 1.8)*). It now has 15 faults: the handshake bench's fault (`cfg-handshake-fault`, the acknowledge dropped one edge after it rises) was caught when run alone at commit 3f88c5b, and the whole set has not run since, because no routed layout is on this machine.

The block is flat, so there is no flat-timing script across levels.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs, then runs `make ci`: `signoff run signoff/wdb.toml --only lock,design,bench,mutants,coverage`, the register port's reset testbench, its handshake bench, the flow through global placement with its own stage checks, `signoff run --early` on the placed database, and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/wdb/1_synth.v`, every functional flop a scan flop |
| `make floorplan pdn place` | Floorplan, power grid, global placement with scan stitching, repair at SS and FF, detailed placement |
| `make ci-flow` | The flow through global placement and `scripts/check_floorplan.tcl` |
| `make model` | The Murphi protocol models (outside CI, needs the rumur package) |
| `make bench` | The testbench under `signoff` |
| `make reg-port-reset` | A unit testbench of the register port with `rst_n` falling in every phase of an access (an own check of `make signoff` and a CI step) |
| `make cfg-handshake` | The register port's handshake at the block's ports with `cfg_req` held after `cfg_ack`, the sign-off configuration's extra bench run alone on the RTL (an own check of `make signoff` and a CI step) |
| `make cts hold shift-hold global-route route` | Clock trees with the scan chains reordered along them, functional and shift-mode hold repair, global and detailed routing |
| `make eco eco-slew finish` | Repair on the extracted routed layout and incremental routing, slew repair on its extracted wires by threshold-voltage swaps, then fill and GDS |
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

A release run needs about 30 GB of memory: on release 1.6 the machine peaked at 29.9 GB in use during the sign-off command, whose processes took 29.2 GB together, 6.49 GB of it in the Yosys process of its proof against the RTL, on release 1.7 at 33.3 GB with `make hold-trace` beside the command, and on release 1.8 at 29.7 GB. Never run two sign-off runs side by side on a 47 GB machine (a `make signoff` and a `signoff run --release`, say): in release 1.5 the kernel's out-of-memory killer ended the proof against the RTL. Start `signoff run --release` once `make signoff` has ended.

The project needs these installed tools: `signoff` (the sign-off command, which is the only sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for `make model` the Debian package rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and reset behaviour
- `doc/interface.rst`: ports, registers, handshakes and the outcome where requests meet
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
