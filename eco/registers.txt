# Registers whose next state the patch changes or adds, by the register names of the synthesized netlist

# port sequence: a register access passes the settling state before its acknowledge
u_regport_core.port_state[*]
u_regport_core.core_ack

# decode and read-back of EVENT, IRQ_ENABLE and the new ID
u_regport_core.is_register
u_regport_core.error_bits[2]
u_regport_core.core_rdata[0]
u_regport_core.core_rdata[1]
u_regport_core.core_rdata[2]
u_regport_core.core_rdata[3]
u_regport_core.core_rdata[4]
u_regport_core.core_rdata[5]

# new registers
u_regport_core.event_bits[*]
u_regport_core.irq_enable[*]
u_regport_core.irq_level
u_regport_reg.u_irq_sync.stage1_q
u_regport_reg.u_irq_sync.stage2_q
