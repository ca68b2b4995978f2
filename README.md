# eupen-wdb

The write data buffer of a mobile LPDDR5X controller, one per x16 channel. It takes half-line write beats from the front end on clk_h, merges them into 64-byte lines in 256 entries (32 sets of `WAYS` ways), and drains each line to the DFI as four beats of 128 data and 16 DMI bits when the scheduler grants its set. Partial lines become a read-merge-write when on-die ECC or link ECC is on, and reads that hit a buffered line are forwarded. The block is RTL in SystemVerilog, built flat in ASAP7 at clk_ck 1,066.7 MHz (SS, 0.63 V, 100 C) with its own Yosys and OpenROAD scripts, 22 register-file macros and about 49,000 cells.

![Final layout](runs/layout_release_1_9.png)

Release 1.9 is the layout of the RTL of commit 55f584a, built from an empty build folder by the flow of commit 9a5d144 (run record *Release run (release 1.9)* in `runs/`). The picture shows it: line macros in two facing structures in the middle band, tag macros in the north-west, fe_ and fwd_ pins on the west, dfi_ on the east.

The sign-off command gave **SIGNOFF PASS** on this layout in both modes, every own check of `make signoff` passed (the clock report and the clock-pair report among them, at SS and FF), and `signoff run --release` gave **SIGNOFF PASS** (29 items) at commit 38db1fb. Release 1.9 is signed off, and `signoff/pending` is empty.

## Targets and measured results

Figures come from the release run of release 1.9 (layout built from commit 9a5d144, then `make signoff SIGNOFF_ARGS=--record` on it), through `signoff run --record` and the own checks of `make signoff` (run record *Release run (release 1.9)*, with the command's lines, the own checks' lines and the clock-pair report beside it in `runs/`), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in both modes, every own check passing | **SIGNOFF PASS**, 27 items (lock not applicable in the build's clone); all 12 own checks pass; `signoff run --release` **SIGNOFF PASS**, 29 items, lock and record compared | signoff and own checks, release 1.9 |
| Setup and hold, both modes, SS, TT and FF | met at sign-off | met: setup +6.1 ps, hold +2.7 ps, worst over both modes and every corner | signoff, release 1.9 |
| Slew, capacitance | within Liberty and SDC limits | met at every corner and mode; the slew stage after the ECO found no pin over its limit | signoff, release 1.9 |
| Throughput in and out | 17.0 GB/s each | 17.07 and 17.07 GB/s | signoff, release 1.9 |
| Size | about 49,000 cells as placed | 50,380 placed cells after the ECO, 45,449 cells from synthesis | signoff, release 1.9 |
| Outline and starting utilization | 1.6:1, 54%; die 22,870 to 23,330 um2 | die 120.64 x 193.05 um (1.6003:1, 23,288.8 um2), 54.02% | own check and signoff goals, release 1.9 |
| SLVT share | at most 25% of cells | 2.26% | own check, release 1.9 |
| Routing, DRC, LVS | SIGNOFF PASS | pass: 0 router violations, deck and LVS pass | signoff, release 1.9 |
| Static IR drop | under 3% per rail | 1.23% (8.62 mV) on VSS, 0.94% on VDD at the workload's 86.2 mW with the specification's macro powers added; 2.13% and 1.67% on the same grid at release 1.3's 190.0 mW | signoff, releases 1.9 and 1.3 |
| Final netlist against the RTL | proved | proved: 578 of 578 outputs, 8,688 of 8,691 registers' next states, 8,623 of 8,623 registers' clocks, 3,052 of 3,052 macro inputs; the other 3 registers' next states rest on 64 random runs of 20,000 cycles with no difference | signoff, release 1.9 |
| clk_h and clk_q | generated clocks on the divider flops | created on the clock flops' QN pins, not inverted, source the clk_ck port | signoff, release 1.9 |
| Clock-pin slew | 60 ps at TT (sign-off), 80 ps on every clock path at SS and FF (own SDC limit), 75 ps as the flow's goal | met: sign-off's clock checks pass; 71.0 ps at SS and 63.6 ps at FF on the own check | signoff and own check, release 1.9 |
| Insertion delay, dividers included | 420 ps at SS, with at least 30 ps of margin | 369.7 ps at SS (margin 50.3), 246.4 ps at FF | own check, release 1.9 |
| Insertion budget by segment (plan) | trunk 60 ps; each clock's branch and tree together 330 ps | trunk 49.2; clk_ck 320.5 (branch 40.9, tree 279.6), clk_h 313.5 (divider and mux 72.5, tree 241.0), clk_q 302.9 (68.7, 234.2) | own check, release 1.9 |
| Skew in each domain | 80 ps | clk_ck 54.8, clk_h 51.9, clk_q 27.5 ps at SS; 43.9, 35.6, 14.4 at FF | own check, release 1.9 |
| Arrival spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q | 80 ps, SS and FF | 58.9, 30.5, 25.6 ps at SS and 47.4, 20.2, 16.7 at FF (pair report) | own checks, release 1.9 |
| Clock cells | reported | 1,006 by role, 44 of them macro gates, 298 balancing delay cells, no repair buffer on a clock net | own check (census), release 1.9 |
| Hold cells | well under 2,000 after the tree | 1,027 (450 functional, 44 on scan hops, 533 on port paths), by stage in the release record | `make hold-trace`, release 1.9 |
| Scan shift through all 8 chains | flushes | pass on the final netlist | own check, release 1.9 |
| Four-state reset simulation | no control output unknown | pass | own check, release 1.9 |
| Register port with `rst_n` falling in every phase of an access | each access acknowledged once or served after the release | pass | own check, release 1.9 |
| Register port handshake at the ports, `cfg_req` held after `cfg_ack` | `cfg_ack` rises at the third or fourth clk_cfg edge, once a request, and falls only with `cfg_req` low, within three edges (interface) | pass, 3 runs of about 200 accesses on the RTL | own check, release 1.9 |
| Coverage | 90% of lines and branches | 99.8% (974 of 976) and 99.3% (407 of 410), the sign-off bench and the handshake bench together | signoff, release 1.9; CI |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff, release 1.9; CI |
| Power | reported | 86.2 mW on the workload at TT (190.0 in release 1.3): macros 64.88, of which 22.67 on their clock pins and 39.20 the specification's added macro power | signoff and `make macro-power`, release 1.9 |

## What is closed and what is open

Closed:

- The specification (*Write data buffer specification*, with its Pipeline section), the interface (*Write data buffer interface*), the review table (*Design review*) and the *Integration notes*.
- The entry protocol is model-checked in Murphi (`make model`), and each of eight deliberate protocol bugs gives a counterexample.
- The RTL at 8 ways with all 22 macros, and a self-checking testbench of 12 runs that passes on the RTL and on the synthesized and final netlists. A test-mode reset release shows every divided domain clocked by clk_ck. Every outstanding merge read is timed for `STATUS.MERGE_TIMEOUT` from its own notice, and the `ecc` run's merge-timeout-behind check covers reads behind a held one. The register port has a unit testbench of its own (`make reg-port-reset`) that lets `rst_n` fall in every phase of an access, and a second bench of the whole block (`make cfg-handshake`, `tests/wdb_cfg_handshake_tb.sv`) drives its four-phase handshake at the ports with `cfg_req` held for up to six edges after `cfg_ack`, checking at every clk_cfg edge when `cfg_ack` rises and falls and what `cfg_rdata` holds (run record *Register port handshake at the ports*).
- The flow from RTL to GDS as one `make signoff`: a tree stage that balances the three trees in passes and runs further passes while a tree ends late on the estimate, a global route that routes every net again where the incremental route after the repair leaves overflow, an ECO stage on the routed layout that times the extracted wires against the port budgets as sign-off does and repairs shift-mode hold and then functional setup and hold, and a stage after it that repairs slew on the extracted wires by threshold-voltage swaps, which move no wire (it found nothing to swap on the release 1.9 layout). The hand-off views (`make views`) are built from the release layout.
- Release 1.9: a layout from an empty build folder (commit 9a5d144), `make signoff` with SIGNOFF PASS and every own check passing, `signoff run --release` SIGNOFF PASS at commit 38db1fb, the hand-off views, and `make signoff-faults` on this layout. Earlier releases stay in `runs/` as history.
- clk_h and clk_q are generated clocks on the QN pins of their clock flops, not inverted, with their source at the clk_ck port, in every stage (the tree stage included), in sign-off and in the hand-off views' flat-timing constraints. The clock flops hold the complement of the next phase and drive only their muxes, which synthesis checks.
- The clock report fails on the trunk, each clock's branch and tree (330 ps), the insertion, a margin under 30 ps, each domain's skew and each pair's spread, and the pair report on each pair's spread at SS and FF. `make signoff-faults` shows each own check failing on its deliberate fault.
- Each macro port's clock is gated by the port's enable. `make macro-power`, an own check of `make signoff`, splits each macro's power by pin and fails on its deliberate fault.
- No repair buffer stands on a clock net. The repairs after the tree stage mark clock nets dont_touch, and the clock census fails on a repair buffer on a clock net, as an own check of `make signoff` and on its deliberate fault.
- Shift-mode hold: each clock mux's bypass of three BUFx2 matches the clock flop's clock to QN, so the divided trees keep their functional balance in shift mode.
- Hold is repaired by class of path, register paths one corner a session and port paths at both corners. `make hold-trace` gives each class of hold cell by the stage that added it.
- The route and ECO stages share one detailed-route procedure. Their reports read the constraints again after the extracted wires and give each mode's worst slack with that mode's case analysis, one corner a session, so that their hold figures agree with sign-off's. The report scripts read Liberty and set up their sessions through one set of procedures (`scripts/timing_session.tcl`).

The RTL is frozen at commit b256afa, and each later change gives its reason in its commit (commits 7b449bf, 4d29da0, 94d8cf9, eab2a9c, ffd5c2b and 55f584a).

Open:

- The latest clk_ck sink can lie past the divided clocks' latest sink on the routed layout (7.0 ps in release 1.9: `line_store.read_data[391]_reg` at 369.7 ps against `clocks.rst_h_n_reg` at 362.7 ps), since the tree stage's clock wire model reads long clock nets slower than extraction and one balancing pad net was routed round a line macro (run record *Clock traces on release 1.5's layout*). The plan's rule on such sinks protects no path, so the figure has no limit. The changes proposed there were not made.
- The balancing delay cells number about 250 to 300 (298 in release 1.9), traced to the whole-step padding (run record *Clock traces on release 1.5's layout*). A change to the padding is proposed there, not made.
- The tree stage's fit sessions also run after a pass that the next pass rebalances from scratch (after late splits or a late tree), which discards their delay-buffer edits (about 2 minutes a pass).
- Why the tree stage's register hold session at FF needs 409 cells in release 1.9 was not traced to the paths' timing.
- The ECO session times the nets that it creates on wire-load models (OpenROAD's EST-0027 warning), so a buffer that it adds can come out over the slew limit once routed. The slew stage after it repairs such a net by a threshold-voltage swap and stops the flow where no swap is enough. The ECO session itself is not changed.
- The ECO's detailed route passes the whole die (1,121 nets, 3,345 s for the ECO stage in release 1.9): this OpenROAD's detailed router takes no net list or area, and its first passes build a worker on every tile.
- The global-route stage and the placement stage each hold a copy of the procedure that reads the overflow from the router's congestion table. Moving it to the shared script would restart every stage's stamp, so it waits for the next change to those scripts.
- One mutant survives: an inverted fill choice in drain whose two outcomes look the same at the ports. Three proof attempts stand (`make mutant-proof`): a whole-block shadow proof (undecided), a step lemma (proved), and the premise lemma split into nine invariant groups, of which the premise and six groups are proved and the retire-queue and age-order groups are undecided after 600 s each.
- The tree stage's log counts of hold cells ("Inserted 3 hold buffers" for the port session) do not match the cells that the session adds; the records use `make hold-trace`.
- Two makes on one build folder race on the stage stamps. Run such targets one after the other.
- The pipeline model leaves out the skid register and lookups at consecutive clk_q edges.
- The bench's model accepts either value of `STATUS.MERGE_TIMEOUT` within 24 cycles of the limit, and only the directed cases at the ends of the `merge` and `ecc` runs check it exactly (the limit at 0xFFFF, and reads behind a held one). No case has more than two merge reads outstanding with one late. Stray marked beats are tested only with the block idle after a reset.
- The register port's testbench deposits the split state that a fall of `rst_n` at a clk_cfg edge can leave and models no path delays or metastability (run record *RTL faults of release 1.6*). `cfg_rst_n` is not swept by it.
- The handshake bench runs on the RTL only, with no traffic and no reset during its accesses, and its requester changes its outputs only at falling edges of clk_cfg. The fall of the acknowledge waits for the clk_ck acknowledge to fall (`!ack_seen`), and no output can show that guard at the specification's clocks, so no bench tests it (run record *Register port handshake at the ports*).
- No bench drains a line at a `WRLAT` whose delay select in `wdb_dfi_tx` is 1 or 3: the sign-off bench never reaches those 20 lines, and the handshake bench reaches them with no traffic, so DFI write timing at those `WRLAT` values is not checked.
- The bench's scheduler does not keep the rule that no lookup of a line is presented while the line's write notice is offered and not taken (*Write data buffer interface*, Rules for the scheduler and the PHY).
- A write notice taken just before `rst_n` loses its data phase, and a front end that writes one line at every clk_h edge can keep a lookup retrying. The specification places both on the controller (review rows WR-23 and WR-24).

`make signoff-faults` on the release 1.9 layout caught all 15 faults (run record *Release run (release 1.9)*), the clock report's three faults among them on a layout on which the clock report passes, and the handshake bench's fault (`cfg-handshake-fault`, the acknowledge dropped one edge after it rises).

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

A release run needs about 30 to 35 GB of memory, most of it in the sign-off command's proof against the RTL (release 1.9: 33.0 GB in use at the peak of `make signoff`, with `make picture` beside it). Never run two sign-off runs side by side on a 47 GB machine (a `make signoff` and a `signoff run --release`, say), since the kernel's out-of-memory killer then ends that proof. Start `signoff run --release` once `make signoff` has ended.

The project needs these installed tools: `signoff` (the sign-off command, which is the only sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for `make model` the Debian package rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and reset behaviour
- `doc/interface.rst`: ports, registers, handshakes and the outcome where requests meet
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
