Handaxe-SFB specification
=========================

Handaxe-SFB (level and top module ``sfb``) is the cosine-modulated synthesis filter bank of a multi-beam payload processor. For each of eight downlink beams it takes critically sampled real subband samples (32 subbands) and rebuilds a real IF stream at 32 times the subband rate. One engine serves all beams. For every block of 32 subband samples it applies the beam's merge map and carrier gains, computes a 32-point DCT-IV, keeps the result in a history of the last eight blocks and runs a 256-tap polyphase filter with overlap-add over that history. The block is built in IHP SG13G2 with a core clock of 137.5 MHz (7.272 ns) and 15 SRAM macros. Ports and registers are specified in ``interface.rst``. The bit-exact reference model is ``model/sfb_model.py``.

Rates
-----

A frame is one block of 32 subband samples from every beam. At full load a frame arrives every 1024 cycles, which is 256 samples or one every four cycles on average. The engine spends exactly 128 cycles on each beam block and the output stage emits one sample every four cycles while a block is filtered, so eight beams give 256 output samples a frame (8 every 32 cycles, 4.3 MSps per beam) with no idle cycle at full load.

Every beam gets exactly one block through the engine in every frame, even when it sent no samples or is disabled. Such a block runs as a zero block (see `Frames, blocks and errors`_), so the history of every beam advances once a frame and the throughput does not depend on the traffic.

Arithmetic
----------

Samples, gains, coefficients and taps are 16-bit two's complement. Every product is 32 bits and every accumulator is 36 bits. Rounding is round-half-up, ``rnd(a, s) = (a + 2**(s-1)) >>> s``, followed by saturation to [-32768, 32767] (``sat16``). Rounding and saturation happen at three places only: the frame buffer, the history and the output.

.. list-table::
   :header-rows: 1

   * - stage
     - operation
     - format
   * - merge and gain
     - ``fb[k] = sat16(rnd(x[k] * g[c(k)], 14))`` if subband k is used, else 0
     - x in Q1.15, gain in Q2.14 (0x4000 is 1.0)
   * - DCT-IV
     - ``acc = sum over k of fb[k] * C[r][k]``, ``v[r] = sat16(rnd(acc, 17))``
     - ``C[r][k] = round(32767 * cos(pi/32 * (k + 0.5) * (r + 0.5)))``
   * - polyphase
     - ``acc = sum over p = 0..7 of T[p][j] * v(m-p)[r(p, j)]``, ``y[j] = sat16(rnd(acc, 14))``
     - taps in Q2.14 with signs folded in

The shift of 17 makes the DCT-IV orthonormal (the factor sqrt(2/32) is exactly 1/4). A coefficient of -32768 is not allowed, because a row of -32768 against 32 samples of -32768 sums to 2^35, which the 36-bit accumulator cannot hold. The formula above never gives it. The synthesis filter of subband k is ``f_k[l] = sqrt(2/32) * h[l] * cos(pi/32 * (k + 0.5) * (l + 16.5))`` for l = 0..255. Its cosine has period 64 in l with a sign flip every 64 samples and odd symmetry about l = 47.5, so every product it needs comes from one of the 32 DCT-IV outputs of a block. For output sample j (0..31) of block m and block age p (0..7, the block m-p of the same beam):

* q = p and o = j + 16 when j < 16, otherwise q = p + 1 and o = j - 16
* row ``r(p, j) = o`` when q is even, ``31 - o`` when q is odd
* sign ``s(p, j) = (-1)**floor(q/2)``, negated again when q is odd
* tap ``T[p][j] = round(16384 * s(p, j) * h[32p + j])``

Blocks of even age therefore use rows 16 to 31 and blocks of odd age rows 0 to 15. The history of a beam starts as zeros (the clear sweep at start).

The prototype h is a 256-tap linear-phase Kaiser-window design searched for near-perfect reconstruction. Its generator and the quality figures (reconstruction error and aliasing for a carrier merged across several subbands, leakage of unused subbands) are in ``model/``.

Merging subbands
~~~~~~~~~~~~~~~~

A carrier wider than one subband is spread over several adjacent subbands. The aliasing terms of neighbouring subbands cancel only if both pass the same gain, so every subband of a carrier takes that carrier's gain from one map entry. A subband marked unused is written as zero. For example, a carrier over subbands 5 to 9 at half amplitude has map entries i = 5..9 with carrier 5 and the used bit set, and entry 5 holds the gain 0x2000.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - input link
     - ``sfb_input_link``
     - capture flops at the west pins, two-entry skid buffer, frame-start handling, order and enable checks, ``sb_ready``
   * - merge and gain
     - ``sfb_merge_gain``
     - two dependent map reads, 16x16 gain multiplier, 8-entry write queue into the frame buffer, map select and swap
   * - beam scheduler
     - ``sfb_scheduler``
     - frame-buffer slot state, block-ready flags, round-robin pick, per-beam block count, beam activity
   * - DCT-IV engine
     - ``sfb_dct_engine``, ``sfb_mac_lane``
     - coefficient fetch, block register, broadcast register, ``DCT_LANES`` MAC lanes, results to the history
   * - history
     - ``sfb_history``
     - write-back queue, bank arbitration against the polyphase reads, clear sweep
   * - polyphase
     - ``sfb_polyphase``
     - tap fetch, two MAC lanes, final add, rounding, output register
   * - register port
     - ``sfb_regport_reg``, ``sfb_regport_core``
     - ``reg_clk`` side handshake, clock-domain crossing, configuration and status registers, memory access
   * - memory BIST
     - ``sfb_mbist``, collars in ``sfb_ram_*``
     - March C- controller, mode entry and exit, per-macro compare and sticky fail
   * - wrappers
     - ``sfb_ram_256x16``, ``sfb_ram_256x32``, ``sfb_ram_256x64``, ``sfb_clock_gate``, ``sfb_sync2``, ``sfb_reset_sync``
     - the kit macros, clock gate cell and synchronizer flops

Memories
--------

All 15 memories are single-port kit macros with BIST ports (``RM_IHPSG13_1P_*_c2_bm_bist``), each behind a wrapper instantiated in ``sfb``. A read presented at one clock edge returns data after that edge, and the wrapper registers it at the next edge with no logic in front, because clock to read data is 5.0 to 5.3 ns at the slow corner. Read latency seen by the logic is therefore two cycles. ``A_DLY`` is tied high. Byte masks are tied to all ones except on the modulation memories, whose two 32-bit halves are written separately.

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - macro
     - address
     - word
   * - frame buffer
     - ``u_frame_ram0``, ``u_frame_ram1``
     - 256x16
     - {frame parity, beam[2:1], subband}, bank = beam[0]
     - gained sample
   * - merge map
     - ``u_map_ram0``, ``u_map_ram1``
     - 256x32
     - {beam, i}
     - [15:0] gain of carrier i, [20:16] carrier of subband i, [21] subband i used
   * - modulation
     - ``u_mod_ram0``, ``u_mod_ram1``
     - 256x64
     - {pass, k}, words 0 to 127
     - four coefficients, lane L at bits 16(L mod 4)+15 to 16(L mod 4); lanes 0 to 3 in memory 0, 4 to 7 in memory 1
   * - prototype taps
     - ``u_tap_ram``
     - 256x32
     - {a, j}, a = block age 0..7
     - [15:0] T[a][j] for lane 0, [31:16] T[(a+4) mod 8][j] for lane 1
   * - history
     - ``u_hist_ram0`` to ``u_hist_ram7``
     - 256x16
     - {beam, row}, bank = block number mod 8 of that beam
     - DCT-IV output v[row]

The frame buffer is banked by beam[0], so when beams arrive in order the pass-0 reads of one beam and the writes of the next meet different banks. Each beam has two slots, one for each frame parity. The modulation memories use words 0 to 127 and the tap memory all 256 words. Modulation and tap memories are written and read only through the register port while the engine is stopped.

Input link
----------

The ``sb_*`` inputs are registered at the pins and ``sb_ready`` comes straight from a flop. A sample is accepted at a rising edge of ``clk`` where ``sb_valid`` and ``sb_ready`` are both high. Accepted samples go through a two-entry skid buffer, so ``sb_ready`` can fall a cycle late without losing a sample. The link never drops an accepted sample for lack of room. It drops samples only by the rules below, and counts each drop.

The merge stage takes at most one sample every two cycles, because its two map reads depend on each other. A burst of one sample a cycle is therefore paced by ``sb_ready`` with no loss.

``sb_ready`` is low while ``rst_n`` is asserted, while the engine is not running (after reset, while stopping, stopped, clearing the history and in memory BIST), while the skid buffer is full and while a frame-start sample waits for its slots (below).

Frames, blocks and errors
-------------------------

Within a frame the samples of one beam arrive in subband order 0 to 31. Beams may interleave in any order. The frame-start event is taken from every accepted sample whose ``sb_frame_start`` is set, before the sample's own checks, and runs when the sample leaves the skid buffer for the merge stage. It does the following, in this order:

1. It waits until the frame-buffer slot of the new frame's parity is free for every beam (the block that used it two frames ago has finished its pass 0). The sample stays at the head of the skid buffer meanwhile.
2. It closes the previous frame. Every beam whose block of that frame is not complete (subband 31 not accepted, including beams that sent nothing and inactive beams) gets a zero block. An active beam's incomplete block is counted as a lost block.
3. It latches the beam activity for the new frame (see `Enabling beams`_), flips the frame parity and opens the new frame with every beam expecting subband 0.
4. It performs a pending map swap (see `Map swap`_).
5. The sample itself is then checked like any other.

A sample is accepted into the frame buffer if its beam is active in the current frame and its subband equals the one its beam expects. Otherwise it is dropped. An inactive beam's sample counts as a disabled drop, any other as an order drop. Samples before the first frame start after the engine starts are order drops. After subband 31 a beam's block is complete and further samples of that beam in the frame are order drops.

A lost or repeated subband therefore never stalls the link or mixes frames. For example, if beam 3 loses subband 17 of frame N, subbands 18 to 31 of that frame are order drops, the block becomes a zero block at the next frame start, and frame N+1 is taken normally.

A zero block runs through the engine like any other block but broadcasts zeros instead of reading the frame buffer. Its history words are zero, and its 32 outputs carry the overlap-add tail of the beam's older blocks. A zero block keeps its frame-buffer slot until it has finished pass 0, like a data block, so that later frames can't overtake it.

Beam scheduler
--------------

Each beam has two frame-buffer slots (parity 0 and 1). A slot is busy from the frame start that opens it until its block finishes pass 0. A block is ready when its last frame-buffer write has landed (a data block) or when its frame is closed (a zero block). Each beam also keeps the parity of its next block, so that its blocks run in frame order, and a 3-bit block count that selects its history bank.

Whenever the engine is free to start a block (128 cycles after the previous start, or at once when idle), the scheduler starts the next ready block in round-robin order of beams, starting after the beam last started. The engine never idles while a block is ready.

Enabling beams
~~~~~~~~~~~~~~

The ``BEAM_ENABLE`` register is sampled at each frame start. A beam becomes active at a frame start if it is enabled and either was already active or has been given at least eight consecutive zero blocks, counting the one that closes the previous frame. Its blocks run in frame order, so the seven blocks older than its first new block are then zero blocks, and an old transmission is never replayed from the history when a beam is enabled again. The history clear at start counts as eight zero blocks for every beam, and a complete data block sets the count back to zero. A disabled or not yet active beam runs a zero block every frame with ``out_valid`` suppressed for its outputs.

DCT-IV engine
-------------

A block takes 128 cycles in four passes of 32 cycles. In pass P lane L computes row ``R = (16, 24, 0, 8)[P] + L``, so pass 0 gives the rows that the first output samples need. In each cycle k (0..31) of a pass one input sample ``fb[k]`` is broadcast to every lane together with each lane's coefficient ``C[R][k]`` from the modulation memories at word P*32 + k. Pass 0 reads the frame buffer slot of the block (or zeros for a zero block) and fills a 32-sample block register. Passes 1 to 3 broadcast from that register. Pass-0 reads of the frame buffer have priority over the write queue.

A MAC lane is a 16x16 multiplier split into two pipeline stages, as the multiply alone takes about 6 ns at the slow corner. The first stage registers two partial-product rows (the products of the sample with the low and high byte of the coefficient). The second adds them into the 36-bit accumulator, which is a one-cycle loop. At the end of a pass each lane's accumulator is rounded to 16 bits and the eight results go to the history write-back queue.

``DCT_LANES`` is a parameter of ``sfb``. The built design uses 8. With 4, a block takes eight passes (rows 16, 20, 24, 28, 0, 4, 8, 12 plus the lane) and 256 cycles, so the throughput halves. Such a build reads modulation memory 0 alone, at word {pass, k} for the eight passes (words 0 to 255), with lane L at bits 16L+15 to 16L. Memory 1 is not read. Only 8 is verified.

History and polyphase
---------------------

Bank ``n`` of the history holds blocks whose block number is n modulo 8. Each beam's DCT-IV results are written at {beam, row} of the bank of its block count. Because each beam has its own 32 words in every bank, the blocks of other beams never meet a beam's own history.

The polyphase filter of a block starts a fixed delay after the block's DCT-IV and takes 128 cycles, four for each output sample j = 0..31. In cycle c (0..3) of sample j, lane 0 reads bank c and lane 1 bank c + 4, both at word {beam, r(p, j)}, where p is the age of the bank's block. Lane 1's block is always four blocks older than lane 0's, so one tap word at {a, j} serves both lanes, with a the age of lane 0's block. Each lane accumulates four products, the two sums are added, rounded and saturated, and the sample is registered at the ``out_*`` pins with its beam.

Each bank is read once every four cycles while a polyphase block runs. The DCT-IV results are written in the other three cycles, so the eight results of a pass are in the bank at most 12 cycles after the pass ends. The delay of the polyphase filter is chosen so that every row of the current block is written before it is read.

Latency from the acceptance of the last subband of a beam's block to the first output sample of that block, with no other beam pending, is at most 160 cycles. The design aims at about 80.

Start, stop and memory access
-----------------------------

After ``rst_n`` the engine is stopped and ``sb_ready`` is low, because every memory is undefined. Software loads a merge map into the standby map, makes it active by a swap, loads the modulation matrix and the taps, enables beams and sets ``CTRL.run``.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - behaviour
   * - stopped
     - reset, or stopping finished
     - ``sb_ready`` low, ``STATUS.stopped`` set, coefficient memories and immediate map swap available
   * - clearing
     - ``CTRL.run`` is set while stopped
     - block flags, slots and beam state cleared, history written to zero in 256 cycles (all banks at once)
   * - running
     - clearing done
     - samples accepted, blocks run
   * - stopping
     - ``CTRL.run`` is cleared, or memory BIST is entered
     - ``sb_ready`` low at once, samples in the skid buffer are dropped uncounted, samples already in the merge stage and write queue are written, blocks already started finish their DCT-IV and polyphase and emit their outputs, ready blocks not yet started are discarded
   * - stopped
     - no block in the engine and every pipeline and write-back empty
     - as above

``CTRL.run`` set again while stopping takes effect once stopped is reached, which then starts clearing. Coefficient memory access, the immediate map swap and the start all depend on ``STATUS.stopped``, not on the run bit.

The transitions take a fixed number of ``clk`` cycles, counting a signal in the cycle in which a flop samples it high. When started blocks drain with eight lanes, stopped is reached in the fourth cycle after the one in which ``out_valid`` of their last output sample is high. With four lanes the DCT-IV of the last block outlasts its outputs, and stopped is reached in the 44th cycle after the last output sample. With the run bit set, clearing starts in the next cycle and lasts 258 cycles (the 256-row sweep and one cycle at each end), and ``sb_ready`` rises in the cycle after running begins. So when ``CTRL.run`` is set again while started blocks drain, ``sb_ready`` is high again 264 cycles after the last output sample with eight lanes, and 304 cycles after it with four.

Map swap
~~~~~~~~

One merge map is active and the other is standby. The register port writes only the standby map. A swap request (``CTRL.swap``) while stopped takes effect at once. While running it is pending (``STATUS.swap_pending``) until the next frame-start event, which flips the map select before the frame-start sample issues its first map read. Each sample carries its map select through both of its reads, so samples of the old frame still in the merge stage finish with the old map. The pending bit clears once no sample still reads the old map. A swap still pending when the engine reaches stopped takes effect then. Standby writes while a swap is pending are refused and set ``ERR.standby_refused``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.272 ns (func, mbist), 40 ns (shift)
     - everything except the ``reg_clk`` side of the register port
   * - ``reg_clk``
     - 40 ns, asynchronous to ``clk``
     - register-port handshake side

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_mode`` = 0
     - 7.272 ns and 40 ns
   * - shift
     - ``test_mode`` = 1, ``scan_en`` timed as an input (1 to shift, 0 for the capture cycle)
     - both 40 ns
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_mode`` = 1
     - 7.272 ns and 40 ns

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. ``test_mode`` bypasses both synchronizers for scan. Each reset must be held for at least 120 ns (three ``reg_clk`` periods, 17 ``clk`` periods), which lets the other domain see it through its synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - seen from the other side
   * - ``rst_n`` alone
     - the whole ``clk`` domain: engine stopped, configuration registers, counters, error bits, BIST state. Memories keep their contents but are treated as undefined
     - the register side withholds ``reg_ack``. A transfer that had not been acknowledged is issued again once the core is out of reset and is performed once on the reset core
   * - ``reg_rst_n`` alone
     - the ``reg_clk`` side handshake. ``reg_ack`` is low and requests are ignored
     - a transfer whose request had reached the core is completed by the core (its holding registers have no reset) and is not acknowledged. One that had not is not performed. Register and engine state are untouched

The holding registers of the crossing (address, write data, write flag, read data) have no functional reset, so neither reset can change them while the other side copies them. A write that was acknowledged before ``rst_n`` is lost with the rest of the core state. No port accepts a transfer while the logic behind it is in reset.

Register crossing
~~~~~~~~~~~~~~~~~

The crossing is a four-phase request and acknowledge through two-flop synchronizers. The ``reg_clk`` side loads the holding registers only while no transfer is in progress and raises its request. The core copies address, data and write flag when its synchronized request rises, performs the access, loads the read-data holding register and raises its acknowledge. A memory read takes the wrapper's registered word two cycles after the access. The word of the merge maps and modulation memories, which sit in the upper band, is chosen and registered in the core one cycle before the holding register is loaded, so that one 32-bit word crosses the macro spine to the port instead of the six it is chosen from. The ``reg_clk`` side then raises ``reg_ack``. After the master drops ``reg_req`` the request and acknowledge fall in turn. The core edge detector starts high after ``rst_n``, so a request still high from before a core reset is never taken as new. The ``reg_clk`` side sees the core's reset as a synchronized level, drops a request that the reset cut and raises it again when the core is out of reset. A request that the ``reg_clk`` side has sampled but not yet raised, because the previous transfer is still ending or the core is in reset, shows as a waiting level, which stays high for one ``reg_clk`` cycle after the request rises. The core takes it through a synchronizer of its own, so that it can tell at any cycle whether a transfer is on its way.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop (``sg13g2_sdfrbpq_1``). There are eight chains: 0 to 6 on ``clk``, balanced, and 7 on ``reg_clk``. They are stitched by placement, and no chain ends on a synchronizer's first stage. Scan ports are declared in the RTL with ``scan_out`` tied low and are rewired by the layout flow. Clock gates are ``sg13g2_slgcp_1`` cells behind ``sfb_clock_gate``, with ``SCE`` on ``scan_en``, on the DCT-IV lanes, the polyphase lanes, the block register, the configuration registers and the BIST controller. ``test_mode`` forces every macro's ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low, so scan shift never writes a macro.

Memory BIST
-----------

The BIST controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all 15 macros at once through their BIST ports at core speed. Each wrapper's collar compares the registered read data with the expected word and keeps a sticky fail bit.

The SRAM datasheet allows no access in the cycle before or after ``A_BIST_EN`` changes, so the mode is entered and left in sequence. When the synchronized ``mbist_mode`` rises, the controller clears ``CTRL.run`` and waits for stopped (``sb_ready`` is already low), waits for the register transfer in flight to finish, forces every ``A_MEN`` low, sets ``A_BIST_EN`` one cycle later and starts the march one cycle after that. The transfer in flight is the one that the core is performing at the rise, or the one that is waiting for its decode then (its synchronized request or waiting level is high). It is performed as in functional mode, except that a ``CTRL`` write leaves run at 0, since the controller has just cleared it. Its swap takes effect, and only memory accesses and swaps decoded after it are refused. At the specified clocks (``reg_clk`` at 40 ns, several ``clk`` periods), a request sampled by ``reg_clk`` more than three ``clk`` periods before the rise is always in flight by then. When the march ends ``mbist_done`` is set and ``mbist_fail`` gives the OR of the fail bits. When ``mbist_mode`` falls, ``A_BIST_EN`` is cleared with the BIST enables already low, and the functional enables are released one cycle later. The engine stays stopped. ``A_BIST_CLK`` is on the same net as ``A_CLK``. Each wrapper carries an assertion of the datasheet rule.

``MBIST_INJECT`` makes the collar of one chosen macro expect the wrong value of bit 0, so that the fail path of each collar can be shown without a faulty memory.

Floorplan
---------

The die and core are a 1.6:1 rectangle, long side east-west, sized from the first synthesis so that cells and macros fill 53% of the core. The macros stand in four rows, never rotated, with their pins facing the logic that uses them.

.. list-table::
   :header-rows: 1

   * - row, north to south
     - orientation
     - macros, west to east
     - faces
   * - R1, north edge
     - R0
     - frame buffer 0, merge map 0, modulation 0
     - upper band
   * - R2, spine top
     - MX
     - frame buffer 1, merge map 1, modulation 1
     - upper band
   * - R3, spine bottom
     - R0
     - history 0 to 3
     - lower band
   * - R4, south edge
     - MX
     - prototype taps, history 4 to 7
     - lower band

The upper band holds the input link at the west pins, merge and gain between the frame-buffer and map pins, and the DCT-IV lanes between the modulation memories. The lower band holds the polyphase lanes between the history rows, the output stage at the east pins, and the register port, BIST controller and reset logic in the west beside the south pins. Macros in R1, R2 and R3 stand 40 um apart (20 um in R4), R1 to R3 start 150 um in from the west edge, and R3 stands under R2 so that their first gaps line up. The traffic between the bands crosses the spine in the gaps, in the west channel and along the east edge. ``doc/floorplan.rst`` derives the sizes and the power grid.
