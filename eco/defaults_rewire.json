{
  "reset_register": "rst_packet_decode$_DFF_P_",
  "registers": [
    {"name": "u_packet_decode.cfg_loading[2]$_SDFFE_PP0P_", "reset": 1},
    {"name": "u_packet_decode.cfg_loading[5]$_SDFFE_PP0P_", "reset": 1},
    {"name": "u_packet_decode.cfg_loading[7]$_SDFFE_PP0P_", "reset": 1},
    {"name": "u_packet_decode.cfg_floor[0]$_SDFFE_PP0P_", "reset": 1},
    {"name": "u_packet_decode.cfg_floor[2]$_SDFFE_PP1P_", "reset": 0}
  ]
}
