"""Revision 1.1 interrupt: ERR, EVENT, IRQ_ENABLE and the level, one clk cycle a step."""

from dataclasses import dataclass

ERR_BITS = 4
EVENT_BITS = 2
SWAP_DONE = 0
BLOCK_LOST = 1
ENABLE_MASK = (1 << (ERR_BITS + EVENT_BITS)) - 1

# Port bounds in cycles, from doc/interface.rst
SYNC_STAGES = 2
RISE_REG_CLK_CYCLES = 3
FRAME_START_CLK_CYCLES = 3
REG_RESET_RELEASE_REG_CLK_CYCLES = 5


@dataclass
class Cycle:
    """What happens in one clk cycle: bits set by the core, and at most one register write."""
    err_set: int = 0
    swap_done: bool = False
    lost_blocks: int = 0
    write_address: int | None = None
    write_data: int = 0


class Interrupt:
    """Core side of the interrupt: each step gives the values at the end of the cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.err = 0
        self.event = 0
        self.enable = 0
        self.level = False

    def step(self, cycle):
        event_set = (1 << SWAP_DONE if cycle.swap_done else 0) | (1 << BLOCK_LOST if cycle.lost_blocks else 0)
        err = self.err | cycle.err_set
        event = self.event | event_set
        enable = self.enable
        if cycle.write_address == 0x0004:
            err = (self.err & ~cycle.write_data & 0xF) | cycle.err_set
        elif cycle.write_address == 0x000B:
            event = (self.event & ~cycle.write_data & 0x3) | event_set
        elif cycle.write_address == 0x000C:
            enable = cycle.write_data & ENABLE_MASK
        self.err, self.event, self.enable = err, event, enable
        self.level = irq_level(err, event, enable)
        return self.level

    def read(self, address):
        return {0x0004: self.err, 0x000B: self.event, 0x000C: self.enable}.get(address, 0)


def irq_level(err, event, enable):
    return bool((err & enable & 0xF) | (event & (enable >> ERR_BITS) & 0x3))


class Synchronizer:
    """Two flops on reg_clk; the port follows the second."""

    def __init__(self):
        self.stages = [False] * SYNC_STAGES

    def reset(self):
        self.stages = [False] * SYNC_STAGES

    def clock(self, level):
        self.stages = [level] + self.stages[:-1]
        return self.stages[-1]

    @property
    def output(self):
        return self.stages[-1]
