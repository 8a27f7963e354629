eco patch: 61 changed registers, 12 new registers, 842 gates, 573 nets taken from the start layout
changed u_factorize.d_value[0]$_DFFE_PP_
changed u_factorize.d_value[10]$_DFFE_PP_
changed u_factorize.d_value[11]$_DFFE_PP_
changed u_factorize.d_value[12]$_DFFE_PP_
changed u_factorize.d_value[13]$_DFFE_PP_
changed u_factorize.d_value[14]$_DFFE_PP_
changed u_factorize.d_value[15]$_DFFE_PP_
changed u_factorize.d_value[16]$_DFFE_PP_
changed u_factorize.d_value[1]$_DFFE_PP_
changed u_factorize.d_value[2]$_DFFE_PP_
changed u_factorize.d_value[3]$_DFFE_PP_
changed u_factorize.d_value[4]$_DFFE_PP_
changed u_factorize.d_value[5]$_DFFE_PP_
changed u_factorize.d_value[6]$_DFFE_PP_
changed u_factorize.d_value[7]$_DFFE_PP_
changed u_factorize.d_value[8]$_DFFE_PP_
changed u_factorize.d_value[9]$_DFFE_PP_
changed u_factorize.floor_value[0][0]$_DFF_P_
changed u_factorize.floor_value[0][10]$_DFF_P_
changed u_factorize.floor_value[0][11]$_DFF_P_
changed u_factorize.floor_value[0][12]$_DFF_P_
changed u_factorize.floor_value[0][1]$_DFF_P_
changed u_factorize.floor_value[0][2]$_DFF_P_
changed u_factorize.floor_value[0][3]$_DFF_P_
changed u_factorize.floor_value[0][4]$_DFF_P_
changed u_factorize.floor_value[0][5]$_DFF_P_
changed u_factorize.floor_value[0][6]$_DFF_P_
changed u_factorize.floor_value[0][7]$_DFF_P_
changed u_factorize.floor_value[0][8]$_DFF_P_
changed u_factorize.floor_value[0][9]$_DFF_P_
changed u_factorize.floor_value[1][0]$_DFF_P_
changed u_factorize.floor_value[1][10]$_DFF_P_
changed u_factorize.floor_value[1][11]$_DFF_P_
changed u_factorize.floor_value[1][12]$_DFF_P_
changed u_factorize.floor_value[1][1]$_DFF_P_
changed u_factorize.floor_value[1][2]$_DFF_P_
changed u_factorize.floor_value[1][3]$_DFF_P_
changed u_factorize.floor_value[1][4]$_DFF_P_
changed u_factorize.floor_value[1][5]$_DFF_P_
changed u_factorize.floor_value[1][6]$_DFF_P_
changed u_factorize.floor_value[1][7]$_DFF_P_
changed u_factorize.floor_value[1][8]$_DFF_P_
changed u_factorize.floor_value[1][9]$_DFF_P_
changed u_factorize.floor_value[2][0]$_DFF_P_
changed u_factorize.floor_value[2][10]$_DFF_P_
changed u_factorize.floor_value[2][11]$_DFF_P_
changed u_factorize.floor_value[2][12]$_DFF_P_
changed u_factorize.floor_value[2][1]$_DFF_P_
changed u_factorize.floor_value[2][2]$_DFF_P_
changed u_factorize.floor_value[2][3]$_DFF_P_
changed u_factorize.floor_value[2][4]$_DFF_P_
changed u_factorize.floor_value[2][5]$_DFF_P_
changed u_factorize.floor_value[2][6]$_DFF_P_
changed u_factorize.floor_value[2][7]$_DFF_P_
changed u_factorize.floor_value[2][8]$_DFF_P_
changed u_factorize.floor_value[2][9]$_DFF_P_
changed u_packet_decode.cfg_floor[0]$_SDFFE_PP0P_
changed u_packet_decode.cfg_loading[2]$_SDFFE_PP0P_
changed u_packet_decode.cfg_loading[4]$_SDFFE_PP0P_
changed u_packet_decode.cfg_loading[6]$_SDFFE_PP1P_
changed u_packet_decode.cfg_m[1]$_SDFFE_PP1P_
added u_factorize.floor_value[0][13]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[0][14]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[0][15]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[0][16]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[1][13]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[1][14]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[1][15]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[1][16]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[2][13]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[2][14]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[2][15]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
added u_factorize.floor_value[2][16]$_DFF_P_ behind u_factorize.u_first_gate.u_icg
gates u_factorize 837
gates u_packet_decode 5
