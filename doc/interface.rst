Handaxe-SFB interface
=====================

This page gives what can be seen at the ports and registers of ``sfb``, fully enough to verify the block from. The function behind it is in ``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 120 ns
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, at least 120 ns
   * - ``sb_valid``
     - in
     - 1
     - ``clk``
     - a subband sample is offered
   * - ``sb_ready``
     - out
     - 1
     - ``clk``
     - the sample is taken at this edge if ``sb_valid`` is high
   * - ``sb_data``
     - in
     - 16
     - ``clk``
     - sample, Q1.15
   * - ``sb_beam``
     - in
     - 3
     - ``clk``
     - beam of the sample
   * - ``sb_subband``
     - in
     - 5
     - ``clk``
     - subband of the sample
   * - ``sb_frame_start``
     - in
     - 1
     - ``clk``
     - this sample starts a new frame
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - an output sample is present for this cycle only
   * - ``out_data``
     - out
     - 16
     - ``clk``
     - output sample, Q1.15
   * - ``out_beam``
     - out
     - 3
     - ``clk``
     - beam of the output sample
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - register or memory address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test, bypasses the reset synchronizers and disables the macros
   * - ``scan_en``
     - in
     - 1
     - static in func
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``, bit 7 ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, bit 7 ``reg_clk``
     - scan chain outputs, low in the RTL
   * - ``mbist_mode``
     - in
     - 1
     - async
     - run the memory BIST while high
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - the BIST has finished, until ``mbist_mode`` falls
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - a macro failed the BIST, valid with ``mbist_done``

All outputs come straight from flops. After ``rst_n`` is asserted ``sb_ready``, ``out_valid``, ``mbist_done`` and ``mbist_fail`` are low within the cycle, and ``reg_ack`` is low after ``reg_rst_n``.

Subband input
-------------

A sample is taken at a rising edge of ``clk`` where ``sb_valid`` and ``sb_ready`` are both high. The source may change ``sb_valid`` and the tags at any edge, and need not hold a sample that was not taken. ``sb_ready`` may fall while ``sb_valid`` is high, and the sample is then not taken. The block accepts at most one sample every two cycles on average and paces a faster source by ``sb_ready``.

Every taken sample is counted in exactly one of: written to the frame buffer, ``ORDER_DROPS``, ``DISABLED_DROPS``. The one exception is a sample taken but still in the skid buffer when the engine stops, which is discarded uncounted.

Output
------

``out_valid`` is high for one cycle per output sample. Samples of a block come every four cycles in order j = 0..31, and blocks of one beam come in frame order. Blocks of different beams come in the order the scheduler started them, so the stream of each beam must be checked on its own. Outputs of inactive beams are not emitted.

Register port
-------------

The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until it sees ``reg_ack`` high. It then drops ``reg_req``, and ``reg_ack`` falls one or more ``reg_clk`` cycles later. The master may raise ``reg_req`` again once ``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high, and is zero during the acknowledge of a write. A transfer takes about 6 ``reg_clk`` cycles. Addresses select one 32-bit register or memory word. Unused bits read as zero. A write to a read-only or unmapped address is acknowledged and ignored. Any access to an unmapped address sets ``ERR.unmapped``, and a read of one returns zero.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``ID``
     - R
     - 0x5FB0_0001
   * - 0x0001
     - ``CTRL``
     - RW
     - [0] run. [1] swap, write 1 to request a map swap, reads as 0
   * - 0x0002
     - ``STATUS``
     - R
     - [0] stopped, [1] clearing, [2] swap_pending, [3] active map, [4] mbist_active, [5] mbist_done, [6] mbist_fail
   * - 0x0003
     - ``BEAM_ENABLE``
     - RW
     - [7:0] enable of each beam. [15:8] active beams of the current frame (read only)
   * - 0x0004
     - ``ERR``
     - R, W1C
     - [0] standby_refused, [1] coefficient_refused, [2] unmapped, [3] bist_refused
   * - 0x0005
     - ``ORDER_DROPS``
     - R, W clears
     - [15:0] order drops, saturating
   * - 0x0006
     - ``DISABLED_DROPS``
     - R, W clears
     - [15:0] disabled-beam drops, saturating
   * - 0x0007
     - ``LOST_BLOCKS``
     - R, W clears
     - [15:0] incomplete blocks of active beams, saturating
   * - 0x0008
     - ``FRAMES``
     - R, W clears
     - [15:0] frame-start events since start, wrapping
   * - 0x0009
     - ``MBIST_FAIL``
     - R
     - [14:0] sticky fail bit of each macro, in the order below
   * - 0x000A
     - ``MBIST_INJECT``
     - RW
     - [3:0] macro index, [4] enable

.. list-table:: Memory windows
   :header-rows: 1

   * - address
     - memory
     - word
     - access
   * - 0x1000 + {beam, i}
     - standby merge map
     - 32 bits
     - R and W, W refused while a swap is pending
   * - 0x2000 + {word, half}
     - modulation memory 0, half 0 is bits [31:0]
     - 32 bits
     - R and W while stopped
   * - 0x2200 + {word, half}
     - modulation memory 1
     - 32 bits
     - R and W while stopped
   * - 0x3000 + {a, j}
     - prototype taps
     - 32 bits
     - R and W while stopped

Macro order in ``MBIST_FAIL`` and ``MBIST_INJECT``: 0 and 1 frame buffer, 2 and 3 merge map, 4 and 5 modulation, 6 taps, 7 to 14 history 0 to 7.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - standby map write while the merge stage reads the same macro
     - the read goes first, the write waits for a free cycle (at most two)
   * - standby map write while a swap is pending
     - refused (not written), ``ERR.standby_refused`` set, acknowledged normally
   * - standby map write in the cycle of the frame-start event that performs the swap
     - order free: it is either written to the old standby map before the swap, or refused
   * - merge map read through the register port
     - returns the standby map word
   * - modulation or tap access while not stopped
     - refused, a read returns 0, ``ERR.coefficient_refused`` set
   * - any memory access while the BIST is active
     - refused, a read returns 0, ``ERR.bist_refused`` set
   * - ``CTRL.swap`` while stopped
     - the active map changes at once
   * - ``CTRL.swap`` while running
     - pending until the next frame-start event
   * - ``CTRL.swap`` while a swap is pending
     - no further effect
   * - swap still pending when the engine reaches stopped
     - the active map changes then
   * - ``CTRL.run`` cleared while running
     - stopping, then stopped (``plan.rst``)
   * - ``CTRL.run`` set while stopping
     - the engine starts again once stopped is reached
   * - ``CTRL`` write while the BIST is active
     - run is held at 0, swap is ignored
   * - counter write in the same cycle as an increment
     - the counter is cleared, the increment is lost
   * - ``ERR`` bit set in the same cycle as a W1C of it
     - the bit stays set
   * - ``BEAM_ENABLE`` changed during a frame
     - takes effect at the next frame-start event
   * - register access while ``rst_n`` is asserted
     - not acknowledged until the core is out of reset, then performed once on the reset core
   * - transfer completed by the core just before ``rst_n`` is asserted
     - may still be acknowledged during the first two ``reg_clk`` cycles of the reset, because the acknowledge is in the synchronizer. A write acknowledged so is lost to the reset like any earlier write
   * - register access while ``reg_rst_n`` is asserted
     - ignored, ``reg_ack`` low
   * - transfer cut by ``reg_rst_n`` after its request reached the core
     - completed by the core and not acknowledged
   * - ``mbist_mode`` raised during a register transfer
     - the transfer completes first
   * - ``mbist_mode`` raised or dropped while the BIST sequence runs
     - the sequence runs to its next step and follows the new level from there
   * - sample offered while ``rst_n`` is asserted or the engine is not running
     - not taken, ``sb_ready`` low

Start-up sequence
-----------------

1. Release ``reg_rst_n`` and ``rst_n``.
2. Write the merge map words to 0x1000 + {beam, i}, then set ``CTRL.swap`` (taking effect at once, since the engine is stopped).
3. Write the modulation words to 0x2000 and 0x2200 and the tap words to 0x3000.
4. Write ``BEAM_ENABLE``, then ``CTRL.run``. The engine clears the history for 258 cycles, after which ``sb_ready`` rises (``plan.rst`` gives the exact cycles).

To change a map while running, write the standby map, set ``CTRL.swap``, and poll ``STATUS.swap_pending`` before writing the standby map again.
