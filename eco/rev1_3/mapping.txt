# Revision 1.3 on the spare cells of revision 1.2
# use SPARE ROLE: the spare cell and the register or function that it takes
# pin SPARE/PIN SOURCE: a spare input on the net that SOURCE names
# drive SPARE/PIN NET: a spare output on a net of its own
# move INST/PIN NET: an existing input leaves its net for a new one
# SOURCE is "net INST/PIN" (the net on that pin in revision 1.2) or "new NET"

# EVENT[2] and its next state: set by order_drop, cleared by a W1C of EVENT with bit 2 set
use spare_c02_flop0 u_regport_core.event_bits[2]
drive spare_c02_flop0/Q eco13_event_drop
pin spare_c02_nor2_0/A net eco_24106/Y
pin spare_c02_nor2_0/B net rebuffer2149/Y
drive spare_c02_nor2_0/Y eco13_event_clear
pin spare_c02_inv1/A new eco13_event_clear
drive spare_c02_inv1/Y eco13_event_keep
pin spare_c02_nand2_0/A new eco13_event_drop
pin spare_c02_nand2_0/B new eco13_event_keep
drive spare_c02_nand2_0/Y eco13_event_held_n
pin spare_c02_nand2_1/A net _25023_/Y
pin spare_c02_nand2_1/B new eco13_event_held_n
drive spare_c02_nand2_1/Y eco13_event_next
pin spare_c02_flop0/D new eco13_event_next

# The level term from the registered bit and enable, in front of the level register
pin spare_c02_aoi21/A1 new eco13_event_drop
pin spare_c02_aoi21/A2 new eco13_enable_far
pin spare_c02_aoi21/B1 net u_regport_core.irq_level$_DFF_PP0_/D
drive spare_c02_aoi21/Y eco13_level_n
pin spare_c02_inv0/A new eco13_level_n
drive spare_c02_inv0/Y eco13_level_next
move u_regport_core.irq_level$_DFF_PP0_/D eco13_level_next

# EVENT[2] to the register readback in cluster 12
pin spare_c02_buf/A new eco13_event_drop
drive spare_c02_buf/X eco13_event_far

# IRQ_ENABLE[6] and its next state
use spare_c12_flop0 u_regport_core.irq_enable[6]
drive spare_c12_flop0/Q eco13_enable_drop
pin spare_c12_mux2/A0 new eco13_enable_drop
pin spare_c12_mux2/A1 net rebuffer4386/X
pin spare_c12_mux2/S net eco_25604/Y
drive spare_c12_mux2/X eco13_enable_next
pin spare_c12_flop0/D new eco13_enable_next

# IRQ_ENABLE[6] to the level term in cluster 2
pin spare_c12_buf/A new eco13_enable_drop
drive spare_c12_buf/X eco13_enable_far

# Readback of IRQ_ENABLE[6]: bit 6's register term, cleared while IRQ_ENABLE is read and the bit is set
pin spare_c12_inv0/A net _23884_/Y
drive spare_c12_inv0/Y eco13_read6
pin spare_c12_aoi21/A1 net eco_24157/Y
pin spare_c12_aoi21/A2 new eco13_enable_drop
pin spare_c12_aoi21/B1 new eco13_read6
drive spare_c12_aoi21/Y eco13_read6_n
move _23886_/A1 eco13_read6_n

# Readback of EVENT[2]: bit 2's register term, cleared while EVENT is read and the bit is set
pin spare_c12_nand2_0/A net _23346_/X
pin spare_c12_nand2_0/B new eco13_event_far
drive spare_c12_nand2_0/Y eco13_read2_low
pin spare_c12_nor2_0/A net eco_24104/Y
pin spare_c12_nor2_0/B new eco13_read2_low
drive spare_c12_nor2_0/Y eco13_read2_set
pin spare_c12_inv1/A net eco_24304/Y
drive spare_c12_inv1/Y eco13_read2
pin spare_c12_nor2_1/A new eco13_read2
pin spare_c12_nor2_1/B new eco13_read2_set
drive spare_c12_nor2_1/Y eco13_read2_n
move eco_24326/A2 eco13_read2_n

# ID bit 0: bit 0's register term is inverted during a register read of the ID
pin spare_c12_xor2/A net eco_24115/Y
pin spare_c12_xor2/B net _24493_/X
drive spare_c12_xor2/X eco13_read0_n
move eco_24123/A1 eco13_read0_n
