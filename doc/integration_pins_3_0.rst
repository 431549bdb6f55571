.. written by rev3_0/pin_table.py from rev3_0/pins.csv

.. list-table:: North edge, 27 pins in 1140.48 um, x of each pin's centre, west to east
   :header-rows: 1

   * - pin
     - direction
     - layer
     - x (um)
   * - ``sb_valid``
     - input
     - Metal2
     - 960.00
   * - ``sb_ready``
     - output
     - Metal2
     - 961.92
   * - ``sb_frame_start``
     - input
     - Metal2
     - 963.84
   * - ``sb_beam[0]``
     - input
     - Metal2
     - 965.76
   * - ``sb_beam[1]``
     - input
     - Metal2
     - 967.68
   * - ``sb_beam[2]``
     - input
     - Metal2
     - 969.60
   * - ``sb_subband[0]``
     - input
     - Metal2
     - 971.52
   * - ``sb_subband[1]``
     - input
     - Metal2
     - 973.44
   * - ``sb_subband[2]``
     - input
     - Metal2
     - 975.36
   * - ``sb_subband[3]``
     - input
     - Metal2
     - 977.28
   * - ``sb_subband[4]``
     - input
     - Metal2
     - 979.20
   * - ``sb_data[0]``
     - input
     - Metal2
     - 981.12
   * - ``sb_data[1]``
     - input
     - Metal2
     - 983.04
   * - ``sb_data[2]``
     - input
     - Metal2
     - 984.96
   * - ``sb_data[3]``
     - input
     - Metal2
     - 986.88
   * - ``sb_data[4]``
     - input
     - Metal2
     - 988.80
   * - ``sb_data[5]``
     - input
     - Metal2
     - 990.72
   * - ``sb_data[6]``
     - input
     - Metal2
     - 992.64
   * - ``sb_data[7]``
     - input
     - Metal2
     - 994.56
   * - ``sb_data[8]``
     - input
     - Metal2
     - 996.48
   * - ``sb_data[9]``
     - input
     - Metal2
     - 998.40
   * - ``sb_data[10]``
     - input
     - Metal2
     - 1000.32
   * - ``sb_data[11]``
     - input
     - Metal2
     - 1002.24
   * - ``sb_data[12]``
     - input
     - Metal2
     - 1004.16
   * - ``sb_data[13]``
     - input
     - Metal2
     - 1006.08
   * - ``sb_data[14]``
     - input
     - Metal2
     - 1008.00
   * - ``sb_data[15]``
     - input
     - Metal2
     - 1009.92

.. list-table:: South edge, 20 pins in 1140.48 um, x of each pin's centre, west to east
   :header-rows: 1

   * - pin
     - direction
     - layer
     - x (um)
   * - ``out_valid``
     - output
     - Metal2
     - 1000.32
   * - ``out_beam[0]``
     - output
     - Metal2
     - 1002.24
   * - ``out_beam[1]``
     - output
     - Metal2
     - 1004.16
   * - ``out_beam[2]``
     - output
     - Metal2
     - 1006.08
   * - ``out_data[0]``
     - output
     - Metal2
     - 1008.00
   * - ``out_data[1]``
     - output
     - Metal2
     - 1009.92
   * - ``out_data[2]``
     - output
     - Metal2
     - 1011.84
   * - ``out_data[3]``
     - output
     - Metal2
     - 1013.76
   * - ``out_data[4]``
     - output
     - Metal2
     - 1015.68
   * - ``out_data[5]``
     - output
     - Metal2
     - 1017.60
   * - ``out_data[6]``
     - output
     - Metal2
     - 1019.52
   * - ``out_data[7]``
     - output
     - Metal2
     - 1021.44
   * - ``out_data[8]``
     - output
     - Metal2
     - 1023.36
   * - ``out_data[9]``
     - output
     - Metal2
     - 1025.28
   * - ``out_data[10]``
     - output
     - Metal2
     - 1027.20
   * - ``out_data[11]``
     - output
     - Metal2
     - 1029.12
   * - ``out_data[12]``
     - output
     - Metal2
     - 1031.04
   * - ``out_data[13]``
     - output
     - Metal2
     - 1032.96
   * - ``out_data[14]``
     - output
     - Metal2
     - 1034.88
   * - ``out_data[15]``
     - output
     - Metal2
     - 1036.80

.. list-table:: West edge, 109 pins in 1818.18 um, y of each pin's centre, south to north
   :header-rows: 1

   * - pin
     - direction
     - layer
     - y (um)
   * - ``scan_in[0]``
     - input
     - Metal3
     - 862.68
   * - ``scan_in[1]``
     - input
     - Metal3
     - 864.78
   * - ``scan_in[2]``
     - input
     - Metal3
     - 866.88
   * - ``scan_in[3]``
     - input
     - Metal3
     - 868.98
   * - ``scan_in[4]``
     - input
     - Metal3
     - 871.08
   * - ``scan_in[5]``
     - input
     - Metal3
     - 873.18
   * - ``scan_in[6]``
     - input
     - Metal3
     - 875.28
   * - ``scan_in[7]``
     - input
     - Metal3
     - 877.38
   * - ``scan_out[0]``
     - output
     - Metal3
     - 879.48
   * - ``scan_out[1]``
     - output
     - Metal3
     - 881.58
   * - ``scan_out[2]``
     - output
     - Metal3
     - 883.68
   * - ``scan_out[3]``
     - output
     - Metal3
     - 885.78
   * - ``scan_out[4]``
     - output
     - Metal3
     - 887.88
   * - ``scan_out[5]``
     - output
     - Metal3
     - 889.98
   * - ``scan_out[6]``
     - output
     - Metal3
     - 892.08
   * - ``scan_out[7]``
     - output
     - Metal3
     - 894.18
   * - ``scan_en``
     - input
     - Metal3
     - 896.28
   * - ``test_mode``
     - input
     - Metal3
     - 898.38
   * - ``mbist_mode``
     - input
     - Metal3
     - 900.48
   * - ``mbist_done``
     - output
     - Metal3
     - 902.58
   * - ``mbist_fail``
     - output
     - Metal3
     - 904.68
   * - ``rst_n``
     - input
     - Metal3
     - 906.78
   * - ``clk``
     - input
     - Metal3
     - 908.88
   * - ``reg_rst_n``
     - input
     - Metal3
     - 910.98
   * - ``reg_clk``
     - input
     - Metal3
     - 913.08
   * - ``reg_req``
     - input
     - Metal3
     - 915.18
   * - ``reg_write``
     - input
     - Metal3
     - 917.28
   * - ``reg_ack``
     - output
     - Metal3
     - 919.38
   * - ``reg_irq``
     - output
     - Metal3
     - 921.48
   * - ``reg_addr[0]``
     - input
     - Metal3
     - 923.58
   * - ``reg_addr[1]``
     - input
     - Metal3
     - 925.68
   * - ``reg_addr[2]``
     - input
     - Metal3
     - 927.78
   * - ``reg_addr[3]``
     - input
     - Metal3
     - 929.88
   * - ``reg_addr[4]``
     - input
     - Metal3
     - 931.98
   * - ``reg_addr[5]``
     - input
     - Metal3
     - 934.08
   * - ``reg_addr[6]``
     - input
     - Metal3
     - 936.18
   * - ``reg_addr[7]``
     - input
     - Metal3
     - 938.28
   * - ``reg_addr[8]``
     - input
     - Metal3
     - 940.38
   * - ``reg_addr[9]``
     - input
     - Metal3
     - 942.48
   * - ``reg_addr[10]``
     - input
     - Metal3
     - 944.58
   * - ``reg_addr[11]``
     - input
     - Metal3
     - 946.68
   * - ``reg_addr[12]``
     - input
     - Metal3
     - 948.78
   * - ``reg_addr[13]``
     - input
     - Metal3
     - 950.88
   * - ``reg_addr[14]``
     - input
     - Metal3
     - 952.98
   * - ``reg_addr[15]``
     - input
     - Metal3
     - 955.08
   * - ``reg_wdata[0]``
     - input
     - Metal3
     - 957.18
   * - ``reg_wdata[1]``
     - input
     - Metal3
     - 959.28
   * - ``reg_wdata[2]``
     - input
     - Metal3
     - 961.38
   * - ``reg_wdata[3]``
     - input
     - Metal3
     - 963.48
   * - ``reg_wdata[4]``
     - input
     - Metal3
     - 965.58
   * - ``reg_wdata[5]``
     - input
     - Metal3
     - 967.68
   * - ``reg_wdata[6]``
     - input
     - Metal3
     - 969.78
   * - ``reg_wdata[7]``
     - input
     - Metal3
     - 971.88
   * - ``reg_wdata[8]``
     - input
     - Metal3
     - 973.98
   * - ``reg_wdata[9]``
     - input
     - Metal3
     - 976.08
   * - ``reg_wdata[10]``
     - input
     - Metal3
     - 978.18
   * - ``reg_wdata[11]``
     - input
     - Metal3
     - 980.28
   * - ``reg_wdata[12]``
     - input
     - Metal3
     - 982.38
   * - ``reg_wdata[13]``
     - input
     - Metal3
     - 984.48
   * - ``reg_wdata[14]``
     - input
     - Metal3
     - 986.58
   * - ``reg_wdata[15]``
     - input
     - Metal3
     - 988.68
   * - ``reg_wdata[16]``
     - input
     - Metal3
     - 990.78
   * - ``reg_wdata[17]``
     - input
     - Metal3
     - 992.88
   * - ``reg_wdata[18]``
     - input
     - Metal3
     - 994.98
   * - ``reg_wdata[19]``
     - input
     - Metal3
     - 997.08
   * - ``reg_wdata[20]``
     - input
     - Metal3
     - 999.18
   * - ``reg_wdata[21]``
     - input
     - Metal3
     - 1001.28
   * - ``reg_wdata[22]``
     - input
     - Metal3
     - 1003.38
   * - ``reg_wdata[23]``
     - input
     - Metal3
     - 1005.48
   * - ``reg_wdata[24]``
     - input
     - Metal3
     - 1007.58
   * - ``reg_wdata[25]``
     - input
     - Metal3
     - 1009.68
   * - ``reg_wdata[26]``
     - input
     - Metal3
     - 1011.78
   * - ``reg_wdata[27]``
     - input
     - Metal3
     - 1013.88
   * - ``reg_wdata[28]``
     - input
     - Metal3
     - 1015.98
   * - ``reg_wdata[29]``
     - input
     - Metal3
     - 1018.08
   * - ``reg_wdata[30]``
     - input
     - Metal3
     - 1020.18
   * - ``reg_wdata[31]``
     - input
     - Metal3
     - 1022.28
   * - ``reg_rdata[0]``
     - output
     - Metal3
     - 1024.38
   * - ``reg_rdata[1]``
     - output
     - Metal3
     - 1026.48
   * - ``reg_rdata[2]``
     - output
     - Metal3
     - 1028.58
   * - ``reg_rdata[3]``
     - output
     - Metal3
     - 1030.68
   * - ``reg_rdata[4]``
     - output
     - Metal3
     - 1032.78
   * - ``reg_rdata[5]``
     - output
     - Metal3
     - 1034.88
   * - ``reg_rdata[6]``
     - output
     - Metal3
     - 1036.98
   * - ``reg_rdata[7]``
     - output
     - Metal3
     - 1039.08
   * - ``reg_rdata[8]``
     - output
     - Metal3
     - 1041.18
   * - ``reg_rdata[9]``
     - output
     - Metal3
     - 1043.28
   * - ``reg_rdata[10]``
     - output
     - Metal3
     - 1045.38
   * - ``reg_rdata[11]``
     - output
     - Metal3
     - 1047.48
   * - ``reg_rdata[12]``
     - output
     - Metal3
     - 1049.58
   * - ``reg_rdata[13]``
     - output
     - Metal3
     - 1051.68
   * - ``reg_rdata[14]``
     - output
     - Metal3
     - 1053.78
   * - ``reg_rdata[15]``
     - output
     - Metal3
     - 1055.88
   * - ``reg_rdata[16]``
     - output
     - Metal3
     - 1057.98
   * - ``reg_rdata[17]``
     - output
     - Metal3
     - 1060.08
   * - ``reg_rdata[18]``
     - output
     - Metal3
     - 1062.18
   * - ``reg_rdata[19]``
     - output
     - Metal3
     - 1064.28
   * - ``reg_rdata[20]``
     - output
     - Metal3
     - 1066.38
   * - ``reg_rdata[21]``
     - output
     - Metal3
     - 1068.48
   * - ``reg_rdata[22]``
     - output
     - Metal3
     - 1070.58
   * - ``reg_rdata[23]``
     - output
     - Metal3
     - 1072.68
   * - ``reg_rdata[24]``
     - output
     - Metal3
     - 1074.78
   * - ``reg_rdata[25]``
     - output
     - Metal3
     - 1076.88
   * - ``reg_rdata[26]``
     - output
     - Metal3
     - 1078.98
   * - ``reg_rdata[27]``
     - output
     - Metal3
     - 1081.08
   * - ``reg_rdata[28]``
     - output
     - Metal3
     - 1083.18
   * - ``reg_rdata[29]``
     - output
     - Metal3
     - 1085.28
   * - ``reg_rdata[30]``
     - output
     - Metal3
     - 1087.38
   * - ``reg_rdata[31]``
     - output
     - Metal3
     - 1089.48
