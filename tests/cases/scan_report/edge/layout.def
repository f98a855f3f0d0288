VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN treehopper_sq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 212 ;
    - u_test_ctrl.g_group\[0\].u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_group0_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_group0_buf BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_test_ctrl.g_group\[1\].u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_group1_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_group1_buf BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_test_ctrl.g_group\[2\].u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_group2_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_group2_buf BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_test_ctrl.g_group\[3\].u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_group3_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_group3_buf BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_test_ctrl.u_rp_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_rp_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_rp_buf BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rp_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rp_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rp_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rp_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group3_reg\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group3_reg\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[16\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[17\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[18\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[19\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group3_reg\[20\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[21\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[22\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group3_reg\[23\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_lockup_3_0 DLLx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group2_reg\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group2_reg\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[16\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[17\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[18\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[19\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group2_reg\[20\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[21\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[22\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[23\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[24\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[25\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[26\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[27\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group2_reg\[28\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[29\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[30\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group2_reg\[31\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_lockup_7_0 DLLx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group1_reg\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_8 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group1_reg\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[16\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[17\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[18\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[19\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_9 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group1_reg\[20\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[21\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[22\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[23\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[24\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[25\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[26\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group1_reg\[27\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_10 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group0_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_11 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group0_reg\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_12 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group0_reg\[16\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[17\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[18\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[19\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[20\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[21\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[22\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[23\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_13 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group0_reg\[24\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[25\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[26\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[27\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[28\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[29\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[30\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[31\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_14 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - group0_reg\[32\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[33\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[34\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[35\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[36\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[37\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[38\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - group0_reg\[39\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_out_buffer_15 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - logic_sl_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - logic_sl_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - logic_sl_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - logic_sl_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - logic_sl_4 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - logic_sl_5 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - logic_r_0 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_1 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_2 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_3 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_4 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_5 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_6 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_7 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_8 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_9 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_10 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_11 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_12 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_13 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_14 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_15 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_16 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_17 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_18 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_19 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_20 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_21 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_22 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_23 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_24 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_25 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_26 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_27 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_28 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_29 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_30 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_31 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_32 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_33 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_34 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_35 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_36 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_37 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_38 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_r_39 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 32 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 178 ;
    - group0_clk ( u_test_ctrl.g_group\[0\].u_gate.u_icg GCLK ) ( u_group0_gate.u_icg CLK ) ( u_group0_buf A ) + USE SIGNAL ;
    - group1_clk ( u_test_ctrl.g_group\[1\].u_gate.u_icg GCLK ) ( u_group1_gate.u_icg CLK ) ( u_group1_buf A ) + USE SIGNAL ;
    - group2_clk ( u_test_ctrl.g_group\[2\].u_gate.u_icg GCLK ) ( u_group2_gate.u_icg CLK ) ( u_group2_buf A ) + USE SIGNAL ;
    - group3_clk ( u_test_ctrl.g_group\[3\].u_gate.u_icg GCLK ) ( u_group3_gate.u_icg CLK ) ( u_group3_buf A ) + USE SIGNAL ;
    - rp_clk ( u_test_ctrl.u_rp_gate.u_icg GCLK ) ( u_rp_gate.u_icg CLK ) ( u_rp_buf A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( rp_reg\[0\] SI ) + USE SIGNAL ;
    - rp_reg_0_qn ( rp_reg\[0\] QN ) ( rp_reg\[1\] SI ) + USE SIGNAL ;
    - rp_reg_1_qn ( rp_reg\[1\] QN ) ( rp_reg\[2\] SI ) + USE SIGNAL ;
    - rp_reg_2_qn ( rp_reg\[2\] QN ) ( rp_reg\[3\] SI ) + USE SIGNAL ;
    - rp_reg_3_qn ( rp_reg\[3\] QN ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( group3_reg\[0\] SI ) + USE SIGNAL ;
    - group3_reg_0_qn ( group3_reg\[0\] QN ) ( group3_reg\[1\] SI ) + USE SIGNAL ;
    - group3_reg_1_qn ( group3_reg\[1\] QN ) ( group3_reg\[2\] SI ) + USE SIGNAL ;
    - group3_reg_2_qn ( group3_reg\[2\] QN ) ( group3_reg\[3\] SI ) + USE SIGNAL ;
    - group3_reg_3_qn ( group3_reg\[3\] QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( group3_reg\[4\] SI ) + USE SIGNAL ;
    - group3_reg_4_qn ( group3_reg\[4\] QN ) ( group3_reg\[5\] SI ) + USE SIGNAL ;
    - group3_reg_5_qn ( group3_reg\[5\] QN ) ( group3_reg\[6\] SI ) + USE SIGNAL ;
    - group3_reg_6_qn ( group3_reg\[6\] QN ) ( group3_reg\[7\] SI ) + USE SIGNAL ;
    - group3_reg_7_qn ( group3_reg\[7\] QN ) ( group3_reg\[8\] SI ) + USE SIGNAL ;
    - group3_reg_8_qn ( group3_reg\[8\] QN ) ( group3_reg\[9\] SI ) + USE SIGNAL ;
    - group3_reg_9_qn ( group3_reg\[9\] QN ) ( group3_reg\[10\] SI ) + USE SIGNAL ;
    - group3_reg_10_qn ( group3_reg\[10\] QN ) ( group3_reg\[11\] SI ) + USE SIGNAL ;
    - group3_reg_11_qn ( group3_reg\[11\] QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( group3_reg\[12\] SI ) + USE SIGNAL ;
    - group3_reg_12_qn ( group3_reg\[12\] QN ) ( group3_reg\[13\] SI ) + USE SIGNAL ;
    - group3_reg_13_qn ( group3_reg\[13\] QN ) ( group3_reg\[14\] SI ) + USE SIGNAL ;
    - group3_reg_14_qn ( group3_reg\[14\] QN ) ( group3_reg\[15\] SI ) + USE SIGNAL ;
    - group3_reg_15_qn ( group3_reg\[15\] QN ) ( group3_reg\[16\] SI ) + USE SIGNAL ;
    - group3_reg_16_qn ( group3_reg\[16\] QN ) ( group3_reg\[17\] SI ) + USE SIGNAL ;
    - group3_reg_17_qn ( group3_reg\[17\] QN ) ( group3_reg\[18\] SI ) + USE SIGNAL ;
    - group3_reg_18_qn ( group3_reg\[18\] QN ) ( group3_reg\[19\] SI ) + USE SIGNAL ;
    - group3_reg_19_qn ( group3_reg\[19\] QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( group3_reg\[20\] SI ) + USE SIGNAL ;
    - group3_reg_20_qn ( group3_reg\[20\] QN ) ( group3_reg\[21\] SI ) + USE SIGNAL ;
    - group3_reg_21_qn ( group3_reg\[21\] QN ) ( group3_reg\[22\] SI ) + USE SIGNAL ;
    - group3_reg_22_qn ( group3_reg\[22\] QN ) ( group3_reg\[23\] SI ) + USE SIGNAL ;
    - group3_reg_23_qn ( group3_reg\[23\] QN ) ( scan_lockup_3_0 D ) + USE SIGNAL ;
    - scan_lockup_3_0_q ( scan_lockup_3_0 Q ) ( group2_reg\[0\] SI ) + USE SIGNAL ;
    - group2_reg_0_qn ( group2_reg\[0\] QN ) ( group2_reg\[1\] SI ) + USE SIGNAL ;
    - group2_reg_1_qn ( group2_reg\[1\] QN ) ( group2_reg\[2\] SI ) + USE SIGNAL ;
    - group2_reg_2_qn ( group2_reg\[2\] QN ) ( group2_reg\[3\] SI ) + USE SIGNAL ;
    - group2_reg_3_qn ( group2_reg\[3\] QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( group2_reg\[4\] SI ) + USE SIGNAL ;
    - group2_reg_4_qn ( group2_reg\[4\] QN ) ( group2_reg\[5\] SI ) + USE SIGNAL ;
    - group2_reg_5_qn ( group2_reg\[5\] QN ) ( group2_reg\[6\] SI ) + USE SIGNAL ;
    - group2_reg_6_qn ( group2_reg\[6\] QN ) ( group2_reg\[7\] SI ) + USE SIGNAL ;
    - group2_reg_7_qn ( group2_reg\[7\] QN ) ( group2_reg\[8\] SI ) + USE SIGNAL ;
    - group2_reg_8_qn ( group2_reg\[8\] QN ) ( group2_reg\[9\] SI ) + USE SIGNAL ;
    - group2_reg_9_qn ( group2_reg\[9\] QN ) ( group2_reg\[10\] SI ) + USE SIGNAL ;
    - group2_reg_10_qn ( group2_reg\[10\] QN ) ( group2_reg\[11\] SI ) + USE SIGNAL ;
    - group2_reg_11_qn ( group2_reg\[11\] QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( group2_reg\[12\] SI ) + USE SIGNAL ;
    - group2_reg_12_qn ( group2_reg\[12\] QN ) ( group2_reg\[13\] SI ) + USE SIGNAL ;
    - group2_reg_13_qn ( group2_reg\[13\] QN ) ( group2_reg\[14\] SI ) + USE SIGNAL ;
    - group2_reg_14_qn ( group2_reg\[14\] QN ) ( group2_reg\[15\] SI ) + USE SIGNAL ;
    - group2_reg_15_qn ( group2_reg\[15\] QN ) ( group2_reg\[16\] SI ) + USE SIGNAL ;
    - group2_reg_16_qn ( group2_reg\[16\] QN ) ( group2_reg\[17\] SI ) + USE SIGNAL ;
    - group2_reg_17_qn ( group2_reg\[17\] QN ) ( group2_reg\[18\] SI ) + USE SIGNAL ;
    - group2_reg_18_qn ( group2_reg\[18\] QN ) ( group2_reg\[19\] SI ) + USE SIGNAL ;
    - group2_reg_19_qn ( group2_reg\[19\] QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( group2_reg\[20\] SI ) + USE SIGNAL ;
    - group2_reg_20_qn ( group2_reg\[20\] QN ) ( group2_reg\[21\] SI ) + USE SIGNAL ;
    - group2_reg_21_qn ( group2_reg\[21\] QN ) ( group2_reg\[22\] SI ) + USE SIGNAL ;
    - group2_reg_22_qn ( group2_reg\[22\] QN ) ( group2_reg\[23\] SI ) + USE SIGNAL ;
    - group2_reg_23_qn ( group2_reg\[23\] QN ) ( group2_reg\[24\] SI ) + USE SIGNAL ;
    - group2_reg_24_qn ( group2_reg\[24\] QN ) ( group2_reg\[25\] SI ) + USE SIGNAL ;
    - group2_reg_25_qn ( group2_reg\[25\] QN ) ( group2_reg\[26\] SI ) + USE SIGNAL ;
    - group2_reg_26_qn ( group2_reg\[26\] QN ) ( group2_reg\[27\] SI ) + USE SIGNAL ;
    - group2_reg_27_qn ( group2_reg\[27\] QN ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( group2_reg\[28\] SI ) + USE SIGNAL ;
    - group2_reg_28_qn ( group2_reg\[28\] QN ) ( group2_reg\[29\] SI ) + USE SIGNAL ;
    - group2_reg_29_qn ( group2_reg\[29\] QN ) ( group2_reg\[30\] SI ) + USE SIGNAL ;
    - group2_reg_30_qn ( group2_reg\[30\] QN ) ( group2_reg\[31\] SI ) + USE SIGNAL ;
    - group2_reg_31_qn ( group2_reg\[31\] QN ) ( scan_lockup_7_0 D ) + USE SIGNAL ;
    - scan_lockup_7_0_q ( scan_lockup_7_0 Q ) ( group1_reg\[0\] SI ) + USE SIGNAL ;
    - group1_reg_0_qn ( group1_reg\[0\] QN ) ( group1_reg\[1\] SI ) + USE SIGNAL ;
    - group1_reg_1_qn ( group1_reg\[1\] QN ) ( group1_reg\[2\] SI ) + USE SIGNAL ;
    - group1_reg_2_qn ( group1_reg\[2\] QN ) ( group1_reg\[3\] SI ) + USE SIGNAL ;
    - group1_reg_3_qn ( group1_reg\[3\] QN ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( group1_reg\[4\] SI ) + USE SIGNAL ;
    - group1_reg_4_qn ( group1_reg\[4\] QN ) ( group1_reg\[5\] SI ) + USE SIGNAL ;
    - group1_reg_5_qn ( group1_reg\[5\] QN ) ( group1_reg\[6\] SI ) + USE SIGNAL ;
    - group1_reg_6_qn ( group1_reg\[6\] QN ) ( group1_reg\[7\] SI ) + USE SIGNAL ;
    - group1_reg_7_qn ( group1_reg\[7\] QN ) ( group1_reg\[8\] SI ) + USE SIGNAL ;
    - group1_reg_8_qn ( group1_reg\[8\] QN ) ( group1_reg\[9\] SI ) + USE SIGNAL ;
    - group1_reg_9_qn ( group1_reg\[9\] QN ) ( group1_reg\[10\] SI ) + USE SIGNAL ;
    - group1_reg_10_qn ( group1_reg\[10\] QN ) ( group1_reg\[11\] SI ) + USE SIGNAL ;
    - group1_reg_11_qn ( group1_reg\[11\] QN ) ( scan_out_buffer_8 A ) + USE SIGNAL ;
    - scan_out[8] ( scan_out_buffer_8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( group1_reg\[12\] SI ) + USE SIGNAL ;
    - group1_reg_12_qn ( group1_reg\[12\] QN ) ( group1_reg\[13\] SI ) + USE SIGNAL ;
    - group1_reg_13_qn ( group1_reg\[13\] QN ) ( group1_reg\[14\] SI ) + USE SIGNAL ;
    - group1_reg_14_qn ( group1_reg\[14\] QN ) ( group1_reg\[15\] SI ) + USE SIGNAL ;
    - group1_reg_15_qn ( group1_reg\[15\] QN ) ( group1_reg\[16\] SI ) + USE SIGNAL ;
    - group1_reg_16_qn ( group1_reg\[16\] QN ) ( group1_reg\[17\] SI ) + USE SIGNAL ;
    - group1_reg_17_qn ( group1_reg\[17\] QN ) ( group1_reg\[18\] SI ) + USE SIGNAL ;
    - group1_reg_18_qn ( group1_reg\[18\] QN ) ( group1_reg\[19\] SI ) + USE SIGNAL ;
    - group1_reg_19_qn ( group1_reg\[19\] QN ) ( scan_out_buffer_9 A ) + USE SIGNAL ;
    - scan_out[9] ( scan_out_buffer_9 Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( group1_reg\[20\] SI ) + USE SIGNAL ;
    - group1_reg_20_qn ( group1_reg\[20\] QN ) ( group1_reg\[21\] SI ) + USE SIGNAL ;
    - group1_reg_21_qn ( group1_reg\[21\] QN ) ( group1_reg\[22\] SI ) + USE SIGNAL ;
    - group1_reg_22_qn ( group1_reg\[22\] QN ) ( group1_reg\[23\] SI ) + USE SIGNAL ;
    - group1_reg_23_qn ( group1_reg\[23\] QN ) ( group1_reg\[24\] SI ) + USE SIGNAL ;
    - group1_reg_24_qn ( group1_reg\[24\] QN ) ( group1_reg\[25\] SI ) + USE SIGNAL ;
    - group1_reg_25_qn ( group1_reg\[25\] QN ) ( group1_reg\[26\] SI ) + USE SIGNAL ;
    - group1_reg_26_qn ( group1_reg\[26\] QN ) ( group1_reg\[27\] SI ) + USE SIGNAL ;
    - group1_reg_27_qn ( group1_reg\[27\] QN ) ( scan_out_buffer_10 A ) + USE SIGNAL ;
    - scan_out[10] ( scan_out_buffer_10 Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( group0_reg\[0\] SI ) + USE SIGNAL ;
    - group0_reg_0_qn ( group0_reg\[0\] QN ) ( group0_reg\[1\] SI ) + USE SIGNAL ;
    - group0_reg_1_qn ( group0_reg\[1\] QN ) ( group0_reg\[2\] SI ) + USE SIGNAL ;
    - group0_reg_2_qn ( group0_reg\[2\] QN ) ( group0_reg\[3\] SI ) + USE SIGNAL ;
    - group0_reg_3_qn ( group0_reg\[3\] QN ) ( group0_reg\[4\] SI ) + USE SIGNAL ;
    - group0_reg_4_qn ( group0_reg\[4\] QN ) ( group0_reg\[5\] SI ) + USE SIGNAL ;
    - group0_reg_5_qn ( group0_reg\[5\] QN ) ( group0_reg\[6\] SI ) + USE SIGNAL ;
    - group0_reg_6_qn ( group0_reg\[6\] QN ) ( group0_reg\[7\] SI ) + USE SIGNAL ;
    - group0_reg_7_qn ( group0_reg\[7\] QN ) ( scan_out_buffer_11 A ) + USE SIGNAL ;
    - scan_out[11] ( scan_out_buffer_11 Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( group0_reg\[8\] SI ) + USE SIGNAL ;
    - group0_reg_8_qn ( group0_reg\[8\] QN ) ( group0_reg\[9\] SI ) + USE SIGNAL ;
    - group0_reg_9_qn ( group0_reg\[9\] QN ) ( group0_reg\[10\] SI ) + USE SIGNAL ;
    - group0_reg_10_qn ( group0_reg\[10\] QN ) ( group0_reg\[11\] SI ) + USE SIGNAL ;
    - group0_reg_11_qn ( group0_reg\[11\] QN ) ( group0_reg\[12\] SI ) + USE SIGNAL ;
    - group0_reg_12_qn ( group0_reg\[12\] QN ) ( group0_reg\[13\] SI ) + USE SIGNAL ;
    - group0_reg_13_qn ( group0_reg\[13\] QN ) ( group0_reg\[14\] SI ) + USE SIGNAL ;
    - group0_reg_14_qn ( group0_reg\[14\] QN ) ( group0_reg\[15\] SI ) + USE SIGNAL ;
    - group0_reg_15_qn ( group0_reg\[15\] QN ) ( scan_out_buffer_12 A ) + USE SIGNAL ;
    - scan_out[12] ( scan_out_buffer_12 Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( group0_reg\[16\] SI ) + USE SIGNAL ;
    - group0_reg_16_qn ( group0_reg\[16\] QN ) ( group0_reg\[17\] SI ) + USE SIGNAL ;
    - group0_reg_17_qn ( group0_reg\[17\] QN ) ( group0_reg\[18\] SI ) + USE SIGNAL ;
    - group0_reg_18_qn ( group0_reg\[18\] QN ) ( group0_reg\[19\] SI ) + USE SIGNAL ;
    - group0_reg_19_qn ( group0_reg\[19\] QN ) ( group0_reg\[20\] SI ) + USE SIGNAL ;
    - group0_reg_20_qn ( group0_reg\[20\] QN ) ( group0_reg\[21\] SI ) + USE SIGNAL ;
    - group0_reg_21_qn ( group0_reg\[21\] QN ) ( group0_reg\[22\] SI ) + USE SIGNAL ;
    - group0_reg_22_qn ( group0_reg\[22\] QN ) ( group0_reg\[23\] SI ) + USE SIGNAL ;
    - group0_reg_23_qn ( group0_reg\[23\] QN ) ( scan_out_buffer_13 A ) + USE SIGNAL ;
    - scan_out[13] ( scan_out_buffer_13 Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( group0_reg\[24\] SI ) + USE SIGNAL ;
    - group0_reg_24_qn ( group0_reg\[24\] QN ) ( group0_reg\[25\] SI ) + USE SIGNAL ;
    - group0_reg_25_qn ( group0_reg\[25\] QN ) ( group0_reg\[26\] SI ) + USE SIGNAL ;
    - group0_reg_26_qn ( group0_reg\[26\] QN ) ( group0_reg\[27\] SI ) + USE SIGNAL ;
    - group0_reg_27_qn ( group0_reg\[27\] QN ) ( group0_reg\[28\] SI ) + USE SIGNAL ;
    - group0_reg_28_qn ( group0_reg\[28\] QN ) ( group0_reg\[29\] SI ) + USE SIGNAL ;
    - group0_reg_29_qn ( group0_reg\[29\] QN ) ( group0_reg\[30\] SI ) + USE SIGNAL ;
    - group0_reg_30_qn ( group0_reg\[30\] QN ) ( group0_reg\[31\] SI ) + USE SIGNAL ;
    - group0_reg_31_qn ( group0_reg\[31\] QN ) ( scan_out_buffer_14 A ) + USE SIGNAL ;
    - scan_out[14] ( scan_out_buffer_14 Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( group0_reg\[32\] SI ) + USE SIGNAL ;
    - group0_reg_32_qn ( group0_reg\[32\] QN ) ( group0_reg\[33\] SI ) + USE SIGNAL ;
    - group0_reg_33_qn ( group0_reg\[33\] QN ) ( group0_reg\[34\] SI ) + USE SIGNAL ;
    - group0_reg_34_qn ( group0_reg\[34\] QN ) ( group0_reg\[35\] SI ) + USE SIGNAL ;
    - group0_reg_35_qn ( group0_reg\[35\] QN ) ( group0_reg\[36\] SI ) + USE SIGNAL ;
    - group0_reg_36_qn ( group0_reg\[36\] QN ) ( group0_reg\[37\] SI ) + USE SIGNAL ;
    - group0_reg_37_qn ( group0_reg\[37\] QN ) ( group0_reg\[38\] SI ) + USE SIGNAL ;
    - group0_reg_38_qn ( group0_reg\[38\] QN ) ( group0_reg\[39\] SI ) + USE SIGNAL ;
    - group0_reg_39_qn ( group0_reg\[39\] QN ) ( scan_out_buffer_15 A ) + USE SIGNAL ;
    - scan_out[15] ( scan_out_buffer_15 Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - group0_local ( u_group0_gate.u_icg GCLK ) ( group0_reg\[1\] CLK ) ( group0_reg\[3\] CLK ) ( group0_reg\[5\] CLK ) ( group0_reg\[7\] CLK ) ( group0_reg\[9\] CLK ) ( group0_reg\[11\] CLK ) ( group0_reg\[13\] CLK ) ( group0_reg\[15\] CLK ) ( group0_reg\[17\] CLK ) ( group0_reg\[19\] CLK ) ( group0_reg\[21\] CLK ) ( group0_reg\[23\] CLK ) ( group0_reg\[25\] CLK ) ( group0_reg\[27\] CLK ) ( group0_reg\[29\] CLK ) ( group0_reg\[31\] CLK ) ( group0_reg\[33\] CLK ) ( group0_reg\[35\] CLK ) ( group0_reg\[37\] CLK ) ( group0_reg\[39\] CLK ) + USE SIGNAL ;
    - group0_buffered ( u_group0_buf Y ) ( group0_reg\[0\] CLK ) ( group0_reg\[2\] CLK ) ( group0_reg\[4\] CLK ) ( group0_reg\[6\] CLK ) ( group0_reg\[8\] CLK ) ( group0_reg\[10\] CLK ) ( group0_reg\[12\] CLK ) ( group0_reg\[14\] CLK ) ( group0_reg\[16\] CLK ) ( group0_reg\[18\] CLK ) ( group0_reg\[20\] CLK ) ( group0_reg\[22\] CLK ) ( group0_reg\[24\] CLK ) ( group0_reg\[26\] CLK ) ( group0_reg\[28\] CLK ) ( group0_reg\[30\] CLK ) ( group0_reg\[32\] CLK ) ( group0_reg\[34\] CLK ) ( group0_reg\[36\] CLK ) ( group0_reg\[38\] CLK ) + USE SIGNAL ;
    - group1_local ( u_group1_gate.u_icg GCLK ) ( group1_reg\[1\] CLK ) ( group1_reg\[3\] CLK ) ( group1_reg\[5\] CLK ) ( group1_reg\[7\] CLK ) ( group1_reg\[9\] CLK ) ( group1_reg\[11\] CLK ) ( group1_reg\[13\] CLK ) ( group1_reg\[15\] CLK ) ( group1_reg\[17\] CLK ) ( group1_reg\[19\] CLK ) ( group1_reg\[21\] CLK ) ( group1_reg\[23\] CLK ) ( group1_reg\[25\] CLK ) ( group1_reg\[27\] CLK ) + USE SIGNAL ;
    - group1_buffered ( u_group1_buf Y ) ( group1_reg\[0\] CLK ) ( group1_reg\[2\] CLK ) ( group1_reg\[4\] CLK ) ( group1_reg\[6\] CLK ) ( group1_reg\[8\] CLK ) ( group1_reg\[10\] CLK ) ( group1_reg\[12\] CLK ) ( group1_reg\[14\] CLK ) ( group1_reg\[16\] CLK ) ( group1_reg\[18\] CLK ) ( group1_reg\[20\] CLK ) ( group1_reg\[22\] CLK ) ( group1_reg\[24\] CLK ) ( group1_reg\[26\] CLK ) + USE SIGNAL ;
    - group2_local ( u_group2_gate.u_icg GCLK ) ( group2_reg\[1\] CLK ) ( group2_reg\[3\] CLK ) ( group2_reg\[5\] CLK ) ( group2_reg\[7\] CLK ) ( group2_reg\[9\] CLK ) ( group2_reg\[11\] CLK ) ( group2_reg\[13\] CLK ) ( group2_reg\[15\] CLK ) ( group2_reg\[17\] CLK ) ( group2_reg\[19\] CLK ) ( group2_reg\[21\] CLK ) ( group2_reg\[23\] CLK ) ( group2_reg\[25\] CLK ) ( group2_reg\[27\] CLK ) ( group2_reg\[29\] CLK ) ( group2_reg\[31\] CLK ) ( scan_lockup_7_0 CLK ) + USE SIGNAL ;
    - group2_buffered ( u_group2_buf Y ) ( group2_reg\[0\] CLK ) ( group2_reg\[2\] CLK ) ( group2_reg\[4\] CLK ) ( group2_reg\[6\] CLK ) ( group2_reg\[8\] CLK ) ( group2_reg\[10\] CLK ) ( group2_reg\[12\] CLK ) ( group2_reg\[14\] CLK ) ( group2_reg\[16\] CLK ) ( group2_reg\[18\] CLK ) ( group2_reg\[20\] CLK ) ( group2_reg\[22\] CLK ) ( group2_reg\[24\] CLK ) ( group2_reg\[26\] CLK ) ( group2_reg\[28\] CLK ) ( group2_reg\[30\] CLK ) + USE SIGNAL ;
    - group3_local ( u_group3_gate.u_icg GCLK ) ( group3_reg\[1\] CLK ) ( group3_reg\[3\] CLK ) ( group3_reg\[5\] CLK ) ( group3_reg\[7\] CLK ) ( group3_reg\[9\] CLK ) ( group3_reg\[11\] CLK ) ( group3_reg\[13\] CLK ) ( group3_reg\[15\] CLK ) ( group3_reg\[17\] CLK ) ( group3_reg\[19\] CLK ) ( group3_reg\[21\] CLK ) ( group3_reg\[23\] CLK ) ( scan_lockup_3_0 CLK ) + USE SIGNAL ;
    - group3_buffered ( u_group3_buf Y ) ( group3_reg\[0\] CLK ) ( group3_reg\[2\] CLK ) ( group3_reg\[4\] CLK ) ( group3_reg\[6\] CLK ) ( group3_reg\[8\] CLK ) ( group3_reg\[10\] CLK ) ( group3_reg\[12\] CLK ) ( group3_reg\[14\] CLK ) ( group3_reg\[16\] CLK ) ( group3_reg\[18\] CLK ) ( group3_reg\[20\] CLK ) ( group3_reg\[22\] CLK ) + USE SIGNAL ;
    - rp_local ( u_rp_gate.u_icg GCLK ) ( rp_reg\[1\] CLK ) ( rp_reg\[3\] CLK ) ( scan_lockup_0_0 CLK ) + USE SIGNAL ;
    - rp_buffered ( u_rp_buf Y ) ( rp_reg\[0\] CLK ) ( rp_reg\[2\] CLK ) + USE SIGNAL ;
END NETS
END DESIGN
