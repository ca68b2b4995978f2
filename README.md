# eupen-wdb

The write data buffer of a mobile LPDDR5X controller, one per x16 channel. It takes half-line write beats from the front end on clk_h, merges them into 64-byte lines in 256 entries (32 sets of `WAYS` ways), and drains each line to the DFI as four beats of 128 data and 16 DMI bits when the scheduler grants its set. Partial lines become a read-merge-write when on-die ECC or link ECC is on, and reads that hit a buffered line are forwarded. The block is RTL in SystemVerilog, built flat in ASAP7 at clk_ck 1,066.7 MHz (SS, 0.63 V, 100 C) with its own Yosys and OpenROAD scripts, 22 register-file macros and about 49,000 cells.

![Placed layout](runs/layout_placed.png)

The picture is the global placement of commit c774d58 (run record `runs/placement_final.rst`): line macros in two facing structures in the middle band, tag macros in the north-west, fe_ and fwd_ pins on the west, dfi_ on the east. Routing, sign-off and the hand-off views are not done yet, so the design is **not signed off**.

## Targets and measured results

Figures come from commit c774d58 (flow) with the RTL of eccdc66, unless a row says otherwise. Slack is at SS with ideal clocks, since no clock tree has been built.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_ck setup at SS, 937.5 ps | met at sign-off | +55.8 ps at placement with global-route parasitics (placement goal: within 5% of the period) | `runs/placement_final.rst` |
| clk_h and clk_q setup at SS | met at sign-off | clk_h +106.3 ps, clk_q +161.8 ps, with global-route parasitics | `runs/placement_final.rst` |
| Hold at SS and FF | met at sign-off | -6.1 ps (SS), -13.6 ps (FF) with ideal clocks, not yet repaired | `runs/placement_final.rst` |
| Throughput in and out | 17.0 GB/s each | 17.07 and 17.07 GB/s | bench workload run, CI on c774d58 |
| Size | about 49,000 cells as placed | 47,547 placed cells before the clock tree, 8 ways | `runs/trial_synthesis.rst`, `runs/placement_final.rst` |
| Outline and starting utilization | 1.6:1, 54% | die 120.15 x 192.24 um (1.600:1), 53.94% | CI floorplan check on c774d58 |
| SLVT share | at most 25% of cells | 0.3% (placement, before the clock tree) | `runs/placement_final.rst` |
| Port budgets, derates, uncertainty | as locked | sdc, constrained and exceptions pass in both modes | `signoff run --early`, CI on c774d58 |
| Global-route overflow, M2 to M7 | none | 0 | `runs/placement_final.rst` |
| Coverage | 90% of lines and branches | passes | CI on c774d58 |
| Mutants | 26 of 30 and 14 of 20 | both bars pass, 6 survivors | CI on c774d58 |
| Skew 80 ps, insertion 420 ps, arrival spread 80 ps | as stated | not measured, no clock tree yet | none |
| Static IR drop | under 3% per rail | not analysed | none |
| Routing, DRC, LVS, sign-off timing | SIGNOFF PASS | not run | none |

## What is closed and what is open

Closed for the trial netlist, on commit c774d58 and before:

- The specification (`doc/plan.rst`, with the Pipeline section), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`, 24 rows) and the integration notes.
- The entry protocol is model-checked in Murphi (`make model`): the message model (1.03 M states) and the pipeline model (1.61 M states) pass, and each of eight deliberate protocol bugs in `tests/faults/` gives a counterexample.
- The full RTL at 8 ways with all 22 macros, and a self-checking testbench of 12 runs that passes on it (`signoff run --only lock,design,bench,coverage,mutants`: every check passes, coverage over 90% of lines and branches, mutants above both bars).
- Constraints for the func and shift modes, with every exception's reason in the file. `signoff run --early` on the CI placement passes lock, sdc, constrained, exceptions and taps.
- The flow through placement on the designed floorplan, with scan flops from synthesis and eight chains stitched by location, and the project's own checks (floorplan, outline, SLVT share, four-state reset simulation, scan shift), each seen to fail on a deliberate fault.

Open:

- Clock tree, routing, GDS and the full `signoff run` in both modes are not done, and no hand-off view (GDS, LEF, Liberty, SPEF) exists yet. The tree, route and finish scripts are written and were run only on trial databases.
- Hold is not repaired before the clock tree, and shift-mode hold on the scan paths is not yet repaired by the flow.
- Static IR drop has not been analysed.
- The pipeline model leaves out the skid register and lookups at consecutive clk_q edges, to finish within five minutes.
- A write notice taken just before `rst_n` loses its data phase, and a front end that writes one line at every clk_h edge can keep a lookup retrying. The specification places both on the controller (review rows WR-23 and WR-24).
- Six mutants of the last CI draw survive, within the bars. They are listed in `build/ci/signoff-function/mutants/mutants.csv` of each run and still need better tests.

The misses that a full `signoff run` would report stand in `signoff/pending`, each with its figure or reason. The block is flat, so there is no flat-timing script across levels.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs, then runs `make ci`: `signoff run signoff/wdb.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its own stage checks, `signoff run --early` on the placed database, and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/wdb/1_synth.v`, every functional flop a scan flop |
| `make floorplan pdn place` | Floorplan, power grid, global placement with scan stitching, repair at SS and FF, detailed placement |
| `make ci-flow` | The flow through global placement and `scripts/check_floorplan.tcl` |
| `make model` | The Murphi protocol models (outside CI, needs the rumur package) |
| `make bench` | The testbench under `signoff` |
| `make cts route finish` | Clock tree, routing and GDS (written, not yet run on the full design) |

Each stage restarts only when the content of its inputs changes. `build/` holds every output and is never committed.

The project needs these installed tools: `signoff` (the sign-off command, which is the only sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for `make model` the Debian package rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and reset behaviour
- `doc/interface.rst`: ports, registers, handshakes and the outcome where requests meet
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
