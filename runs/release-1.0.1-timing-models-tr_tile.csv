level,mode,corner,group,check,netlist slack (ps),model slack (ps),difference (ps),verdict,note,worst paths
tr_tile,func,slow,eq_valid,setup,68.468,68.647,0.179,PASS,,netlist eq_valid -> u_input_gate.u_icg/ENA; model eq_valid -> block/eq_valid
tr_tile,func,slow,eq_valid,hold,37.890,37.639,-0.251,PASS,,netlist eq_valid -> stage_valid[1]_reg/D; model eq_valid -> block/eq_valid
tr_tile,func,slow,eq_data,setup,329.378,329.337,-0.041,PASS,,netlist eq_data[96] -> gen_position[0].gen_polarization[0].in_phase[24]_reg/D; model eq_data[96] -> block/eq_data[96]
tr_tile,func,slow,eq_data,hold,30.252,29.982,-0.269,PASS,,netlist eq_data[184] -> gen_position[1].gen_polarization[1].quadrature[16]_reg/D; model eq_data[184] -> block/eq_data[184]
tr_tile,func,slow,coef1,setup,50.124,50.353,0.229,PASS,,netlist coef1[5] -> config_change_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,func,slow,coef1,hold,43.386,43.095,-0.291,PASS,,netlist coef1[5] -> coef1_q[5]_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,func,slow,coef2,setup,32.739,32.968,0.229,PASS,,netlist coef2[0] -> config_change_reg/D; model coef2[0] -> block/coef2[0]
tr_tile,func,slow,coef2,hold,39.605,39.314,-0.291,PASS,,netlist coef2[3] -> coef2_q[3]_reg/D; model coef2[3] -> block/coef2[3]
tr_tile,func,slow,threshold1,setup,19.789,20.017,0.228,PASS,,netlist threshold1[15] -> config_change_reg/D; model threshold1[15] -> block/threshold1[15]
tr_tile,func,slow,threshold1,hold,39.831,39.539,-0.292,PASS,,netlist threshold1[4] -> gen_position[0].gen_polarization[0].u_detector.threshold1[4]_reg/D; model threshold1[4] -> block/threshold1[4]
tr_tile,func,slow,threshold2,setup,16.455,16.683,0.228,PASS,,netlist threshold2[10] -> config_change_reg/D; model threshold2[10] -> block/threshold2[10]
tr_tile,func,slow,threshold2,hold,51.063,50.774,-0.289,PASS,,netlist threshold2[12] -> gen_position[0].gen_polarization[0].u_detector.threshold2[12]_reg/D; model threshold2[12] -> block/threshold2[12]
tr_tile,func,slow,radius0,setup,18.992,19.197,0.205,PASS,,netlist radius0[6] -> config_change_reg/D; model radius0[6] -> block/radius0[6]
tr_tile,func,slow,radius0,hold,50.524,50.262,-0.262,PASS,,netlist radius0[9] -> gen_position[0].gen_polarization[0].u_detector.radius0[9]_reg/D; model radius0[9] -> block/radius0[9]
tr_tile,func,slow,radius1,setup,14.555,14.782,0.227,PASS,,netlist radius1[6] -> config_change_reg/D; model radius1[6] -> block/radius1[6]
tr_tile,func,slow,radius1,hold,40.366,40.075,-0.291,PASS,,netlist radius1[14] -> gen_position[0].gen_polarization[0].u_detector.radius1[14]_reg/D; model radius1[14] -> block/radius1[14]
tr_tile,func,slow,radius2,setup,33.068,33.297,0.229,PASS,,netlist radius2[7] -> config_change_reg/D; model radius2[7] -> block/radius2[7]
tr_tile,func,slow,radius2,hold,39.984,39.692,-0.292,PASS,,netlist radius2[2] -> gen_position[0].gen_polarization[0].u_detector.radius2[2]_reg/D; model radius2[2] -> block/radius2[2]
tr_tile,func,slow,reset,setup,258.978,259.208,0.230,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,func,slow,reset,hold,66.321,66.027,-0.294,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,func,slow,result,setup,254.848,254.559,-0.289,PASS,,netlist result[0]_reg/QN -> result[0]; model block/result[0] -> result[0]
tr_tile,func,slow,result,hold,81.688,81.766,0.079,PASS,,netlist result[10]_reg/QN -> result[10]; model block/result[10] -> result[10]
tr_tile,func,slow,result_valid,setup,260.566,260.221,-0.345,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,func,slow,result_valid,hold,87.906,88.017,0.111,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,func,slow,scan_en,setup,,,,NO PATHS,,
tr_tile,func,slow,scan_en,hold,,,,NO PATHS,,
tr_tile,func,slow,scan_in,setup,529.137,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[3] -> gen_position[1].gen_polarization[1].u_detector.sample_q_3[5]_reg/SI
tr_tile,func,slow,scan_in,hold,34.426,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[0] -> gen_position[0].gen_polarization[0].u_detector.radius_error_3[0]_reg/SI
tr_tile,func,slow,scan_out,setup,515.798,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist gen_position[0].gen_polarization[0].u_detector.threshold2[12]_reg/QN -> scan_out[1]
tr_tile,func,slow,scan_out,hold,76.180,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist tile_reset_reg/QN -> scan_out[2]
tr_tile,func,typical,eq_valid,setup,154.797,155.017,0.220,PASS,,netlist eq_valid -> u_input_gate.u_icg/ENA; model eq_valid -> block/eq_valid
tr_tile,func,typical,eq_valid,hold,26.884,26.559,-0.325,PASS,,netlist eq_valid -> stage_valid[1]_reg/D; model eq_valid -> block/eq_valid
tr_tile,func,typical,eq_data,setup,386.583,386.614,0.031,PASS,,netlist eq_data[96] -> gen_position[0].gen_polarization[0].in_phase[24]_reg/D; model eq_data[96] -> block/eq_data[96]
tr_tile,func,typical,eq_data,hold,17.029,16.695,-0.335,PASS,,netlist eq_data[184] -> gen_position[1].gen_polarization[1].quadrature[16]_reg/D; model eq_data[184] -> block/eq_data[184]
tr_tile,func,typical,coef1,setup,167.720,167.984,0.264,PASS,,netlist coef1[5] -> config_change_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,func,typical,coef1,hold,24.191,23.835,-0.356,PASS,,netlist coef1[5] -> coef1_q[5]_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,func,typical,coef2,setup,155.608,155.872,0.264,PASS,,netlist coef2[0] -> config_change_reg/D; model coef2[0] -> block/coef2[0]
tr_tile,func,typical,coef2,hold,21.403,21.047,-0.356,PASS,,netlist coef2[3] -> coef2_q[3]_reg/D; model coef2[3] -> block/coef2[3]
tr_tile,func,typical,threshold1,setup,146.011,146.273,0.263,PASS,,netlist threshold1[15] -> config_change_reg/D; model threshold1[15] -> block/threshold1[15]
tr_tile,func,typical,threshold1,hold,21.664,21.307,-0.357,PASS,,netlist threshold1[4] -> gen_position[0].gen_polarization[0].u_detector.threshold1[4]_reg/D; model threshold1[4] -> block/threshold1[4]
tr_tile,func,typical,threshold2,setup,143.614,143.876,0.262,PASS,,netlist threshold2[10] -> config_change_reg/D; model threshold2[10] -> block/threshold2[10]
tr_tile,func,typical,threshold2,hold,28.988,28.635,-0.353,PASS,,netlist threshold2[1] -> gen_position[0].gen_polarization[0].u_detector.threshold2[1]_reg/D; model threshold2[1] -> block/threshold2[1]
tr_tile,func,typical,radius0,setup,146.760,147.002,0.242,PASS,,netlist radius0[6] -> config_change_reg/D; model radius0[6] -> block/radius0[6]
tr_tile,func,typical,radius0,hold,29.015,28.684,-0.331,PASS,,netlist radius0[4] -> gen_position[0].gen_polarization[0].u_detector.radius0[4]_reg/D; model radius0[4] -> block/radius0[4]
tr_tile,func,typical,radius1,setup,143.263,143.525,0.262,PASS,,netlist radius1[6] -> config_change_reg/D; model radius1[6] -> block/radius1[6]
tr_tile,func,typical,radius1,hold,21.917,21.561,-0.356,PASS,,netlist radius1[14] -> gen_position[0].gen_polarization[0].u_detector.radius1[14]_reg/D; model radius1[14] -> block/radius1[14]
tr_tile,func,typical,radius2,setup,155.306,155.570,0.264,PASS,,netlist radius2[7] -> config_change_reg/D; model radius2[7] -> block/radius2[7]
tr_tile,func,typical,radius2,hold,21.759,21.403,-0.356,PASS,,netlist radius2[2] -> gen_position[0].gen_polarization[0].u_detector.radius2[2]_reg/D; model radius2[2] -> block/radius2[2]
tr_tile,func,typical,reset,setup,308.766,309.032,0.266,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,func,typical,reset,hold,42.185,41.822,-0.362,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,func,typical,result,setup,288.466,288.180,-0.285,PASS,,netlist result[0]_reg/QN -> result[0]; model block/result[0] -> result[0]
tr_tile,func,typical,result,hold,56.935,57.038,0.103,PASS,,netlist result[10]_reg/QN -> result[10]; model block/result[10] -> result[10]
tr_tile,func,typical,result_valid,setup,295.528,295.186,-0.342,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,func,typical,result_valid,hold,58.267,58.411,0.144,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,func,typical,scan_en,setup,,,,NO PATHS,,
tr_tile,func,typical,scan_en,hold,,,,NO PATHS,,
tr_tile,func,typical,scan_in,setup,568.507,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[3] -> gen_position[1].gen_polarization[1].u_detector.sample_q_3[5]_reg/SI
tr_tile,func,typical,scan_in,hold,18.873,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[0] -> gen_position[0].gen_polarization[0].u_detector.radius_error_3[0]_reg/SI
tr_tile,func,typical,scan_out,setup,565.795,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist gen_position[0].gen_polarization[0].u_detector.threshold2[12]_reg/QN -> scan_out[1]
tr_tile,func,typical,scan_out,hold,49.906,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist tile_reset_reg/QN -> scan_out[2]
tr_tile,func,fast,eq_valid,setup,197.796,198.034,0.238,PASS,,netlist eq_valid -> u_input_gate.u_icg/ENA; model eq_valid -> block/eq_valid
tr_tile,func,fast,eq_valid,hold,17.004,16.569,-0.435,PASS,,netlist eq_valid -> stage_valid[1]_reg/D; model eq_valid -> block/eq_valid
tr_tile,func,fast,eq_data,setup,418.699,418.800,0.101,PASS,,netlist eq_data[96] -> gen_position[0].gen_polarization[0].in_phase[24]_reg/D; model eq_data[96] -> block/eq_data[96]
tr_tile,func,fast,eq_data,hold,5.044,4.604,-0.440,PASS,,netlist eq_data[184] -> gen_position[1].gen_polarization[1].quadrature[16]_reg/D; model eq_data[184] -> block/eq_data[184]
tr_tile,func,fast,coef1,setup,230.913,231.187,0.274,PASS,,netlist coef1[5] -> config_change_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,func,fast,coef1,hold,14.671,14.209,-0.462,PASS,,netlist coef1[5] -> coef1_q[5]_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,func,fast,coef2,setup,221.706,221.980,0.274,PASS,,netlist coef2[0] -> config_change_reg/D; model coef2[0] -> block/coef2[0]
tr_tile,func,fast,coef2,hold,12.717,12.255,-0.462,PASS,,netlist coef2[3] -> coef2_q[3]_reg/D; model coef2[3] -> block/coef2[3]
tr_tile,func,fast,threshold1,setup,214.181,214.454,0.273,PASS,,netlist threshold1[15] -> config_change_reg/D; model threshold1[15] -> block/threshold1[15]
tr_tile,func,fast,threshold1,hold,12.959,12.497,-0.462,PASS,,netlist threshold1[4] -> gen_position[0].gen_polarization[0].u_detector.threshold1[4]_reg/D; model threshold1[4] -> block/threshold1[4]
tr_tile,func,fast,threshold2,setup,212.351,212.624,0.273,PASS,,netlist threshold2[10] -> config_change_reg/D; model threshold2[10] -> block/threshold2[10]
tr_tile,func,fast,threshold2,hold,18.359,17.901,-0.459,PASS,,netlist threshold2[1] -> gen_position[0].gen_polarization[0].u_detector.threshold2[1]_reg/D; model threshold2[1] -> block/threshold2[1]
tr_tile,func,fast,radius0,setup,215.317,215.567,0.250,PASS,,netlist radius0[6] -> config_change_reg/D; model radius0[6] -> block/radius0[6]
tr_tile,func,fast,radius0,hold,18.170,17.733,-0.437,PASS,,netlist radius0[4] -> gen_position[0].gen_polarization[0].u_detector.radius0[4]_reg/D; model radius0[4] -> block/radius0[4]
tr_tile,func,fast,radius1,setup,212.286,212.555,0.269,PASS,,netlist radius1[6] -> config_change_reg/D; model radius1[6] -> block/radius1[6]
tr_tile,func,fast,radius1,hold,13.057,12.595,-0.462,PASS,,netlist radius1[14] -> gen_position[0].gen_polarization[0].u_detector.radius1[14]_reg/D; model radius1[14] -> block/radius1[14]
tr_tile,func,fast,radius2,setup,221.344,221.618,0.274,PASS,,netlist radius2[7] -> config_change_reg/D; model radius2[7] -> block/radius2[7]
tr_tile,func,fast,radius2,hold,12.890,12.428,-0.462,PASS,,netlist radius2[2] -> gen_position[0].gen_polarization[0].u_detector.radius2[2]_reg/D; model radius2[2] -> block/radius2[2]
tr_tile,func,fast,reset,setup,333.280,333.555,0.276,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,func,fast,reset,hold,25.843,25.375,-0.468,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,func,fast,result,setup,307.021,306.656,-0.365,PASS,,netlist result[0]_reg/QN -> result[0]; model block/result[0] -> result[0]
tr_tile,func,fast,result,hold,41.774,41.884,0.110,PASS,,netlist result[10]_reg/QN -> result[10]; model block/result[10] -> result[10]
tr_tile,func,fast,result_valid,setup,315.742,315.325,-0.417,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,func,fast,result_valid,hold,40.606,40.747,0.141,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,func,fast,scan_en,setup,,,,NO PATHS,,
tr_tile,func,fast,scan_en,hold,,,,NO PATHS,,
tr_tile,func,fast,scan_in,setup,590.460,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[3] -> gen_position[1].gen_polarization[1].u_detector.sample_q_3[5]_reg/SI
tr_tile,func,fast,scan_in,hold,12.171,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist scan_in[0] -> gen_position[0].gen_polarization[0].u_detector.radius_error_3[0]_reg/SI
tr_tile,func,fast,scan_out,setup,594.003,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist gen_position[0].gen_polarization[0].u_detector.threshold2[12]_reg/QN -> scan_out[1]
tr_tile,func,fast,scan_out,hold,34.076,,,NOT COMPARED,the functional model carries no scan arcs; the scan path is timed in shift,netlist tile_reset_reg/QN -> scan_out[2]
tr_tile,shift,slow,eq_valid,setup,6668.468,6668.648,0.180,PASS,,netlist eq_valid -> u_input_gate.u_icg/ENA; model eq_valid -> block/eq_valid
tr_tile,shift,slow,eq_valid,hold,37.890,37.639,-0.251,PASS,,netlist eq_valid -> stage_valid[1]_reg/D; model eq_valid -> block/eq_valid
tr_tile,shift,slow,eq_data,setup,6779.379,6779.338,-0.041,PASS,,netlist eq_data[96] -> gen_position[0].gen_polarization[0].in_phase[24]_reg/D; model eq_data[96] -> block/eq_data[96]
tr_tile,shift,slow,eq_data,hold,30.252,29.982,-0.269,PASS,,netlist eq_data[184] -> gen_position[1].gen_polarization[1].quadrature[16]_reg/D; model eq_data[184] -> block/eq_data[184]
tr_tile,shift,slow,coef1,setup,6600.125,6600.354,0.229,PASS,,netlist coef1[5] -> config_change_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,shift,slow,coef1,hold,43.386,43.095,-0.291,PASS,,netlist coef1[5] -> coef1_q[5]_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,shift,slow,coef2,setup,6582.739,6582.968,0.229,PASS,,netlist coef2[0] -> config_change_reg/D; model coef2[0] -> block/coef2[0]
tr_tile,shift,slow,coef2,hold,39.605,39.314,-0.291,PASS,,netlist coef2[3] -> coef2_q[3]_reg/D; model coef2[3] -> block/coef2[3]
tr_tile,shift,slow,threshold1,setup,6569.790,6570.020,0.230,PASS,,netlist threshold1[15] -> config_change_reg/D; model threshold1[15] -> block/threshold1[15]
tr_tile,shift,slow,threshold1,hold,39.831,39.539,-0.292,PASS,,netlist threshold1[4] -> gen_position[0].gen_polarization[0].u_detector.threshold1[4]_reg/D; model threshold1[4] -> block/threshold1[4]
tr_tile,shift,slow,threshold2,setup,6566.456,6566.682,0.226,PASS,,netlist threshold2[10] -> config_change_reg/D; model threshold2[10] -> block/threshold2[10]
tr_tile,shift,slow,threshold2,hold,51.063,50.774,-0.289,PASS,,netlist threshold2[12] -> gen_position[0].gen_polarization[0].u_detector.threshold2[12]_reg/D; model threshold2[12] -> block/threshold2[12]
tr_tile,shift,slow,radius0,setup,6568.993,6569.196,0.203,PASS,,netlist radius0[6] -> config_change_reg/D; model radius0[6] -> block/radius0[6]
tr_tile,shift,slow,radius0,hold,50.524,50.262,-0.262,PASS,,netlist radius0[9] -> gen_position[0].gen_polarization[0].u_detector.radius0[9]_reg/D; model radius0[9] -> block/radius0[9]
tr_tile,shift,slow,radius1,setup,6564.556,6564.782,0.227,PASS,,netlist radius1[6] -> config_change_reg/D; model radius1[6] -> block/radius1[6]
tr_tile,shift,slow,radius1,hold,40.366,40.075,-0.291,PASS,,netlist radius1[14] -> gen_position[0].gen_polarization[0].u_detector.radius1[14]_reg/D; model radius1[14] -> block/radius1[14]
tr_tile,shift,slow,radius2,setup,6583.067,6583.297,0.230,PASS,,netlist radius2[7] -> config_change_reg/D; model radius2[7] -> block/radius2[7]
tr_tile,shift,slow,radius2,hold,39.984,39.692,-0.292,PASS,,netlist radius2[2] -> gen_position[0].gen_polarization[0].u_detector.radius2[2]_reg/D; model radius2[2] -> block/radius2[2]
tr_tile,shift,slow,reset,setup,6808.977,6809.209,0.232,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,shift,slow,reset,hold,66.321,66.027,-0.294,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,shift,slow,result,setup,6854.848,6854.559,-0.289,PASS,,netlist result[0]_reg/QN -> result[0]; model block/result[0] -> result[0]
tr_tile,shift,slow,result,hold,81.688,81.766,0.079,PASS,,netlist result[10]_reg/QN -> result[10]; model block/result[10] -> result[10]
tr_tile,shift,slow,result_valid,setup,6860.566,6860.220,-0.346,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,shift,slow,result_valid,hold,87.906,88.017,0.110,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,shift,slow,scan_en,setup,,,,NO PATHS,,
tr_tile,shift,slow,scan_en,hold,,,,NO PATHS,,
tr_tile,shift,slow,scan_in,setup,6829.136,6829.328,0.192,PASS,,netlist scan_in[3] -> gen_position[1].gen_polarization[1].u_detector.sample_q_3[5]_reg/SI; model scan_in[3] -> block/scan_in[3]
tr_tile,shift,slow,scan_in,hold,34.426,34.200,-0.226,PASS,,netlist scan_in[0] -> gen_position[0].gen_polarization[0].u_detector.radius_error_3[0]_reg/SI; model scan_in[0] -> block/scan_in[0]
tr_tile,shift,slow,scan_out,setup,6815.798,6815.527,-0.271,PASS,,netlist gen_position[0].gen_polarization[0].u_detector.threshold2[12]_reg/QN -> scan_out[1]; model block/scan_out[1] -> scan_out[1]
tr_tile,shift,slow,scan_out,hold,76.180,76.254,0.074,PASS,,netlist tile_reset_reg/QN -> scan_out[2]; model block/scan_out[2] -> scan_out[2]
tr_tile,shift,typical,eq_valid,setup,6754.798,6755.016,0.218,PASS,,netlist eq_valid -> u_input_gate.u_icg/ENA; model eq_valid -> block/eq_valid
tr_tile,shift,typical,eq_valid,hold,26.884,26.559,-0.325,PASS,,netlist eq_valid -> stage_valid[1]_reg/D; model eq_valid -> block/eq_valid
tr_tile,shift,typical,eq_data,setup,6836.584,6836.616,0.032,PASS,,netlist eq_data[96] -> gen_position[0].gen_polarization[0].in_phase[24]_reg/D; model eq_data[96] -> block/eq_data[96]
tr_tile,shift,typical,eq_data,hold,17.029,16.695,-0.335,PASS,,netlist eq_data[184] -> gen_position[1].gen_polarization[1].quadrature[16]_reg/D; model eq_data[184] -> block/eq_data[184]
tr_tile,shift,typical,coef1,setup,6717.721,6717.985,0.264,PASS,,netlist coef1[5] -> config_change_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,shift,typical,coef1,hold,24.191,23.835,-0.356,PASS,,netlist coef1[5] -> coef1_q[5]_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,shift,typical,coef2,setup,6705.608,6705.873,0.265,PASS,,netlist coef2[0] -> config_change_reg/D; model coef2[0] -> block/coef2[0]
tr_tile,shift,typical,coef2,hold,21.403,21.047,-0.356,PASS,,netlist coef2[3] -> coef2_q[3]_reg/D; model coef2[3] -> block/coef2[3]
tr_tile,shift,typical,threshold1,setup,6696.010,6696.277,0.267,PASS,,netlist threshold1[15] -> config_change_reg/D; model threshold1[15] -> block/threshold1[15]
tr_tile,shift,typical,threshold1,hold,21.664,21.307,-0.357,PASS,,netlist threshold1[4] -> gen_position[0].gen_polarization[0].u_detector.threshold1[4]_reg/D; model threshold1[4] -> block/threshold1[4]
tr_tile,shift,typical,threshold2,setup,6693.615,6693.876,0.261,PASS,,netlist threshold2[10] -> config_change_reg/D; model threshold2[10] -> block/threshold2[10]
tr_tile,shift,typical,threshold2,hold,28.988,28.635,-0.353,PASS,,netlist threshold2[1] -> gen_position[0].gen_polarization[0].u_detector.threshold2[1]_reg/D; model threshold2[1] -> block/threshold2[1]
tr_tile,shift,typical,radius0,setup,6696.760,6696.999,0.239,PASS,,netlist radius0[6] -> config_change_reg/D; model radius0[6] -> block/radius0[6]
tr_tile,shift,typical,radius0,hold,29.015,28.684,-0.331,PASS,,netlist radius0[4] -> gen_position[0].gen_polarization[0].u_detector.radius0[4]_reg/D; model radius0[4] -> block/radius0[4]
tr_tile,shift,typical,radius1,setup,6693.263,6693.525,0.262,PASS,,netlist radius1[6] -> config_change_reg/D; model radius1[6] -> block/radius1[6]
tr_tile,shift,typical,radius1,hold,21.917,21.561,-0.356,PASS,,netlist radius1[14] -> gen_position[0].gen_polarization[0].u_detector.radius1[14]_reg/D; model radius1[14] -> block/radius1[14]
tr_tile,shift,typical,radius2,setup,6705.306,6705.572,0.266,PASS,,netlist radius2[7] -> config_change_reg/D; model radius2[7] -> block/radius2[7]
tr_tile,shift,typical,radius2,hold,21.759,21.403,-0.356,PASS,,netlist radius2[2] -> gen_position[0].gen_polarization[0].u_detector.radius2[2]_reg/D; model radius2[2] -> block/radius2[2]
tr_tile,shift,typical,reset,setup,6858.766,6859.031,0.265,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,shift,typical,reset,hold,42.185,41.822,-0.362,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,shift,typical,result,setup,6888.465,6888.181,-0.284,PASS,,netlist result[0]_reg/QN -> result[0]; model block/result[0] -> result[0]
tr_tile,shift,typical,result,hold,56.935,57.038,0.103,PASS,,netlist result[10]_reg/QN -> result[10]; model block/result[10] -> result[10]
tr_tile,shift,typical,result_valid,setup,6895.528,6895.187,-0.341,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,shift,typical,result_valid,hold,58.267,58.412,0.144,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,shift,typical,scan_en,setup,,,,NO PATHS,,
tr_tile,shift,typical,scan_en,hold,,,,NO PATHS,,
tr_tile,shift,typical,scan_in,setup,6868.507,6868.734,0.227,PASS,,netlist scan_in[3] -> gen_position[1].gen_polarization[1].u_detector.sample_q_3[5]_reg/SI; model scan_in[3] -> block/scan_in[3]
tr_tile,shift,typical,scan_in,hold,18.873,18.575,-0.298,PASS,,netlist scan_in[0] -> gen_position[0].gen_polarization[0].u_detector.radius_error_3[0]_reg/SI; model scan_in[0] -> block/scan_in[0]
tr_tile,shift,typical,scan_out,setup,6865.794,6865.511,-0.283,PASS,,netlist gen_position[0].gen_polarization[0].u_detector.threshold2[12]_reg/QN -> scan_out[1]; model block/scan_out[1] -> scan_out[1]
tr_tile,shift,typical,scan_out,hold,49.906,50.030,0.125,PASS,,netlist tile_reset_reg/QN -> scan_out[2]; model block/scan_out[2] -> scan_out[2]
tr_tile,shift,fast,eq_valid,setup,6797.795,6798.033,0.238,PASS,,netlist eq_valid -> u_input_gate.u_icg/ENA; model eq_valid -> block/eq_valid
tr_tile,shift,fast,eq_valid,hold,17.004,16.569,-0.435,PASS,,netlist eq_valid -> stage_valid[1]_reg/D; model eq_valid -> block/eq_valid
tr_tile,shift,fast,eq_data,setup,6868.699,6868.800,0.101,PASS,,netlist eq_data[96] -> gen_position[0].gen_polarization[0].in_phase[24]_reg/D; model eq_data[96] -> block/eq_data[96]
tr_tile,shift,fast,eq_data,hold,5.044,4.604,-0.440,PASS,,netlist eq_data[184] -> gen_position[1].gen_polarization[1].quadrature[16]_reg/D; model eq_data[184] -> block/eq_data[184]
tr_tile,shift,fast,coef1,setup,6780.914,6781.188,0.274,PASS,,netlist coef1[5] -> config_change_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,shift,fast,coef1,hold,14.671,14.209,-0.462,PASS,,netlist coef1[5] -> coef1_q[5]_reg/D; model coef1[5] -> block/coef1[5]
tr_tile,shift,fast,coef2,setup,6771.706,6771.980,0.274,PASS,,netlist coef2[0] -> config_change_reg/D; model coef2[0] -> block/coef2[0]
tr_tile,shift,fast,coef2,hold,12.717,12.255,-0.462,PASS,,netlist coef2[3] -> coef2_q[3]_reg/D; model coef2[3] -> block/coef2[3]
tr_tile,shift,fast,threshold1,setup,6764.181,6764.456,0.274,PASS,,netlist threshold1[15] -> config_change_reg/D; model threshold1[15] -> block/threshold1[15]
tr_tile,shift,fast,threshold1,hold,12.959,12.497,-0.462,PASS,,netlist threshold1[4] -> gen_position[0].gen_polarization[0].u_detector.threshold1[4]_reg/D; model threshold1[4] -> block/threshold1[4]
tr_tile,shift,fast,threshold2,setup,6762.351,6762.625,0.274,PASS,,netlist threshold2[10] -> config_change_reg/D; model threshold2[10] -> block/threshold2[10]
tr_tile,shift,fast,threshold2,hold,18.359,17.901,-0.459,PASS,,netlist threshold2[1] -> gen_position[0].gen_polarization[0].u_detector.threshold2[1]_reg/D; model threshold2[1] -> block/threshold2[1]
tr_tile,shift,fast,radius0,setup,6765.317,6765.568,0.250,PASS,,netlist radius0[6] -> config_change_reg/D; model radius0[6] -> block/radius0[6]
tr_tile,shift,fast,radius0,hold,18.170,17.733,-0.437,PASS,,netlist radius0[4] -> gen_position[0].gen_polarization[0].u_detector.radius0[4]_reg/D; model radius0[4] -> block/radius0[4]
tr_tile,shift,fast,radius1,setup,6762.286,6762.557,0.271,PASS,,netlist radius1[6] -> config_change_reg/D; model radius1[6] -> block/radius1[6]
tr_tile,shift,fast,radius1,hold,13.057,12.595,-0.462,PASS,,netlist radius1[14] -> gen_position[0].gen_polarization[0].u_detector.radius1[14]_reg/D; model radius1[14] -> block/radius1[14]
tr_tile,shift,fast,radius2,setup,6771.344,6771.621,0.277,PASS,,netlist radius2[7] -> config_change_reg/D; model radius2[7] -> block/radius2[7]
tr_tile,shift,fast,radius2,hold,12.890,12.428,-0.462,PASS,,netlist radius2[2] -> gen_position[0].gen_polarization[0].u_detector.radius2[2]_reg/D; model radius2[2] -> block/radius2[2]
tr_tile,shift,fast,reset,setup,6883.280,6883.556,0.276,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,shift,fast,reset,hold,25.843,25.375,-0.468,PASS,,netlist reset -> tile_reset_reg/D; model reset -> block/reset
tr_tile,shift,fast,result,setup,6907.021,6906.657,-0.364,PASS,,netlist result[0]_reg/QN -> result[0]; model block/result[0] -> result[0]
tr_tile,shift,fast,result,hold,41.774,41.884,0.110,PASS,,netlist result[10]_reg/QN -> result[10]; model block/result[10] -> result[10]
tr_tile,shift,fast,result_valid,setup,6915.742,6915.325,-0.417,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,shift,fast,result_valid,hold,40.606,40.747,0.141,PASS,,netlist result_valid_reg/QN -> result_valid; model block/result_valid -> result_valid
tr_tile,shift,fast,scan_en,setup,,,,NO PATHS,,
tr_tile,shift,fast,scan_en,hold,,,,NO PATHS,,
tr_tile,shift,fast,scan_in,setup,6890.459,6890.693,0.234,PASS,,netlist scan_in[3] -> gen_position[1].gen_polarization[1].u_detector.sample_q_3[5]_reg/SI; model scan_in[3] -> block/scan_in[3]
tr_tile,shift,fast,scan_in,hold,12.171,11.762,-0.408,PASS,,netlist scan_in[0] -> gen_position[0].gen_polarization[0].u_detector.radius_error_3[0]_reg/SI; model scan_in[0] -> block/scan_in[0]
tr_tile,shift,fast,scan_out,setup,6894.003,6893.654,-0.349,PASS,,netlist gen_position[0].gen_polarization[0].u_detector.threshold2[12]_reg/QN -> scan_out[1]; model block/scan_out[1] -> scan_out[1]
tr_tile,shift,fast,scan_out,hold,34.076,34.205,0.129,PASS,,netlist tile_reset_reg/QN -> scan_out[2]; model block/scan_out[2] -> scan_out[2]
