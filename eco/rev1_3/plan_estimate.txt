# Written by make rev1_3-plan (eco/rev1_3/eco.tcl with PLAN_ONLY=1) on the final database of revision 1.2, and kept as the plan
# driver or endpoint, worst setup slack through it at the slow corner in func (ns): routed revision 1.2,
# placement estimate of revision 1.2, placement estimate with the change, and routed 1.2 plus the change's delta
_23346_/X 2.624 2.614 2.155 2.165
_23884_/Y 3.022 2.869 2.010 2.163
_24493_/X 3.004 2.639 2.528 2.893
_25023_/Y 3.799 3.858 3.665 3.606
rebuffer2149/Y 3.427 2.881 2.828 3.374
rebuffer4386/X 4.044 3.326 3.182 3.9
eco_24104/Y 3.002 3.077 2.323 2.248
eco_24106/Y 1.540 1.692 0.895 0.743
eco_24115/Y 3.443 3.433 3.037 3.047
eco_24157/Y 1.501 1.607 0.939 0.833
eco_24304/Y 2.594 2.687 2.145 2.052
eco_25604/Y 1.501 1.607 0.939 0.833
eco_44489/Y 1.501 1.551 0.887 0.837
u_regport_core.irq_level$_DFF_PP0_/D 1.501 1.551 0.887 0.837
# new endpoints and pins, setup at the slow corner in func and hold at the fast corner in func and shift
spare_c02_flop0/D 2.475 hold 0.294 shift 0.325
spare_c02_flop0/Q hold 0.215 shift 0.215
spare_c12_flop0/D 1.761 hold 0.287 shift 0.227
spare_c12_flop0/Q hold 0.206 shift 0.206
spare_c02_nor2_0/A 2.475 hold 0.619
spare_c02_nor2_0/B 5.066 hold 0.540
spare_c02_inv1/A 2.475 hold 0.540
spare_c02_nand2_0/A 6.025 hold 0.294
spare_c02_nand2_0/B 2.475 hold 0.540
spare_c02_nand2_1/A 5.811 hold 0.325
spare_c02_nand2_1/B 2.475 hold 0.294
spare_c02_flop0/D 2.475 hold 0.294
spare_c02_aoi21/A1 5.843 hold 0.313
spare_c02_aoi21/A2 5.631 hold 0.391
spare_c02_aoi21/B1 0.887 hold 0.507
spare_c02_inv0/A 0.887 hold 0.313
spare_c02_buf/A 4.807 hold 0.666
spare_c12_mux2/A0 6.055 hold 0.287
spare_c12_mux2/A1 4.928 hold 0.619
spare_c12_mux2/S 1.761 hold 0.828
spare_c12_flop0/D 1.761 hold 0.287
spare_c12_buf/A 5.631 hold 0.391
spare_c12_inv0/A 2.010 hold 0.716
spare_c12_aoi21/A1 2.403 hold 0.804
spare_c12_aoi21/A2 5.010 hold 0.564
spare_c12_aoi21/B1 2.010 hold 0.716
spare_c12_nand2_0/A 3.321 hold 0.695
spare_c12_nand2_0/B 4.807 hold 0.666
spare_c12_nor2_0/A 4.176 hold 0.655
spare_c12_nor2_0/B 3.321 hold 0.666
spare_c12_inv1/A 2.145 hold 0.664
spare_c12_nor2_1/A 2.145 hold 0.664
spare_c12_nor2_1/B 3.321 hold 0.655
spare_c12_xor2/A 3.037 hold 0.659
spare_c12_xor2/B 2.713 hold 0.795
