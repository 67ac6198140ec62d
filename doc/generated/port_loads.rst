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
``apb_rdata[0]``  0.113     0.113
``apb_rdata[1]``  0.139     0.139
``apb_rdata[2]``  0.110     0.110
``apb_rdata[3]``  0.105     0.105
``apb_rdata[4]``  0.094     0.094
``apb_rdata[5]``  0.111     0.111
``apb_rdata[6]``  0.096     0.096
``apb_rdata[7]``  0.148     0.148
``apb_rdata[8]``  0.094     0.094
``apb_rdata[9]``  0.143     0.143
``apb_rdata[10]`` 0.095     0.095
``apb_rdata[11]`` 0.118     0.118
``apb_rdata[12]`` 0.108     0.108
``apb_rdata[13]`` 0.101     0.101
``apb_rdata[14]`` 0.157     0.157
``apb_rdata[15]`` 0.146     0.146
``apb_rdata[16]`` 0.126     0.126
``apb_rdata[17]`` 0.138     0.138
``apb_rdata[18]`` 0.140     0.140
``apb_rdata[19]`` 0.117     0.117
``apb_rdata[20]`` 0.147     0.147
``apb_rdata[21]`` 0.129     0.129
``apb_rdata[22]`` 0.148     0.148
``apb_rdata[23]`` 0.158     0.158
``apb_rdata[24]`` 0.147     0.147
``apb_rdata[25]`` 0.169     0.169
``apb_rdata[26]`` 0.158     0.158
``apb_rdata[27]`` 0.156     0.156
``apb_rdata[28]`` 0.142     0.142
``apb_rdata[29]`` 0.200     0.200
``apb_rdata[30]`` 0.161     0.161
``apb_rdata[31]`` 0.172     0.172
``apb_ready``     0.110     0.110
``apb_slverr``    0.107     0.107
``rec_data[0]``   0.136     0.168
``rec_data[1]``   0.084     0.138
``rec_data[2]``   0.141     0.135
``rec_data[3]``   0.135     0.133
``rec_data[4]``   0.087     0.154
``rec_data[5]``   0.086     0.143
``rec_data[6]``   0.088     0.144
``rec_data[7]``   0.084     0.133
``rec_data[8]``   0.086     0.138
``rec_data[9]``   0.088     0.147
``rec_data[10]``  0.168     0.148
``rec_data[11]``  0.085     0.167
``rec_data[12]``  0.094     0.133
``rec_data[13]``  0.083     0.146
``rec_data[14]``  0.088     0.152
``rec_data[15]``  0.087     0.147
``rec_data[16]``  0.085     0.120
``rec_data[17]``  0.162     0.174
``rec_data[18]``  0.085     0.141
``rec_data[19]``  0.097     0.131
``rec_data[20]``  0.104     0.132
``rec_data[21]``  0.160     0.121
``rec_data[22]``  0.088     0.122
``rec_data[23]``  0.125     0.125
``rec_data[24]``  0.127     0.118
``rec_data[25]``  0.135     0.121
``rec_data[26]``  0.129     0.135
``rec_data[27]``  0.120     0.143
``rec_data[28]``  0.129     0.132
``rec_data[29]``  0.125     0.127
``rec_data[30]``  0.116     0.126
``rec_data[31]``  0.117     0.118
``rec_data[32]``  0.161     0.135
``rec_data[33]``  0.177     0.154
``rec_data[34]``  0.148     0.134
``rec_data[35]``  0.152     0.143
``rec_data[36]``  0.170     0.123
``rec_data[37]``  0.164     0.121
``rec_data[38]``  0.173     0.164
``rec_data[39]``  0.169     0.143
``rec_data[40]``  0.170     0.155
``rec_data[41]``  0.198     0.148
``rec_data[42]``  0.200     0.163
``rec_data[43]``  0.198     0.124
``rec_data[44]``  0.176     0.194
``rec_data[45]``  0.219     0.208
``rec_data[46]``  0.186     0.245
``rec_data[47]``  0.203     0.243
``rec_data[48]``  0.170     0.254
``rec_data[49]``  0.248     0.182
``rec_data[50]``  0.194     0.204
``rec_data[51]``  0.245     0.193
``rec_data[52]``  0.197     0.224
``rec_data[53]``  0.224     0.197
``rec_data[54]``  0.229     0.153
``rec_data[55]``  0.196     0.172
``rec_data[56]``  0.280     0.246
``rec_data[57]``  0.212     0.189
``rec_data[58]``  0.189     0.217
``rec_data[59]``  0.162     0.224
``rec_data[60]``  0.236     0.214
``rec_data[61]``  0.202     0.271
``rec_data[62]``  0.184     0.164
``rec_data[63]``  0.176     0.138
``rec_valid``     0.085     0.117
``scan_out[0]``   0.149     0.149
``scan_out[1]``   0.124     0.124
``scan_out[2]``   0.168     0.168
``scan_out[3]``   0.118     0.118
``scan_out[4]``   0.154     0.154
``scan_out[5]``   0.472     0.472
``scan_out[6]``   0.103     0.103
``scan_out[7]``   0.128     0.128
``scan_out[8]``   0.150     0.150
``scan_out[9]``   0.134     0.134
``scan_out[10]``  0.143     0.143
``scan_out[11]``  0.129     0.129
``scan_out[12]``  0.171     0.171
``scan_out[13]``  0.129     0.129
``scan_out[14]``  0.122     0.122
``scan_out[15]``  0.117     0.117
``scan_out[16]``  0.135     0.135
``scan_out[17]``  0.133     0.133
``scan_out[18]``  0.125     0.125
``scan_out[19]``  0.115     0.115
``scan_out[20]``  0.120     0.120
``scan_out[21]``  0.118     0.118
``scan_out[22]``  0.124     0.124
``scan_out[23]``  0.111     0.111
``scan_out[24]``  0.109     0.109
``scan_out[25]``  0.097     0.097
``scan_out[26]``  0.111     0.111
``scan_out[27]``  0.107     0.107
``scan_out[28]``  0.105     0.105
``scan_out[29]``  0.118     0.118
``scan_out[30]``  0.117     0.118
``scan_out[31]``  0.087     0.087
================= ========= ================

The capacitance of each input pin at the slow corner, wire and cell pins
together, is listed below from the same views. The clock pins carry the
first stage of the clock tree.

================= ========= ================
Port              Base (fF) Late change (fF)
================= ========= ================
``apb_addr[0]``   0.1       0.1
``apb_addr[1]``   0.1       0.1
``apb_addr[2]``   11.1      11.1
``apb_addr[3]``   18.0      18.0
``apb_addr[4]``   15.7      15.7
``apb_addr[5]``   18.6      18.6
``apb_addr[6]``   17.3      17.3
``apb_addr[7]``   15.5      15.5
``apb_addr[8]``   15.8      15.8
``apb_addr[9]``   10.6      10.6
``apb_addr[10]``  10.9      10.9
``apb_addr[11]``  11.3      11.3
``apb_clk``       15.0      15.0
``apb_enable``    10.0      10.0
``apb_rst_n``     6.3       6.3
``apb_sel``       9.8       9.8
``apb_wdata[0]``  18.3      18.3
``apb_wdata[1]``  19.1      19.1
``apb_wdata[2]``  13.6      13.6
``apb_wdata[3]``  22.5      22.5
``apb_wdata[4]``  21.7      21.7
``apb_wdata[5]``  16.7      16.7
``apb_wdata[6]``  25.4      25.4
``apb_wdata[7]``  14.2      14.2
``apb_wdata[8]``  22.6      22.6
``apb_wdata[9]``  19.2      19.2
``apb_wdata[10]`` 18.7      18.7
``apb_wdata[11]`` 20.8      20.8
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
``apb_write``     12.3      12.3
``clk``           18.5      18.5
``pix_data[0]``   8.4       8.4
``pix_data[1]``   8.6       8.6
``pix_data[2]``   6.3       6.3
``pix_data[3]``   7.7       7.7
``pix_data[4]``   6.6       6.6
``pix_data[5]``   4.8       4.8
``pix_data[6]``   5.4       5.4
``pix_data[7]``   5.2       5.2
``pix_data[8]``   4.0       4.0
``pix_data[9]``   5.5       5.5
``pix_data[10]``  3.5       3.5
``pix_data[11]``  3.9       3.9
``pix_data[12]``  5.3       5.3
``pix_data[13]``  8.2       8.2
``pix_data[14]``  4.3       4.3
``pix_data[15]``  4.5       4.5
``pix_data[16]``  4.9       4.9
``pix_data[17]``  6.3       6.3
``pix_data[18]``  6.2       6.2
``pix_data[19]``  7.5       7.5
``pix_data[20]``  6.3       6.3
``pix_data[21]``  6.1       6.1
``pix_data[22]``  6.6       6.6
``pix_data[23]``  6.1       6.1
``pix_data[24]``  6.0       6.0
``pix_data[25]``  8.1       8.1
``pix_data[26]``  7.7       7.7
``pix_data[27]``  6.4       6.4
``pix_data[28]``  5.7       5.7
``pix_data[29]``  3.2       3.2
``pix_data[30]``  4.5       4.5
``pix_data[31]``  3.9       3.9
``pix_data[32]``  5.1       5.1
``pix_data[33]``  3.2       3.2
``pix_data[34]``  6.0       6.0
``pix_data[35]``  3.7       3.7
``pix_sof[0]``    7.9       7.9
``pix_sof[1]``    8.7       8.7
``pix_sof[2]``    4.1       4.1
``pix_valid[0]``  11.4      11.4
``pix_valid[1]``  9.2       9.2
``pix_valid[2]``  5.3       5.3
``rec_ready``     29.8      18.8
``rst_n``         4.7       4.7
``scan_en``       3.4       3.4
``scan_in[0]``    3.5       3.5
``scan_in[1]``    21.4      21.4
``scan_in[2]``    23.1      23.1
``scan_in[3]``    12.3      12.3
``scan_in[4]``    24.6      24.6
``scan_in[5]``    41.9      41.9
``scan_in[6]``    19.2      19.2
``scan_in[7]``    31.7      31.7
``scan_in[8]``    27.2      27.2
``scan_in[9]``    29.4      29.4
``scan_in[10]``   29.7      29.7
``scan_in[11]``   30.8      30.8
``scan_in[12]``   28.6      28.6
``scan_in[13]``   28.1      28.1
``scan_in[14]``   32.2      32.2
``scan_in[15]``   24.2      24.2
``scan_in[16]``   29.2      29.2
``scan_in[17]``   29.4      29.4
``scan_in[18]``   23.6      23.6
``scan_in[19]``   32.8      32.8
``scan_in[20]``   38.4      38.4
``scan_in[21]``   30.8      30.8
``scan_in[22]``   37.3      37.3
``scan_in[23]``   34.3      34.3
``scan_in[24]``   52.6      52.6
``scan_in[25]``   16.2      16.2
``scan_in[26]``   105.2     105.2
``scan_in[27]``   48.9      48.9
``scan_in[28]``   14.9      14.9
``scan_in[29]``   59.4      59.4
``scan_in[30]``   46.5      46.6
``scan_in[31]``   49.4      49.4
``test_mode``     23.6      23.6
================= ========= ================
