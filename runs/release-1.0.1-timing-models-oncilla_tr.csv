level,mode,corner,group,check,netlist slack (ps),model slack (ps),difference (ps),verdict,note,worst paths
oncilla_tr,func,slow,eq_valid,setup,125.106,126.120,1.014,PASS,,netlist eq_valid -> gen_tile[0].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,func,slow,eq_valid,hold,41.646,41.117,-0.529,PASS,,netlist eq_valid -> gen_tile[8].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,func,slow,eq_data,setup,268.784,269.871,1.088,PASS,,netlist eq_data[1880] -> gen_tile[7].u_tile/eq_data[88]; model eq_data[1880] -> block/eq_data[1880]
oncilla_tr,func,slow,eq_data,hold,82.243,81.207,-1.036,PASS,,netlist eq_data[2085] -> gen_tile[8].u_tile/eq_data[37]; model eq_data[2085] -> block/eq_data[2085]
oncilla_tr,func,slow,phase_code,setup,186.252,185.535,-0.716,PASS,,netlist phase_code[5]_reg/QN -> phase_code[5]; model block/phase_code[5] -> phase_code[5]
oncilla_tr,func,slow,phase_code,hold,148.506,148.882,0.376,PASS,,netlist phase_code[6]_reg/QN -> phase_code[6]; model block/phase_code[6] -> phase_code[6]
oncilla_tr,func,slow,cfg_req_valid,setup,765.062,765.467,0.405,PASS,,netlist cfg_req_valid -> u_control.request_data[27]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,func,slow,cfg_req_valid,hold,135.168,134.998,-0.170,PASS,,netlist cfg_req_valid -> u_control.start_address[6]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,func,slow,cfg_req_data,setup,1021.297,1021.701,0.404,PASS,,netlist cfg_req_data[2] -> u_control.start_address[2]_reg/D; model cfg_req_data[2] -> block/cfg_req_data[2]
oncilla_tr,func,slow,cfg_req_data,hold,105.694,105.514,-0.180,PASS,,netlist cfg_req_data[30] -> u_control.u_decoder.opcode[2]_reg/D; model cfg_req_data[30] -> block/cfg_req_data[30]
oncilla_tr,func,slow,cfg_rsp_ready,setup,689.124,689.492,0.368,PASS,,netlist cfg_rsp_ready -> cfg_rsp_data[26]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,func,slow,cfg_rsp_ready,hold,186.580,186.436,-0.144,PASS,,netlist cfg_rsp_ready -> u_control.u_decoder.state[0]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,func,slow,cfg_req_ready,setup,956.822,956.418,-0.404,PASS,,netlist u_control.u_decoder.aborted_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,func,slow,cfg_req_ready,hold,107.770,108.031,0.261,PASS,,netlist u_control.u_decoder.state[0]_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,func,slow,cfg_rsp_valid,setup,908.956,908.593,-0.363,PASS,,netlist u_reset_fabric.cfg_rst_n_sync_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,func,slow,cfg_rsp_valid,hold,167.756,167.990,0.234,PASS,,netlist u_control.u_decoder.response_valid_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,func,slow,cfg_rsp_data,setup,1109.454,1109.161,-0.294,PASS,,netlist cfg_rsp_data[20]_reg/QN -> cfg_rsp_data[20]; model block/cfg_rsp_data[20] -> cfg_rsp_data[20]
oncilla_tr,func,slow,cfg_rsp_data,hold,141.412,141.581,0.169,PASS,,netlist cfg_rsp_data[14]_reg/QN -> cfg_rsp_data[14]; model block/cfg_rsp_data[14] -> cfg_rsp_data[14]
oncilla_tr,func,slow,rst_n,setup,793.273,1136.898,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",netlist rst_n -> u_reset_compute.u_sync.stage1_reg/D; model rst_n -> block/rst_n
oncilla_tr,func,slow,rst_n,hold,,,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",
oncilla_tr,func,slow,cfg_rst_n,setup,703.710,761.384,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",netlist cfg_rst_n -> u_reset_fabric.u_sync.stage1_reg/D; model cfg_rst_n -> block/cfg_rst_n
oncilla_tr,func,slow,cfg_rst_n,hold,,,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",
oncilla_tr,func,slow,scan_en,setup,,,,NO PATHS,,
oncilla_tr,func,slow,scan_en,hold,,,,NO PATHS,,
oncilla_tr,func,slow,test_mode,setup,,,,NO PATHS,,
oncilla_tr,func,slow,test_mode,hold,,,,NO PATHS,,
oncilla_tr,func,slow,scan_in_clk,setup,333.597,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[30] -> gen_tile[7].u_tile/scan_in[2]
oncilla_tr,func,slow,scan_in_clk,hold,53.087,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[64] -> u_control.u_trace.gen_entry[47].entry[7]_reg/SI
oncilla_tr,func,slow,scan_in_cfg_clk,setup,1801.752,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI
oncilla_tr,func,slow,scan_in_cfg_clk,hold,120.514,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI
oncilla_tr,func,slow,scan_out_clk,setup,453.341,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist gen_tile[2].u_tile/scan_out[1] -> scan_out[9]
oncilla_tr,func,slow,scan_out_clk,hold,118.143,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_reset_compute.rst_n_sync_reg/QN -> scan_out[65]
oncilla_tr,func,slow,scan_out_cfg_clk,setup,1900.844,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]
oncilla_tr,func,slow,scan_out_cfg_clk,hold,104.036,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]
oncilla_tr,func,typical,eq_valid,setup,238.258,239.347,1.088,PASS,,netlist eq_valid -> gen_tile[0].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,func,typical,eq_valid,hold,24.185,23.289,-0.896,PASS,,netlist eq_valid -> gen_tile[8].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,func,typical,eq_data,setup,386.554,387.740,1.186,PASS,,netlist eq_data[1880] -> gen_tile[7].u_tile/eq_data[88]; model eq_data[1880] -> block/eq_data[1880]
oncilla_tr,func,typical,eq_data,hold,45.734,44.461,-1.273,PASS,,netlist eq_data[2085] -> gen_tile[8].u_tile/eq_data[37]; model eq_data[2085] -> block/eq_data[2085]
oncilla_tr,func,typical,phase_code,setup,260.894,260.080,-0.814,PASS,,netlist phase_code[5]_reg/QN -> phase_code[5]; model block/phase_code[5] -> phase_code[5]
oncilla_tr,func,typical,phase_code,hold,100.827,101.327,0.500,PASS,,netlist phase_code[6]_reg/QN -> phase_code[6]; model block/phase_code[6] -> phase_code[6]
oncilla_tr,func,typical,cfg_req_valid,setup,961.681,962.101,0.421,PASS,,netlist cfg_req_valid -> u_control.request_data[27]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,func,typical,cfg_req_valid,hold,73.754,73.441,-0.313,PASS,,netlist cfg_req_valid -> u_control.start_address[6]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,func,typical,cfg_req_data,setup,1150.559,1150.986,0.427,PASS,,netlist cfg_req_data[2] -> u_control.start_address[2]_reg/D; model cfg_req_data[2] -> block/cfg_req_data[2]
oncilla_tr,func,typical,cfg_req_data,hold,52.292,51.971,-0.322,PASS,,netlist cfg_req_data[30] -> u_control.u_decoder.opcode[2]_reg/D; model cfg_req_data[30] -> block/cfg_req_data[30]
oncilla_tr,func,typical,cfg_rsp_ready,setup,913.823,914.210,0.387,PASS,,netlist cfg_rsp_ready -> cfg_rsp_data[26]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,func,typical,cfg_rsp_ready,hold,108.407,108.118,-0.289,PASS,,netlist cfg_rsp_ready -> u_control.u_decoder.state[0]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,func,typical,cfg_req_ready,setup,1104.239,1103.831,-0.408,PASS,,netlist u_control.u_decoder.aborted_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,func,typical,cfg_req_ready,hold,53.882,54.165,0.283,PASS,,netlist u_control.u_decoder.state[0]_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,func,typical,cfg_rsp_valid,setup,1071.209,1070.842,-0.367,PASS,,netlist u_reset_fabric.cfg_rst_n_sync_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,func,typical,cfg_rsp_valid,hold,95.951,96.204,0.253,PASS,,netlist u_control.u_decoder.response_valid_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,func,typical,cfg_rsp_data,setup,1209.891,1209.592,-0.299,PASS,,netlist cfg_rsp_data[20]_reg/QN -> cfg_rsp_data[20]; model block/cfg_rsp_data[20] -> cfg_rsp_data[20]
oncilla_tr,func,typical,cfg_rsp_data,hold,77.952,78.141,0.188,PASS,,netlist cfg_rsp_data[14]_reg/QN -> cfg_rsp_data[14]; model block/cfg_rsp_data[14] -> cfg_rsp_data[14]
oncilla_tr,func,typical,rst_n,setup,860.969,1128.924,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",netlist rst_n -> u_reset_compute.u_sync.stage1_reg/D; model rst_n -> block/rst_n
oncilla_tr,func,typical,rst_n,hold,,,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",
oncilla_tr,func,typical,cfg_rst_n,setup,801.595,844.550,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",netlist cfg_rst_n -> u_reset_fabric.u_sync.stage1_reg/D; model cfg_rst_n -> block/cfg_rst_n
oncilla_tr,func,typical,cfg_rst_n,hold,,,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",
oncilla_tr,func,typical,scan_en,setup,,,,NO PATHS,,
oncilla_tr,func,typical,scan_en,hold,,,,NO PATHS,,
oncilla_tr,func,typical,test_mode,setup,,,,NO PATHS,,
oncilla_tr,func,typical,test_mode,hold,,,,NO PATHS,,
oncilla_tr,func,typical,scan_in_clk,setup,440.841,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[31] -> gen_tile[7].u_tile/scan_in[3]
oncilla_tr,func,typical,scan_in_clk,hold,30.839,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[64] -> u_control.u_trace.gen_entry[47].entry[7]_reg/SI
oncilla_tr,func,typical,scan_in_cfg_clk,setup,1904.990,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI
oncilla_tr,func,typical,scan_in_cfg_clk,hold,63.964,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI
oncilla_tr,func,typical,scan_out_clk,setup,512.950,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist gen_tile[2].u_tile/scan_out[1] -> scan_out[9]
oncilla_tr,func,typical,scan_out_clk,hold,76.634,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_reset_compute.rst_n_sync_reg/QN -> scan_out[65]
oncilla_tr,func,typical,scan_out_cfg_clk,setup,1970.882,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]
oncilla_tr,func,typical,scan_out_cfg_clk,hold,50.134,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]
oncilla_tr,func,fast,eq_valid,setup,296.885,297.966,1.082,PASS,,netlist eq_valid -> gen_tile[0].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,func,fast,eq_valid,hold,8.781,7.761,-1.020,PASS,,netlist eq_valid -> gen_tile[8].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,func,fast,eq_data,setup,450.270,451.456,1.186,PASS,,netlist eq_data[1839] -> gen_tile[7].u_tile/eq_data[47]; model eq_data[1839] -> block/eq_data[1839]
oncilla_tr,func,fast,eq_data,hold,19.600,18.270,-1.329,PASS,,netlist eq_data[2085] -> gen_tile[8].u_tile/eq_data[37]; model eq_data[2085] -> block/eq_data[2085]
oncilla_tr,func,fast,phase_code,setup,304.112,303.330,-0.782,PASS,,netlist phase_code[5]_reg/QN -> phase_code[5]; model block/phase_code[5] -> phase_code[5]
oncilla_tr,func,fast,phase_code,hold,72.018,72.487,0.469,PASS,,netlist phase_code[6]_reg/QN -> phase_code[6]; model block/phase_code[6] -> phase_code[6]
oncilla_tr,func,fast,cfg_req_valid,setup,1064.810,1065.291,0.481,PASS,,netlist cfg_req_valid -> u_control.request_data[27]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,func,fast,cfg_req_valid,hold,38.739,38.346,-0.393,PASS,,netlist cfg_req_valid -> u_control.u_decoder.state[1]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,func,fast,cfg_req_data,setup,1220.738,1221.218,0.480,PASS,,netlist cfg_req_data[2] -> u_control.start_address[2]_reg/D; model cfg_req_data[2] -> block/cfg_req_data[2]
oncilla_tr,func,fast,cfg_req_data,hold,22.612,22.212,-0.400,PASS,,netlist cfg_req_data[30] -> u_control.u_decoder.opcode[2]_reg/D; model cfg_req_data[30] -> block/cfg_req_data[30]
oncilla_tr,func,fast,cfg_rsp_ready,setup,1036.612,1037.068,0.456,PASS,,netlist cfg_rsp_ready -> cfg_rsp_data[26]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,func,fast,cfg_rsp_ready,hold,63.517,63.143,-0.375,PASS,,netlist cfg_rsp_ready -> cfg_rsp_data[9]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,func,fast,cfg_req_ready,setup,1183.556,1183.157,-0.399,PASS,,netlist u_control.request_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,func,fast,cfg_req_ready,hold,21.645,21.956,0.312,PASS,,netlist u_control.u_decoder.code[1]_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,func,fast,cfg_rsp_valid,setup,1158.921,1158.536,-0.385,PASS,,netlist u_reset_fabric.cfg_rst_n_sync_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,func,fast,cfg_rsp_valid,hold,55.392,55.692,0.300,PASS,,netlist u_control.u_decoder.response_valid_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,func,fast,cfg_rsp_data,setup,1265.503,1265.218,-0.285,PASS,,netlist cfg_rsp_data[20]_reg/QN -> cfg_rsp_data[20]; model block/cfg_rsp_data[20] -> cfg_rsp_data[20]
oncilla_tr,func,fast,cfg_rsp_data,hold,42.024,42.255,0.231,PASS,,netlist cfg_rsp_data[14]_reg/QN -> cfg_rsp_data[14]; model block/cfg_rsp_data[14] -> cfg_rsp_data[14]
oncilla_tr,func,fast,rst_n,setup,895.473,1122.346,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",netlist rst_n -> u_reset_compute.u_sync.stage1_reg/D; model rst_n -> block/rst_n
oncilla_tr,func,fast,rst_n,hold,,,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",
oncilla_tr,func,fast,cfg_rst_n,setup,851.567,886.402,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",netlist cfg_rst_n -> u_reset_fabric.u_sync.stage1_reg/D; model cfg_rst_n -> block/cfg_rst_n
oncilla_tr,func,fast,cfg_rst_n,hold,,,,NOT COMPARED,"set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",
oncilla_tr,func,fast,scan_en,setup,,,,NO PATHS,,
oncilla_tr,func,fast,scan_en,hold,,,,NO PATHS,,
oncilla_tr,func,fast,test_mode,setup,,,,NO PATHS,,
oncilla_tr,func,fast,test_mode,hold,,,,NO PATHS,,
oncilla_tr,func,fast,scan_in_clk,setup,500.180,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[31] -> gen_tile[7].u_tile/scan_in[3]
oncilla_tr,func,fast,scan_in_clk,hold,15.555,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[64] -> u_control.u_trace.gen_entry[47].entry[7]_reg/SI
oncilla_tr,func,fast,scan_in_cfg_clk,setup,1960.492,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI
oncilla_tr,func,fast,scan_in_cfg_clk,hold,29.863,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI
oncilla_tr,func,fast,scan_out_clk,setup,545.717,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist gen_tile[2].u_tile/scan_out[1] -> scan_out[9]
oncilla_tr,func,fast,scan_out_clk,hold,52.850,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_reset_compute.rst_n_sync_reg/QN -> scan_out[65]
oncilla_tr,func,fast,scan_out_cfg_clk,setup,2009.675,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]
oncilla_tr,func,fast,scan_out_cfg_clk,hold,19.642,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]
oncilla_tr,shift,slow,eq_valid,setup,6475.106,6476.117,1.011,PASS,,netlist eq_valid -> gen_tile[0].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,shift,slow,eq_valid,hold,41.646,41.117,-0.529,PASS,,netlist eq_valid -> gen_tile[8].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,shift,slow,eq_data,setup,6618.784,6619.873,1.089,PASS,,netlist eq_data[1880] -> gen_tile[7].u_tile/eq_data[88]; model eq_data[1880] -> block/eq_data[1880]
oncilla_tr,shift,slow,eq_data,hold,82.243,81.207,-1.036,PASS,,netlist eq_data[2085] -> gen_tile[8].u_tile/eq_data[37]; model eq_data[2085] -> block/eq_data[2085]
oncilla_tr,shift,slow,phase_code,setup,6736.251,6735.534,-0.717,PASS,,netlist phase_code[5]_reg/QN -> phase_code[5]; model block/phase_code[5] -> phase_code[5]
oncilla_tr,shift,slow,phase_code,hold,148.506,148.882,0.376,PASS,,netlist phase_code[6]_reg/QN -> phase_code[6]; model block/phase_code[6] -> phase_code[6]
oncilla_tr,shift,slow,cfg_req_valid,setup,6265.062,6265.467,0.404,PASS,,netlist cfg_req_valid -> u_control.request_data[27]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,shift,slow,cfg_req_valid,hold,135.168,134.998,-0.170,PASS,,netlist cfg_req_valid -> u_control.start_address[6]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,shift,slow,cfg_req_data,setup,6521.297,6521.702,0.404,PASS,,netlist cfg_req_data[2] -> u_control.start_address[2]_reg/D; model cfg_req_data[2] -> block/cfg_req_data[2]
oncilla_tr,shift,slow,cfg_req_data,hold,105.694,105.514,-0.180,PASS,,netlist cfg_req_data[30] -> u_control.u_decoder.opcode[2]_reg/D; model cfg_req_data[30] -> block/cfg_req_data[30]
oncilla_tr,shift,slow,cfg_rsp_ready,setup,6189.125,6189.496,0.371,PASS,,netlist cfg_rsp_ready -> cfg_rsp_data[26]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,shift,slow,cfg_rsp_ready,hold,186.580,186.436,-0.144,PASS,,netlist cfg_rsp_ready -> u_control.u_decoder.state[0]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,shift,slow,cfg_req_ready,setup,3569.659,3569.848,0.189,PASS,,netlist cfg_rst_n -> cfg_req_ready; model cfg_rst_n -> cfg_req_ready
oncilla_tr,shift,slow,cfg_req_ready,hold,107.770,108.030,0.260,PASS,,netlist u_control.u_decoder.state[0]_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,shift,slow,cfg_rsp_valid,setup,3479.551,3479.769,0.218,PASS,,netlist cfg_rst_n -> cfg_rsp_valid; model cfg_rst_n -> cfg_rsp_valid
oncilla_tr,shift,slow,cfg_rsp_valid,hold,167.756,167.990,0.235,PASS,,netlist u_control.u_decoder.response_valid_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,shift,slow,cfg_rsp_data,setup,6609.455,6609.161,-0.293,PASS,,netlist cfg_rsp_data[20]_reg/QN -> cfg_rsp_data[20]; model block/cfg_rsp_data[20] -> cfg_rsp_data[20]
oncilla_tr,shift,slow,cfg_rsp_data,hold,141.412,141.581,0.169,PASS,,netlist cfg_rsp_data[14]_reg/QN -> cfg_rsp_data[14]; model block/cfg_rsp_data[14] -> cfg_rsp_data[14]
oncilla_tr,shift,slow,rst_n,setup,6707.310,6708.392,1.082,PASS,,netlist rst_n -> u_reset_compute.u_sync.stage1_reg/D; model rst_n -> block/rst_n
oncilla_tr,shift,slow,rst_n,hold,18.741,17.716,-1.025,PASS,,netlist rst_n -> reset_reg/D; model rst_n -> block/rst_n
oncilla_tr,shift,slow,cfg_rst_n,setup,3479.551,3479.769,0.218,PASS,,netlist cfg_rst_n -> cfg_rsp_valid; model cfg_rst_n -> cfg_rsp_valid
oncilla_tr,shift,slow,cfg_rst_n,hold,110.183,110.004,-0.180,PASS,,netlist cfg_rst_n -> u_reset_fabric.u_sync.stage1_reg/D; model cfg_rst_n -> block/cfg_rst_n
oncilla_tr,shift,slow,scan_en,setup,,,,NO PATHS,,
oncilla_tr,shift,slow,scan_en,hold,,,,NO PATHS,,
oncilla_tr,shift,slow,test_mode,setup,,,,NO PATHS,,
oncilla_tr,shift,slow,test_mode,hold,,,,NO PATHS,,
oncilla_tr,shift,slow,scan_in_clk,setup,6633.597,6634.686,1.089,PASS,,netlist scan_in[30] -> gen_tile[7].u_tile/scan_in[2]; model scan_in[30] -> block/scan_in[30]
oncilla_tr,shift,slow,scan_in_clk,hold,53.087,52.036,-1.052,PASS,,netlist scan_in[64] -> u_control.u_trace.gen_entry[47].entry[7]_reg/SI; model scan_in[64] -> block/scan_in[64]
oncilla_tr,shift,slow,scan_in_cfg_clk,setup,6601.753,6602.160,0.407,PASS,,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI; model scan_in[67] -> block/scan_in[67]
oncilla_tr,shift,slow,scan_in_cfg_clk,hold,120.514,120.352,-0.162,PASS,,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI; model scan_in[67] -> block/scan_in[67]
oncilla_tr,shift,slow,scan_out_clk,setup,6753.340,6752.018,-1.323,PASS,,netlist gen_tile[2].u_tile/scan_out[1] -> scan_out[9]; model block/scan_out[9] -> scan_out[9]
oncilla_tr,shift,slow,scan_out_clk,hold,118.143,118.973,0.830,PASS,,netlist u_reset_compute.rst_n_sync_reg/QN -> scan_out[65]; model block/scan_out[65] -> scan_out[65]
oncilla_tr,shift,slow,scan_out_cfg_clk,setup,6700.844,6700.597,-0.248,PASS,,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]; model block/scan_out[67] -> scan_out[67]
oncilla_tr,shift,slow,scan_out_cfg_clk,hold,104.036,104.129,0.093,PASS,,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]; model block/scan_out[67] -> scan_out[67]
oncilla_tr,shift,typical,eq_valid,setup,6588.258,6589.346,1.088,PASS,,netlist eq_valid -> gen_tile[0].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,shift,typical,eq_valid,hold,24.185,23.289,-0.896,PASS,,netlist eq_valid -> gen_tile[8].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,shift,typical,eq_data,setup,6736.555,6737.738,1.184,PASS,,netlist eq_data[1880] -> gen_tile[7].u_tile/eq_data[88]; model eq_data[1880] -> block/eq_data[1880]
oncilla_tr,shift,typical,eq_data,hold,45.734,44.461,-1.273,PASS,,netlist eq_data[2085] -> gen_tile[8].u_tile/eq_data[37]; model eq_data[2085] -> block/eq_data[2085]
oncilla_tr,shift,typical,phase_code,setup,6810.894,6810.080,-0.814,PASS,,netlist phase_code[5]_reg/QN -> phase_code[5]; model block/phase_code[5] -> phase_code[5]
oncilla_tr,shift,typical,phase_code,hold,100.827,101.327,0.500,PASS,,netlist phase_code[6]_reg/QN -> phase_code[6]; model block/phase_code[6] -> phase_code[6]
oncilla_tr,shift,typical,cfg_req_valid,setup,6461.681,6462.101,0.420,PASS,,netlist cfg_req_valid -> u_control.request_data[27]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,shift,typical,cfg_req_valid,hold,73.754,73.441,-0.313,PASS,,netlist cfg_req_valid -> u_control.start_address[6]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,shift,typical,cfg_req_data,setup,6650.559,6650.987,0.428,PASS,,netlist cfg_req_data[2] -> u_control.start_address[2]_reg/D; model cfg_req_data[2] -> block/cfg_req_data[2]
oncilla_tr,shift,typical,cfg_req_data,hold,52.292,51.971,-0.322,PASS,,netlist cfg_req_data[30] -> u_control.u_decoder.opcode[2]_reg/D; model cfg_req_data[30] -> block/cfg_req_data[30]
oncilla_tr,shift,typical,cfg_rsp_ready,setup,6413.823,6414.211,0.388,PASS,,netlist cfg_rsp_ready -> cfg_rsp_data[26]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,shift,typical,cfg_rsp_ready,hold,108.407,108.118,-0.289,PASS,,netlist cfg_rsp_ready -> u_control.u_decoder.state[0]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,shift,typical,cfg_req_ready,setup,3677.737,3677.924,0.187,PASS,,netlist cfg_rst_n -> cfg_req_ready; model cfg_rst_n -> cfg_req_ready
oncilla_tr,shift,typical,cfg_req_ready,hold,53.882,54.165,0.283,PASS,,netlist u_control.u_decoder.state[0]_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,shift,typical,cfg_rsp_valid,setup,3611.909,3612.129,0.220,PASS,,netlist cfg_rst_n -> cfg_rsp_valid; model cfg_rst_n -> cfg_rsp_valid
oncilla_tr,shift,typical,cfg_rsp_valid,hold,95.951,96.204,0.253,PASS,,netlist u_control.u_decoder.response_valid_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,shift,typical,cfg_rsp_data,setup,6709.891,6709.592,-0.299,PASS,,netlist cfg_rsp_data[20]_reg/QN -> cfg_rsp_data[20]; model block/cfg_rsp_data[20] -> cfg_rsp_data[20]
oncilla_tr,shift,typical,cfg_rsp_data,hold,77.952,78.140,0.188,PASS,,netlist cfg_rsp_data[14]_reg/QN -> cfg_rsp_data[14]; model block/cfg_rsp_data[14] -> cfg_rsp_data[14]
oncilla_tr,shift,typical,rst_n,setup,6787.364,6788.545,1.181,PASS,,netlist rst_n -> u_reset_compute.u_sync.stage1_reg/D; model rst_n -> block/rst_n
oncilla_tr,shift,typical,rst_n,hold,7.869,6.608,-1.261,PASS,,netlist rst_n -> reset_reg/D; model rst_n -> block/rst_n
oncilla_tr,shift,typical,cfg_rst_n,setup,3611.909,3612.129,0.220,PASS,,netlist cfg_rst_n -> cfg_rsp_valid; model cfg_rst_n -> cfg_rsp_valid
oncilla_tr,shift,typical,cfg_rst_n,hold,57.120,56.798,-0.321,PASS,,netlist cfg_rst_n -> u_reset_fabric.u_sync.stage1_reg/D; model cfg_rst_n -> block/cfg_rst_n
oncilla_tr,shift,typical,scan_en,setup,,,,NO PATHS,,
oncilla_tr,shift,typical,scan_en,hold,,,,NO PATHS,,
oncilla_tr,shift,typical,test_mode,setup,,,,NO PATHS,,
oncilla_tr,shift,typical,test_mode,hold,,,,NO PATHS,,
oncilla_tr,shift,typical,scan_in_clk,setup,6740.841,6742.026,1.186,PASS,,netlist scan_in[31] -> gen_tile[7].u_tile/scan_in[3]; model scan_in[31] -> block/scan_in[31]
oncilla_tr,shift,typical,scan_in_clk,hold,30.839,29.563,-1.276,PASS,,netlist scan_in[64] -> u_control.u_trace.gen_entry[47].entry[7]_reg/SI; model scan_in[64] -> block/scan_in[64]
oncilla_tr,shift,typical,scan_in_cfg_clk,setup,6704.990,6705.420,0.430,PASS,,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI; model scan_in[67] -> block/scan_in[67]
oncilla_tr,shift,typical,scan_in_cfg_clk,hold,63.964,63.658,-0.306,PASS,,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI; model scan_in[67] -> block/scan_in[67]
oncilla_tr,shift,typical,scan_out_clk,setup,6812.949,6811.531,-1.418,PASS,,netlist gen_tile[2].u_tile/scan_out[1] -> scan_out[9]; model block/scan_out[9] -> scan_out[9]
oncilla_tr,shift,typical,scan_out_clk,hold,76.634,77.539,0.905,PASS,,netlist u_reset_compute.rst_n_sync_reg/QN -> scan_out[65]; model block/scan_out[65] -> scan_out[65]
oncilla_tr,shift,typical,scan_out_cfg_clk,setup,6770.882,6770.620,-0.263,PASS,,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]; model block/scan_out[67] -> scan_out[67]
oncilla_tr,shift,typical,scan_out_cfg_clk,hold,50.134,50.240,0.106,PASS,,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]; model block/scan_out[67] -> scan_out[67]
oncilla_tr,shift,fast,eq_valid,setup,6646.885,6647.963,1.079,PASS,,netlist eq_valid -> gen_tile[0].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,shift,fast,eq_valid,hold,8.781,7.761,-1.020,PASS,,netlist eq_valid -> gen_tile[8].u_tile/eq_valid; model eq_valid -> block/eq_valid
oncilla_tr,shift,fast,eq_data,setup,6800.270,6801.457,1.187,PASS,,netlist eq_data[1839] -> gen_tile[7].u_tile/eq_data[47]; model eq_data[1839] -> block/eq_data[1839]
oncilla_tr,shift,fast,eq_data,hold,19.600,18.270,-1.329,PASS,,netlist eq_data[2085] -> gen_tile[8].u_tile/eq_data[37]; model eq_data[2085] -> block/eq_data[2085]
oncilla_tr,shift,fast,phase_code,setup,6854.111,6853.330,-0.782,PASS,,netlist phase_code[5]_reg/QN -> phase_code[5]; model block/phase_code[5] -> phase_code[5]
oncilla_tr,shift,fast,phase_code,hold,72.018,72.487,0.469,PASS,,netlist phase_code[6]_reg/QN -> phase_code[6]; model block/phase_code[6] -> phase_code[6]
oncilla_tr,shift,fast,cfg_req_valid,setup,6564.811,6565.293,0.482,PASS,,netlist cfg_req_valid -> u_control.request_data[27]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,shift,fast,cfg_req_valid,hold,38.739,38.346,-0.393,PASS,,netlist cfg_req_valid -> u_control.u_decoder.state[1]_reg/D; model cfg_req_valid -> block/cfg_req_valid
oncilla_tr,shift,fast,cfg_req_data,setup,6720.739,6721.216,0.478,PASS,,netlist cfg_req_data[2] -> u_control.start_address[2]_reg/D; model cfg_req_data[2] -> block/cfg_req_data[2]
oncilla_tr,shift,fast,cfg_req_data,hold,22.612,22.212,-0.400,PASS,,netlist cfg_req_data[30] -> u_control.u_decoder.opcode[2]_reg/D; model cfg_req_data[30] -> block/cfg_req_data[30]
oncilla_tr,shift,fast,cfg_rsp_ready,setup,6536.613,6537.067,0.454,PASS,,netlist cfg_rsp_ready -> cfg_rsp_data[26]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,shift,fast,cfg_rsp_ready,hold,63.517,63.143,-0.375,PASS,,netlist cfg_rsp_ready -> cfg_rsp_data[9]_reg/D; model cfg_rsp_ready -> block/cfg_rsp_ready
oncilla_tr,shift,fast,cfg_req_ready,setup,3737.924,3738.118,0.194,PASS,,netlist cfg_rst_n -> cfg_req_ready; model cfg_rst_n -> cfg_req_ready
oncilla_tr,shift,fast,cfg_req_ready,hold,21.645,21.956,0.311,PASS,,netlist u_control.u_decoder.code[1]_reg/QN -> cfg_req_ready; model block/cfg_req_ready -> cfg_req_ready
oncilla_tr,shift,fast,cfg_rsp_valid,setup,3685.323,3685.551,0.228,PASS,,netlist cfg_rst_n -> cfg_rsp_valid; model cfg_rst_n -> cfg_rsp_valid
oncilla_tr,shift,fast,cfg_rsp_valid,hold,55.392,55.692,0.300,PASS,,netlist u_control.u_decoder.response_valid_reg/QN -> cfg_rsp_valid; model block/cfg_rsp_valid -> cfg_rsp_valid
oncilla_tr,shift,fast,cfg_rsp_data,setup,6765.502,6765.219,-0.284,PASS,,netlist cfg_rsp_data[20]_reg/QN -> cfg_rsp_data[20]; model block/cfg_rsp_data[20] -> cfg_rsp_data[20]
oncilla_tr,shift,fast,cfg_rsp_data,hold,42.024,42.255,0.231,PASS,,netlist cfg_rsp_data[14]_reg/QN -> cfg_rsp_data[14]; model block/cfg_rsp_data[14] -> cfg_rsp_data[14]
oncilla_tr,shift,fast,rst_n,setup,6827.905,6829.085,1.180,PASS,,netlist rst_n -> u_reset_compute.u_sync.stage1_reg/D; model rst_n -> block/rst_n
oncilla_tr,shift,fast,rst_n,hold,2.309,0.993,-1.315,PASS,,netlist rst_n -> reset_reg/D; model rst_n -> block/rst_n
oncilla_tr,shift,fast,cfg_rst_n,setup,3685.323,3685.551,0.228,PASS,,netlist cfg_rst_n -> cfg_rsp_valid; model cfg_rst_n -> cfg_rsp_valid
oncilla_tr,shift,fast,cfg_rst_n,hold,27.752,27.352,-0.400,PASS,,netlist cfg_rst_n -> u_reset_fabric.u_sync.stage1_reg/D; model cfg_rst_n -> block/cfg_rst_n
oncilla_tr,shift,fast,scan_en,setup,,,,NO PATHS,,
oncilla_tr,shift,fast,scan_en,hold,,,,NO PATHS,,
oncilla_tr,shift,fast,test_mode,setup,,,,NO PATHS,,
oncilla_tr,shift,fast,test_mode,hold,,,,NO PATHS,,
oncilla_tr,shift,fast,scan_in_clk,setup,6800.180,6801.368,1.188,PASS,,netlist scan_in[31] -> gen_tile[7].u_tile/scan_in[3]; model scan_in[31] -> block/scan_in[31]
oncilla_tr,shift,fast,scan_in_clk,hold,15.555,14.234,-1.320,PASS,,netlist scan_in[64] -> u_control.u_trace.gen_entry[47].entry[7]_reg/SI; model scan_in[64] -> block/scan_in[64]
oncilla_tr,shift,fast,scan_in_cfg_clk,setup,6760.493,6760.976,0.483,PASS,,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI; model scan_in[67] -> block/scan_in[67]
oncilla_tr,shift,fast,scan_in_cfg_clk,hold,29.863,29.476,-0.387,PASS,,netlist scan_in[67] -> cfg_rsp_data[31]_reg/SI; model scan_in[67] -> block/scan_in[67]
oncilla_tr,shift,fast,scan_out_clk,setup,6845.717,6844.321,-1.396,PASS,,netlist gen_tile[2].u_tile/scan_out[1] -> scan_out[9]; model block/scan_out[9] -> scan_out[9]
oncilla_tr,shift,fast,scan_out_clk,hold,52.850,53.746,0.896,PASS,,netlist u_reset_compute.rst_n_sync_reg/QN -> scan_out[65]; model block/scan_out[65] -> scan_out[65]
oncilla_tr,shift,fast,scan_out_cfg_clk,setup,6809.674,6809.425,-0.249,PASS,,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]; model block/scan_out[67] -> scan_out[67]
oncilla_tr,shift,fast,scan_out_cfg_clk,hold,19.642,19.792,0.150,PASS,,netlist u_control.u_decoder.opcode[1]_reg/QN -> scan_out[67]; model block/scan_out[67] -> scan_out[67]
