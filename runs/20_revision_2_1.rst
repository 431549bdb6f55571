Revision 2.1 layout and sign-off
================================

Revision 2.1 went through its flow once with the committed settings, and the two fixes that sign-off asked for
were made as scripted stages on that layout. Every run here used the sources of ``rev2_1/timing.patch``, synthesis
with derate 0.05 and skew 0.5 (``make rev2_1-syn``) and the flow in ``rev2_1/flow``; the plan
(``doc/revision_2_1.rst``) was committed first, in 2386624.

The flow
--------

``make rev2_1-gds THREADS=8`` into ``build/rev2_1/layout``. The floorplan, grid and placement stages of revision 2.0
ran unchanged; the stages from the clock tree on are revision 2.1's own.

.. list-table:: Stage figures (the flow's own extraction; setup at the slow corner, worst mode)
   :header-rows: 1

   * - stage
     - utilization
     - cell area (um2)
     - setup (ns)
     - hold (ns)
   * - floorplan
     - 52.79%
     - 425,798 (netlist and spares)
     -
     -
   * - placement
     - 54.14%
     - 452,457
     - -0.247 (ideal clocks, before the tree)
     -
   * - clock tree and repair
     - 54.63%
     - 462,051
     - +0.611
     - +0.033
   * - global route and repair
     - 54.58%
     - 461,213
     - +0.458
     - +0.020
   * - detailed route
     - 54.58%
     - 461,213
     - +0.487
     - +0.045

Global routing left 38 tracks of overflow, 1 after repair and 0 after one round of the congestion ECO. Detailed
routing ended with no violation and no antenna by the router's check. The clock tree took three lead buffers for an
SRAM lead of 1.201 ns slow and 0.484 ns fast by the flow's estimate. Setup repair at the tree inserted 1,418 cells,
hold repair 26 at the tree and 4 at routing, and power recovery at routing 3 more hold buffers.

Sign-off, first run: antenna
----------------------------

``signoff run signoff/sfb_2_1.toml -j 10`` failed its antenna check on one net, stopped once that was known:

::

  FAIL  antenna      0 of 1 items passed, 214 s
        fail nets: 1 nets break an antenna rule: net11095 on Metal4 at u_map_ram0.u_macro/A_BIST_ADDR[3]
        (ratio 275.41, at most 200.00)

The router's own check reads 144.06 on the same net at Metal4, and lists no Metal2 for the pin, where sign-off
counts 151.22 on Metal2 alone. Its count of the wire into an SRAM pin is short, so its antenna repair never saw the
net. The revision 2.1 ECO stage now puts a diode on every net into an SRAM input whose ratio by the router's count
is above 60% of its limit, tie nets aside, and routes those nets again. On this layout that was 61 nets in the
first round and 6 in the second, 67 diodes in all, with setup and hold as before (+0.488 and +0.045 ns). The rerun
of the ECO stage in a copy of the layout (``build/rev2_1/trial_b``, 4 threads) gave the same final DEF as the
working build at 8 threads.

Sign-off, second run: rtl
-------------------------

The second run passed every goal and every check but two:

::

  FAIL  rtl          5 of 6 items passed, 1001 s
        fail registers: 288 of 3321 registers' next states differ from the RTL:
        u_engine.u_dct.g_lane[0].u_lane.acc_q[0], ... and 283 more
  PASS  goals        7 of 7 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for sfb_2_1: run once with --record, and commit it

The 288 registers are the accumulators of the eight DCT lanes. Each lane has its own copy of the start flag, and the
copies are equal from reset on, so synthesis keeps all eight but lets a lane's restart select read another lane's
copy (the copies drive 3 to 9 loads each in the netlist). A comparison from free start states cannot pair them.
``make rev2_1-equivalence`` (the equivalence check, placed netlist against the RTL from reset, registers free) gave
``Verdict: EQUIVALENT (exit 0)``. The copies are now listed under ``[[retimed]]`` in ``signoff/sfb_2_1.toml``, and
``signoff run --only rtl`` passed 7 of 7, with 317 of 11,967 compare points resting on 20,000 random cycles (the
multipliers' product registers, as in revision 2.0).

The same run showed that power recovery at routing had inserted 3 hold buffers that no step's table listed, which the
own hold check caught. Power recovery is now recorded as a hold step at the tree and at routing. The rebuilt layout
has the same final DEF, and its table lists 33 hold cells: 26 at the tree, 4 in hold repair at routing and 3 from
power recovery, all on the ``sb_*`` link registers.

Result
------

.. list-table:: Revision 2.1 on sign-off's figures
   :header-rows: 1

   * - figure
     - goal
     - result
   * - ``setup_slack_ns``, slow corner
     - +0.14 or more
     - +0.450 (func and mbist; shift +1.982)
   * - ``hold_slack_ns``
     - 0 or more
     - +0.027 (fast corner)
   * - ``power_mw``
     - 31.3 or less
     - 26.764 (sequential 9.385, clock 5.747, combinational 3.361, macros 8.271)
   * - ``cell_area_um2``
     - 488,841 or less
     - 461,583
   * - peak window
     - 0.917 times revision 2.0's
     - 310,405.6 to 365,013.5 ns, 54,607.9 ns against 59,572.2 ns (0.917)
   * - latency and throughput
     - 160 cycles, 8 per 32 cycles
     - 74 cycles, 8.0

The bench's first lines read ``test full_load, seed 1, clk 6.666 ns, reg_clk 40 ns``. Coverage is 98.8% of lines
and 97.8% of branches, mutants 29 of 30 and 19 of 20 (the survivors are 9, ``capture_q`` never reset, and 106,
``standby_access`` stuck at 1). The plan estimated 27.8 mW and the lane product at +0.14 ns or better; sign-off
found 26.76 mW and +0.450 ns, the latest paths now at the DCT lane products.

The recorded run (``signoff run signoff/sfb_2_1.toml -j 10 --record`` on the working build of commit 69be1c0) gave
``SIGNOFF PASS sfb_2_1: 30 passed; not applicable: rebuilt, levels, faults, record`` and wrote the 23 ``sfb_2_1`` rows
of ``runs/signoff.csv``. The own checks after it (``scripts/signoff_checks --rev2_1``) passed 13 of 13: 33 hold cells by step, each traced; starting utilization 52.79%; taps and grid as revision 2.0; LEF size
and pins as revision 2.0; drop 0.229% VDD and 0.301% VSS at 1.25 times the peak power, largest tap 7.32 mA, worst
segment 19.7% of the DC limit; SRAM lead 1.325 ns slow and 0.544 ns fast; port registers 0.025 ns from the mean
arrival slow and 0.022 ns fast; clock-pin slew up to 0.091 ns slow and 0.039 ns fast in every mode; decap
2.202 nF with no clear run over 3 sites; spares within 149.0 um at 2.86% of cells.

``make rev2_1-mutants`` ran every hand-made mutant of revisions 1.1, 1.3 and 2.0 with all three patches: each fails
at least one run (3 to 20 of 20 runs), and the unchanged sources pass 20 of 20.

Release
-------

Release 2.1 is commit e2eb2d0. In a fresh clone of it, with an empty home folder and an empty build folder, ``make
signoff handoff THREADS=10`` took 144 min:

::

  SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sfb_1_1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sfb_1_2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sfb_1_3: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sfb_2_0: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sfb_2_1: 31 passed; not applicable: rebuilt, levels, faults
  release: sign-off exit 0, own checks exit 0; eco: sign-off exit 0, own checks exit 0; spare: sign-off exit 0, own
  checks exit 0; rev13: sign-off exit 0, own checks exit 0; rev20: sign-off exit 0, own checks exit 0; rev21: sign-off
  exit 0, own checks exit 0; release GDS check exit 0

The own checks passed 7, 8, 10, 11, 13 and 13 of their checks, and the GDS of releases 1.0 to 2.0 matched
``signoff/release_gds.sha256``. The GDS of revision 2.1 came out with the sha256 5b59a41d85e3, the same as the working
build's, and its final DEF equals the working build's. ``signoff run signoff/sfb_2_1.toml --release`` on the same clone gave ``SIGNOFF PASS sfb_2_1: 31 passed`` in 9 min, with the record check and every goal. It left out the kit's
extra DRC rules, as it does above 10,000 cells; the ``make signoff`` run of the same build ran them and passed.

CI (``.ci/run``) in a fresh clone of commit 3461838 (before the clock report's typical corner and two document
commits) with an empty home folder passed 10 of 10 steps in 16 min 28 s,
while the release rebuild ran beside it. ``make check-bad`` on the working build failed all 46 bad inputs for the
expected reason.

Not run or open
---------------

* The antenna margin of 60% rests on one net's two counts. Sign-off judges every net, and passed.
* The start-flag copies rest on the equivalence check and on the rtl check's random runs, not on its register pairing.
* The SRAM lead at the slow corner is 1.325 ns against the 0.8 ns of the slow target; the fast target governs.
