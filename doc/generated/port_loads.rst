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
``apb_rdata[0]``  0.112     0.112
``apb_rdata[1]``  0.120     0.120
``apb_rdata[2]``  0.095     0.095
``apb_rdata[3]``  0.146     0.146
``apb_rdata[4]``  0.110     0.110
``apb_rdata[5]``  0.111     0.111
``apb_rdata[6]``  0.115     0.115
``apb_rdata[7]``  0.116     0.116
``apb_rdata[8]``  0.130     0.130
``apb_rdata[9]``  0.103     0.103
``apb_rdata[10]`` 0.094     0.094
``apb_rdata[11]`` 0.100     0.100
``apb_rdata[12]`` 0.106     0.106
``apb_rdata[13]`` 0.086     0.086
``apb_rdata[14]`` 0.090     0.090
``apb_rdata[15]`` 0.127     0.127
``apb_rdata[16]`` 0.157     0.157
``apb_rdata[17]`` 0.156     0.156
``apb_rdata[18]`` 0.129     0.129
``apb_rdata[19]`` 0.112     0.112
``apb_rdata[20]`` 0.112     0.112
``apb_rdata[21]`` 0.138     0.138
``apb_rdata[22]`` 0.085     0.085
``apb_rdata[23]`` 0.086     0.086
``apb_rdata[24]`` 0.157     0.157
``apb_rdata[25]`` 0.086     0.086
``apb_rdata[26]`` 0.152     0.152
``apb_rdata[27]`` 0.131     0.131
``apb_rdata[28]`` 0.149     0.149
``apb_rdata[29]`` 0.085     0.085
``apb_rdata[30]`` 0.172     0.172
``apb_rdata[31]`` 0.087     0.087
``apb_ready``     0.110     0.110
``apb_slverr``    0.138     0.138
``rec_data[0]``   0.087     0.121
``rec_data[1]``   0.085     0.138
``rec_data[2]``   0.086     0.136
``rec_data[3]``   0.085     0.138
``rec_data[4]``   0.186     0.121
``rec_data[5]``   0.088     0.128
``rec_data[6]``   0.092     0.137
``rec_data[7]``   0.086     0.138
``rec_data[8]``   0.085     0.136
``rec_data[9]``   0.085     0.127
``rec_data[10]``  0.086     0.135
``rec_data[11]``  0.085     0.162
``rec_data[12]``  0.087     0.130
``rec_data[13]``  0.088     0.144
``rec_data[14]``  0.097     0.138
``rec_data[15]``  0.101     0.136
``rec_data[16]``  0.099     0.141
``rec_data[17]``  0.100     0.139
``rec_data[18]``  0.102     0.150
``rec_data[19]``  0.111     0.166
``rec_data[20]``  0.126     0.119
``rec_data[21]``  0.122     0.119
``rec_data[22]``  0.118     0.115
``rec_data[23]``  0.118     0.110
``rec_data[24]``  0.122     0.130
``rec_data[25]``  0.122     0.135
``rec_data[26]``  0.127     0.136
``rec_data[27]``  0.148     0.135
``rec_data[28]``  0.126     0.153
``rec_data[29]``  0.100     0.114
``rec_data[30]``  0.118     0.151
``rec_data[31]``  0.124     0.134
``rec_data[32]``  0.119     0.154
``rec_data[33]``  0.174     0.143
``rec_data[34]``  0.139     0.134
``rec_data[35]``  0.150     0.147
``rec_data[36]``  0.124     0.121
``rec_data[37]``  0.180     0.142
``rec_data[38]``  0.128     0.148
``rec_data[39]``  0.170     0.234
``rec_data[40]``  0.140     0.131
``rec_data[41]``  0.199     0.121
``rec_data[42]``  0.183     0.130
``rec_data[43]``  0.232     0.216
``rec_data[44]``  0.186     0.218
``rec_data[45]``  0.169     0.143
``rec_data[46]``  0.228     0.225
``rec_data[47]``  0.197     0.254
``rec_data[48]``  0.209     0.209
``rec_data[49]``  0.197     0.185
``rec_data[50]``  0.269     0.217
``rec_data[51]``  0.217     0.214
``rec_data[52]``  0.256     0.233
``rec_data[53]``  0.253     0.161
``rec_data[54]``  0.258     0.205
``rec_data[55]``  0.211     0.272
``rec_data[56]``  0.262     0.234
``rec_data[57]``  0.278     0.198
``rec_data[58]``  0.246     0.227
``rec_data[59]``  0.198     0.170
``rec_data[60]``  0.273     0.186
``rec_data[61]``  0.222     0.236
``rec_data[62]``  0.242     0.193
``rec_data[63]``  0.158     0.188
``rec_valid``     0.084     0.125
``scan_out[0]``   0.190     0.190
``scan_out[1]``   0.100     0.100
``scan_out[2]``   0.240     0.240
``scan_out[3]``   0.192     0.192
``scan_out[4]``   0.162     0.162
``scan_out[5]``   0.193     0.193
``scan_out[6]``   0.182     0.182
``scan_out[7]``   0.167     0.167
``scan_out[8]``   0.162     0.162
``scan_out[9]``   0.201     0.201
``scan_out[10]``  0.191     0.191
``scan_out[11]``  0.140     0.140
``scan_out[12]``  0.149     0.149
``scan_out[13]``  0.147     0.147
``scan_out[14]``  0.157     0.157
``scan_out[15]``  0.154     0.154
``scan_out[16]``  0.146     0.146
``scan_out[17]``  0.156     0.156
``scan_out[18]``  0.127     0.127
``scan_out[19]``  0.153     0.153
``scan_out[20]``  0.131     0.131
``scan_out[21]``  0.130     0.130
``scan_out[22]``  0.144     0.144
``scan_out[23]``  0.115     0.115
``scan_out[24]``  0.115     0.115
``scan_out[25]``  0.114     0.114
``scan_out[26]``  0.110     0.110
``scan_out[27]``  0.153     0.153
``scan_out[28]``  0.119     0.119
``scan_out[29]``  0.126     0.126
``scan_out[30]``  0.120     0.120
``scan_out[31]``  0.120     0.120
================= ========= ================

The capacitance of each input pin at the slow corner, wire and cell pins
together, is listed below from the same views. The clock pins carry the
first stage of the clock tree.

================= ========= ================
Port              Base (fF) Late change (fF)
================= ========= ================
``apb_addr[0]``   0.1       0.1
``apb_addr[1]``   0.1       0.1
``apb_addr[2]``   13.6      13.6
``apb_addr[3]``   10.9      10.9
``apb_addr[4]``   17.4      17.4
``apb_addr[5]``   18.1      18.1
``apb_addr[6]``   15.6      15.6
``apb_addr[7]``   21.1      21.1
``apb_addr[8]``   19.0      19.0
``apb_addr[9]``   20.4      20.4
``apb_addr[10]``  14.1      14.1
``apb_addr[11]``  12.5      12.5
``apb_clk``       12.7      12.7
``apb_enable``    10.1      10.1
``apb_rst_n``     6.7       6.7
``apb_sel``       8.5       8.5
``apb_wdata[0]``  15.9      15.9
``apb_wdata[1]``  17.6      17.6
``apb_wdata[2]``  19.5      19.5
``apb_wdata[3]``  15.6      15.6
``apb_wdata[4]``  14.3      14.3
``apb_wdata[5]``  24.0      24.0
``apb_wdata[6]``  24.7      24.7
``apb_wdata[7]``  25.9      25.9
``apb_wdata[8]``  19.4      19.4
``apb_wdata[9]``  25.1      25.1
``apb_wdata[10]`` 13.4      13.4
``apb_wdata[11]`` 24.7      24.7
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
``apb_write``     12.6      12.6
``clk``           18.6      18.6
``pix_data[0]``   4.2       4.2
``pix_data[1]``   3.5       3.5
``pix_data[2]``   3.4       3.4
``pix_data[3]``   4.5       4.5
``pix_data[4]``   18.4      18.4
``pix_data[5]``   4.7       4.7
``pix_data[6]``   11.4      11.4
``pix_data[7]``   5.7       5.7
``pix_data[8]``   11.6      11.6
``pix_data[9]``   11.2      11.2
``pix_data[10]``  6.3       6.3
``pix_data[11]``  6.2       6.2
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
``pix_data[31]``  9.6       9.6
``pix_data[32]``  7.1       7.1
``pix_data[33]``  9.6       9.6
``pix_data[34]``  7.0       7.0
``pix_data[35]``  6.0       6.0
``pix_sof[0]``    7.7       7.7
``pix_sof[1]``    5.3       5.3
``pix_sof[2]``    8.2       8.2
``pix_valid[0]``  6.9       6.9
``pix_valid[1]``  6.8       6.8
``pix_valid[2]``  9.2       9.2
``rec_ready``     19.9      18.2
``rst_n``         3.7       3.7
``scan_en``       12.7      12.7
``scan_in[0]``    8.3       8.3
``scan_in[1]``    8.8       8.8
``scan_in[2]``    8.4       8.4
``scan_in[3]``    9.6       9.6
``scan_in[4]``    11.3      11.3
``scan_in[5]``    20.8      20.8
``scan_in[6]``    21.5      21.5
``scan_in[7]``    16.0      16.0
``scan_in[8]``    14.2      14.2
``scan_in[9]``    16.2      16.2
``scan_in[10]``   17.1      17.1
``scan_in[11]``   13.5      13.5
``scan_in[12]``   15.5      15.5
``scan_in[13]``   22.2      22.2
``scan_in[14]``   23.5      23.5
``scan_in[15]``   27.7      27.7
``scan_in[16]``   36.0      36.0
``scan_in[17]``   30.4      30.4
``scan_in[18]``   23.3      23.3
``scan_in[19]``   23.4      23.4
``scan_in[20]``   25.8      25.8
``scan_in[21]``   38.4      38.4
``scan_in[22]``   24.7      24.7
``scan_in[23]``   36.9      36.9
``scan_in[24]``   24.6      24.6
``scan_in[25]``   27.4      27.4
``scan_in[26]``   12.7      12.7
``scan_in[27]``   17.4      17.4
``scan_in[28]``   41.4      41.4
``scan_in[29]``   38.0      38.0
``scan_in[30]``   42.3      42.3
``scan_in[31]``   31.4      31.4
``test_mode``     326.7     326.7
================= ========= ================
