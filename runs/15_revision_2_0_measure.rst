Revision 1.3 measured for revision 2.0
======================================

Revision 2.0 rebuilds the function of revision 1.3 from the RTL with the aim of 10% less power and 5% less cell area. Before we plan it, we need to know where the power of 1.3 goes, which steps of the flow put in the buffers, and what the hold cells are for. Every figure below comes from the whole recorded sign-off run of revision 1.3 on commit 04c03b9 (``signoff/sfb_1_3.toml``, ``SIGNOFF PASS sfb_1_3: 30 passed``, ``runs/14_revision_1_3.rst``). Its build folder was only read, and nothing was rebuilt. The measurements ran as::

   make rev2_0-measure MEASURE_BUILD=/var/cache/sfb-rec13-build MEASURE_OUT=/var/cache/sfb-measure THREADS=4

``rev2_0-measure`` runs ``rev2_0-power`` (``scripts/power_breakdown.py``), ``rev2_0-buffers`` (``scripts/buffer_census.py``) and ``rev2_0-hold`` (``scripts/hold_trace.tcl`` in the layout tool, one session for each corner). The whole target took 15 s. The tables are in ``power/``, ``buffers/`` and ``hold_fast/``, ``hold_slow/`` of the output folder.

Power
-----

Sign-off computes power at the typical corner in the functional mode, on the activity of the bench's ``peak`` test. The activity comes from a simulation without cell delays, so glitch power is left out. The per-instance table of that run sums to 31.297643 mW against the report's ``power_mw`` of 31.297643 mW, so the difference is 0.000000 mW. The internal, switching and leakage parts agree to the same six places.

.. list-table:: Power by class, as the sign-off report gives it
   :header-rows: 1

   * - class
     - mW
     - share
   * - sequential
     - 13.802
     - 44.1%
   * - macro
     - 7.964
     - 25.4%
   * - clock
     - 6.048
     - 19.3%
   * - combinational
     - 3.483
     - 11.1%
   * - total
     - 31.298
     - 100%
   * - internal
     - 25.003
     - 79.9%
   * - switching
     - 6.253
     - 20.0%
   * - leakage
     - 0.042
     - 0.1%

The same power by cell class shows which cells are behind the report's classes. The clock class is the 632 buffers and inverters of the clock trees (6.010 mW) plus the 13 clock gates (0.038 mW). The sequential class is the flops plus the two spare flops that revision 1.3 put to use, which carry almost all of the 0.011 mW of the spare cells.

.. list-table:: Power by cell class (recorded 1.3 sign-off run)
   :header-rows: 1

   * - class
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - scan flops
     - 3,505
     - 13.299
     - 0.490
     - 13.791
     - 44.1%
   * - macros
     - 15
     - 7.918
     - 0.045
     - 7.964
     - 25.4%
   * - clock-tree buffers and inverters
     - 632
     - 2.652
     - 3.358
     - 6.010
     - 19.2%
   * - combinational logic
     - 18,771
     - 0.914
     - 1.370
     - 2.286
     - 7.3%
   * - inverters
     - 4,068
     - 0.053
     - 0.542
     - 0.596
     - 1.9%
   * - other buffers
     - 2,972
     - 0.120
     - 0.443
     - 0.563
     - 1.8%
   * - clock gates
     - 13
     - 0.032
     - 0.006
     - 0.038
     - 0.1%
   * - decap and fill
     - 75,888
     - 0
     - 0
     - 0.034 (leakage)
     - 0.1%
   * - spare cells
     - 832
     - 0.011
     - 0
     - 0.011
     - 0.0%
   * - delay cells
     - 17
     - 0.002
     - 0
     - 0.003
     - 0.0%
   * - tie cells
     - 656
     - 0
     - 0
     - 0.000
     - 0.0%

By unit, a cell counts where its instance name puts it. Only the flops, macros and RAM wrapper cells carry a unit in their names: the 20,795 gates that synthesis named ``_N_`` (2.652 mW) have none. The last two columns therefore also give an estimate that hands each of these gates to the unit of the nearest named cell that it feeds, walking through flow buffers on the way. The units of ``u_engine`` are shown one by one, and the RAM wrappers of a kind are summed (``u_hist_ram*`` is eight wrappers).

.. list-table:: Power by unit (recorded 1.3 sign-off run; the last two columns are estimates)
   :header-rows: 1

   * - unit or name group
     - named cells
     - of which macros (mW)
     - named cells (mW)
     - unnamed gates added
     - with them (mW)
     - share
   * - ``clkbuf_*`` (clock tree)
     - 626
     -
     - 5.945
     - 0
     - 5.945
     - 19.0%
   * - ``u_mod_ram*``
     - 262
     - 4.148
     - 5.034
     - 141
     - 5.046
     - 16.1%
   * - ``u_engine.u_dct``
     - 1,408
     -
     - 3.092
     - 12,190
     - 5.030
     - 16.1%
   * - ``u_merge_gain``
     - 454
     -
     - 2.432
     - 1,669
     - 2.534
     - 8.1%
   * - ``u_hist_ram*``
     - 408
     - 1.635
     - 2.405
     - 179
     - 2.411
     - 7.7%
   * - ``u_engine.u_polyphase``
     - 301
     -
     - 1.104
     - 3,011
     - 1.559
     - 5.0%
   * - ``u_engine.u_history``
     - 248
     -
     - 1.462
     - 773
     - 1.529
     - 4.9%
   * - ``u_input_link``
     - 223
     -
     - 1.322
     - 744
     - 1.341
     - 4.3%
   * - ``u_tap_ram``
     - 99
     - 1.087
     - 1.312
     - 61
     - 1.318
     - 4.2%
   * - ``u_regport_core``
     - 227
     -
     - 1.170
     - 791
     - 1.207
     - 3.9%
   * - ``u_map_ram*``
     - 198
     - 0.617
     - 0.985
     - 134
     - 0.988
     - 3.2%
   * - ``u_frame_ram*``
     - 102
     - 0.479
     - 0.663
     - 217
     - 0.668
     - 2.1%
   * - ``u_engine.u_scheduler``
     - 117
     -
     - 0.633
     - 520
     - 0.635
     - 2.0%
   * - ``rebuffer*``
     - 3,664
     -
     - 0.545
     - 0
     - 0.545
     - 1.7%
   * - ``fanout*``
     - 571
     -
     - 0.145
     - 0
     - 0.145
     - 0.5%
   * - 17 smaller groups (``u_regport_reg``, ``u_mbist``, ``load_slew*``, ``hold*``, ``input*/output*``, ``eco_*``, ``spare_*``, decap, fill and others)
     - 77,666
     -
     - 0.392
     - 365
     - 0.396
     - 1.3%

Every unnamed gate was reached by the walk. The tables ``power_by_unit.csv`` and ``power_by_unit_estimate.csv`` hold every group.

Flops and their clocks
~~~~~~~~~~~~~~~~~~~~~~

A flop is gated when a clock gate stands between its clock pin and the clock port, traced through the nets of the final DEF. In the activity, every ungated flop's clock pin toggles at the full rate of its clock and every gated one's at 28% of it or less, so the two ways of counting agree. A flop loads new data rarely when its D pin changes in fewer than one cycle of its clock in ten.

.. list-table:: Flops by unit (recorded 1.3 sign-off run, typical corner, ``peak`` workload)
   :header-rows: 1

   * - unit
     - flops
     - gated
     - ungated
     - ungated (mW)
     - mean ungated (uW)
     - mean gated (uW)
     - ungated, rare loads
     - their share
     - their power (mW)
   * - ``u_merge_gain``
     - 454
     - 0
     - 454
     - 2.432
     - 5.36
     -
     - 454
     - 100%
     - 2.432
   * - ``u_engine.u_history``
     - 248
     - 0
     - 248
     - 1.462
     - 5.89
     -
     - 200
     - 80.6%
     - 1.100
   * - ``u_input_link``
     - 223
     - 0
     - 223
     - 1.322
     - 5.93
     -
     - 197
     - 88.3%
     - 1.098
   * - ``u_regport_core``
     - 226
     - 13
     - 213
     - 1.168
     - 5.48
     - 0.03
     - 213
     - 100%
     - 1.168
   * - ``u_mod_ram*``
     - 130
     - 0
     - 130
     - 0.886
     - 6.82
     -
     - 2
     - 1.5%
     - 0.012
   * - ``u_hist_ram*``
     - 136
     - 0
     - 136
     - 0.770
     - 5.66
     -
     - 136
     - 100%
     - 0.770
   * - ``u_engine.u_scheduler``
     - 117
     - 0
     - 117
     - 0.633
     - 5.41
     -
     - 115
     - 98.3%
     - 0.619
   * - ``u_engine.u_polyphase``
     - 299
     - 204
     - 95
     - 0.542
     - 5.70
     - 2.73
     - 74
     - 77.9%
     - 0.397
   * - ``u_engine.u_dct``
     - 1,399
     - 1,328
     - 71
     - 0.425
     - 5.99
     - 1.99
     - 49
     - 69.0%
     - 0.269
   * - ``u_map_ram*``
     - 66
     - 0
     - 66
     - 0.368
     - 5.58
     -
     - 66
     - 100%
     - 0.368
   * - ``u_tap_ram``
     - 33
     - 0
     - 33
     - 0.226
     - 6.85
     -
     - 1
     - 3.0%
     - 0.006
   * - ``u_frame_ram*``
     - 34
     - 0
     - 34
     - 0.184
     - 5.42
     -
     - 34
     - 100%
     - 0.184
   * - ``u_regport_reg`` (``reg_clk``)
     - 94
     - 0
     - 94
     - 0.095
     - 1.01
     -
     - 86
     - 91.5%
     - 0.085
   * - ``u_mbist``
     - 40
     - 31
     - 9
     - 0.053
     - 5.92
     - 0.04
     - 9
     - 100%
     - 0.053
   * - ``u_core_reset``, ``u_mbist_mode_sync``, two used spare flops, ``u_reg_reset``
     - 8
     - 0
     - 8
     - 0.037
     - 1.1 to 6.0
     -
     - 8
     - 100%
     - 0.037
   * - all
     - 3,507
     - 1,576
     - 1,931
     - 10.605
     - 5.49
     - 2.03
     - 1,644
     - 85.1%
     - 8.597

So 1,931 flops are clocked in every cycle and draw 10.6 mW, a third of the block's power. Of these, 1,644 (8.6 mW) take new data in fewer than one cycle in ten. Flops draw almost all of their power inside the cell (13.299 of 13.791 mW), not in their output wires. A gated flop draws 2.0 uW on average against 5.5 uW for an ungated one. Only ``u_engine.u_dct``, ``u_engine.u_polyphase``, ``u_mbist`` and 13 flops of ``u_regport_core`` sit behind the 13 clock gates. The 102 flops left unclocked are the unused spare flops. The 10% goal of revision 2.0 is 3.13 mW.

Buffer census
-------------

The census takes every buffer, inverter, delay cell and tie cell of the 1.3 final DEF and gives it the step that put it in. The first DEF that holds a cell's name tells the stage, taken from the stage DEFs of release 1.0 (floorplan, place, cts, route, eco, final) and the final DEFs of revisions 1.1 and 1.2. A cell counts as synthesis when the 1.0 synthesis netlist holds its name and it stands in the floorplan DEF, which holds exactly the 25,452 cells of that netlist. Flow cells on the way from ``scan_en``, ``test_mode``, ``rst_n`` or ``reg_rst_n`` to their loads, walked through the nets of the final DEF, count as control input trees whatever their names. The walk from the two reset ports passes the reset synchronizers' bypass muxes (on their data inputs), so the trees behind them count too. Areas are the kit's LEF sizes.

.. list-table:: Buffers, inverters, delay and tie cells of the 1.3 final layout by step
   :header-rows: 1

   * - step
     - cells
     - area (um2)
     - buf
     - inv
     - delay
     - tie
     - stage
   * - synthesis
     - 2,211
     - 12,192.8
     - 0
     - 2,210
     - 0
     - 1
     - floorplan
   * - placement rebuffering (``rebuffer*``)
     - 2,841
     - 21,366.4
     - 1,289
     - 1,552
     - 0
     - 0
     - place
   * - design repair (``fanout*``, ``load_slew*``, ``max_cap*``)
     - 620
     - 5,695.4
     - 620
     - 0
     - 0
     - 0
     - place 455, cts 62, route 103
   * - control input trees
     - 1,019
     - 7,776.5
     - 764
     - 255
     - 0
     - 0
     - place 852, cts 148, route 19
   * - tie cells added in layout
     - 655
     - 4,753.7
     - 0
     - 0
     - 0
     - 655
     - place
   * - port buffers (``input*``, ``output*``, ``*_port``)
     - 152
     - 1,150.3
     - 150
     - 0
     - 2
     - 0
     - place
   * - hold repair (``hold*``)
     - 136
     - 1,114.0
     - 121
     - 0
     - 15
     - 0
     - cts 26, route 110
   * - clock tree (``clkbuf_*``)
     - 626
     - 11,584.9
     - 605
     - 21
     - 0
     - 0
     - cts
   * - SRAM branch and lead (``sram_clock_root``, ``clk_lead*``)
     - 3
     - 52.6
     - 3
     - 0
     - 0
     - 0
     - cts
   * - revision 1.1 ECO (``eco_*``)
     - 82
     - 578.8
     - 31
     - 51
     - 0
     - 0
     - 1.1
   * - revision 1.2 spare cells (``spare_*``)
     - 364
     - 2,830.5
     - 52
     - 104
     - 0
     - 208
     - 1.2
   * - all
     - 8,709
     - 69,096.0
     - 3,635
     - 4,193
     - 17
     - 864
     -

Revision 1.3 added no cell. Without the spare cells the census holds 66,265.5 um2, which is 13.9% of the 475,726.6 um2 of cells that are neither macros, fill, decap nor spares. The split by cell size of every step is in ``census_by_master.csv``, and each cell with its step, stage, first master and the driver at the root of its buffer tree is in ``census_cells.csv``.

Every ``rebuffer*`` cell appears in the place DEF, at a stage where no setup repair runs. These are the buffers of timing-driven global placement, whose repairs share the name with setup repair, and the placement log puts the area that timing-driven placement added at 30,059 um2 (7.2%). Of the 3,664 ``rebuffer*`` cells, 823 sit on the control input trees and are counted there. The clock-tree stage's setup repair added 14 buffers (its log), named ``fanout6738`` to ``load_slew6751`` after the tree. Seven of them are on the control input trees (six on ``rst_n``, one on ``scan_en``) and seven are counted under design repair, since the census does not tell them apart by name. No buffer of synthesis is left in the layout. 2,210 of its inverters are, 91 of them resized. The 655 tie cells were added by design repair at placement. They are named after the SRAM wrappers (``u_hist_ram0.u_macro_5133``, say) and tie SRAM pins such as ``A_BIST_BM[0]``.

.. list-table:: Cells on the control input trees (recorded 1.3 run)
   :header-rows: 1

   * - port
     - repair cells
     - area (um2)
     - of which ``rebuffer*``
     - also on the tree
   * - ``scan_en``
     - 815
     - 5,465.0
     - 674
     - ``scan_en_port4921``, three ``eco_*`` buffers
   * - ``rst_n`` (after the bypass mux)
     - 183
     - 1,917.8
     - 139
     - two ``eco_*`` buffers
   * - ``reg_rst_n`` (after the bypass mux)
     - 17
     - 346.6
     - 10
     - ``input4788``, one ``eco_*`` buffer
   * - ``test_mode``
     - 4
     - 47.2
     - 0
     - ``test_mode_port4922``

The trees of ``scan_en`` alone hold 815 cells with 5,465 um2, for a signal that sign-off holds at 0 in the functional mode and that switches once per scan load.

Cells of every kind whose master changed between one stage and the next show the sizing. The clock-tree stage, with its setup repair, made the most changes.

.. list-table:: Cells whose master changed, by the stage that shows the change
   :header-rows: 1

   * - stage
     - buffers larger
     - buffers smaller
     - buffers, same area
     - gates larger
     - gates smaller
     - gates, same area
   * - place
     - 54
     - 26
     - 0
     - 98
     - 60
     - 36
   * - cts
     - 286
     - 410
     - 0
     - 66
     - 74
     - 6
   * - route
     - 71
     - 12
     - 1
     - 80
     - 27
     - 1

The buffer of the same area is ``scan_en_port4921``, which the route stage turned from ``sg13g2_buf_4`` into ``sg13g2_dlygate4sd1_1``. No later stage changed a master.

The revision 1.3 synthesis netlist was given to the census for comparison only. The layout was never built from it, and 2,173 of the 2,211 synthesis names of the census have a namesake there but only 247 with the same master.

Hold cells
----------

The trace loads the final 1.3 database with one corner's Liberty and sign-off's parasitics of that corner, the constraints of all three modes (``build/eco/src/constraints``, identical to ``build/rev1_3/src/constraints`` that sign-off read) and propagated clocks. For each of the 136 ``hold*`` cells it takes the worst hold path through the cell in every mode. It reports the launch and capture registers, the cells that drive their clock pins, their clock arrivals (midway between early and late), the skew (capture minus launch), the slack, and the slack less the delay of the path's hold cells. That last figure is an estimate, since it keeps the wires and loads as they are.

Each mode gives the same worst slack through each cell to 0.1 ps, and no cell's worst path ends at an SRAM pin. As a check, the path from ``sb_frame_start`` to ``u_input_link.pin_frame_start`` has 0.0895 ns at the fast corner here against sign-off's 0.0917 ns, and 0.2298 ns at the slow corner against 0.2364 ns.

.. list-table:: Hold cells by cause, fast corner (recorded 1.3 run; times in ns)
   :header-rows: 1

   * - cause
     - cells
     - added at
     - capture clock
     - skew
     - slack
     - own delay
     - slack without the path's hold cells
     - worst without
     - worst without, slow corner
   * - scan shift
     - 50
     - route
     - 0.851
     - 0.064
     - 0.221
     - 0.089
     - 0.091
     - 0.008
     - 0.271
   * - others
     - 31
     - route
     - 0.900
     - 0.099
     - 0.286
     - 0.056
     - 0.195
     - 0.108
     - 0.513
   * - polyphase read data
     - 29
     - route
     - 0.913
     - 0.135
     - 0.279
     - 0.045
     - 0.183
     - 0.142
     - 0.633
   * - ``sb_*`` link registers
     - 26
     - cts
     - 0.772
     -
     - 0.102
     - 0.043
     - 0.059
     - 0.052
     - 0.142
   * - SRAM inputs
     - 0
     -
     -
     -
     -
     -
     -
     -
     -

The causes, read from the worst path of each cell:

* Scan shift (50 cells, 11 of them delay cells): a flop's Q into the SCD pin of the next flop on its chain, which hangs on another leaf of the tree in every case. Two paths start at ``scan_in[1]`` and ``scan_in[5]``.
* Polyphase read data (29): the ``rdata`` registers of ``u_hist_ram1``, ``u_hist_ram2`` and ``u_tap_ram`` into the sample, low and high registers of ``u_engine.u_polyphase.u_lane0`` and ``u_lane1``. Those registers are clocked through the lanes' clock gates (nets ``_00403_`` and ``_00402_``), so their clock comes 0.135 ns after the launch on average.
* ``sb_*`` link registers (26, all from the clock-tree stage, ``hold6752`` to ``hold6777``): each input of the subband link into its ``u_input_link.pin_*`` register. The minimum input delay is 0 from the mean clock arrival, and these registers are clocked at 0.772 ns on average.
* Others (31): the count, bank and running registers of ``u_engine.u_dct`` into its result registers and the polyphase bank and count registers (12, skew 0.11 to 0.13 ns), the accumulators of ``u_dct`` lane 3 (behind its clock gate) into ``u_engine.u_history`` queue registers (11), ``u_mbist.bist_clear`` into ``u_mod_ram0.bist_fail`` and 13 other endpoints (3 cells in series), two paths inside ``u_engine.u_history``, two from ``u_regport_core.start_clear`` and one inside ``u_engine.u_polyphase``.

With sign-off's parasitics, the estimate says that none of the 136 cells is needed for hold to meet at either corner: the smallest slack without them is +0.008 ns at the fast corner, on the scan paths of ``hold6900``/``hold6991`` and ``hold6902``/``hold6997``. Six cells are below the 0.03 ns margin that the flow's hold repair keeps. The repairs worked on placement and global-route estimates of the wires. Before its hold repair, the route stage's log gives the worst hold slack as -0.096 ns at ``u_regport_core.upper_q[3]/SCD``, the endpoint of ``hold6900``, where sign-off's parasitics give +0.008 ns without the cells. On that path the repair therefore saw about 0.1 ns less slack than the extraction gives. The route stage's hold repair also resized 18 cells (its log).

Not checked
-----------

* The slack without the hold cells keeps each path's wires and loads. Removing a cell would change both, and no layout without them was timed.
* The unit of the unnamed gates is an estimate from connectivity. Where a gate feeds several units, the nearest named cell decides.
* The activity is from a run without cell delays, as for sign-off, so glitch power is in none of the figures.
* The setup-repair buffers of the clock-tree stage are told apart here by their names' numbers and the stage log, not by the census script.
* The trace ran at the fast and slow corners. The typical corner, which sign-off also times, was not traced.

The scripts were also run on bad inputs (a missing file, a report without ``clock_power_mw``, a line of the power table or of the activity that does not parse, an activity without a flop's clock pin, a cut DEF, a missing stage DEF, no SPEF and an unknown corner). Each stopped with exit status 1 and a message naming the file and the line or figure.
