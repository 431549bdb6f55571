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

The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until it sees ``reg_ack`` high. It then drops ``reg_req``, and ``reg_ack`` falls one or more ``reg_clk`` cycles later. The master may raise ``reg_req`` again once ``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high, and is zero during the acknowledge of a write. A transfer takes about 6 ``reg_clk`` cycles. Addresses select one 32-bit register or memory word. Unused register bits read as zero, and a memory word reads back all 32 bits as written (bits 31:22 of a merge map word included). A write to a read-only or unmapped address is acknowledged and ignored. Any access to an unmapped address sets ``ERR.unmapped``, and a read of one returns zero.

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
     - [7:0] enable of each beam. [15:8] active beams of the current frame, kept while stopped and cleared when clearing begins (read only)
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
     - [15:0] frame-start events since the engine last started (cleared when clearing begins), wrapping
   * - 0x0009
     - ``MBIST_FAIL``
     - R
     - [14:0] sticky fail bit of each macro, in the order below. The bits are cleared by ``rst_n`` and when a march starts
   * - 0x000A
     - ``MBIST_INJECT``
     - RW
     - [3:0] macro index (15 selects no macro), [4] enable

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
   * - any memory access while the BIST is active, other than the transfer in flight when ``mbist_mode`` rose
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
     - run is held at 0, swap is ignored. Run is held at 0 also for a ``CTRL`` write that is the transfer in flight when ``mbist_mode`` rose, whose swap takes effect as in functional mode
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
     - ignored, ``reg_ack`` low. A request still high when the reset ends is taken as a new transfer, performed once and acknowledged, so a master that holds its request until it sees ``reg_ack`` is not left waiting
   * - transfer cut by ``reg_rst_n`` after its request reached the core
     - completed by the core and not acknowledged
   * - ``mbist_mode`` raised during a register transfer
     - the transfer completes first, when ``reg_clk`` sampled its request more than three ``clk`` periods before the rise. One sampled later may be refused like an access made during the BIST
   * - ``mbist_mode`` raised or dropped while the BIST sequence runs
     - the sequence runs to its next step and follows the new level from there. A march once started runs to its end (2,560 cycles), and memory accesses are refused until then. If the mode has fallen by that time, ``mbist_done`` stays low
   * - sample offered while ``rst_n`` is asserted or the engine is not running
     - not taken, ``sb_ready`` low

Start-up sequence
-----------------

1. Release ``reg_rst_n`` and ``rst_n``.
2. Write the merge map words to 0x1000 + {beam, i}, then set ``CTRL.swap`` (taking effect at once, since the engine is stopped).
3. Write the modulation words to 0x2000 and 0x2200 and the tap words to 0x3000.
4. Write ``BEAM_ENABLE``, then ``CTRL.run``. The engine clears the history for 258 cycles, after which ``sb_ready`` rises (``plan.rst`` gives the exact cycles).

To change a map while running, write the standby map, set ``CTRL.swap``, and poll ``STATUS.swap_pending`` before writing the standby map again.

Revision 1.1: interrupt output
------------------------------

Revision 1.1 adds one output, ``reg_irq``, and two registers, so that the processor need not poll the register port for errors and for the end of a map swap. Everything above holds for revision 1.1 except where this section says otherwise. Revision 1.0 is still built from the same sources (``doc/releases.rst``); revision 1.1 is the patch in ``eco/``.

.. list-table:: Port added in revision 1.1
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``reg_irq``
     - out
     - 1
     - ``reg_clk``
     - interrupt level, high while any enabled bit of ``ERR`` or ``EVENT`` is set. South edge, in the register-port pin group

.. list-table:: Registers changed or added in revision 1.1
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``ID``
     - R
     - 0x5FB0_0002
   * - 0x000B
     - ``EVENT``
     - R, W1C
     - [0] swap_done: set in the ``clk`` cycle at whose end the standby map takes over (``STATUS.active_map`` changes), by a frame-start event, by ``CTRL.swap`` while stopped, or by a pending swap when the engine reaches stopped. [1] block_lost: set in every cycle in which ``LOST_BLOCKS`` would count, also while it is saturated
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW, reset 0
     - [3:0] enable ``ERR[3:0]``, [5:4] enable ``EVENT[1:0]``

0x000D to 0x000F and the rest of the register page stay unmapped. Unused bits of ``EVENT`` and ``IRQ_ENABLE`` read as zero and ignore writes.

Interrupt level
~~~~~~~~~~~~~~~

``reg_irq`` = OR over i of (``ERR[i]`` and ``IRQ_ENABLE[i]``) OR OR over j of (``EVENT[j]`` and ``IRQ_ENABLE[4 + j]``). The level is formed and registered in the ``clk`` domain from the values that the bits and enables take at the end of the cycle, crosses through a two-flop synchronizer on ``reg_clk``, and leaves the block from that synchronizer's second flop. It is a level, never a pulse: a bit that is set stays set until it is cleared, so no event is lost in the crossing.

.. list-table:: Interrupt timing at the ports
   :header-rows: 1

   * - case
     - bound
   * - access that sets an enabled ``ERR`` bit (unmapped address, refused standby, coefficient or BIST access)
     - ``reg_irq`` is high from the ``reg_clk`` edge where that access's ``reg_ack`` rises, at the latest
   * - write of ``IRQ_ENABLE`` that enables a bit that is already set
     - ``reg_irq`` is high from the ``reg_clk`` edge where that write's ``reg_ack`` rises, at the latest
   * - ``CTRL.swap`` written while stopped, ``IRQ_ENABLE[4]`` set
     - ``reg_irq`` is high at most one ``reg_clk`` cycle after the edge where that write's ``reg_ack`` rises
   * - swap or lost block at a frame-start event, the bit enabled
     - the frame-start event runs when its sample leaves the skid buffer (``plan.rst``), which is the second ``clk`` edge after the edge that accepts the sample when the skid buffer is empty and the sample's slots are free; ``STATUS.active_map`` and ``LOST_BLOCKS`` change at the third. ``reg_irq`` is then high at most 3 ``clk`` cycles plus 3 ``reg_clk`` cycles after the edge that accepts the sample. Each cycle that the sample waits behind another one or for its slots adds one ``clk`` cycle
   * - any enabled bit set inside the core (for example a pending swap taken when the engine reaches stopped)
     - ``reg_irq`` is high at most 3 ``reg_clk`` cycles after the ``clk`` edge that sets the bit
   * - write of ``ERR`` or ``EVENT`` (W1C) or ``IRQ_ENABLE`` that clears or disables the last enabled set bit, with no enabled bit set meanwhile
     - ``reg_irq`` is low from the ``reg_clk`` edge where that write's ``reg_ack`` rises
   * - a set and a W1C of the same ``ERR`` or ``EVENT`` bit in the same ``clk`` cycle
     - the bit stays set, so ``reg_irq`` stays high if the bit is enabled
   * - a write of ``IRQ_ENABLE`` in the same cycle as a bit sets
     - the new enables apply to the new bits in that cycle

A register access (and any access refused in its decode cycle) is acknowledged one ``clk`` cycle after its register write takes effect; in revision 1.0 it was acknowledged in the same cycle. The interrupt level leaves its register in the same ``clk`` edge as the write's effect, so it crosses one ``clk`` cycle ahead of the acknowledge, and the constraints bound the interrupt's crossing to half the delay allowed to the acknowledge's (``constraints/crossings.sdc`` after the patch). The falling bound itself rests on the acknowledge's extra ``reg_clk`` stage: ``reg_irq`` is the second flop of its synchronizer, while ``reg_ack`` is registered one edge after the second flop of its own. Each first flop takes a change at the first or the second ``reg_clk`` edge after it, so ``reg_irq`` has changed by the edge where ``reg_ack`` rises even without the lead, which then serves as margin that the ports do not show (``tb/README.rst`` of the patched bench, the mutants of revision 1.1).

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - ``EVENT``, ``IRQ_ENABLE``, the core's level
     - ``reg_irq``
   * - ``rst_n`` alone
     - cleared while asserted, like ``ERR``
     - low within three ``reg_clk`` cycles of the assertion, since the core's level clears; after the release it stays low until an enabled bit is set
   * - ``reg_rst_n`` alone
     - unchanged; events go on being recorded
     - low at once and while asserted; after the release it follows the core's level again within five ``reg_clk`` cycles (two for the release of the ``reg_clk`` reset synchronizer, three for the crossing)
   * - both
     - cleared
     - low at once and while ``reg_rst_n`` is asserted, and low after both are released until an enabled bit is set

A register access in the first ``reg_clk`` cycle after either reset is released is handled as in the table "Where requests meet" above.

Test modes
~~~~~~~~~~

In memory BIST, ``EVENT``, ``IRQ_ENABLE`` and ``reg_irq`` behave as in functional mode: a memory access refused while the BIST runs sets ``ERR.bist_refused`` and raises ``reg_irq`` if it is enabled. In scan shift, ``reg_irq`` carries scan data like every other flop output, so the chip ignores it while ``test_mode`` is high.

Cases of the 1.0 bench notes that now raise events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A swap requested while the engine clears its history or is stopping is pending, and ``EVENT.swap_done`` is set when the standby map takes over: at the next frame-start event if the engine runs by then, or when it reaches stopped.
- A swap still pending when the engine reaches stopped is taken then, and sets ``EVENT.swap_done`` in that cycle.
- ``ERR.unmapped`` is set by reads and by writes of unmapped addresses alike (0x000D to 0x0FFF, and every address outside the memory windows).

Revision 1.3: input-drop interrupt
----------------------------------

Revision 1.3 adds a third event, so that the processor learns of out-of-order samples without polling ``ORDER_DROPS``. Ports, pins, the other registers and their timing are those of revision 1.1. The change is made in metal alone through the spare cells of revision 1.2, and the patch in ``eco/rev1_3/`` goes on the patched sources of revision 1.1.

.. list-table:: Registers changed in revision 1.3
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``ID``
     - R
     - 0x5FB0_0003
   * - 0x000B
     - ``EVENT``
     - R, W1C
     - [0] swap_done and [1] block_lost as in revision 1.1. [2] input_drop: set in every ``clk`` cycle in which ``ORDER_DROPS`` would count (the registered ``order_drop`` pulse of the input link), also while the counter is saturated at 0xFFFF
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW, reset 0
     - [3:0] enable ``ERR[3:0]``, [5:4] enable ``EVENT[1:0]``, [6] enables ``EVENT[2]``

Bits [31:3] of ``EVENT`` and [31:7] of ``IRQ_ENABLE`` read as zero and ignore writes. A write of 1 to ``EVENT[2]`` clears it, and a drop in the same cycle wins, as for the other events.

Interrupt level
~~~~~~~~~~~~~~~

``reg_irq`` = OR over i of (``ERR[i]`` and ``IRQ_ENABLE[i]``) OR OR over j < 2 of (``EVENT[j]`` and ``IRQ_ENABLE[4 + j]``) OR (``EVENT[2]`` and ``IRQ_ENABLE[6]``).

The first six terms are formed as in revision 1.1, from the values that the bits and enables take at the end of the cycle. The new term is formed from the registered values of ``EVENT[2]`` and ``IRQ_ENABLE[6]``, so it reaches the core's level register one ``clk`` cycle later than the others. We accept the extra cycle because the term is built from spare gates far from the level register, and only one gate pair with its two wires can be added to that register's input within the clock period (``eco/rev1_3/README.rst``). The level is still a level. A set bit stays set until it is cleared, so no drop is lost.

.. list-table:: Interrupt timing of ``EVENT[2]`` at the ports
   :header-rows: 1

   * - case
     - bound
   * - out-of-order sample, ``IRQ_ENABLE[6]`` set
     - the sample leaves the skid buffer at the second ``clk`` edge after the edge that accepts it when the skid buffer is empty (as for the frame-start row of revision 1.1), ``order_drop`` is high after that edge, and ``ORDER_DROPS`` and ``EVENT[2]`` change at the third. ``reg_irq`` is high at most 4 ``clk`` cycles plus 3 ``reg_clk`` cycles after the edge that accepts the sample. Each cycle that the sample waits behind another one adds one ``clk`` cycle
   * - out-of-order sample, ``IRQ_ENABLE[6]`` set, earliest rise
     - the term reaches the level register at the fourth ``clk`` edge after the edge that accepts the sample, so ``reg_irq`` is still low until the second ``reg_clk`` edge after that fourth edge
   * - out-of-order sample, ``IRQ_ENABLE[6]`` clear
     - ``EVENT[2]`` is set as above and ``reg_irq`` does not change because of it
   * - out-of-order sample while ``ORDER_DROPS`` is 0xFFFF
     - the counter stays at 0xFFFF, and ``EVENT[2]`` is set and ``reg_irq`` rises as in the first row
   * - ``EVENT[2]`` set inside the core by the ``clk`` edge E
     - ``reg_irq`` is high at most 1 ``clk`` cycle plus 3 ``reg_clk`` cycles after E
   * - write of ``IRQ_ENABLE`` that sets bit 6 while ``EVENT[2]`` is set
     - ``reg_irq`` is high from the ``reg_clk`` edge where that write's ``reg_ack`` rises, at the latest
   * - W1C of ``EVENT[2]``, or a write of ``IRQ_ENABLE`` that clears bit 6, when that term is the last enabled one set and no enabled bit sets meanwhile
     - ``reg_irq`` is low from the ``reg_clk`` edge where that write's ``reg_ack`` rises
   * - a drop and a W1C of ``EVENT[2]`` in the same ``clk`` cycle
     - the bit stays set, so ``reg_irq`` stays high if bit 6 is enabled
   * - a write of ``IRQ_ENABLE`` in the same ``clk`` cycle as ``EVENT[2]`` sets
     - the new enable applies to the new bit, one ``clk`` cycle later than for the other bits

Because the new term is one ``clk`` cycle later than the others, the level can be low for one ``clk`` cycle when another enabled term falls in the edge where the new one is about to rise. An example is a write of ``IRQ_ENABLE`` that clears the enable of the only other set bit and sets bit 6 while ``EVENT[2]`` is set. When a ``reg_clk`` edge falls in that cycle, ``reg_irq`` is low for one ``reg_clk`` cycle, so the chip must treat ``reg_irq`` as a level and not count its edges.

The two write rows rest on the acknowledge's extra ``reg_clk`` stage alone. The write takes effect at a ``clk`` edge W, the register access's acknowledge rises at W + 1 (the settling cycle of revision 1.1), and the new term leaves the level register at W + 1 as well, so the level and the acknowledge cross in the same ``clk`` edge. ``reg_irq`` is the second flop of its synchronizer and ``reg_ack`` is registered one ``reg_clk`` edge after the second flop of its own. Even if the level is taken by its first flop one ``reg_clk`` edge after the acknowledge is taken by its own, ``reg_irq`` changes no later than the edge where ``reg_ack`` rises. For the other bits the level still leads the acknowledge by one ``clk`` cycle, as in revision 1.1.

Resets, BIST and scan
~~~~~~~~~~~~~~~~~~~~~

``EVENT[2]`` and ``IRQ_ENABLE[6]`` reset with ``rst_n``, like the other bits, and keep their values through ``reg_rst_n``. The reset table of revision 1.1 holds for them unchanged: with ``rst_n`` alone they clear and ``reg_irq`` is low within three ``reg_clk`` cycles, with ``reg_rst_n`` alone drops go on being recorded and ``reg_irq`` follows the core's level again within five ``reg_clk`` cycles of the release, and with both ``reg_irq`` is low until an enabled bit is set after both releases.

In memory BIST the engine is held stopped, so no sample is taken and ``EVENT[2]`` cannot set. It keeps its value, and its W1C and its enable work as in functional mode. In scan shift the two new flops are on two of the ``clk`` chains, which then hold 3,507 flops, and ``reg_irq`` carries scan data as before.
