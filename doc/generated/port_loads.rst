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
``apb_rdata[0]``  0.129     0.129
``apb_rdata[1]``  0.146     0.146
``apb_rdata[2]``  0.229     0.229
``apb_rdata[3]``  0.161     0.161
``apb_rdata[4]``  0.153     0.153
``apb_rdata[5]``  0.183     0.183
``apb_rdata[6]``  0.097     0.097
``apb_rdata[7]``  0.133     0.133
``apb_rdata[8]``  0.162     0.162
``apb_rdata[9]``  0.134     0.134
``apb_rdata[10]`` 0.108     0.108
``apb_rdata[11]`` 0.135     0.135
``apb_rdata[12]`` 0.118     0.118
``apb_rdata[13]`` 0.101     0.101
``apb_rdata[14]`` 0.146     0.146
``apb_rdata[15]`` 0.086     0.086
``apb_rdata[16]`` 0.143     0.143
``apb_rdata[17]`` 0.111     0.111
``apb_rdata[18]`` 0.095     0.095
``apb_rdata[19]`` 0.108     0.108
``apb_rdata[20]`` 0.113     0.113
``apb_rdata[21]`` 0.118     0.118
``apb_rdata[22]`` 0.090     0.090
``apb_rdata[23]`` 0.161     0.161
``apb_rdata[24]`` 0.171     0.171
``apb_rdata[25]`` 0.182     0.182
``apb_rdata[26]`` 0.125     0.125
``apb_rdata[27]`` 0.086     0.086
``apb_rdata[28]`` 0.087     0.087
``apb_rdata[29]`` 0.141     0.141
``apb_rdata[30]`` 0.086     0.086
``apb_rdata[31]`` 0.117     0.117
``apb_ready``     0.132     0.132
``apb_slverr``    0.184     0.184
``rec_data[0]``   0.155     0.136
``rec_data[1]``   0.148     0.147
``rec_data[2]``   0.125     0.149
``rec_data[3]``   0.142     0.176
``rec_data[4]``   0.134     0.152
``rec_data[5]``   0.149     0.184
``rec_data[6]``   0.139     0.152
``rec_data[7]``   0.152     0.169
``rec_data[8]``   0.162     0.165
``rec_data[9]``   0.138     0.160
``rec_data[10]``  0.140     0.143
``rec_data[11]``  0.121     0.125
``rec_data[12]``  0.142     0.148
``rec_data[13]``  0.133     0.162
``rec_data[14]``  0.142     0.161
``rec_data[15]``  0.118     0.164
``rec_data[16]``  0.138     0.162
``rec_data[17]``  0.138     0.155
``rec_data[18]``  0.130     0.142
``rec_data[19]``  0.113     0.149
``rec_data[20]``  0.121     0.121
``rec_data[21]``  0.114     0.125
``rec_data[22]``  0.150     0.135
``rec_data[23]``  0.142     0.140
``rec_data[24]``  0.108     0.135
``rec_data[25]``  0.107     0.137
``rec_data[26]``  0.092     0.146
``rec_data[27]``  0.112     0.121
``rec_data[28]``  0.120     0.124
``rec_data[29]``  0.087     0.120
``rec_data[30]``  0.121     0.153
``rec_data[31]``  0.107     0.154
``rec_data[32]``  0.122     0.153
``rec_data[33]``  0.102     0.149
``rec_data[34]``  0.121     0.116
``rec_data[35]``  0.113     0.132
``rec_data[36]``  0.119     0.137
``rec_data[37]``  0.153     0.134
``rec_data[38]``  0.159     0.159
``rec_data[39]``  0.130     0.137
``rec_data[40]``  0.181     0.121
``rec_data[41]``  0.137     0.111
``rec_data[42]``  0.161     0.129
``rec_data[43]``  0.147     0.133
``rec_data[44]``  0.159     0.261
``rec_data[45]``  0.157     0.130
``rec_data[46]``  0.165     0.226
``rec_data[47]``  0.171     0.207
``rec_data[48]``  0.150     0.230
``rec_data[49]``  0.168     0.214
``rec_data[50]``  0.148     0.209
``rec_data[51]``  0.242     0.166
``rec_data[52]``  0.182     0.185
``rec_data[53]``  0.161     0.191
``rec_data[54]``  0.188     0.160
``rec_data[55]``  0.177     0.190
``rec_data[56]``  0.195     0.225
``rec_data[57]``  0.188     0.153
``rec_data[58]``  0.197     0.210
``rec_data[59]``  0.218     0.236
``rec_data[60]``  0.174     0.198
``rec_data[61]``  0.213     0.171
``rec_data[62]``  0.174     0.155
``rec_data[63]``  0.255     0.141
``rec_valid``     0.094     0.144
``scan_out[0]``   0.085     0.085
``scan_out[1]``   0.143     0.143
``scan_out[2]``   0.143     0.143
``scan_out[3]``   0.150     0.150
``scan_out[4]``   0.147     0.147
``scan_out[5]``   0.108     0.108
``scan_out[6]``   0.107     0.107
``scan_out[7]``   0.149     0.149
``scan_out[8]``   0.106     0.106
``scan_out[9]``   0.129     0.129
``scan_out[10]``  0.121     0.121
``scan_out[11]``  0.135     0.135
``scan_out[12]``  0.125     0.125
``scan_out[13]``  0.134     0.134
``scan_out[14]``  0.131     0.131
``scan_out[15]``  0.123     0.123
``scan_out[16]``  0.102     0.102
``scan_out[17]``  0.132     0.132
``scan_out[18]``  0.117     0.117
``scan_out[19]``  0.122     0.122
``scan_out[20]``  0.117     0.117
``scan_out[21]``  0.111     0.111
``scan_out[22]``  0.107     0.107
``scan_out[23]``  0.120     0.120
``scan_out[24]``  0.114     0.114
``scan_out[25]``  0.109     0.109
``scan_out[26]``  0.114     0.114
``scan_out[27]``  0.112     0.112
``scan_out[28]``  0.088     0.088
``scan_out[29]``  0.110     0.110
``scan_out[30]``  0.105     0.105
``scan_out[31]``  0.105     0.105
================= ========= ================

The capacitance of each input pin at the slow corner, wire and cell pins
together, is listed below from the same views. The clock pins carry the
first stage of the clock tree.

================= ========= ================
Port              Base (fF) Late change (fF)
================= ========= ================
``apb_addr[0]``   0.1       0.1
``apb_addr[1]``   0.1       0.1
``apb_addr[2]``   9.0       9.0
``apb_addr[3]``   21.4      21.4
``apb_addr[4]``   13.7      13.7
``apb_addr[5]``   17.0      17.0
``apb_addr[6]``   14.5      14.5
``apb_addr[7]``   18.7      18.7
``apb_addr[8]``   15.9      15.9
``apb_addr[9]``   16.0      16.0
``apb_addr[10]``  11.5      11.5
``apb_addr[11]``  16.1      16.1
``apb_clk``       15.6      15.6
``apb_enable``    11.9      11.9
``apb_rst_n``     7.4       7.4
``apb_sel``       8.7       8.7
``apb_wdata[0]``  17.7      17.7
``apb_wdata[1]``  17.7      17.7
``apb_wdata[2]``  26.2      26.2
``apb_wdata[3]``  19.7      19.7
``apb_wdata[4]``  24.7      24.7
``apb_wdata[5]``  21.6      21.6
``apb_wdata[6]``  25.4      25.4
``apb_wdata[7]``  22.8      22.8
``apb_wdata[8]``  19.6      19.6
``apb_wdata[9]``  22.0      22.0
``apb_wdata[10]`` 15.5      15.5
``apb_wdata[11]`` 27.0      27.0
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
``apb_write``     13.4      13.4
``clk``           18.5      18.5
``pix_data[0]``   6.4       6.4
``pix_data[1]``   5.8       5.8
``pix_data[2]``   4.0       4.0
``pix_data[3]``   8.2       8.2
``pix_data[4]``   4.5       4.5
``pix_data[5]``   4.2       4.2
``pix_data[6]``   3.5       3.5
``pix_data[7]``   3.5       3.5
``pix_data[8]``   3.5       3.5
``pix_data[9]``   4.2       4.2
``pix_data[10]``  3.4       3.4
``pix_data[11]``  3.3       3.3
``pix_data[12]``  5.4       5.4
``pix_data[13]``  3.5       3.5
``pix_data[14]``  6.7       6.7
``pix_data[15]``  4.1       4.1
``pix_data[16]``  4.1       4.1
``pix_data[17]``  3.7       3.7
``pix_data[18]``  4.2       4.2
``pix_data[19]``  4.5       4.5
``pix_data[20]``  3.2       3.2
``pix_data[21]``  3.6       3.6
``pix_data[22]``  3.8       3.8
``pix_data[23]``  2.9       2.9
``pix_data[24]``  5.0       5.0
``pix_data[25]``  4.5       4.5
``pix_data[26]``  4.5       4.5
``pix_data[27]``  5.0       5.0
``pix_data[28]``  5.0       5.0
``pix_data[29]``  5.7       5.7
``pix_data[30]``  5.8       5.8
``pix_data[31]``  6.2       6.2
``pix_data[32]``  6.5       6.5
``pix_data[33]``  5.0       5.0
``pix_data[34]``  6.0       6.0
``pix_data[35]``  5.7       5.7
``pix_sof[0]``    18.4      18.4
``pix_sof[1]``    5.2       5.2
``pix_sof[2]``    6.4       6.4
``pix_valid[0]``  18.7      18.7
``pix_valid[1]``  6.1       6.1
``pix_valid[2]``  8.7       8.7
``rec_ready``     24.7      20.1
``rst_n``         3.9       3.9
``scan_en``       3.5       3.5
``scan_in[0]``    2.7       2.7
``scan_in[1]``    17.4      17.4
``scan_in[2]``    14.6      14.6
``scan_in[3]``    16.0      16.0
``scan_in[4]``    46.4      46.4
``scan_in[5]``    25.0      25.0
``scan_in[6]``    29.7      29.7
``scan_in[7]``    35.5      35.5
``scan_in[8]``    39.6      39.6
``scan_in[9]``    43.0      43.0
``scan_in[10]``   33.7      33.7
``scan_in[11]``   44.3      44.3
``scan_in[12]``   41.2      41.2
``scan_in[13]``   58.6      58.6
``scan_in[14]``   38.1      38.1
``scan_in[15]``   44.7      44.7
``scan_in[16]``   38.0      38.0
``scan_in[17]``   62.4      62.4
``scan_in[18]``   40.2      40.2
``scan_in[19]``   49.5      49.5
``scan_in[20]``   44.3      44.3
``scan_in[21]``   34.0      34.0
``scan_in[22]``   50.8      50.8
``scan_in[23]``   42.8      42.8
``scan_in[24]``   41.3      41.3
``scan_in[25]``   27.3      27.3
``scan_in[26]``   36.9      36.9
``scan_in[27]``   22.2      22.2
``scan_in[28]``   12.7      12.7
``scan_in[29]``   68.2      68.2
``scan_in[30]``   49.1      49.1
``scan_in[31]``   6.5       6.5
``test_mode``     224.3     224.3
================= ========= ================
