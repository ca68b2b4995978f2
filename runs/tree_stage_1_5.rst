#########################################
Tree stage, release 1.5
#########################################

Release 1.4's clk_ck tree took 260.4 ps at SS of its 230 ps segment (run record *Release run (release 1.4)*). This record traces the split chain that the release record named as the cause, on release 1.4's own tree stage databases, and then gives the trials of the changed split rule.

The trace
=========

What was run: ``make clock-subtree`` (``scripts/clock_subtree.tcl``, committed with this record) on the tree stage's session databases of the release 1.4 run (the folder ``5_cts_steps`` of the release build, clone of 94d8cf9, 12 threads), with ``CLOCK_SUBTREE_ROOTS=clkbuf_3_5_0_clock_ck_root_net_regs``. Each line gives a cell, its place in um, the slew at its input, its loads and the arrival at its output, at SS on the placement estimate of that session's database.

After the macro session (``01_macros``), the upper buffer drove eight clock cells: six macro buffers (four at x 9 to 15 um, two at x 33 and 45 um) and two tree builder buffers one level down:

.. code-block:: text

    clkbuf_3_5_0_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (55.4, 147.2): input slew 57.2 ps, 8 loads, 8 clock cells, worst load slew 122.6 ps, output arrival 202.5 ps
      clock_macro_21 BUFx2_ASAP7_75t_SL at (32.7, 168.5): input slew 98.5 ps, 2 loads, 0 clock cells, worst load slew 67.7 ps, output arrival 286.1 ps
      clock_macro_12 BUFx2_ASAP7_75t_SL at (44.7, 168.5): input slew 84.5 ps, 2 loads, 0 clock cells, worst load slew 67.3 ps, output arrival 279.7 ps
      clock_macro_3 BUFx2_ASAP7_75t_SL at (9.4, 189.2): input slew 122.6 ps, 2 loads, 0 clock cells, worst load slew 68.3 ps, output arrival 296.8 ps
      clock_macro_2 BUFx2_ASAP7_75t_SL at (15.3, 189.2): input slew 122.0 ps, 2 loads, 0 clock cells, worst load slew 68.3 ps, output arrival 296.6 ps
      clock_macro_1 BUFx2_ASAP7_75t_SL at (9.4, 172.4): input slew 117.0 ps, 2 loads, 0 clock cells, worst load slew 68.1 ps, output arrival 294.3 ps
      clock_macro_0 BUFx2_ASAP7_75t_SL at (15.3, 172.4): input slew 116.5 ps, 2 loads, 0 clock cells, worst load slew 68.1 ps, output arrival 294.1 ps
      clkbuf_4_11__f_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (66.6, 161.4): input slew 59.0 ps, 12 loads, 12 clock cells, worst load slew 50.9 ps, output arrival 247.9 ps
      clkbuf_4_10__f_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (46.4, 161.4): input slew 73.0 ps, 10 loads, 10 clock cells, worst load slew 93.8 ps, output arrival 249.4 ps

The early split round (``02_split``, slews over 90 ps) halved the eight loads along x: ``clock_half_0`` took the four west macro buffers, ``clock_half_1`` the other four. The net of the upper buffer then had two loads, one 30 um and one 78 um away (Manhattan, centre to centre). After the first balance pass (``13_resize``) the far load read 75.0 ps of input slew, over the split slew of 72 ps, and the near one 51.9 ps:

.. code-block:: text

    clkbuf_3_5_0_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (56.8, 147.3): input slew 19.1 ps, 2 loads, 2 clock cells, worst load slew 75.0 ps, output arrival 231.7 ps
      clock_half_1 BUFx8_ASAP7_75t_SL at (44.9, 165.1): input slew 51.9 ps, 4 loads, 4 clock cells, worst load slew 18.1 ps, output arrival 278.8 ps
      clock_half_0 BUFx8_ASAP7_75t_SL at (12.6, 181.0): input slew 75.0 ps, 4 loads, 4 clock cells, worst load slew 23.0 ps, output arrival 293.1 ps

The next split round (``14_split``) split that net. Each half held one load, and the rule "a load alone in its half gets a buffer halfway to it" gave each load a split buffer: ``clock_half_30`` on the 78 um wire to ``clock_half_0``, and ``clock_half_31`` in front of ``clock_half_1``, 15 um from it:

.. code-block:: text

    clkbuf_3_5_0_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (56.8, 147.3): input slew 19.1 ps, 2 loads, 2 clock cells, worst load slew 26.9 ps, output arrival 231.2 ps
      clock_half_31 BUFx8_ASAP7_75t_SL at (51.2, 156.3): input slew 21.4 ps, 1 loads, 1 clock cells, worst load slew 15.7 ps, output arrival 261.4 ps
      clock_half_30 BUFx8_ASAP7_75t_SL at (35.0, 164.3): input slew 26.9 ps, 1 loads, 1 clock cells, worst load slew 30.1 ps, output arrival 267.5 ps

Neither split buffer shares its load with anything. ``clock_half_30`` repeats a long wire, whose load alone read 75.0 ps. ``clock_half_31`` repeats none: its load read 51.9 ps while the net still drove the far wire, and the split slew was exceeded at the other load. It only added a stage (about 30 ps at its output against the upper buffer's) in front of ``clock_half_1``, below which ``clock_half_12`` and the clk_ck tree's latest sinks in natural terms hang. No later round removed it; in the finished tree (``63_finish``):

.. code-block:: text

    clkbuf_3_5_0_clock_ck_root_net_regs BUFx12f_ASAP7_75t_SL at (56.8, 147.3): input slew 18.6 ps, 2 loads, 2 clock cells, worst load slew 9.6 ps, output arrival 198.7 ps
      clock_pad_3_1_2 BUFx4_ASAP7_75t_SL at (56.5, 147.6): input slew 9.4 ps, 1 loads, 1 clock cells, worst load slew 38.6 ps, output arrival 230.1 ps
      clock_half_31 BUFx8_ASAP7_75t_SL at (56.6, 156.5): input slew 9.6 ps, 1 loads, 1 clock cells, worst load slew 17.5 ps, output arrival 222.5 ps

The cause is the rule, not the slew figure: the split was right for the far load and wrong for the near one. The fix below keeps a clock buffer or gate that is alone in its half on the net when it lies within reach of the driver.
