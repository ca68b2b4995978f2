###################################################
Hold cells by class and stage, releases 1.3 and 1.4
###################################################

Release 1.4's port-path hold cells rose from 503 to 513 and its scan-hop cells from 41 to 48 against release 1.3 (run record *Release run (release 1.4)*). This record traces each class to the stage that added its cells and to the ports and scan hops that they serve.

What was run: ``make hold-trace`` (``scripts/hold_buffers.tcl`` with a listing of each hold cell, its class and its path end, on each stage's database in flow order, then ``scripts/hold_trace.py``), on the release 1.3 build (clone of release 1.3's commit) and the release 1.4 build (clone of 94d8cf9). A cell is counted as added by the first stage whose database holds it. The class rules are those of ``scripts/hold_buffers.tcl``: a scan hop when the cell leads through hold cells to a scan input, a port path when a port lies above it or below it, else functional. The script was seen to fail on a database that does not exist and on a listing line that does not parse.

Release 1.3:

.. code-block:: text

    stage               cells    functional +/-          scan +/-          port +/-
    4_place                 0             +0/-0             +0/-0             +0/-0
    5_cts                   0             +0/-0             +0/-0             +0/-0
    5_1_hold_ff           624           +590/-0            +34/-0             +0/-0
    5_1_hold_ss           624             +0/-0             +0/-0             +0/-0
    5_1_hold             1133             +1/-0             +7/-0           +501/-0
    5_2_shift_hold       1133             +0/-0             +0/-0             +0/-0
    6_1_groute           1134             +0/-0             +0/-0             +1/-0
    6_route              1134             +0/-0             +0/-0             +0/-0
    6_2_eco_shift        1178            +44/-0             +0/-0             +0/-0
    6_2_eco_hold_ff      1178             +0/-0             +0/-0             +0/-0
    6_2_eco_hold_ss      1178             +0/-0             +0/-0             +0/-0
    6_2_eco              1179             +0/-0             +0/-0             +1/-0
    6_final              1179             +0/-0             +0/-0             +0/-0
    
    Cells on 6_final by class and the stage that added them
      functional    635  5_1_hold_ff 590, 5_1_hold 1, 6_2_eco_shift 44
      scan           41  5_1_hold_ff 34, 5_1_hold 7
      port          503  5_1_hold 501, 6_1_groute 1, 6_2_eco 1

Release 1.4:

.. code-block:: text

    stage               cells    functional +/-          scan +/-          port +/-
    4_place                 0             +0/-0             +0/-0             +0/-0
    5_cts                   0             +0/-0             +0/-0             +0/-0
    5_1_hold_ff           374           +335/-0            +39/-0             +0/-0
    5_1_hold_ss           374             +0/-0             +0/-0             +0/-0
    5_1_hold              884             +0/-0             +7/-0           +503/-0
    5_2_shift_hold        891             +0/-0             +0/-0             +7/-0
    6_1_groute            894             +0/-0             +0/-0             +3/-0
    6_route               894             +0/-0             +0/-0             +0/-0
    6_2_eco_shift         916            +20/-0             +2/-0             +0/-0
    6_2_eco_hold_ff       926            +10/-0             +0/-0             +0/-0
    6_2_eco_hold_ss       926             +0/-0             +0/-0             +0/-0
    6_2_eco               926             +0/-0             +0/-0             +0/-0
    6_final               926             +0/-0             +0/-0             +0/-0
    
    Cells on 6_final by class and the stage that added them
      functional    365  5_1_hold_ff 335, 6_2_eco_shift 20, 6_2_eco_hold_ff 10
      scan           48  5_1_hold_ff 39, 5_1_hold 7, 6_2_eco_shift 2
      port          513  5_1_hold 503, 5_2_shift_hold 7, 6_1_groute 3

No hold cell comes from the placement stage: ``4_place`` holds none in either release. Release 1.4's record put most port cells on the placement stage's repair, reading the port session's log line of 3 cells; that was wrong. The tree stage's port session (``5_1_hold``, ports at SS and FF together) adds nearly all of them, 501 in release 1.3 and 503 in release 1.4.

Port paths by port, release 1.4 (count, and the stages that added them):

.. code-block:: text

      port          513  5_1_hold 503, 5_2_shift_hold 7, 6_1_groute 3
      port          262  fe_data[]  (5_1_hold 256, 5_2_shift_hold 6)
      port          128  dfi_rddata[]  (5_1_hold 127, 6_1_groute 1)
      port           32  fe_strb[]  (5_1_hold 32)
      port           29  sch_req_addr[]  (5_1_hold 28, 5_2_shift_hold 1)
      port           28  fe_addr[]  (5_1_hold 28)
      port           16  dfi_rddata_dmi[]  (5_1_hold 16)
      port            5  sch_grant_set[]  (5_1_hold 5)
      port            4  sch_req_tag[]  (5_1_hold 4)
      port            3  scan_en  (5_1_hold 1, 6_1_groute 2)
      port            1  dfi_rddata_valid  (5_1_hold 1)
      port            1  fe_half  (5_1_hold 1)
      port            1  clk_sync  (5_1_hold 1)
      port            1  sch_req_valid  (5_1_hold 1)
      port            1  sch_grant_valid  (5_1_hold 1)
      port            1  dfi_rddata_merge  (5_1_hold 1)

Against release 1.3 the port class rose by 10:

- 7 cells from the shift-mode session (``5_2_shift_hold``), which added none in release 1.3: a second cell on fe_data[0], [6], [7], [9], [16], [21] and sch_req_addr[0]. Why these seven ports fell short in the shift mode on this tree and not on release 1.3's was not traced further.
- 3 cells on scan_en, which had none in release 1.3: one from the port session and two from the repair after global route, each in front of a branch of scan_en's buffer tree towards scan-enable pins. In release 1.4 scan_en also drives the test enable of the 44 macro gates, so its buffer tree differs from release 1.3's; the cells were not traced to a single path.
- dfi_rddata_valid and dfi_rddata_merge gained one cell each, dfi_rddata and sch_merge_pend lost one each.

The scan-hop class rose by 7: 39 cells from the register session at FF against 34, 7 from the port session as before, and 2 from the shift-mode session on the routed wires against none. The chain order is redone on each placement, and no scan hop that holds a cell in release 1.4 holds one in release 1.3 (40 and 47 hops with cells, none shared), so the rise is a count over a different set of hops, not a change on the same paths. The hops of release 1.4 by register bus are in the report (``reports/hold_trace.txt`` of the build).
