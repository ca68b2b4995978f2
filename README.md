# eupen-wdb

The write data buffer of a mobile LPDDR5X controller, one per x16 channel. It takes half-line write beats from the front end on clk_h, merges them into 64-byte lines in 256 entries (32 sets of `WAYS` ways), and drains each line to the DFI as four beats of 128 data and 16 DMI bits when the scheduler grants its set. Partial lines become a read-merge-write when on-die ECC or link ECC is on, and reads that hit a buffered line are forwarded. The block is RTL in SystemVerilog, built flat in ASAP7 at clk_ck 1,066.7 MHz (SS, 0.63 V, 100 C) with its own Yosys and OpenROAD scripts, 22 register-file macros and about 49,000 cells.

![Final layout](runs/layout_closing_first.png)

The picture is the final layout of the first closing run (commit 318dcfd, run record *First closing run* in `runs/`): line macros in two facing structures in the middle band, tag macros in the north-west, fe_ and fwd_ pins on the west, dfi_ on the east. That run is one `make signoff` from a fresh clone with an empty build folder. Its verdict is SIGNOFF FAIL with slack and electrical open, so the design is **not signed off**, and release 1.0 has not been cut.

## Targets and measured results

Figures come from the first closing run of commit 318dcfd, through `signoff run --record` and the own checks of `make signoff` (run record *First closing run*, with the command's and the own checks' lines beside it in `runs/`), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold, both modes, SS, TT and FF | met at sign-off | **miss**: setup -10.4 ps at SS on one DFI input, hold -6.3 ps at FF on two scan-mode `sch_merge_pend` paths; every other endpoint met | signoff, closing_first |
| Slew, capacitance | within Liberty and SDC limits | **miss**: 0.358 ns (limit 0.32) on nine `cfg_rdata` port buffers behind one tie cell | signoff, closing_first |
| Throughput in and out | 17.0 GB/s each | 17.07 and 17.07 GB/s | signoff, closing_first |
| Size | about 49,000 cells as placed | 47,601 placed cells before the clock tree, 50,692 routed | closing_first |
| Outline and starting utilization | 1.6:1, 54%; die 22,870 to 23,330 um2 | die 120.15 x 192.24 um (1.6000:1, 23,097.6 um2), 54.05% | own check and signoff goals, closing_first |
| SLVT share | at most 25% of cells | 1.8% | own check, closing_first |
| Routing, DRC, LVS | SIGNOFF PASS | pass: 0 router violations, 0 antenna violations, deck and LVS pass | signoff, closing_first |
| Static IR drop | under 3% per rail | 2.13% (14.9 mV) | signoff, closing_first |
| Final netlist against the RTL | proved | proved, with 3 of 29,475 compare points resting on 20,000 random cycles | signoff, closing_first |
| Clock-pin slew | 60 ps at TT (sign-off), 80 ps at SS (own SDC limit) | sign-off's clock checks pass; the own check gave no figure (an empty clock net) | signoff and own check, closing_first |
| Insertion delay, dividers included | 420 ps at SS | 384.6 ps at SS, 255.1 ps at FF | own check, closing_first |
| Skew in each domain | 80 ps | clk_ck 60.6, clk_h 77.5, clk_q 20.1 ps at SS; 41.0, 50.9, 16.7 at FF | own check, closing_first |
| Arrival spread clk_ck/clk_h, clk_ck/clk_q, clk_h/clk_q | 80 ps, SS and FF | **miss**: clock report 84.3, 27.1, 8.6 ps at SS and 68.5, 24.5, 11.7 at FF; the pair report gave no figure (an empty clock net) | own checks, closing_first |
| Hold cells | well under 2,000 after the tree | 2,041 endpoints after the tree; 2,297 on the final layout (95 on scan hops), against 8,866 and 9,642 on the first layout | `scripts/hold_buffers.tcl`, closing_first |
| Scan shift through all 8 chains | flushes | pass on the final netlist | own check, closing_first |
| Four-state reset simulation | no control output unknown | pass | own check, closing_first |
| Coverage | 90% of lines and branches | 97.7% and 98.3% | signoff, closing_first; CI |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff, closing_first; CI |
| Power | reported | 189.9 mW on the workload at TT | signoff, closing_first |

## What is closed and what is open

Closed:

- The specification (*Write data buffer specification*, with its Pipeline section), the interface (*Write data buffer interface*), the review table (*Design review*) and the *Integration notes*.
- The entry protocol is model-checked in Murphi (`make model`), and each of eight deliberate protocol bugs gives a counterexample.
- The RTL at 8 ways with all 22 macros, and a self-checking testbench of 12 runs that passes on the RTL and on the synthesized and final netlists. A test-mode reset release shows every divided domain clocked by clk_ck.
- The flow from RTL to GDS as one `make signoff`, with an ECO stage on the routed layout, and the hand-off views (`make views`).
- The clock trees at sign-off: insertion 384.6 ps against 420, skews within 80 ps. Clock nets are routed on M2 to M7, since held to M5 to M7 the router detoured the branches that cross the macro columns (run record *Clock routing trials*).
- Static IR drop, the proof of the final netlist against the RTL, routing, DRC, LVS, crossings, structure, equivalence, the gate-level runs, coverage and the deck on the final layout of the first closing run.

The RTL is frozen at commit b256afa. One change followed with its reason: commit 7b449bf packs `drain.stage_valid`, because synthesis numbered the flops of the unpacked array from its last element and the proof against the RTL paired them end for end.

Open, each in `signoff/pending` with its figure:

- Slack: one DFI input misses setup by 10.4 ps at SS behind a 166.7 ps hold cell, and two shift-mode paths from `sch_merge_pend` miss hold by 6.3 ps at FF. The ECO stage timed the first at +1.5 ps and timed only the functional mode. Commit f09c2a2 adds a shift-mode hold session and a 15 ps setup margin to the ECO stage; repeated on a copy of the run's route, it passed `slack` with 42 of 42 items, but not yet in a full run.
- Electrical: one TIELO cell drives nine `cfg_rdata` port buffers along the north edge with 0.358 ns of slew. Commit 92ceebb gives each tie load its own tie cell in placement. The same command in an ECO trial on the run's route passed `electrical`, but the placement fix has not been through a full run.
- The clk_ck/clk_h arrival spread of 84.3 ps at SS, and the clk_ck tree's 266.9 ps against its 230 ps segment of the insertion budget.
- `clock_slew` and `clock_pairs` give no figure: a two-leaf tree lost one leaf's registers to the far-register move and left a clock buffer driving nothing. Commit 92ceebb removes such buffers in the tree stage; it has not been through a full run. For the same reason `make signoff-faults` could not show these two checks failing on their own faults.
- One mutant survives: an inverted fill choice in drain whose two outcomes look the same at the ports. Three proof attempts stand (`make mutant-proof`): a whole-block shadow proof (undecided), a step lemma (proved), and the premise lemma split into nine invariant groups, of which the premise and six groups are proved and the retire-queue and age-order groups are undecided after 600 s each.
- The pipeline model leaves out the skid register and lookups at consecutive clk_q edges.
- A write notice taken just before `rst_n` loses its data phase, and a front end that writes one line at every clk_h edge can keep a lookup retrying. The specification places both on the controller (review rows WR-23 and WR-24).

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
