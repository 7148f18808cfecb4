# Treated nets of the crosstalk ECO, written by scripts/xtalk_nets.py from the analyses build/xtalk/xtalk-2/top (--sides hold --rule cells, --guard 5.0 --guard-rule cells)
# Hold only: the top's setup misses at SS in function are open in signoff/pending; hold ends that meet the target by under 5 ps are treated too
# net	rule	reason
_002800_	cells	17.90 of 23.18 fF coupled; victim on the path to hold func u_lanes.pass_index[1]$_DFFE_PP_/D -3.1 ps; hold shift u_lanes.pass_index[1]$_DFFE_PP_/D -3.1 ps
_006690_	cells	23.82 of 31.22 fF coupled; victim on the path to hold func u_resolve.dom_sig[17]$_DFFE_PP_/SI 2.0 ps; hold shift u_resolve.dom_sig[17]$_DFFE_PP_/SI 2.0 ps
_006700_	cells	18.39 of 29.34 fF coupled; victim on the path to hold func u_resolve.dom_sig[29]$_DFFE_PP_/SI 3.3 ps; hold shift u_resolve.dom_sig[29]$_DFFE_PP_/SI 3.3 ps
net56934	cells	4.79 of 8.93 fF coupled; victim on the path to hold func u_req_in.pin_user[10]$_DFF_P_/D -7.7 ps; hold shift u_req_in.pin_user[10]$_DFF_P_/D -7.7 ps
net56936	cells	5.31 of 9.83 fF coupled; victim on the path to hold func u_req_in.pin_user[12]$_DFF_P_/D -10.1 ps; hold shift u_req_in.pin_user[12]$_DFF_P_/D -10.1 ps
net56941	cells	5.23 of 9.91 fF coupled; victim on the path to hold func u_req_in.pin_user[2]$_DFF_P_/D -9.6 ps; hold shift u_req_in.pin_user[2]$_DFF_P_/D -9.6 ps
net56943	cells	5.08 of 8.18 fF coupled; victim on the path to hold func u_req_in.pin_user[4]$_DFF_P_/D -3.3 ps; hold shift u_req_in.pin_user[4]$_DFF_P_/D -3.3 ps
net56944	cells	5.53 of 10.47 fF coupled; victim on the path to hold func u_req_in.pin_user[5]$_DFF_P_/D -6.7 ps; hold shift u_req_in.pin_user[5]$_DFF_P_/D -6.7 ps
net56945	cells	4.89 of 8.84 fF coupled; victim on the path to hold func u_req_in.pin_user[6]$_DFF_P_/D -3.5 ps; hold shift u_req_in.pin_user[6]$_DFF_P_/D -3.5 ps
net56946	cells	6.37 of 11.44 fF coupled; victim on the path to hold func u_req_in.pin_user[7]$_DFF_P_/D -3.8 ps; hold shift u_req_in.pin_user[7]$_DFF_P_/D -3.8 ps
net56947	cells	4.88 of 7.78 fF coupled; victim on the path to hold func u_req_in.pin_user[8]$_DFF_P_/D -3.2 ps; hold shift u_req_in.pin_user[8]$_DFF_P_/D -3.2 ps
net56948	cells	4.88 of 6.68 fF coupled; victim on the path to hold func u_req_in.pin_user[9]$_DFF_P_/D -7.4 ps; hold shift u_req_in.pin_user[9]$_DFF_P_/D -7.4 ps
net57019	cells	4.92 of 7.73 fF coupled; victim on the path to hold func u_lanes.g_lane[5].u_lane.finish[17]$_DFFE_PP_/SI -5.0 ps; hold shift u_lanes.g_lane[5].u_lane.finish[17]$_DFFE_PP_/SI -5.0 ps
net57027	cells	5.57 of 9.35 fF coupled; victim on the path to hold func u_normalizer.norm_name[137]$_DFFE_PP_/SI -4.1 ps; hold shift u_normalizer.norm_name[137]$_DFFE_PP_/SI -4.1 ps
net57032	cells	5.35 of 8.89 fF coupled; victim on the path to hold func u_req_in.skid_data[18]$_DFFE_PP_/SI 1.3 ps; hold shift u_req_in.skid_data[18]$_DFFE_PP_/SI 1.3 ps
net57348	cells	13.15 of 19.96 fF coupled; victim on the path to hold func u_req_in.pin_user[4]$_DFF_P_/D -3.3 ps; hold shift u_req_in.pin_user[4]$_DFF_P_/D -3.3 ps
net57349	cells	13.20 of 19.53 fF coupled; victim on the path to hold func u_req_in.pin_user[6]$_DFF_P_/D -3.5 ps; hold shift u_req_in.pin_user[6]$_DFF_P_/D -3.5 ps
net57350	cells	10.73 of 18.24 fF coupled; victim on the path to hold func u_req_in.pin_user[9]$_DFF_P_/D -7.4 ps; hold shift u_req_in.pin_user[9]$_DFF_P_/D -7.4 ps
net57411	cells	3.89 of 5.12 fF coupled; victim on the path to hold func u_lanes.g_lane[5].u_lane.finish[17]$_DFFE_PP_/SI -5.0 ps; hold shift u_lanes.g_lane[5].u_lane.finish[17]$_DFFE_PP_/SI -5.0 ps
net73191	cells	10.91 of 15.15 fF coupled; victim on the path to hold func u_req_in.pin_user[10]$_DFF_P_/D -7.7 ps; hold shift u_req_in.pin_user[10]$_DFF_P_/D -7.7 ps
net73192	cells	10.27 of 14.85 fF coupled; victim on the path to hold func u_req_in.pin_user[12]$_DFF_P_/D -10.1 ps; hold shift u_req_in.pin_user[12]$_DFF_P_/D -10.1 ps
net73193	cells	11.26 of 15.03 fF coupled; victim on the path to hold func u_req_in.pin_user[13]$_DFF_P_/D -7.8 ps; hold shift u_req_in.pin_user[13]$_DFF_P_/D -7.8 ps
net73194	cells	11.46 of 15.70 fF coupled; victim on the path to hold func u_req_in.pin_user[14]$_DFF_P_/D -5.8 ps; hold shift u_req_in.pin_user[14]$_DFF_P_/D -5.8 ps
net73195	cells	10.88 of 16.12 fF coupled; victim on the path to hold func u_req_in.pin_user[2]$_DFF_P_/D -9.6 ps; hold shift u_req_in.pin_user[2]$_DFF_P_/D -9.6 ps
net73196	cells	10.87 of 15.04 fF coupled; victim on the path to hold func u_req_in.pin_user[5]$_DFF_P_/D -6.7 ps; hold shift u_req_in.pin_user[5]$_DFF_P_/D -6.7 ps
net73197	cells	11.25 of 16.20 fF coupled; victim on the path to hold func u_req_in.pin_user[7]$_DFF_P_/D -3.8 ps; hold shift u_req_in.pin_user[7]$_DFF_P_/D -3.8 ps
net74549	cells	16.09 of 24.46 fF coupled; victim on the path to hold func u_req_in.pin_user[3]$_DFF_P_/D 3.4 ps; hold shift u_req_in.pin_user[3]$_DFF_P_/D 3.4 ps
net74570	cells	7.13 of 11.28 fF coupled; victim on the path to hold func u_path_probe.first_state[115]$_DFFE_PP_/SI 4.2 ps; hold shift u_path_probe.first_state[115]$_DFFE_PP_/SI 4.2 ps
net74571	cells	6.52 of 11.61 fF coupled; victim on the path to hold func u_path_probe.first_state[115]$_DFFE_PP_/SI 4.2 ps; hold shift u_path_probe.first_state[115]$_DFFE_PP_/SI 4.2 ps
net74574	cells	5.86 of 7.12 fF coupled; victim on the path to hold func u_lanes.g_lane[5].u_lane.finish[17]$_DFFE_PP_/SI -5.0 ps; hold shift u_lanes.g_lane[5].u_lane.finish[17]$_DFFE_PP_/SI -5.0 ps
net74575	cells	3.40 of 4.87 fF coupled; victim on the path to hold func u_lanes.g_lane[5].u_lane.finish[17]$_DFFE_PP_/SI -5.0 ps; hold shift u_lanes.g_lane[5].u_lane.finish[17]$_DFFE_PP_/SI -5.0 ps
net78758	cells	5.94 of 9.09 fF coupled; victim on the path to hold func u_req_in.pin_user[8]$_DFF_P_/D -3.2 ps; hold shift u_req_in.pin_user[8]$_DFF_P_/D -3.2 ps
