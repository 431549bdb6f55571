Decap cells in the fill of release 1.0
======================================

The routing stage of release 1.0 fills the rows with filler cells alone just before the detailed route, and ``flow/route.tcl`` gives the reason as "decap cells break M1.b beside the rails". No run had shown that. M1.b is the kit's minimum Metal1 space or notch of 0.18 um. This record tests the claim on the release layout with the kit's KLayout DRC deck, in two trials:

* A, decap before the detailed route: the end of the routing stage run again on ``build/layout/route_global.odb`` (antenna repair, ``check_placement``, ``global_connect``, fill, detailed route with the stage's options), with decap cells first in the fill.
* B, decap after the detailed route: the finished layout (``build/layout/final.odb``) with every run of four filler sites or more turned into decap cells in place, and no reroute.

The release's own GDS (``build/layout/sfb.gds``) went through the same deck as the control.

Result
------

Decap placed before the detailed route brings no DRC marker. Trial A has exactly the control's markers, and the router takes its Metal1 wires off the decap cells. Decap placed into the routed layout breaks M1.b 11,258 times, always where a decap cell's supply finger meets a routed Metal1 wire or a Via1 pad, and it also shorts 6,712 signal nets to VDD or VSS.

.. list-table:: DRC markers per rule (kit deck without density)
   :header-rows: 1

   * - rule
     - release (control)
     - A, decap before route
     - B, decap after route
   * - M1.b
     - 0
     - 0
     - 11,258
   * - M1.a
     - 0
     - 0
     - 110
   * - ``metal1_pin_Offgrid``
     - 6,144
     - 6,144
     - 6,144
   * - extra rule set (``sg13g2_maximal``)
     - 0
     - 0
     - 0
   * - router's own check of the layout
     - 0
     - 0
     - 43,299

The 6,144 off-grid markers are the same in all three runs, at the same coordinates. Every one of them lies inside one of the 15 SRAM macros, on Metal1 pin shapes of the kit's SRAM GDS. The release sign-off does not report them, and they have nothing to do with the fill. The summary lines of ``run_drc.py`` read::

   release:  Violated rules are : {'metal1_pin_Offgrid'}
   A:        Violated rules are : {'metal1_pin_Offgrid'}
   B:        Violated rules are : {'metal1_pin_Offgrid', 'M1.a', 'M1.b'}

Fill
----

The fill command takes the widest master first, whatever the order of its list. With the decap cells ahead of the whole filler list (``TRIAL_FILL=list``), ``sg13g2_fill_8`` (eight sites) took 44,539 runs ahead of ``sg13g2_decap_8`` (seven sites). Only 1,456 ``sg13g2_decap_8`` and 5,343 ``sg13g2_decap_4`` were placed, on 31,564 sites. Trial A therefore fills with the decap cells and the filler cells narrower than ``sg13g2_decap_4``, which is the platform's stock fill list, so decap takes every run of four sites or more. Trial B places the same masters in the same order, one run at a time, and ends with exactly the same cell counts as A, because the runs between the placed cells are the same.

.. list-table:: Fill cells, cells (sites)
   :header-rows: 1

   * - master
     - release
     - A and B
   * - ``sg13g2_decap_8``
     - 0
     - 51,869 (363,083)
   * - ``sg13g2_decap_4``
     - 0
     - 5,758 (23,032)
   * - ``sg13g2_fill_8``
     - 44,539 (356,312)
     - 0
   * - ``sg13g2_fill_4``
     - 6,799 (27,196)
     - 0
   * - ``sg13g2_fill_2``
     - 7,715 (15,430)
     - 6,824 (13,648)
   * - ``sg13g2_fill_1``
     - 8,215 (8,215)
     - 7,390 (7,390)

Decap takes 386,115 of the 407,153 fill sites (95%), and 21,038 filler sites are left, in runs of one to three sites.

Trial A
-------

The detailed route came out with no violations in the router's check and no antenna violations, as in the release. The router kept its Metal1 wires off the decap cells, whose supply fingers reach from each rail to about the middle of the row, and took half of that wire up to the other layers.

.. list-table:: Routes of A against the release
   :header-rows: 1

   * - figure
     - release
     - A
   * - Metal1 wire
     - 65,599 um
     - 32,004 um
   * - Metal3 wire
     - 647,685 um
     - 677,320 um
   * - all wire
     - 1,769,019 um
     - 1,766,496 um
   * - vias
     - 224,198
     - 230,906
   * - antenna jumpers (two rounds)
     - 80 and 32
     - 74 and 27

Trial B
-------

Every one of B's 11,368 Metal1 markers touches a decap cell. Of the M1.b markers, 8,378 lie between a decap cell and a routed Metal1 wire, 1,864 between a ``sg13g2_decap_8`` and the Metal1 pad of a Via1 with no wire on Metal1, and 1,016 at a decap cell's edge, where it abuts a logic cell or a filler and a wire passes. The markers lie 0.7 to 1.9 um from the nearest rail's centre line, along the decap's fingers up to the middle of the row, and none at the rail's edge. The 110 M1.a markers are 0.11 um wide pieces of merged Metal1 at a Via1, where a wire runs into a finger. Shapes that overlap merge into one, so the DRC cannot show the 32,858 shorts that the router's check found between signal nets and the supplies. Those would fail LVS. The cell names below are B's own (``DECAP_<run>_<cell>``).

.. list-table:: Traced markers of B (um)
   :header-rows: 1

   * - rule
     - marker
     - decap cell
     - other side
   * - M1.b
     - x 1148.17 to 1148.78, y 875.36 to 875.39
     - ``DECAP_9178_0``, ``sg13g2_decap_8`` at (1148.16, 873.18) N
     - wire of ``_09311_``, beside ``_31233_`` (``sg13g2_xnor2_1``)
   * - M1.b
     - x 1264.95 to 1265.06, y 504.50 to 504.66
     - ``DECAP_4710_5``, ``sg13g2_decap_8`` at (1263.84, 502.74) N
     - wire of ``u_engine.u_history.queue_q[0][14]``
   * - M1.b
     - x 822.61 to 823.22, y 792.20 to 792.23
     - ``DECAP_7337_1`` and ``DECAP_7337_2``, ``sg13g2_decap_8`` at (819.84, 790.02) and (823.20, 790.02)
     - wire of ``u_regport_core.upper_q[8]``
   * - M1.b
     - x 907.83 to 907.87, y 203.00 to 203.56
     - ``DECAP_992_0``, ``sg13g2_decap_8`` at (907.68, 200.34) N
     - Via1 pad of ``_06740_`` at (907.68, 203.28)
   * - M1.a
     - x 1045.30 to 1045.41, y 708.95 to 709.18
     - ``DECAP_5603_0``, ``sg13g2_decap_8`` at (1044.96, 706.86) N
     - wire of the clock net ``clknet_leaf_240_clk``
   * - short (router's check)
     - x 22.75 to 23.01, y 749.20 to 749.36, Metal1
     - ``DECAP_6416_0``, ``sg13g2_decap_8`` at (22.56, 748.44) FS, its VDD finger
     - wire of ``net6666``

We also handed the same runs to the fill command on the routed layout (``TRIAL_FILL=command``, in ``build/trial_decap_routed/command/``). It left decap out of many runs, and what it placed met no wire. It placed 42,274 ``sg13g2_decap_8`` and 4,445 ``sg13g2_decap_4`` (313,698 sites) and left 93,455 sites to fillers. The router's check then found nothing, and the Metal1, Cont, Activ, GatPoly and NWell groups of the deck were clean (227 s).

How it was run
--------------

``make decap-trial`` runs both trials and merges their GDS. ``eco/decap_trial.tcl`` (A) and ``eco/decap_trial_routed.tcl`` (B) start as the stages do, from ``flow/settings.tcl`` and ``flow/stages.tcl``. They write into ``TRIAL_DIR``, which defaults to ``build/trial_decap`` and ``build/trial_decap_routed``, and they give the fill counts in ``decap_trial_fill.txt``, ``release_fill.txt`` and ``decap_routed_fill.txt``. Both ran in the layout tool with the command line of ``LAYOUT_RUN`` (``tools/tools.mk``), from the top folder, at ``-threads 6`` for A and 4 for B. SDC, SDC_SHIFT and SDC_MBIST were set as the Makefile sets them. A took 14 s and B 3 s. The GDS files came from ``scripts/merge_gds.py``::

   $PYTHON_EXE scripts/merge_gds.py --def build/trial_decap/decap_trial.def --out build/trial_decap/sfb_decap.gds
   $PYTHON_EXE scripts/merge_gds.py --def build/trial_decap_routed/decap_routed.def \
     --out build/trial_decap_routed/sfb_decap_routed.gds

The deck ran in deep mode, with every table and the extra rule set but without density. Density belongs to the chip's metal fill, as in the release sign-off. Each part of the run was held to one thread::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/layout/sfb.gds \
     --topcell=sfb --run_dir=build/trial_decap/drc_release --mp=6 --density_thr=1 --no_density

The same command ran on A with ``--mp=5`` and on B with ``--mp=3``, so that the runs that overlapped stayed within six threads. The whole deck took 2,845 s on the release, 2,515 s on A and 2,353 s on B. The tables were done within about 15 minutes. The rest was the extra rule set, which runs as one part on one core. The full deck was kept on all three layouts, since it had already started before its run time was known. The markers were counted and traced with ``eco/decap_trial_markers.py``. It matches each marker with the DEF's placed cells and with the Metal1 wires that KLayout's DEF reader marks with their nets. Its listing for B is ``build/trial_decap_routed/markers.txt``.

Not checked
-----------

The trial is on release 1.0. Its result is what the revision 1.2 stage builds on: decap goes into a routed layout only where no signal Metal1 or Via1 lies within the clear-site distance (``doc/floorplan.rst``, Revision 1.2), and that layout passes the whole deck (``runs/13_revision_1_2.rst``). The comment in ``flow/route.tcl`` now says what the trial found, and nothing else of the release flow changed. The release GDS rebuilt after that change has the sha256 edcb45a8d6b4, as before. A was neither timed nor extracted. It moves half of the Metal1 wire to Metal3, so its parasitics differ from the release. Neither trial went through LVS, the antenna deck, density or the sign-off command. A ran at 6 threads against the release's 10, so its routes differ from the release everywhere, not only at the decap cells. The deck was not run on the trial with the whole filler list (``TRIAL_FILL=list``). The decap cells' capacitance and its effect on IR drop were not looked at.
