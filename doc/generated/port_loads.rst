.. ====================================================================
.. port_loads.rst
.. Port transitions and input loads of both revisions
.. ====================================================================

.. Written by eco/port_loads.py from the routed views of both
.. revisions (make port-loads). Do not edit by hand.

The transition at each output pin at the slow corner, with the 10 fF
load of section 5, is listed below, from flat timing of the routed
netlist on the slow SPEF of each revision's views.

================= ========= ================
Port              Base (ns) Late change (ns)
================= ========= ================
``apb_rdata[0]``  0.115     0.115
``apb_rdata[1]``  0.134     0.134
``apb_rdata[2]``  0.093     0.093
``apb_rdata[3]``  0.154     0.154
``apb_rdata[4]``  0.122     0.122
``apb_rdata[5]``  0.119     0.119
``apb_rdata[6]``  0.109     0.109
``apb_rdata[7]``  0.112     0.112
``apb_rdata[8]``  0.106     0.106
``apb_rdata[9]``  0.106     0.106
``apb_rdata[10]`` 0.095     0.095
``apb_rdata[11]`` 0.101     0.101
``apb_rdata[12]`` 0.111     0.111
``apb_rdata[13]`` 0.087     0.087
``apb_rdata[14]`` 0.134     0.134
``apb_rdata[15]`` 0.111     0.111
``apb_rdata[16]`` 0.171     0.171
``apb_rdata[17]`` 0.159     0.159
``apb_rdata[18]`` 0.137     0.137
``apb_rdata[19]`` 0.117     0.117
``apb_rdata[20]`` 0.123     0.123
``apb_rdata[21]`` 0.134     0.134
``apb_rdata[22]`` 0.086     0.086
``apb_rdata[23]`` 0.086     0.086
``apb_rdata[24]`` 0.156     0.156
``apb_rdata[25]`` 0.086     0.086
``apb_rdata[26]`` 0.151     0.151
``apb_rdata[27]`` 0.127     0.127
``apb_rdata[28]`` 0.141     0.141
``apb_rdata[29]`` 0.085     0.085
``apb_rdata[30]`` 0.156     0.156
``apb_rdata[31]`` 0.087     0.087
``apb_ready``     0.114     0.114
``apb_slverr``    0.137     0.137
``rec_data[0]``   0.087     0.138
``rec_data[1]``   0.084     0.130
``rec_data[2]``   0.086     0.134
``rec_data[3]``   0.084     0.148
``rec_data[4]``   0.179     0.133
``rec_data[5]``   0.090     0.142
``rec_data[6]``   0.092     0.144
``rec_data[7]``   0.086     0.126
``rec_data[8]``   0.085     0.130
``rec_data[9]``   0.087     0.143
``rec_data[10]``  0.084     0.154
``rec_data[11]``  0.086     0.192
``rec_data[12]``  0.088     0.144
``rec_data[13]``  0.088     0.154
``rec_data[14]``  0.098     0.137
``rec_data[15]``  0.099     0.139
``rec_data[16]``  0.101     0.174
``rec_data[17]``  0.101     0.121
``rec_data[18]``  0.102     0.135
``rec_data[19]``  0.107     0.139
``rec_data[20]``  0.107     0.140
``rec_data[21]``  0.107     0.131
``rec_data[22]``  0.116     0.123
``rec_data[23]``  0.130     0.116
``rec_data[24]``  0.104     0.134
``rec_data[25]``  0.117     0.138
``rec_data[26]``  0.130     0.125
``rec_data[27]``  0.129     0.124
``rec_data[28]``  0.123     0.152
``rec_data[29]``  0.113     0.136
``rec_data[30]``  0.147     0.146
``rec_data[31]``  0.115     0.128
``rec_data[32]``  0.133     0.149
``rec_data[33]``  0.119     0.127
``rec_data[34]``  0.171     0.130
``rec_data[35]``  0.176     0.139
``rec_data[36]``  0.110     0.123
``rec_data[37]``  0.138     0.123
``rec_data[38]``  0.201     0.141
``rec_data[39]``  0.204     0.143
``rec_data[40]``  0.194     0.270
``rec_data[41]``  0.226     0.130
``rec_data[42]``  0.184     0.188
``rec_data[43]``  0.180     0.185
``rec_data[44]``  0.182     0.189
``rec_data[45]``  0.197     0.179
``rec_data[46]``  0.197     0.224
``rec_data[47]``  0.203     0.208
``rec_data[48]``  0.189     0.194
``rec_data[49]``  0.219     0.199
``rec_data[50]``  0.213     0.185
``rec_data[51]``  0.179     0.191
``rec_data[52]``  0.239     0.181
``rec_data[53]``  0.201     0.240
``rec_data[54]``  0.231     0.358
``rec_data[55]``  0.214     0.239
``rec_data[56]``  0.246     0.225
``rec_data[57]``  0.256     0.198
``rec_data[58]``  0.255     0.230
``rec_data[59]``  0.223     0.269
``rec_data[60]``  0.230     0.198
``rec_data[61]``  0.222     0.199
``rec_data[62]``  0.239     0.194
``rec_data[63]``  0.159     0.186
``rec_valid``     0.083     0.140
``scan_out[0]``   0.152     0.152
``scan_out[1]``   0.100     0.100
``scan_out[2]``   0.220     0.220
``scan_out[3]``   0.192     0.192
``scan_out[4]``   0.162     0.162
``scan_out[5]``   0.200     0.200
``scan_out[6]``   0.175     0.175
``scan_out[7]``   0.180     0.180
``scan_out[8]``   0.151     0.151
``scan_out[9]``   0.231     0.231
``scan_out[10]``  0.206     0.206
``scan_out[11]``  0.136     0.136
``scan_out[12]``  0.152     0.152
``scan_out[13]``  0.170     0.170
``scan_out[14]``  0.164     0.164
``scan_out[15]``  0.160     0.160
``scan_out[16]``  0.162     0.162
``scan_out[17]``  0.147     0.147
``scan_out[18]``  0.127     0.127
``scan_out[19]``  0.152     0.152
``scan_out[20]``  0.130     0.130
``scan_out[21]``  0.128     0.128
``scan_out[22]``  0.141     0.141
``scan_out[23]``  0.114     0.114
``scan_out[24]``  0.116     0.116
``scan_out[25]``  0.114     0.114
``scan_out[26]``  0.112     0.112
``scan_out[27]``  0.148     0.148
``scan_out[28]``  0.120     0.120
``scan_out[29]``  0.130     0.130
``scan_out[30]``  0.118     0.118
``scan_out[31]``  0.127     0.127
================= ========= ================

The capacitance of each input pin at the slow corner, wire and cell pins
together, is listed below from the same views. The clock pins carry the
first stage of the clock tree.

================= ========= ================
Port              Base (fF) Late change (fF)
================= ========= ================
``apb_addr[0]``   0.1       0.1
``apb_addr[1]``   0.1       0.1
``apb_addr[2]``   15.5      15.5
``apb_addr[3]``   14.0      14.0
``apb_addr[4]``   16.6      16.6
``apb_addr[5]``   16.1      16.1
``apb_addr[6]``   17.0      17.0
``apb_addr[7]``   20.8      20.8
``apb_addr[8]``   17.0      17.0
``apb_addr[9]``   18.0      18.0
``apb_addr[10]``  12.2      12.2
``apb_addr[11]``  16.4      16.4
``apb_clk``       12.5      12.5
``apb_enable``    11.5      11.5
``apb_rst_n``     6.7       6.7
``apb_sel``       9.6       9.6
``apb_wdata[0]``  16.4      16.4
``apb_wdata[1]``  12.3      12.3
``apb_wdata[2]``  19.9      19.9
``apb_wdata[3]``  20.1      20.1
``apb_wdata[4]``  11.6      11.6
``apb_wdata[5]``  19.8      19.8
``apb_wdata[6]``  22.3      22.3
``apb_wdata[7]``  21.8      21.8
``apb_wdata[8]``  21.8      21.8
``apb_wdata[9]``  27.2      27.2
``apb_wdata[10]`` 24.8      24.8
``apb_wdata[11]`` 18.6      18.6
``apb_wdata[12]`` 0.1       0.1
``apb_wdata[13]`` 0.1       0.1
``apb_wdata[14]`` 0.1       0.1
``apb_wdata[15]`` 0.1       0.1
``apb_wdata[16]`` 0.1       0.1
``apb_wdata[17]`` 0.1       0.1
``apb_wdata[18]`` 0.1       0.1
``apb_wdata[19]`` 0.1       0.1
``apb_wdata[20]`` 0.1       0.1
``apb_wdata[21]`` 0.1       0.1
``apb_wdata[22]`` 0.1       0.1
``apb_wdata[23]`` 0.1       0.1
``apb_wdata[24]`` 0.1       0.1
``apb_wdata[25]`` 0.1       0.1
``apb_wdata[26]`` 0.1       0.1
``apb_wdata[27]`` 0.1       0.1
``apb_wdata[28]`` 0.1       0.1
``apb_wdata[29]`` 0.1       0.1
``apb_wdata[30]`` 0.1       0.1
``apb_wdata[31]`` 0.1       0.1
``apb_write``     11.7      11.7
``clk``           18.6      18.6
``pix_data[0]``   4.2       4.2
``pix_data[1]``   3.5       3.5
``pix_data[2]``   3.4       3.4
``pix_data[3]``   3.7       3.7
``pix_data[4]``   15.7      15.7
``pix_data[5]``   4.7       4.7
``pix_data[6]``   11.4      11.4
``pix_data[7]``   4.9       4.9
``pix_data[8]``   17.1      17.1
``pix_data[9]``   12.1      12.1
``pix_data[10]``  5.5       5.5
``pix_data[11]``  7.9       7.9
``pix_data[12]``  6.2       6.2
``pix_data[13]``  6.8       6.8
``pix_data[14]``  4.5       4.5
``pix_data[15]``  5.7       5.7
``pix_data[16]``  4.2       4.2
``pix_data[17]``  3.6       3.6
``pix_data[18]``  3.9       3.9
``pix_data[19]``  4.0       4.0
``pix_data[20]``  4.2       4.2
``pix_data[21]``  6.0       6.0
``pix_data[22]``  4.7       4.7
``pix_data[23]``  5.3       5.3
``pix_data[24]``  6.3       6.3
``pix_data[25]``  6.2       6.2
``pix_data[26]``  6.3       6.3
``pix_data[27]``  5.8       5.8
``pix_data[28]``  3.8       3.8
``pix_data[29]``  3.7       3.7
``pix_data[30]``  4.0       4.0
``pix_data[31]``  9.7       9.7
``pix_data[32]``  7.1       7.1
``pix_data[33]``  9.6       9.6
``pix_data[34]``  6.8       6.8
``pix_data[35]``  6.0       6.0
``pix_sof[0]``    6.8       6.8
``pix_sof[1]``    5.3       5.3
``pix_sof[2]``    8.2       8.2
``pix_valid[0]``  6.8       6.8
``pix_valid[1]``  6.9       6.9
``pix_valid[2]``  10.0      10.0
``rec_ready``     18.4      18.1
``rst_n``         3.7       3.7
``scan_en``       13.0      13.0
``scan_in[0]``    8.2       8.2
``scan_in[1]``    9.6       9.6
``scan_in[2]``    8.3       8.3
``scan_in[3]``    9.0       9.0
``scan_in[4]``    15.3      15.3
``scan_in[5]``    17.4      17.4
``scan_in[6]``    21.7      21.7
``scan_in[7]``    15.5      15.5
``scan_in[8]``    14.3      14.3
``scan_in[9]``    16.3      16.3
``scan_in[10]``   17.1      17.1
``scan_in[11]``   13.7      13.7
``scan_in[12]``   21.8      21.8
``scan_in[13]``   25.1      25.1
``scan_in[14]``   15.6      15.6
``scan_in[15]``   20.5      20.5
``scan_in[16]``   21.7      21.7
``scan_in[17]``   26.8      26.8
``scan_in[18]``   31.1      31.1
``scan_in[19]``   33.8      33.8
``scan_in[20]``   24.6      24.6
``scan_in[21]``   37.3      37.3
``scan_in[22]``   33.6      33.6
``scan_in[23]``   38.0      38.0
``scan_in[24]``   23.4      23.4
``scan_in[25]``   22.8      22.8
``scan_in[26]``   13.1      13.1
``scan_in[27]``   27.5      27.5
``scan_in[28]``   32.7      32.6
``scan_in[29]``   37.9      37.9
``scan_in[30]``   37.9      37.9
``scan_in[31]``   35.9      35.9
``test_mode``     220.0     220.0
================= ========= ================
