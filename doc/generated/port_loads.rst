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
``apb_rdata[0]``  0.157     0.157
``apb_rdata[1]``  0.114     0.114
``apb_rdata[2]``  0.094     0.094
``apb_rdata[3]``  0.128     0.128
``apb_rdata[4]``  0.099     0.099
``apb_rdata[5]``  0.104     0.104
``apb_rdata[6]``  0.105     0.105
``apb_rdata[7]``  0.099     0.099
``apb_rdata[8]``  0.105     0.105
``apb_rdata[9]``  0.114     0.114
``apb_rdata[10]`` 0.103     0.103
``apb_rdata[11]`` 0.100     0.100
``apb_rdata[12]`` 0.118     0.118
``apb_rdata[13]`` 0.117     0.117
``apb_rdata[14]`` 0.109     0.109
``apb_rdata[15]`` 0.086     0.086
``apb_rdata[16]`` 0.085     0.085
``apb_rdata[17]`` 0.154     0.154
``apb_rdata[18]`` 0.094     0.094
``apb_rdata[19]`` 0.092     0.092
``apb_rdata[20]`` 0.086     0.086
``apb_rdata[21]`` 0.134     0.134
``apb_rdata[22]`` 0.085     0.085
``apb_rdata[23]`` 0.122     0.122
``apb_rdata[24]`` 0.085     0.085
``apb_rdata[25]`` 0.087     0.087
``apb_rdata[26]`` 0.141     0.141
``apb_rdata[27]`` 0.133     0.133
``apb_rdata[28]`` 0.150     0.150
``apb_rdata[29]`` 0.085     0.085
``apb_rdata[30]`` 0.181     0.181
``apb_rdata[31]`` 0.143     0.143
``apb_ready``     0.122     0.122
``apb_slverr``    0.118     0.118
``rec_data[0]``   0.087     0.125
``rec_data[1]``   0.084     0.142
``rec_data[2]``   0.109     0.131
``rec_data[3]``   0.111     0.142
``rec_data[4]``   0.087     0.144
``rec_data[5]``   0.088     0.143
``rec_data[6]``   0.186     0.134
``rec_data[7]``   0.101     0.126
``rec_data[8]``   0.086     0.127
``rec_data[9]``   0.090     0.146
``rec_data[10]``  0.087     0.144
``rec_data[11]``  0.128     0.146
``rec_data[12]``  0.132     0.127
``rec_data[13]``  0.090     0.138
``rec_data[14]``  0.138     0.145
``rec_data[15]``  0.245     0.119
``rec_data[16]``  0.096     0.123
``rec_data[17]``  0.090     0.136
``rec_data[18]``  0.119     0.133
``rec_data[19]``  0.095     0.132
``rec_data[20]``  0.154     0.118
``rec_data[21]``  0.087     0.118
``rec_data[22]``  0.097     0.112
``rec_data[23]``  0.098     0.120
``rec_data[24]``  0.122     0.122
``rec_data[25]``  0.111     0.124
``rec_data[26]``  0.115     0.142
``rec_data[27]``  0.129     0.145
``rec_data[28]``  0.116     0.128
``rec_data[29]``  0.135     0.118
``rec_data[30]``  0.178     0.128
``rec_data[31]``  0.145     0.159
``rec_data[32]``  0.135     0.126
``rec_data[33]``  0.107     0.125
``rec_data[34]``  0.161     0.134
``rec_data[35]``  0.174     0.123
``rec_data[36]``  0.187     0.129
``rec_data[37]``  0.152     0.158
``rec_data[38]``  0.189     0.133
``rec_data[39]``  0.193     0.202
``rec_data[40]``  0.174     0.141
``rec_data[41]``  0.212     0.134
``rec_data[42]``  0.197     0.136
``rec_data[43]``  0.188     0.146
``rec_data[44]``  0.202     0.194
``rec_data[45]``  0.207     0.161
``rec_data[46]``  0.256     0.192
``rec_data[47]``  0.204     0.204
``rec_data[48]``  0.250     0.220
``rec_data[49]``  0.214     0.246
``rec_data[50]``  0.192     0.187
``rec_data[51]``  0.225     0.236
``rec_data[52]``  0.213     0.289
``rec_data[53]``  0.224     0.174
``rec_data[54]``  0.212     0.284
``rec_data[55]``  0.198     0.180
``rec_data[56]``  0.254     0.248
``rec_data[57]``  0.221     0.233
``rec_data[58]``  0.230     0.229
``rec_data[59]``  0.208     0.172
``rec_data[60]``  0.233     0.221
``rec_data[61]``  0.209     0.190
``rec_data[62]``  0.209     0.276
``rec_data[63]``  0.162     0.128
``rec_valid``     0.084     0.130
``scan_out[0]``   0.189     0.189
``scan_out[1]``   0.103     0.103
``scan_out[2]``   0.216     0.216
``scan_out[3]``   0.200     0.200
``scan_out[4]``   0.203     0.203
``scan_out[5]``   0.218     0.218
``scan_out[6]``   0.175     0.175
``scan_out[7]``   0.196     0.196
``scan_out[8]``   0.176     0.176
``scan_out[9]``   0.198     0.198
``scan_out[10]``  0.160     0.160
``scan_out[11]``  0.183     0.183
``scan_out[12]``  0.161     0.161
``scan_out[13]``  0.159     0.159
``scan_out[14]``  0.184     0.184
``scan_out[15]``  0.145     0.145
``scan_out[16]``  0.143     0.143
``scan_out[17]``  0.154     0.154
``scan_out[18]``  0.124     0.124
``scan_out[19]``  0.147     0.147
``scan_out[20]``  0.113     0.113
``scan_out[21]``  0.134     0.134
``scan_out[22]``  0.113     0.113
``scan_out[23]``  0.126     0.126
``scan_out[24]``  0.124     0.124
``scan_out[25]``  0.126     0.126
``scan_out[26]``  0.116     0.117
``scan_out[27]``  0.147     0.147
``scan_out[28]``  0.117     0.117
``scan_out[29]``  0.117     0.117
``scan_out[30]``  0.116     0.116
``scan_out[31]``  0.114     0.114
================= ========= ================

The capacitance of each input pin at the slow corner, wire and cell pins
together, is listed below from the same views. The clock pins carry the
first stage of the clock tree.

================= ========= ================
Port              Base (fF) Late change (fF)
================= ========= ================
``apb_addr[0]``   0.1       0.1
``apb_addr[1]``   0.1       0.1
``apb_addr[2]``   16.0      16.0
``apb_addr[3]``   15.1      15.1
``apb_addr[4]``   19.5      19.5
``apb_addr[5]``   15.4      15.4
``apb_addr[6]``   15.8      15.8
``apb_addr[7]``   17.6      17.6
``apb_addr[8]``   19.5      19.5
``apb_addr[9]``   23.4      23.4
``apb_addr[10]``  11.8      11.8
``apb_addr[11]``  13.6      13.6
``apb_clk``       13.6      13.6
``apb_enable``    9.5       9.5
``apb_rst_n``     9.2       9.2
``apb_sel``       9.9       9.9
``apb_wdata[0]``  15.7      15.7
``apb_wdata[1]``  14.5      14.5
``apb_wdata[2]``  19.7      19.7
``apb_wdata[3]``  20.8      20.8
``apb_wdata[4]``  18.6      18.6
``apb_wdata[5]``  25.0      25.0
``apb_wdata[6]``  21.9      21.9
``apb_wdata[7]``  10.9      10.9
``apb_wdata[8]``  23.4      23.4
``apb_wdata[9]``  21.4      21.4
``apb_wdata[10]`` 15.5      15.5
``apb_wdata[11]`` 25.2      25.2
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
``apb_write``     12.9      12.9
``clk``           18.5      18.5
``pix_data[0]``   4.2       4.2
``pix_data[1]``   3.6       3.6
``pix_data[2]``   3.3       3.3
``pix_data[3]``   3.6       3.6
``pix_data[4]``   21.2      21.2
``pix_data[5]``   4.1       4.1
``pix_data[6]``   12.8      12.8
``pix_data[7]``   8.3       8.3
``pix_data[8]``   12.4      12.4
``pix_data[9]``   14.1      14.1
``pix_data[10]``  10.2      10.2
``pix_data[11]``  5.7       5.7
``pix_data[12]``  5.6       5.6
``pix_data[13]``  6.6       6.6
``pix_data[14]``  7.5       7.5
``pix_data[15]``  6.1       6.1
``pix_data[16]``  5.2       5.2
``pix_data[17]``  4.0       4.0
``pix_data[18]``  3.5       3.5
``pix_data[19]``  4.4       4.4
``pix_data[20]``  4.8       4.8
``pix_data[21]``  6.0       6.0
``pix_data[22]``  5.4       5.4
``pix_data[23]``  4.5       4.5
``pix_data[24]``  7.6       7.6
``pix_data[25]``  6.3       6.3
``pix_data[26]``  6.3       6.3
``pix_data[27]``  6.2       6.2
``pix_data[28]``  3.9       3.9
``pix_data[29]``  3.6       3.6
``pix_data[30]``  4.4       4.4
``pix_data[31]``  9.8       9.8
``pix_data[32]``  7.5       7.5
``pix_data[33]``  11.8      11.8
``pix_data[34]``  10.0      10.0
``pix_data[35]``  6.0       6.0
``pix_sof[0]``    5.9       5.9
``pix_sof[1]``    5.2       5.2
``pix_sof[2]``    8.3       8.3
``pix_valid[0]``  6.1       6.1
``pix_valid[1]``  6.7       6.7
``pix_valid[2]``  9.4       9.4
``rec_ready``     18.0      21.5
``rst_n``         4.9       4.9
``scan_en``       4.6       4.6
``scan_in[0]``    8.3       8.3
``scan_in[1]``    8.0       8.0
``scan_in[2]``    8.6       8.6
``scan_in[3]``    9.5       9.5
``scan_in[4]``    16.0      16.0
``scan_in[5]``    14.5      14.5
``scan_in[6]``    14.7      14.7
``scan_in[7]``    13.4      13.4
``scan_in[8]``    15.8      15.8
``scan_in[9]``    24.3      24.3
``scan_in[10]``   15.2      15.2
``scan_in[11]``   18.4      18.4
``scan_in[12]``   15.0      15.0
``scan_in[13]``   19.4      19.4
``scan_in[14]``   17.5      17.5
``scan_in[15]``   22.1      22.1
``scan_in[16]``   17.3      17.3
``scan_in[17]``   25.9      25.9
``scan_in[18]``   26.7      26.7
``scan_in[19]``   26.0      26.0
``scan_in[20]``   27.2      27.2
``scan_in[21]``   26.2      26.2
``scan_in[22]``   23.3      23.3
``scan_in[23]``   29.6      29.6
``scan_in[24]``   24.8      24.8
``scan_in[25]``   35.7      35.7
``scan_in[26]``   17.5      17.5
``scan_in[27]``   21.1      21.1
``scan_in[28]``   32.7      32.7
``scan_in[29]``   36.6      36.6
``scan_in[30]``   29.9      29.9
``scan_in[31]``   32.5      32.5
``test_mode``     242.2     242.2
================= ========= ================
