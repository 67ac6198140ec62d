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
``apb_rdata[0]``  0.148     0.148
``apb_rdata[1]``  0.126     0.126
``apb_rdata[2]``  0.107     0.107
``apb_rdata[3]``  0.126     0.126
``apb_rdata[4]``  0.161     0.161
``apb_rdata[5]``  0.140     0.140
``apb_rdata[6]``  0.140     0.140
``apb_rdata[7]``  0.194     0.194
``apb_rdata[8]``  0.121     0.121
``apb_rdata[9]``  0.106     0.106
``apb_rdata[10]`` 0.100     0.100
``apb_rdata[11]`` 0.131     0.131
``apb_rdata[12]`` 0.102     0.102
``apb_rdata[13]`` 0.123     0.123
``apb_rdata[14]`` 0.106     0.106
``apb_rdata[15]`` 0.129     0.129
``apb_rdata[16]`` 0.087     0.087
``apb_rdata[17]`` 0.111     0.111
``apb_rdata[18]`` 0.140     0.140
``apb_rdata[19]`` 0.086     0.086
``apb_rdata[20]`` 0.161     0.161
``apb_rdata[21]`` 0.086     0.086
``apb_rdata[22]`` 0.085     0.085
``apb_rdata[23]`` 0.145     0.145
``apb_rdata[24]`` 0.118     0.118
``apb_rdata[25]`` 0.085     0.085
``apb_rdata[26]`` 0.086     0.086
``apb_rdata[27]`` 0.151     0.151
``apb_rdata[28]`` 0.090     0.090
``apb_rdata[29]`` 0.092     0.092
``apb_rdata[30]`` 0.090     0.090
``apb_rdata[31]`` 0.166     0.166
``apb_ready``     0.126     0.126
``apb_slverr``    0.123     0.123
``rec_data[0]``   0.087     0.148
``rec_data[1]``   0.088     0.165
``rec_data[2]``   0.087     0.145
``rec_data[3]``   0.083     0.136
``rec_data[4]``   0.085     0.142
``rec_data[5]``   0.151     0.136
``rec_data[6]``   0.170     0.080
``rec_data[7]``   0.085     0.125
``rec_data[8]``   0.088     0.145
``rec_data[9]``   0.087     0.138
``rec_data[10]``  0.085     0.129
``rec_data[11]``  0.088     0.123
``rec_data[12]``  0.090     0.132
``rec_data[13]``  0.087     0.124
``rec_data[14]``  0.173     0.128
``rec_data[15]``  0.121     0.128
``rec_data[16]``  0.088     0.141
``rec_data[17]``  0.088     0.128
``rec_data[18]``  0.161     0.123
``rec_data[19]``  0.085     0.171
``rec_data[20]``  0.128     0.124
``rec_data[21]``  0.181     0.125
``rec_data[22]``  0.142     0.123
``rec_data[23]``  0.136     0.117
``rec_data[24]``  0.101     0.148
``rec_data[25]``  0.102     0.144
``rec_data[26]``  0.118     0.146
``rec_data[27]``  0.108     0.155
``rec_data[28]``  0.140     0.170
``rec_data[29]``  0.124     0.153
``rec_data[30]``  0.142     0.131
``rec_data[31]``  0.127     0.151
``rec_data[32]``  0.158     0.129
``rec_data[33]``  0.177     0.144
``rec_data[34]``  0.155     0.130
``rec_data[35]``  0.168     0.132
``rec_data[36]``  0.159     0.130
``rec_data[37]``  0.171     0.155
``rec_data[38]``  0.170     0.156
``rec_data[39]``  0.166     0.144
``rec_data[40]``  0.166     0.172
``rec_data[41]``  0.169     0.230
``rec_data[42]``  0.205     0.167
``rec_data[43]``  0.201     0.165
``rec_data[44]``  0.193     0.187
``rec_data[45]``  0.202     0.141
``rec_data[46]``  0.186     0.188
``rec_data[47]``  0.167     0.211
``rec_data[48]``  0.170     0.175
``rec_data[49]``  0.226     0.185
``rec_data[50]``  0.223     0.251
``rec_data[51]``  0.231     0.213
``rec_data[52]``  0.238     0.203
``rec_data[53]``  0.217     0.205
``rec_data[54]``  0.226     0.229
``rec_data[55]``  0.253     0.248
``rec_data[56]``  0.249     0.236
``rec_data[57]``  0.229     0.205
``rec_data[58]``  0.226     0.211
``rec_data[59]``  0.224     0.245
``rec_data[60]``  0.257     0.268
``rec_data[61]``  0.226     0.236
``rec_data[62]``  0.196     0.113
``rec_data[63]``  0.252     0.116
``rec_valid``     0.084     0.158
``scan_out[0]``   0.084     0.084
``scan_out[1]``   0.092     0.092
``scan_out[2]``   0.116     0.116
``scan_out[3]``   0.102     0.102
``scan_out[4]``   0.162     0.162
``scan_out[5]``   0.105     0.105
``scan_out[6]``   0.181     0.181
``scan_out[7]``   0.178     0.178
``scan_out[8]``   0.110     0.110
``scan_out[9]``   0.138     0.138
``scan_out[10]``  0.181     0.181
``scan_out[11]``  0.128     0.128
``scan_out[12]``  0.102     0.102
``scan_out[13]``  0.103     0.103
``scan_out[14]``  0.134     0.134
``scan_out[15]``  0.126     0.126
``scan_out[16]``  0.144     0.144
``scan_out[17]``  0.167     0.167
``scan_out[18]``  0.132     0.132
``scan_out[19]``  0.134     0.134
``scan_out[20]``  0.123     0.123
``scan_out[21]``  0.124     0.124
``scan_out[22]``  0.128     0.128
``scan_out[23]``  0.113     0.113
``scan_out[24]``  0.126     0.126
``scan_out[25]``  0.119     0.119
``scan_out[26]``  0.125     0.125
``scan_out[27]``  0.120     0.120
``scan_out[28]``  0.120     0.120
``scan_out[29]``  0.108     0.109
``scan_out[30]``  0.115     0.115
``scan_out[31]``  0.110     0.111
================= ========= ================

The capacitance of each input pin at the slow corner, wire and cell pins
together, is listed below from the same views. The clock pins carry the
first stage of the clock tree.

================= ========= ================
Port              Base (fF) Late change (fF)
================= ========= ================
``apb_addr[0]``   0.1       0.1
``apb_addr[1]``   0.1       0.1
``apb_addr[2]``   15.8      15.8
``apb_addr[3]``   16.8      16.8
``apb_addr[4]``   15.4      15.4
``apb_addr[5]``   17.2      17.2
``apb_addr[6]``   19.8      19.8
``apb_addr[7]``   15.4      15.4
``apb_addr[8]``   14.4      14.4
``apb_addr[9]``   13.4      13.4
``apb_addr[10]``  11.3      11.3
``apb_addr[11]``  13.6      13.6
``apb_clk``       15.2      15.2
``apb_enable``    9.1       9.1
``apb_rst_n``     5.8       5.8
``apb_sel``       10.1      10.1
``apb_wdata[0]``  23.6      23.6
``apb_wdata[1]``  21.1      21.1
``apb_wdata[2]``  23.1      23.1
``apb_wdata[3]``  17.7      17.7
``apb_wdata[4]``  18.7      18.7
``apb_wdata[5]``  17.5      17.5
``apb_wdata[6]``  18.7      18.7
``apb_wdata[7]``  23.7      23.7
``apb_wdata[8]``  19.9      19.9
``apb_wdata[9]``  15.2      15.2
``apb_wdata[10]`` 16.3      16.3
``apb_wdata[11]`` 18.5      18.5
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
``apb_write``     10.6      10.6
``clk``           18.5      18.5
``pix_data[0]``   8.3       8.3
``pix_data[1]``   4.3       4.3
``pix_data[2]``   11.4      11.4
``pix_data[3]``   8.8       8.8
``pix_data[4]``   7.3       7.3
``pix_data[5]``   6.1       6.1
``pix_data[6]``   4.6       4.6
``pix_data[7]``   4.6       4.6
``pix_data[8]``   5.3       5.3
``pix_data[9]``   3.9       3.9
``pix_data[10]``  5.1       5.1
``pix_data[11]``  7.6       7.6
``pix_data[12]``  4.3       4.3
``pix_data[13]``  5.5       5.5
``pix_data[14]``  5.6       5.6
``pix_data[15]``  5.0       5.0
``pix_data[16]``  4.3       4.3
``pix_data[17]``  4.3       4.3
``pix_data[18]``  3.5       3.5
``pix_data[19]``  3.9       3.9
``pix_data[20]``  5.3       5.3
``pix_data[21]``  4.8       4.8
``pix_data[22]``  4.2       4.2
``pix_data[23]``  5.7       5.7
``pix_data[24]``  6.0       6.0
``pix_data[25]``  7.6       7.6
``pix_data[26]``  7.1       7.1
``pix_data[27]``  6.3       6.3
``pix_data[28]``  7.4       7.4
``pix_data[29]``  7.5       7.5
``pix_data[30]``  7.4       7.4
``pix_data[31]``  9.0       9.0
``pix_data[32]``  6.6       6.6
``pix_data[33]``  8.3       8.3
``pix_data[34]``  6.1       6.1
``pix_data[35]``  11.4      11.4
``pix_sof[0]``    10.1      10.1
``pix_sof[1]``    5.3       5.3
``pix_sof[2]``    4.9       4.9
``pix_valid[0]``  10.8      10.8
``pix_valid[1]``  6.8       6.8
``pix_valid[2]``  6.3       6.3
``rec_ready``     42.0      18.7
``rst_n``         5.0       5.0
``scan_en``       7.3       7.3
``scan_in[0]``    5.3       5.3
``scan_in[1]``    20.7      20.7
``scan_in[2]``    10.5      10.5
``scan_in[3]``    16.6      16.6
``scan_in[4]``    20.3      20.3
``scan_in[5]``    26.0      26.0
``scan_in[6]``    42.5      42.5
``scan_in[7]``    40.6      40.6
``scan_in[8]``    29.1      29.1
``scan_in[9]``    23.0      23.0
``scan_in[10]``   30.9      30.9
``scan_in[11]``   29.2      29.2
``scan_in[12]``   28.7      28.7
``scan_in[13]``   27.9      27.9
``scan_in[14]``   42.2      42.2
``scan_in[15]``   50.0      50.0
``scan_in[16]``   27.7      27.7
``scan_in[17]``   46.8      46.8
``scan_in[18]``   46.8      46.8
``scan_in[19]``   46.2      46.2
``scan_in[20]``   51.2      51.2
``scan_in[21]``   45.0      45.0
``scan_in[22]``   39.9      39.9
``scan_in[23]``   32.3      32.3
``scan_in[24]``   39.6      39.6
``scan_in[25]``   16.0      16.0
``scan_in[26]``   35.2      35.2
``scan_in[27]``   27.5      27.5
``scan_in[28]``   36.0      36.0
``scan_in[29]``   41.2      41.2
``scan_in[30]``   41.1      41.1
``scan_in[31]``   47.6      47.6
``test_mode``     204.2     204.2
================= ========= ================
