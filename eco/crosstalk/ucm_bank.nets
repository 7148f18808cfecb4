# Treated nets of the crosstalk ECO, written by scripts/xtalk_nets.py from the analyses build/xtalk/xtalk-1/tile (--sides setup hold --rule buffer, --guard 10.0 --guard-rule cells)
# --net-rule _0055_=spacing,cells
# --net-rule net88=buffer,cells
# --net-rule net91=buffer,cells
# _0055_ (held_row[42] to scan_out and to the SRAM's wd_in[42] through _1086_): a buffer after the flop or halfway to the port added more delay at SS than it took off the coupling, and the upper layers alone lengthened the net (runs eco2-1 and eco2-2); a spacing rule, routed first, with cells for the hold of wd_in[42], met both ends (run eco2-3)
# net88 and net91 (req_sig[38] and req_sig[40] into their flops): as guard entries alone their hold cells left the long wire on the weak input buffer, and setup missed (run eco2-2); a buffer after the input buffer, with the hold repair, meets both
# net	rule	reason
_0015_	cells	2.21 of 2.89 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[2] 7.8 ps; hold shift u_sram.u_memory/wd_in[2] 7.8 ps
_0047_	cells	2.65 of 2.88 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[34] 9.6 ps; hold shift u_sram.u_memory/wd_in[34] 9.6 ps
_0055_	spacing,cells	7.55 of 9.77 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[42] 4.7 ps; hold shift u_sram.u_memory/wd_in[42] 4.7 ps; setup func scan_out -0.1 ps
_0254_	cells	1.41 of 1.65 fF coupled; victim on the path to hold func compare_valid$_SDFF_PP0_/SI 6.5 ps; hold shift compare_valid$_SDFF_PP0_/SI 6.5 ps
_0286_	cells	0.48 of 0.72 fF coupled; victim on the path to hold func request_entry[23]$_DFF_P_/SI 9.1 ps; hold shift request_entry[23]$_DFF_P_/SI 9.1 ps
_0288_	cells	0.30 of 0.46 fF coupled; victim on the path to hold func compare_sig[33]$_DFF_P_/SI 10.0 ps; hold shift compare_sig[33]$_DFF_P_/SI 10.0 ps
_0535_	cells	2.63 of 2.69 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[2] 7.8 ps; hold shift u_sram.u_memory/wd_in[2] 7.8 ps
_0544_	cells	1.58 of 2.46 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[11] 5.3 ps; hold shift u_sram.u_memory/wd_in[11] 5.3 ps
_0545_	cells	2.90 of 3.68 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[12] 6.4 ps; hold shift u_sram.u_memory/wd_in[12] 6.4 ps
_0602_	cells	6.10 of 7.06 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[69] 3.0 ps; hold shift u_sram.u_memory/wd_in[69] 3.0 ps
_0603_	cells	4.62 of 5.44 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[70] 3.5 ps; hold shift u_sram.u_memory/wd_in[70] 3.5 ps
_0611_	cells	4.91 of 5.79 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[78] 2.7 ps; hold shift u_sram.u_memory/wd_in[78] 2.7 ps
_0613_	cells	7.50 of 8.45 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[80] 2.4 ps; hold shift u_sram.u_memory/wd_in[80] 2.4 ps
_0614_	cells	6.54 of 7.31 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[81] 4.3 ps; hold shift u_sram.u_memory/wd_in[81] 4.3 ps
_0615_	cells	5.16 of 6.30 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[82] 3.7 ps; hold shift u_sram.u_memory/wd_in[82] 3.7 ps
_0616_	cells	5.99 of 6.47 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[83] 2.7 ps; hold shift u_sram.u_memory/wd_in[83] 2.7 ps
_0617_	cells	7.35 of 7.98 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[84] 4.3 ps; hold shift u_sram.u_memory/wd_in[84] 4.3 ps
_0626_	cells	5.66 of 6.19 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[93] 2.2 ps; hold shift u_sram.u_memory/wd_in[93] 2.2 ps
_0644_	cells	4.15 of 4.44 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[111] 5.8 ps; hold shift u_sram.u_memory/wd_in[111] 5.8 ps
_0645_	cells	7.19 of 8.07 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[112] 1.8 ps; hold shift u_sram.u_memory/wd_in[112] 1.8 ps
_0648_	cells	3.88 of 5.10 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[115] 3.0 ps; hold shift u_sram.u_memory/wd_in[115] 3.0 ps
_0656_	cells	1.71 of 3.32 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[123] 5.5 ps; hold shift u_sram.u_memory/wd_in[123] 5.5 ps
_0658_	cells	4.10 of 4.85 fF coupled; victim on the path to hold func u_sram.u_memory/wd_in[125] 4.3 ps; hold shift u_sram.u_memory/wd_in[125] 4.3 ps
_0934_	cells	0.28 of 0.47 fF coupled; victim on the path to hold func request_valid$_SDFF_PP0_/D 9.3 ps; hold shift request_valid$_SDFF_PP0_/D 9.3 ps
net101	cells	1.83 of 2.11 fF coupled; victim on the path to hold func request_slot$_DFF_P_/D 7.1 ps; hold shift request_slot$_DFF_P_/D 7.1 ps
net103	buffer	1.60 of 2.25 fF coupled; victim on the path to hold func reset_held$_DFF_P_/D -1.6 ps; hold shift reset_held$_DFF_P_/D -1.6 ps; setup func request_valid$_SDFF_PP0_/D 1.9 ps
net104	buffer	2.85 of 4.16 fF coupled; victim on the path to hold func request_sig[2]$_DFF_P_/SI -4.1 ps; hold shift request_sig[2]$_DFF_P_/SI -4.1 ps
net105	buffer	3.85 of 4.64 fF coupled; victim on the path to hold func request_entry[0]$_DFF_P_/D -1.3 ps; hold shift request_entry[0]$_DFF_P_/D -1.3 ps
net106	buffer	4.73 of 5.41 fF coupled; victim on the path to hold func request_entry[10]$_DFF_P_/D -8.0 ps; hold shift request_entry[10]$_DFF_P_/D -8.0 ps; setup func request_entry[10]$_DFF_P_/D 8.6 ps
net107	buffer	4.23 of 5.58 fF coupled; victim on the path to hold func request_entry[11]$_DFF_P_/D -7.5 ps; hold shift request_entry[11]$_DFF_P_/D -7.5 ps; setup func request_entry[11]$_DFF_P_/D 3.5 ps
net108	buffer	4.87 of 5.83 fF coupled; victim on the path to hold func request_entry[12]$_DFF_P_/D -6.7 ps; hold shift request_entry[12]$_DFF_P_/D -6.7 ps; setup func request_entry[12]$_DFF_P_/D -4.2 ps
net109	buffer	4.59 of 5.12 fF coupled; victim on the path to hold func request_entry[13]$_DFF_P_/D -9.5 ps; hold shift request_entry[13]$_DFF_P_/D -9.5 ps
net110	buffer	3.63 of 4.10 fF coupled; victim on the path to hold func request_entry[14]$_DFF_P_/D -1.8 ps; hold shift request_entry[14]$_DFF_P_/D -1.8 ps
net111	buffer	4.55 of 5.58 fF coupled; victim on the path to hold func request_entry[15]$_DFF_P_/D -6.9 ps; hold shift request_entry[15]$_DFF_P_/D -6.9 ps; setup func request_entry[15]$_DFF_P_/D 1.7 ps
net112	buffer	5.33 of 6.62 fF coupled; victim on the path to hold func request_entry[16]$_DFF_P_/D -4.9 ps; hold shift request_entry[16]$_DFF_P_/D -4.9 ps; setup func request_entry[16]$_DFF_P_/D -24.7 ps
net113	buffer	3.96 of 4.31 fF coupled; victim on the path to hold func request_entry[17]$_DFF_P_/D -1.6 ps; hold shift request_entry[17]$_DFF_P_/D -1.6 ps
net115	buffer	4.68 of 5.70 fF coupled; victim on the path to hold func request_entry[19]$_DFF_P_/D -7.1 ps; hold shift request_entry[19]$_DFF_P_/D -7.1 ps; setup func request_entry[19]$_DFF_P_/D 0.9 ps
net116	buffer	5.22 of 6.26 fF coupled; victim on the path to hold func request_entry[1]$_DFF_P_/D -6.3 ps; hold shift request_entry[1]$_DFF_P_/D -6.3 ps; setup func request_entry[1]$_DFF_P_/D -14.5 ps
net117	buffer	4.30 of 5.19 fF coupled; victim on the path to hold func request_entry[20]$_DFF_P_/D -0.9 ps; hold shift request_entry[20]$_DFF_P_/D -0.9 ps; setup func request_entry[20]$_DFF_P_/D -3.6 ps
net118	buffer	5.02 of 6.01 fF coupled; victim on the path to hold func request_entry[21]$_DFF_P_/D -5.2 ps; hold shift request_entry[21]$_DFF_P_/D -5.2 ps; setup func request_entry[21]$_DFF_P_/D -9.5 ps
net119	buffer	4.42 of 5.06 fF coupled; victim on the path to hold func request_entry[22]$_DFF_P_/D -8.7 ps; hold shift request_entry[22]$_DFF_P_/D -8.7 ps
net120	buffer	4.03 of 5.33 fF coupled; victim on the path to hold func request_entry[23]$_DFF_P_/D -8.3 ps; hold shift request_entry[23]$_DFF_P_/D -8.3 ps; setup func request_entry[23]$_DFF_P_/D 9.6 ps
net121	buffer	5.04 of 6.05 fF coupled; victim on the path to hold func request_entry[24]$_DFF_P_/D -6.3 ps; hold shift request_entry[24]$_DFF_P_/D -6.3 ps; setup func request_entry[24]$_DFF_P_/D -8.5 ps
net122	buffer	4.85 of 6.43 fF coupled; victim on the path to hold func request_entry[25]$_DFF_P_/D -5.9 ps; hold shift request_entry[25]$_DFF_P_/D -5.9 ps; setup func request_entry[25]$_DFF_P_/D -20.6 ps
net123	buffer	4.99 of 6.47 fF coupled; victim on the path to hold func request_entry[26]$_DFF_P_/D -5.3 ps; hold shift request_entry[26]$_DFF_P_/D -5.3 ps; setup func request_entry[26]$_DFF_P_/D -21.4 ps
net124	buffer	4.34 of 5.67 fF coupled; victim on the path to hold func request_entry[27]$_DFF_P_/D -4.9 ps; hold shift request_entry[27]$_DFF_P_/D -4.9 ps; setup func request_entry[27]$_DFF_P_/D -0.9 ps
net125	buffer	6.02 of 7.56 fF coupled; victim on the path to hold func request_entry[28]$_DFF_P_/D -3.9 ps; hold shift request_entry[28]$_DFF_P_/D -3.9 ps
net126	buffer	3.95 of 4.63 fF coupled; victim on the path to hold func request_entry[29]$_DFF_P_/D -9.2 ps; hold shift request_entry[29]$_DFF_P_/D -9.2 ps
net127	buffer	4.06 of 4.73 fF coupled; victim on the path to hold func request_entry[2]$_DFF_P_/D -9.5 ps; hold shift request_entry[2]$_DFF_P_/D -9.5 ps
net128	buffer	4.50 of 4.82 fF coupled; victim on the path to hold func request_entry[30]$_DFF_P_/D -8.2 ps; hold shift request_entry[30]$_DFF_P_/D -8.2 ps
net129	buffer	4.24 of 5.13 fF coupled; victim on the path to hold func request_entry[31]$_DFF_P_/D -1.1 ps; hold shift request_entry[31]$_DFF_P_/D -1.1 ps; setup func request_entry[31]$_DFF_P_/D -1.7 ps
net130	buffer	5.63 of 6.69 fF coupled; victim on the path to hold func request_entry[32]$_DFF_P_/D -4.6 ps; hold shift request_entry[32]$_DFF_P_/D -4.6 ps; setup func request_entry[32]$_DFF_P_/D -26.7 ps
net131	buffer	4.17 of 5.05 fF coupled; victim on the path to hold func request_entry[33]$_DFF_P_/D -0.7 ps; hold shift request_entry[33]$_DFF_P_/D -0.7 ps; setup func request_entry[33]$_DFF_P_/D 0.5 ps
net132	buffer	5.15 of 5.69 fF coupled; victim on the path to hold func request_entry[34]$_DFF_P_/D -6.7 ps; hold shift request_entry[34]$_DFF_P_/D -6.7 ps; setup func request_entry[34]$_DFF_P_/D 0.6 ps
net133	buffer	8.21 of 9.77 fF coupled; victim on the path to hold func request_entry[35]$_DFF_P_/D 1.2 ps; hold shift request_entry[35]$_DFF_P_/D 1.2 ps; setup func request_entry[35]$_DFF_P_/D -21.2 ps
net134	buffer	5.57 of 7.39 fF coupled; victim on the path to hold func request_entry[36]$_DFF_P_/D -5.8 ps; hold shift request_entry[36]$_DFF_P_/D -5.8 ps
net135	buffer	6.30 of 7.79 fF coupled; victim on the path to hold func request_entry[37]$_DFF_P_/D -4.3 ps; hold shift request_entry[37]$_DFF_P_/D -4.3 ps
net136	buffer	6.30 of 8.08 fF coupled; victim on the path to hold func request_entry[38]$_DFF_P_/D -3.7 ps; hold shift request_entry[38]$_DFF_P_/D -3.7 ps
net137	buffer	5.71 of 6.65 fF coupled; victim on the path to hold func request_entry[39]$_DFF_P_/D -2.3 ps; hold shift request_entry[39]$_DFF_P_/D -2.3 ps; setup func request_entry[39]$_DFF_P_/D -26.7 ps
net138	buffer	4.13 of 5.11 fF coupled; victim on the path to hold func request_entry[3]$_DFF_P_/D -8.5 ps; hold shift request_entry[3]$_DFF_P_/D -8.5 ps
net139	buffer	4.91 of 6.52 fF coupled; victim on the path to hold func request_entry[40]$_DFF_P_/D -5.7 ps; hold shift request_entry[40]$_DFF_P_/D -5.7 ps; setup func request_entry[40]$_DFF_P_/D -21.8 ps
net140	buffer	5.43 of 6.25 fF coupled; victim on the path to hold func request_entry[41]$_DFF_P_/D -4.1 ps; hold shift request_entry[41]$_DFF_P_/D -4.1 ps; setup func request_entry[41]$_DFF_P_/D -15.6 ps
net141	buffer	5.27 of 6.74 fF coupled; victim on the path to hold func request_entry[42]$_DFF_P_/D -4.1 ps; hold shift request_entry[42]$_DFF_P_/D -4.1 ps
net142	buffer	6.70 of 7.48 fF coupled; victim on the path to hold func request_entry[43]$_DFF_P_/D -1.5 ps; hold shift request_entry[43]$_DFF_P_/D -1.5 ps; setup func request_entry[43]$_DFF_P_/D -47.7 ps
net143	buffer	5.94 of 6.80 fF coupled; victim on the path to hold func request_entry[44]$_DFF_P_/D -3.7 ps; hold shift request_entry[44]$_DFF_P_/D -3.7 ps; setup func request_entry[44]$_DFF_P_/D -28.6 ps
net144	buffer	4.56 of 5.45 fF coupled; victim on the path to hold func request_entry[45]$_DFF_P_/D -1.6 ps; hold shift request_entry[45]$_DFF_P_/D -1.6 ps; setup func request_entry[45]$_DFF_P_/D -11.4 ps
net145	buffer	5.39 of 6.50 fF coupled; victim on the path to hold func request_entry[46]$_DFF_P_/D -4.8 ps; hold shift request_entry[46]$_DFF_P_/D -4.8 ps; setup func request_entry[46]$_DFF_P_/D -20.8 ps
net146	buffer	5.62 of 6.99 fF coupled; victim on the path to hold func request_entry[47]$_DFF_P_/D -3.4 ps; hold shift request_entry[47]$_DFF_P_/D -3.4 ps; setup func request_entry[47]$_DFF_P_/D -5.4 ps
net147	buffer	4.10 of 5.02 fF coupled; victim on the path to hold func request_entry[48]$_DFF_P_/D -8.1 ps; hold shift request_entry[48]$_DFF_P_/D -8.1 ps
net148	buffer	5.57 of 6.43 fF coupled; victim on the path to hold func request_entry[49]$_DFF_P_/D -5.5 ps; hold shift request_entry[49]$_DFF_P_/D -5.5 ps; setup func request_entry[49]$_DFF_P_/D -19.4 ps
net150	buffer	5.41 of 6.73 fF coupled; victim on the path to hold func request_entry[50]$_DFF_P_/D -4.2 ps; hold shift request_entry[50]$_DFF_P_/D -4.2 ps; setup func request_entry[50]$_DFF_P_/D -28.5 ps
net151	buffer	4.34 of 5.30 fF coupled; victim on the path to hold func request_entry[51]$_DFF_P_/D -8.5 ps; hold shift request_entry[51]$_DFF_P_/D -8.5 ps
net152	buffer	8.69 of 10.86 fF coupled; victim on the path to hold func request_entry[52]$_DFF_P_/D 2.7 ps; hold shift request_entry[52]$_DFF_P_/D 2.7 ps; setup func request_entry[52]$_DFF_P_/D -41.8 ps
net153	buffer	6.57 of 8.24 fF coupled; victim on the path to hold func request_entry[53]$_DFF_P_/D -2.7 ps; hold shift request_entry[53]$_DFF_P_/D -2.7 ps; setup func request_entry[53]$_DFF_P_/D 7.8 ps
net154	buffer	3.71 of 4.46 fF coupled; victim on the path to hold func request_entry[54]$_DFF_P_/D -1.3 ps; hold shift request_entry[54]$_DFF_P_/D -1.3 ps
net155	buffer	9.63 of 11.24 fF coupled; victim on the path to hold func request_entry[55]$_DFF_P_/D 3.7 ps; hold shift request_entry[55]$_DFF_P_/D 3.7 ps; setup func request_entry[55]$_DFF_P_/D -47.7 ps
net156	buffer	4.78 of 5.42 fF coupled; victim on the path to hold func request_entry[56]$_DFF_P_/D -0.2 ps; hold shift request_entry[56]$_DFF_P_/D -0.2 ps; setup func request_entry[56]$_DFF_P_/D -9.2 ps
net158	buffer	9.02 of 10.58 fF coupled; victim on the path to hold func request_entry[58]$_DFF_P_/D 1.8 ps; hold shift request_entry[58]$_DFF_P_/D 1.8 ps; setup func request_entry[58]$_DFF_P_/D -34.5 ps
net159	buffer	4.62 of 5.53 fF coupled; victim on the path to hold func request_entry[59]$_DFF_P_/D -6.4 ps; hold shift request_entry[59]$_DFF_P_/D -6.4 ps; setup func request_entry[59]$_DFF_P_/D 5.2 ps
net160	buffer	4.86 of 5.61 fF coupled; victim on the path to hold func request_entry[5]$_DFF_P_/D -7.4 ps; hold shift request_entry[5]$_DFF_P_/D -7.4 ps; setup func request_entry[5]$_DFF_P_/D 3.7 ps
net161	buffer	7.07 of 8.57 fF coupled; victim on the path to hold func request_entry[60]$_DFF_P_/D -1.3 ps; hold shift request_entry[60]$_DFF_P_/D -1.3 ps; setup func request_entry[60]$_DFF_P_/D 1.1 ps
net162	buffer	8.86 of 10.54 fF coupled; victim on the path to hold func request_entry[61]$_DFF_P_/D 3.1 ps; hold shift request_entry[61]$_DFF_P_/D 3.1 ps; setup func request_entry[61]$_DFF_P_/D -35.0 ps
net163	buffer	8.63 of 10.20 fF coupled; victim on the path to hold func request_entry[62]$_DFF_P_/D 4.3 ps; hold shift request_entry[62]$_DFF_P_/D 4.3 ps; setup func request_entry[62]$_DFF_P_/D -31.5 ps
net164	buffer	8.54 of 10.34 fF coupled; victim on the path to hold func request_entry[63]$_DFF_P_/D 2.4 ps; hold shift request_entry[63]$_DFF_P_/D 2.4 ps; setup func request_entry[63]$_DFF_P_/D -32.2 ps
net47	cells	1.52 of 2.13 fF coupled; victim on the path to hold func request_op[0]$_DFF_P_/D 7.8 ps; hold shift request_op[0]$_DFF_P_/D 7.8 ps
net49	buffer	3.00 of 3.57 fF coupled; victim on the path to hold func request_row[0]$_DFF_P_/D -1.6 ps; hold shift request_row[0]$_DFF_P_/D -1.6 ps
net50	buffer	3.63 of 4.22 fF coupled; victim on the path to hold func request_row[1]$_DFF_P_/D -1.3 ps; hold shift request_row[1]$_DFF_P_/D -1.3 ps
net51	buffer	5.12 of 5.72 fF coupled; victim on the path to hold func request_row[2]$_DFF_P_/D -0.7 ps; hold shift request_row[2]$_DFF_P_/D -0.7 ps; setup func request_row[2]$_DFF_P_/D -16.5 ps
net52	buffer	5.07 of 5.69 fF coupled; victim on the path to hold func request_row[3]$_DFF_P_/D -0.5 ps; hold shift request_row[3]$_DFF_P_/D -0.5 ps; setup func request_row[3]$_DFF_P_/D -16.1 ps
net53	buffer	4.88 of 5.44 fF coupled; victim on the path to hold func request_row[4]$_DFF_P_/D -0.8 ps; hold shift request_row[4]$_DFF_P_/D -0.8 ps; setup func request_row[4]$_DFF_P_/D -8.0 ps
net54	buffer	8.88 of 10.44 fF coupled; victim on the path to hold func request_row[5]$_DFF_P_/D -0.1 ps; hold shift request_row[5]$_DFF_P_/D -0.1 ps; setup func request_row[5]$_DFF_P_/D -30.8 ps
net55	buffer	9.07 of 10.68 fF coupled; victim on the path to hold func request_row[6]$_DFF_P_/D 2.5 ps; hold shift request_row[6]$_DFF_P_/D 2.5 ps; setup func request_row[6]$_DFF_P_/D -38.8 ps
net56	buffer	9.74 of 11.22 fF coupled; victim on the path to hold func request_row[7]$_DFF_P_/D 0.5 ps; hold shift request_row[7]$_DFF_P_/D 0.5 ps; setup func request_row[7]$_DFF_P_/D -42.6 ps
net75	cells	1.51 of 1.76 fF coupled; victim on the path to hold func request_sig[26]$_DFF_P_/D 7.7 ps; hold shift request_sig[26]$_DFF_P_/D 7.7 ps
net76	cells	2.64 of 2.81 fF coupled; victim on the path to hold func request_sig[27]$_DFF_P_/D 9.2 ps; hold shift request_sig[27]$_DFF_P_/D 9.2 ps
net77	cells	1.37 of 2.00 fF coupled; victim on the path to hold func request_sig[28]$_DFF_P_/D 6.6 ps; hold shift request_sig[28]$_DFF_P_/D 6.6 ps
net81	cells	1.61 of 1.95 fF coupled; victim on the path to hold func request_sig[31]$_DFF_P_/D 6.7 ps; hold shift request_sig[31]$_DFF_P_/D 6.7 ps
net85	cells	1.51 of 2.11 fF coupled; victim on the path to hold func request_sig[35]$_DFF_P_/D 8.1 ps; hold shift request_sig[35]$_DFF_P_/D 8.1 ps
net86	cells	1.82 of 2.16 fF coupled; victim on the path to hold func request_sig[36]$_DFF_P_/D 6.9 ps; hold shift request_sig[36]$_DFF_P_/D 6.9 ps
net87	buffer	1.35 of 2.42 fF coupled; victim on the path to hold func request_sig[37]$_DFF_P_/D -0.4 ps; hold shift request_sig[37]$_DFF_P_/D -0.4 ps
net88	buffer,cells	2.20 of 2.67 fF coupled; victim on the path to hold func request_sig[38]$_DFF_P_/D 0.3 ps; hold shift request_sig[38]$_DFF_P_/D 0.3 ps
net89	cells	1.20 of 1.78 fF coupled; victim on the path to hold func request_sig[39]$_DFF_P_/D 6.7 ps; hold shift request_sig[39]$_DFF_P_/D 6.7 ps
net91	buffer,cells	2.01 of 2.51 fF coupled; victim on the path to hold func request_sig[40]$_DFF_P_/D 0.7 ps; hold shift request_sig[40]$_DFF_P_/D 0.7 ps
net92	cells	1.44 of 1.91 fF coupled; victim on the path to hold func request_sig[41]$_DFF_P_/D 8.0 ps; hold shift request_sig[41]$_DFF_P_/D 8.0 ps
net94	cells	1.78 of 2.34 fF coupled; victim on the path to hold func request_sig[43]$_DFF_P_/D 8.7 ps; hold shift request_sig[43]$_DFF_P_/D 8.7 ps
