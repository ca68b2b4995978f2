####
Runs
####

Each row is a run of the project's flow that decided something. Slack is at SS with OCV derates and the specification's uncertainty, with ideal clocks before the clock tree and propagated clocks after it. Area is the standard-cell area without macros, taps or fill. Runs that stop before routing have no DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_ck WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, 6 to 8 ways
     - 07f1dd9
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 5,364 to 6,037
     - *Trial synthesis and the way count*
   * - First placement
     - between 26c1adc and 07f1dd9
     - placement and a quick global route
     - -1.4 (estimate), -245.9 (global route)
     - -35,108 (global route)
     - -8.7 (FF)
     - 0
     - none
     - 6,356
     - *First placement at full size*
   * - CI placement, not timing-driven
     - c774d58
     - global placement
     - not judged
     - not judged
     - not judged
     - not routed
     - none
     - not recorded
     - *Placement of c774d58*
   * - Final placement
     - c774d58
     - placement, repaired on global-route parasitics
     - +55.8 (global route, after repair)
     - 0
     - -13.6 (FF)
     - 0
     - none
     - 6,598
     - *Placement of c774d58*
   * - First routed layout and full sign-off
     - b256afa (RTL), a01bc2b (flow)
     - GDS and signoff run in both modes
     - +11.4 (sign-off, extracted)
     - 0
     - +1.3 (FF, sign-off)
     - 0
     - 0 router violations, deck passes
     - 7,529
     - *First routed layout and its sign-off*
   * - First closure run, detailed route before the ECO
     - 7b449bf (RTL), 78dd269 (flow)
     - detailed route, finished without the ECO, signoff run in both modes
     - -7.6 (sign-off, extracted)
     - -19.5
     - -20.1 (FF, sign-off)
     - 0
     - 0 router violations, deck passes
     - 7,059
     - *First closure run*
   * - Clock routing trials at global route
     - 78dd269 (flow of the trees), settings of 318dcfd
     - global route of the first closure run's tree, five settings
     - not timed
     - not timed
     - not timed
     - 0 in each
     - none
     - not measured
     - *Clock routing trials*
   * - First closing run, one make signoff from a fresh clone
     - 318dcfd
     - GDS and signoff run --record in both modes, own checks
     - -10.4 (sign-off, extracted)
     - -10.4
     - -6.3 (FF, shift, sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,957
     - *First closing run*
   * - ECO trials on the first closing run's route
     - 318dcfd (route), f09c2a2 (trial 2's ECO)
     - ECO, finish and signoff run --only slack, electrical, clocks
     - -12.9 (trial 1), +2.6 on the same input (trial 2, sign-off)
     - not listed
     - -6.2 (trial 1), met (trial 2)
     - none
     - 0 router violations
     - not measured
     - *First closing run*
   * - Second closing run, stopped after detailed routing
     - c4cd982
     - detailed route and the ECO's shift-mode session; stopped, no sign-off
     - -1.2 (global route, after repair)
     - not listed
     - -16.2 (FF, global route, before the ECO)
     - 0
     - 0 router violations
     - not measured
     - *Second closing run, stopped after detailed routing*
   * - Tree wire trial at global route
     - c4cd982 (placement), ee95f08 (trees)
     - clock trees with 40 um buffer distance, hold and global route
     - +16.9 (global route, after repair)
     - 0
     - -20.2 (FF, global route, before the ECO)
     - 0
     - none
     - not measured
     - *Second closing run, stopped after detailed routing*
   * - Third closing run, one make signoff from a fresh clone
     - ee95f08
     - GDS and signoff run --record in both modes, own checks, views
     - +17.6 (sign-off, extracted)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,988
     - *Third closing run*
   * - Clock-path slew trials on the third closing run's placement
     - ee95f08 (placement), 823fb81 (last trial's trees)
     - clock trees; the last trial also hold and global route
     - +12.1 (last trial, global route, after repair)
     - 0
     - -4.9 (FF, global route, before the ECO)
     - 0
     - none
     - not measured
     - *Fourth closing run* (Trials before the run)
   * - Fourth closing run, one make signoff from a fresh clone (first pass)
     - 902844b
     - GDS and signoff run --record in both modes, own checks
     - +21.4 (sign-off, extracted)
     - 0
     - -2.8 (sign-off, shift mode, FF)
     - 0
     - 0 router violations, deck passes
     - 6,969
     - *Fourth closing run*
   * - Fourth closing run, ECO again in the same build (second pass)
     - 79c2c67
     - ECO, GDS and signoff run --record (SIGNOFF PASS), own checks, views
     - +10.9 (sign-off, extracted)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,972
     - *Fourth closing run*
   * - Trials before the fifth closing run: hold repaired by class of path, and a tree balanced in two passes (not committed), on the fourth closing run's placement
     - b97b69c
     - global route (hold split); tree stage (two passes)
     - +14.8 (global route, hold split)
     - 0
     - +3.0 (FF alone, estimate, register paths)
     - 0
     - none
     - not read
     - *Fifth closing run* (Trials before the run)
   * - Fifth closing run, one make signoff from a fresh clone, hold repaired by class of path (first pass)
     - b97b69c
     - detailed route; the ECO stopped with nets left unrouted (FLW-0063)
     - +14.8 (global route); -1.1 (detailed route, SPEF before the ECO)
     - -1.1 (detailed route)
     - not read at sign-off
     - 0
     - 0 router violations; no GDS
     - 6,870 (global route)
     - *Fifth closing run*
   * - Fifth closing run, ECO again in the same build (second pass)
     - 3b9dbe8
     - ECO; stopped again with 4 nets left unrouted
     - not reached
     - not reached
     - not reached
     - 0
     - no GDS
     - not reached
     - *Fifth closing run*
   * - Release run, one make signoff from a fresh clone (release 1.0)
     - 20eef98
     - GDS and signoff run --record (SIGNOFF PASS), own checks, views, faults, signoff run --release (SIGNOFF PASS)
     - +10.9 (sign-off, extracted)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,972
     - *Release run (release 1.0)*
   * - Fifth closing run, ECO again in a copy of its build with a new database net for each net routed again (third pass)
     - 2a08129
     - ECO, GDS and signoff run (SIGNOFF FAIL), own checks
     - +15.3 (sign-off, extracted)
     - 0
     - -5.8 (sign-off, shift mode, FF)
     - 0
     - 0 router violations, deck passes
     - 6,877
     - *Fifth closing run* (Third and fourth passes)
   * - Fifth closing run, ECO again with hold timed again on the extracted wires (fourth pass)
     - 4b8c14a
     - ECO, GDS and signoff run (SIGNOFF PASS), own checks
     - +15.3 (sign-off, extracted)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,877
     - *Fifth closing run* (Third and fourth passes)
   * - Generated clocks on the divider flops, constraints only, on the release layout
     - 8487eba
     - signoff run --only timing (SIGNOFF FAIL, the constraints stop), own clock reports fail; not adopted
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 6,972 (release layout)
     - *Generated clocks on the divider flops*
   * - Tree stage trials for release 1.1, on release 1.0's placement
     - uncommitted trial checkouts, the last with ffa1f58's tree stage
     - clock trees, judged on the placement estimate
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not recorded
     - *Tree stage trials for release 1.1*
   * - Release run, one make signoff from a fresh clone (release 1.1)
     - ffa1f58
     - GDS and signoff run --record (SIGNOFF PASS), own checks, views, faults, signoff run --release
     - +13.6 (sign-off, extracted)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,864
     - *Release run (release 1.1)*
   * - Tree stage trials with fill and fit, clock gate positions, and the tree stage with the clocks on the flops
     - 0800164 to 919fd75
     - clock trees, placement estimate
     - not judged
     - not judged
     - not judged
     - not routed
     - none
     - not recorded
     - *Tree stage trials for release 1.2*
   * - Release candidate of e992648, stopped in detailed routing
     - e992648
     - detailed route
     - not judged
     - not judged
     - not judged
     - 0
     - not finished
     - not recorded
     - *Release run (release 1.2)*
   * - Release run, one make signoff from a fresh clone (release 1.2)
     - 919fd75
     - GDS and signoff run --record (SIGNOFF PASS), own checks, views, faults, signoff run --release
     - +17.3 (sign-off, extracted)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,857
     - *Release run (release 1.2)*
   * - Tree stage trials with clock gate copies and gate positions, and a leaf-buffer fit
     - f20b71b to 774eae4
     - clock trees, placement estimate
     - not judged
     - not judged
     - not judged
     - not routed
     - none
     - not recorded
     - *Tree stage trials for release 1.3*
   * - Release run, one make signoff from a fresh clone (release 1.3)
     - 06d171b
     - GDS and signoff run --record (SIGNOFF PASS), own checks, views, faults, signoff run --release
     - +17.1 (sign-off, extracted)
     - 0
     - +0.3 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,862
     - *Release run (release 1.3)*
   * - Tree stage trials for release 1.4, macro gates (A to E)
     - 94d8cf9's sources, before the gate module
     - clock trees on one placement
     - not judged
     - not judged
     - not judged
     - none
     - none
     - 6,614 (placement)
     - *Tree stage trials for release 1.4*
   * - Release run, one make signoff from a fresh clone (release 1.4)
     - 94d8cf9
     - GDS and signoff run --record (SIGNOFF PASS), own checks, views, faults, signoff run --release
     - +17.5 (sign-off, extracted)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,887
     - *Release run (release 1.4)*
   * - Tree stage, release 1.5: the split chain traced, the split rule against a control, a merge trial
     - 0b66897 (control), 785148c (change)
     - clock trees on release 1.4's placement
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - *Tree stage, release 1.5*
   * - Hold cells by class and stage, releases 1.3 and 1.4
     - release 1.3's and 94d8cf9's builds
     - report on each stage's database
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - *Hold cells by class and stage, releases 1.3 and 1.4*
   * - Release run, one make signoff from a fresh clone (release 1.5)
     - 785148c
     - GDS and signoff run --record (SIGNOFF FAIL: the proof against the RTL killed for memory), own checks, views, faults, signoff run --release (SIGNOFF FAIL, same cause)
     - +15.9 (sign-off, extracted)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,885
     - *Release run (release 1.5)*
   * - Clock traces on release 1.5's layout: the latest clk_ck sink, the rule on late clk_ck sinks, the balancing delay cells
     - 785148c's and 94d8cf9's builds
     - reports on the tree stage and final databases
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - *Clock traces on release 1.5's layout*
   * - Release run, one make signoff from a fresh clone (release 1.6)
     - 9b0e6d6
     - GDS and signoff run --record (SIGNOFF PASS), own checks (all pass), signoff run --release, views, faults
     - +15.9 (sign-off, extracted)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,885
     - *Release run (release 1.6)*
   * - RTL faults of release 1.6: bench tests, the register port's reset testbench, CI
     - eab2a9c, ffd5c2b, a05b7af
     - RTL and unit-bench simulation, CI through global placement
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - *RTL faults of release 1.6*
   * - Release run of the mended RTL, layout from a fresh clone, then make signoff (release 1.7)
     - ffd5c2b (layout), 758d538 (sign-off)
     - GDS and signoff run --record (SIGNOFF PASS), own checks (all pass), signoff run --release, views, faults
     - +15.6 (sign-off, extracted)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,913
     - *Release run (release 1.7)*
   * - RTL fault of release 1.7: bench test, altered copies, CI
     - 55f584a, 331e157
     - RTL simulation, CI through global placement
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - *RTL fault of release 1.7*
   * - Release run of the mended RTL, layout from a fresh clone, first sign-off (release 1.8)
     - 331e157 (layout), 5f36446 (sign-off)
     - GDS and signoff run --record (SIGNOFF FAIL on slew, 2 pins at SS), stopped before its own checks
     - +10.9 (sign-off, extracted)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,985
     - *Release run (release 1.8)*
   * - Release 1.8 with the slew stage after the ECO, make signoff
     - 331e157 (layout), a8663de (slew stage, sign-off)
     - GDS and signoff run --record (SIGNOFF PASS), own checks (clock report and clock pairs fail at SS), views, faults
     - +10.9 (sign-off, extracted)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,985
     - *Release run (release 1.8)*
   * - Register port handshake at the ports: handshake bench, its fault, altered copies, CI
     - 3f88c5b
     - RTL simulation, CI through global placement
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - *Register port handshake at the ports*
   * - Release 1.9, first run: the mended tree stage on release 1.8's placement, global-route fault found
     - bd8b55b, 3f88d5a, 1ea7c02
     - global route (stopped by GRT-0116, then with overflow read as 0), detailed routing not finished
     - not judged
     - not judged
     - not judged
     - 2 after the repair, then 0 after routing every net again
     - none
     - not judged
     - *Release run (release 1.9)*
   * - Release run of release 1.9: layout from an empty build folder, make signoff, release run, views, faults
     - 9a5d144 (layout and make signoff)
     - GDS and signoff run --record (SIGNOFF PASS), every own check passing, signoff run --release at 38db1fb (SIGNOFF PASS, 29), views, faults (15 of 15 caught)
     - +6.1 (sign-off, extracted)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0 router violations, deck passes
     - 6,973
     - *Release run (release 1.9)*
