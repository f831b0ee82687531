.. Written by scripts/pin_table.py from the abstract LEF of pua_top (make pin-table). Do not edit.

The tables below list the 903 signal pins of ``pua_top`` from west to east, as its
hand-off LEF places them. Positions are pin centres in um from the block's lower left corner.

================================  =========  ======  =======  =======  =====  ====
Pins                              Direction  Layer   First x  Last x   Pitch  y
================================  =========  ======  =======  =======  =====  ====
``dr0_valid``                     output     Metal4  11.52                    0.50
``dr0_ready``                     input      Metal4  14.88                    0.50
``dr0_last``                      output     Metal4  18.24                    0.50
``dr0_data[0]`` to ``[127]``      output     Metal4  21.12    428.16   3.21   0.50
``dr1_valid``                     output     Metal4  431.52                   0.50
``dr1_ready``                     input      Metal4  434.40                   0.50
``dr1_last``                      output     Metal4  437.76                   0.50
``dr1_data[0]`` to ``[127]``      output     Metal4  441.12   847.68   3.20   0.50
``in0_valid``                     input      Metal4  851.04                   0.50
``in0_ready``                     output     Metal4  853.92                   0.50
``in0_desc[0]`` to ``[63]``       input      Metal4  857.28   1059.36  3.21   0.50
``in1_valid``                     input      Metal4  1062.24                  0.50
``in1_ready``                     output     Metal4  1065.60                  0.50
``in1_desc[0]`` to ``[63]``       input      Metal4  1068.96  1270.56  3.20   0.50
``in2_valid``                     input      Metal4  1273.92                  0.50
``in2_ready``                     output     Metal4  1276.80                  0.50
``in2_desc[0]`` to ``[63]``       input      Metal4  1280.16  1481.76  3.20   0.50
``in3_valid``                     input      Metal4  1485.12                  0.50
``in3_ready``                     output     Metal4  1488.48                  0.50
``in3_desc[0]`` to ``[63]``       input      Metal4  1491.36  1693.44  3.21   0.50
``cr_valid``                      input      Metal4  1696.32                  0.50
``cr_dies[0]`` to ``[31]``        input      Metal4  1699.68  1799.04  3.21   0.50
``core_clk``                      input      Metal4  1802.40                  0.50
``core_rst_n``                    input      Metal4  1805.28                  0.50
``ring_clk``                      input      Metal4  1808.64                  0.50
``ring_rst_n``                    input      Metal4  1812.00                  0.50
``ring_in_valid``                 input      Metal4  1814.88                  0.50
``ring_in_data[0]`` to ``[15]``   input      Metal4  1818.24  1866.24  3.20   0.50
``ring_out_valid``                output     Metal4  1869.60                  0.50
``ring_out_data[0]`` to ``[15]``  output     Metal4  1872.96  1920.96  3.20   0.50
``test_mode``                     input      Metal4  1923.84                  0.50
``scan_en``                       input      Metal4  1927.20                  0.50
``scan_in[0]`` to ``[20]``        input      Metal4  1930.56  1994.40  3.19   0.50
``scan_out[0]`` to ``[20]``       output     Metal4  1997.76  2061.60  3.19   0.50
``dr2_valid``                     output     Metal4  2064.96                  0.50
``dr2_ready``                     input      Metal4  2068.32                  0.50
``dr2_last``                      output     Metal4  2071.20                  0.50
``dr2_data[0]`` to ``[127]``      output     Metal4  2074.56  2481.12  3.20   0.50
``dr3_valid``                     output     Metal4  2484.48                  0.50
``dr3_ready``                     input      Metal4  2487.84                  0.50
``dr3_last``                      output     Metal4  2490.72                  0.50
``dr3_data[0]`` to ``[127]``      output     Metal4  2494.08  2901.12  3.21   0.50
================================  =========  ======  =======  =======  =====  ====

Every pin:

=====================  =========  ======  =======  ====
Pin                    Direction  Layer   x        y
=====================  =========  ======  =======  ====
``dr0_valid``          output     Metal4  11.52    0.50
``dr0_ready``          input      Metal4  14.88    0.50
``dr0_last``           output     Metal4  18.24    0.50
``dr0_data[0]``        output     Metal4  21.12    0.50
``dr0_data[1]``        output     Metal4  24.48    0.50
``dr0_data[2]``        output     Metal4  27.84    0.50
``dr0_data[3]``        output     Metal4  30.72    0.50
``dr0_data[4]``        output     Metal4  34.08    0.50
``dr0_data[5]``        output     Metal4  37.44    0.50
``dr0_data[6]``        output     Metal4  40.32    0.50
``dr0_data[7]``        output     Metal4  43.68    0.50
``dr0_data[8]``        output     Metal4  47.04    0.50
``dr0_data[9]``        output     Metal4  49.92    0.50
``dr0_data[10]``       output     Metal4  53.28    0.50
``dr0_data[11]``       output     Metal4  56.64    0.50
``dr0_data[12]``       output     Metal4  59.52    0.50
``dr0_data[13]``       output     Metal4  62.88    0.50
``dr0_data[14]``       output     Metal4  66.24    0.50
``dr0_data[15]``       output     Metal4  69.12    0.50
``dr0_data[16]``       output     Metal4  72.48    0.50
``dr0_data[17]``       output     Metal4  75.84    0.50
``dr0_data[18]``       output     Metal4  78.72    0.50
``dr0_data[19]``       output     Metal4  82.08    0.50
``dr0_data[20]``       output     Metal4  85.44    0.50
``dr0_data[21]``       output     Metal4  88.32    0.50
``dr0_data[22]``       output     Metal4  91.68    0.50
``dr0_data[23]``       output     Metal4  95.04    0.50
``dr0_data[24]``       output     Metal4  98.40    0.50
``dr0_data[25]``       output     Metal4  101.28   0.50
``dr0_data[26]``       output     Metal4  104.64   0.50
``dr0_data[27]``       output     Metal4  108.00   0.50
``dr0_data[28]``       output     Metal4  110.88   0.50
``dr0_data[29]``       output     Metal4  114.24   0.50
``dr0_data[30]``       output     Metal4  117.60   0.50
``dr0_data[31]``       output     Metal4  120.48   0.50
``dr0_data[32]``       output     Metal4  123.84   0.50
``dr0_data[33]``       output     Metal4  127.20   0.50
``dr0_data[34]``       output     Metal4  130.08   0.50
``dr0_data[35]``       output     Metal4  133.44   0.50
``dr0_data[36]``       output     Metal4  136.80   0.50
``dr0_data[37]``       output     Metal4  139.68   0.50
``dr0_data[38]``       output     Metal4  143.04   0.50
``dr0_data[39]``       output     Metal4  146.40   0.50
``dr0_data[40]``       output     Metal4  149.28   0.50
``dr0_data[41]``       output     Metal4  152.64   0.50
``dr0_data[42]``       output     Metal4  156.00   0.50
``dr0_data[43]``       output     Metal4  158.88   0.50
``dr0_data[44]``       output     Metal4  162.24   0.50
``dr0_data[45]``       output     Metal4  165.60   0.50
``dr0_data[46]``       output     Metal4  168.48   0.50
``dr0_data[47]``       output     Metal4  171.84   0.50
``dr0_data[48]``       output     Metal4  175.20   0.50
``dr0_data[49]``       output     Metal4  178.08   0.50
``dr0_data[50]``       output     Metal4  181.44   0.50
``dr0_data[51]``       output     Metal4  184.80   0.50
``dr0_data[52]``       output     Metal4  187.68   0.50
``dr0_data[53]``       output     Metal4  191.04   0.50
``dr0_data[54]``       output     Metal4  194.40   0.50
``dr0_data[55]``       output     Metal4  197.28   0.50
``dr0_data[56]``       output     Metal4  200.64   0.50
``dr0_data[57]``       output     Metal4  204.00   0.50
``dr0_data[58]``       output     Metal4  206.88   0.50
``dr0_data[59]``       output     Metal4  210.24   0.50
``dr0_data[60]``       output     Metal4  213.60   0.50
``dr0_data[61]``       output     Metal4  216.48   0.50
``dr0_data[62]``       output     Metal4  219.84   0.50
``dr0_data[63]``       output     Metal4  223.20   0.50
``dr0_data[64]``       output     Metal4  226.08   0.50
``dr0_data[65]``       output     Metal4  229.44   0.50
``dr0_data[66]``       output     Metal4  232.80   0.50
``dr0_data[67]``       output     Metal4  235.68   0.50
``dr0_data[68]``       output     Metal4  239.04   0.50
``dr0_data[69]``       output     Metal4  242.40   0.50
``dr0_data[70]``       output     Metal4  245.28   0.50
``dr0_data[71]``       output     Metal4  248.64   0.50
``dr0_data[72]``       output     Metal4  252.00   0.50
``dr0_data[73]``       output     Metal4  255.36   0.50
``dr0_data[74]``       output     Metal4  258.24   0.50
``dr0_data[75]``       output     Metal4  261.60   0.50
``dr0_data[76]``       output     Metal4  264.96   0.50
``dr0_data[77]``       output     Metal4  267.84   0.50
``dr0_data[78]``       output     Metal4  271.20   0.50
``dr0_data[79]``       output     Metal4  274.56   0.50
``dr0_data[80]``       output     Metal4  277.44   0.50
``dr0_data[81]``       output     Metal4  280.80   0.50
``dr0_data[82]``       output     Metal4  284.16   0.50
``dr0_data[83]``       output     Metal4  287.04   0.50
``dr0_data[84]``       output     Metal4  290.40   0.50
``dr0_data[85]``       output     Metal4  293.76   0.50
``dr0_data[86]``       output     Metal4  296.64   0.50
``dr0_data[87]``       output     Metal4  300.00   0.50
``dr0_data[88]``       output     Metal4  303.36   0.50
``dr0_data[89]``       output     Metal4  306.24   0.50
``dr0_data[90]``       output     Metal4  309.60   0.50
``dr0_data[91]``       output     Metal4  312.96   0.50
``dr0_data[92]``       output     Metal4  315.84   0.50
``dr0_data[93]``       output     Metal4  319.20   0.50
``dr0_data[94]``       output     Metal4  322.56   0.50
``dr0_data[95]``       output     Metal4  325.44   0.50
``dr0_data[96]``       output     Metal4  328.80   0.50
``dr0_data[97]``       output     Metal4  332.16   0.50
``dr0_data[98]``       output     Metal4  335.04   0.50
``dr0_data[99]``       output     Metal4  338.40   0.50
``dr0_data[100]``      output     Metal4  341.76   0.50
``dr0_data[101]``      output     Metal4  344.64   0.50
``dr0_data[102]``      output     Metal4  348.00   0.50
``dr0_data[103]``      output     Metal4  351.36   0.50
``dr0_data[104]``      output     Metal4  354.24   0.50
``dr0_data[105]``      output     Metal4  357.60   0.50
``dr0_data[106]``      output     Metal4  360.96   0.50
``dr0_data[107]``      output     Metal4  363.84   0.50
``dr0_data[108]``      output     Metal4  367.20   0.50
``dr0_data[109]``      output     Metal4  370.56   0.50
``dr0_data[110]``      output     Metal4  373.44   0.50
``dr0_data[111]``      output     Metal4  376.80   0.50
``dr0_data[112]``      output     Metal4  380.16   0.50
``dr0_data[113]``      output     Metal4  383.04   0.50
``dr0_data[114]``      output     Metal4  386.40   0.50
``dr0_data[115]``      output     Metal4  389.76   0.50
``dr0_data[116]``      output     Metal4  392.64   0.50
``dr0_data[117]``      output     Metal4  396.00   0.50
``dr0_data[118]``      output     Metal4  399.36   0.50
``dr0_data[119]``      output     Metal4  402.24   0.50
``dr0_data[120]``      output     Metal4  405.60   0.50
``dr0_data[121]``      output     Metal4  408.96   0.50
``dr0_data[122]``      output     Metal4  412.32   0.50
``dr0_data[123]``      output     Metal4  415.20   0.50
``dr0_data[124]``      output     Metal4  418.56   0.50
``dr0_data[125]``      output     Metal4  421.92   0.50
``dr0_data[126]``      output     Metal4  424.80   0.50
``dr0_data[127]``      output     Metal4  428.16   0.50
``dr1_valid``          output     Metal4  431.52   0.50
``dr1_ready``          input      Metal4  434.40   0.50
``dr1_last``           output     Metal4  437.76   0.50
``dr1_data[0]``        output     Metal4  441.12   0.50
``dr1_data[1]``        output     Metal4  444.00   0.50
``dr1_data[2]``        output     Metal4  447.36   0.50
``dr1_data[3]``        output     Metal4  450.72   0.50
``dr1_data[4]``        output     Metal4  453.60   0.50
``dr1_data[5]``        output     Metal4  456.96   0.50
``dr1_data[6]``        output     Metal4  460.32   0.50
``dr1_data[7]``        output     Metal4  463.20   0.50
``dr1_data[8]``        output     Metal4  466.56   0.50
``dr1_data[9]``        output     Metal4  469.92   0.50
``dr1_data[10]``       output     Metal4  472.80   0.50
``dr1_data[11]``       output     Metal4  476.16   0.50
``dr1_data[12]``       output     Metal4  479.52   0.50
``dr1_data[13]``       output     Metal4  482.40   0.50
``dr1_data[14]``       output     Metal4  485.76   0.50
``dr1_data[15]``       output     Metal4  489.12   0.50
``dr1_data[16]``       output     Metal4  492.00   0.50
``dr1_data[17]``       output     Metal4  495.36   0.50
``dr1_data[18]``       output     Metal4  498.72   0.50
``dr1_data[19]``       output     Metal4  501.60   0.50
``dr1_data[20]``       output     Metal4  504.96   0.50
``dr1_data[21]``       output     Metal4  508.32   0.50
``dr1_data[22]``       output     Metal4  511.20   0.50
``dr1_data[23]``       output     Metal4  514.56   0.50
``dr1_data[24]``       output     Metal4  517.92   0.50
``dr1_data[25]``       output     Metal4  520.80   0.50
``dr1_data[26]``       output     Metal4  524.16   0.50
``dr1_data[27]``       output     Metal4  527.52   0.50
``dr1_data[28]``       output     Metal4  530.40   0.50
``dr1_data[29]``       output     Metal4  533.76   0.50
``dr1_data[30]``       output     Metal4  537.12   0.50
``dr1_data[31]``       output     Metal4  540.00   0.50
``dr1_data[32]``       output     Metal4  543.36   0.50
``dr1_data[33]``       output     Metal4  546.72   0.50
``dr1_data[34]``       output     Metal4  549.60   0.50
``dr1_data[35]``       output     Metal4  552.96   0.50
``dr1_data[36]``       output     Metal4  556.32   0.50
``dr1_data[37]``       output     Metal4  559.20   0.50
``dr1_data[38]``       output     Metal4  562.56   0.50
``dr1_data[39]``       output     Metal4  565.92   0.50
``dr1_data[40]``       output     Metal4  568.80   0.50
``dr1_data[41]``       output     Metal4  572.16   0.50
``dr1_data[42]``       output     Metal4  575.52   0.50
``dr1_data[43]``       output     Metal4  578.88   0.50
``dr1_data[44]``       output     Metal4  581.76   0.50
``dr1_data[45]``       output     Metal4  585.12   0.50
``dr1_data[46]``       output     Metal4  588.48   0.50
``dr1_data[47]``       output     Metal4  591.36   0.50
``dr1_data[48]``       output     Metal4  594.72   0.50
``dr1_data[49]``       output     Metal4  598.08   0.50
``dr1_data[50]``       output     Metal4  600.96   0.50
``dr1_data[51]``       output     Metal4  604.32   0.50
``dr1_data[52]``       output     Metal4  607.68   0.50
``dr1_data[53]``       output     Metal4  610.56   0.50
``dr1_data[54]``       output     Metal4  613.92   0.50
``dr1_data[55]``       output     Metal4  617.28   0.50
``dr1_data[56]``       output     Metal4  620.16   0.50
``dr1_data[57]``       output     Metal4  623.52   0.50
``dr1_data[58]``       output     Metal4  626.88   0.50
``dr1_data[59]``       output     Metal4  629.76   0.50
``dr1_data[60]``       output     Metal4  633.12   0.50
``dr1_data[61]``       output     Metal4  636.48   0.50
``dr1_data[62]``       output     Metal4  639.36   0.50
``dr1_data[63]``       output     Metal4  642.72   0.50
``dr1_data[64]``       output     Metal4  646.08   0.50
``dr1_data[65]``       output     Metal4  648.96   0.50
``dr1_data[66]``       output     Metal4  652.32   0.50
``dr1_data[67]``       output     Metal4  655.68   0.50
``dr1_data[68]``       output     Metal4  658.56   0.50
``dr1_data[69]``       output     Metal4  661.92   0.50
``dr1_data[70]``       output     Metal4  665.28   0.50
``dr1_data[71]``       output     Metal4  668.16   0.50
``dr1_data[72]``       output     Metal4  671.52   0.50
``dr1_data[73]``       output     Metal4  674.88   0.50
``dr1_data[74]``       output     Metal4  677.76   0.50
``dr1_data[75]``       output     Metal4  681.12   0.50
``dr1_data[76]``       output     Metal4  684.48   0.50
``dr1_data[77]``       output     Metal4  687.36   0.50
``dr1_data[78]``       output     Metal4  690.72   0.50
``dr1_data[79]``       output     Metal4  694.08   0.50
``dr1_data[80]``       output     Metal4  696.96   0.50
``dr1_data[81]``       output     Metal4  700.32   0.50
``dr1_data[82]``       output     Metal4  703.68   0.50
``dr1_data[83]``       output     Metal4  706.56   0.50
``dr1_data[84]``       output     Metal4  709.92   0.50
``dr1_data[85]``       output     Metal4  713.28   0.50
``dr1_data[86]``       output     Metal4  716.16   0.50
``dr1_data[87]``       output     Metal4  719.52   0.50
``dr1_data[88]``       output     Metal4  722.88   0.50
``dr1_data[89]``       output     Metal4  725.76   0.50
``dr1_data[90]``       output     Metal4  729.12   0.50
``dr1_data[91]``       output     Metal4  732.48   0.50
``dr1_data[92]``       output     Metal4  735.84   0.50
``dr1_data[93]``       output     Metal4  738.72   0.50
``dr1_data[94]``       output     Metal4  742.08   0.50
``dr1_data[95]``       output     Metal4  745.44   0.50
``dr1_data[96]``       output     Metal4  748.32   0.50
``dr1_data[97]``       output     Metal4  751.68   0.50
``dr1_data[98]``       output     Metal4  755.04   0.50
``dr1_data[99]``       output     Metal4  757.92   0.50
``dr1_data[100]``      output     Metal4  761.28   0.50
``dr1_data[101]``      output     Metal4  764.64   0.50
``dr1_data[102]``      output     Metal4  767.52   0.50
``dr1_data[103]``      output     Metal4  770.88   0.50
``dr1_data[104]``      output     Metal4  774.24   0.50
``dr1_data[105]``      output     Metal4  777.12   0.50
``dr1_data[106]``      output     Metal4  780.48   0.50
``dr1_data[107]``      output     Metal4  783.84   0.50
``dr1_data[108]``      output     Metal4  786.72   0.50
``dr1_data[109]``      output     Metal4  790.08   0.50
``dr1_data[110]``      output     Metal4  793.44   0.50
``dr1_data[111]``      output     Metal4  796.32   0.50
``dr1_data[112]``      output     Metal4  799.68   0.50
``dr1_data[113]``      output     Metal4  803.04   0.50
``dr1_data[114]``      output     Metal4  805.92   0.50
``dr1_data[115]``      output     Metal4  809.28   0.50
``dr1_data[116]``      output     Metal4  812.64   0.50
``dr1_data[117]``      output     Metal4  815.52   0.50
``dr1_data[118]``      output     Metal4  818.88   0.50
``dr1_data[119]``      output     Metal4  822.24   0.50
``dr1_data[120]``      output     Metal4  825.12   0.50
``dr1_data[121]``      output     Metal4  828.48   0.50
``dr1_data[122]``      output     Metal4  831.84   0.50
``dr1_data[123]``      output     Metal4  834.72   0.50
``dr1_data[124]``      output     Metal4  838.08   0.50
``dr1_data[125]``      output     Metal4  841.44   0.50
``dr1_data[126]``      output     Metal4  844.32   0.50
``dr1_data[127]``      output     Metal4  847.68   0.50
``in0_valid``          input      Metal4  851.04   0.50
``in0_ready``          output     Metal4  853.92   0.50
``in0_desc[0]``        input      Metal4  857.28   0.50
``in0_desc[1]``        input      Metal4  860.64   0.50
``in0_desc[2]``        input      Metal4  863.52   0.50
``in0_desc[3]``        input      Metal4  866.88   0.50
``in0_desc[4]``        input      Metal4  870.24   0.50
``in0_desc[5]``        input      Metal4  873.12   0.50
``in0_desc[6]``        input      Metal4  876.48   0.50
``in0_desc[7]``        input      Metal4  879.84   0.50
``in0_desc[8]``        input      Metal4  882.72   0.50
``in0_desc[9]``        input      Metal4  886.08   0.50
``in0_desc[10]``       input      Metal4  889.44   0.50
``in0_desc[11]``       input      Metal4  892.32   0.50
``in0_desc[12]``       input      Metal4  895.68   0.50
``in0_desc[13]``       input      Metal4  899.04   0.50
``in0_desc[14]``       input      Metal4  902.40   0.50
``in0_desc[15]``       input      Metal4  905.28   0.50
``in0_desc[16]``       input      Metal4  908.64   0.50
``in0_desc[17]``       input      Metal4  912.00   0.50
``in0_desc[18]``       input      Metal4  914.88   0.50
``in0_desc[19]``       input      Metal4  918.24   0.50
``in0_desc[20]``       input      Metal4  921.60   0.50
``in0_desc[21]``       input      Metal4  924.48   0.50
``in0_desc[22]``       input      Metal4  927.84   0.50
``in0_desc[23]``       input      Metal4  931.20   0.50
``in0_desc[24]``       input      Metal4  934.08   0.50
``in0_desc[25]``       input      Metal4  937.44   0.50
``in0_desc[26]``       input      Metal4  940.80   0.50
``in0_desc[27]``       input      Metal4  943.68   0.50
``in0_desc[28]``       input      Metal4  947.04   0.50
``in0_desc[29]``       input      Metal4  950.40   0.50
``in0_desc[30]``       input      Metal4  953.28   0.50
``in0_desc[31]``       input      Metal4  956.64   0.50
``in0_desc[32]``       input      Metal4  960.00   0.50
``in0_desc[33]``       input      Metal4  962.88   0.50
``in0_desc[34]``       input      Metal4  966.24   0.50
``in0_desc[35]``       input      Metal4  969.60   0.50
``in0_desc[36]``       input      Metal4  972.48   0.50
``in0_desc[37]``       input      Metal4  975.84   0.50
``in0_desc[38]``       input      Metal4  979.20   0.50
``in0_desc[39]``       input      Metal4  982.08   0.50
``in0_desc[40]``       input      Metal4  985.44   0.50
``in0_desc[41]``       input      Metal4  988.80   0.50
``in0_desc[42]``       input      Metal4  991.68   0.50
``in0_desc[43]``       input      Metal4  995.04   0.50
``in0_desc[44]``       input      Metal4  998.40   0.50
``in0_desc[45]``       input      Metal4  1001.28  0.50
``in0_desc[46]``       input      Metal4  1004.64  0.50
``in0_desc[47]``       input      Metal4  1008.00  0.50
``in0_desc[48]``       input      Metal4  1010.88  0.50
``in0_desc[49]``       input      Metal4  1014.24  0.50
``in0_desc[50]``       input      Metal4  1017.60  0.50
``in0_desc[51]``       input      Metal4  1020.48  0.50
``in0_desc[52]``       input      Metal4  1023.84  0.50
``in0_desc[53]``       input      Metal4  1027.20  0.50
``in0_desc[54]``       input      Metal4  1030.08  0.50
``in0_desc[55]``       input      Metal4  1033.44  0.50
``in0_desc[56]``       input      Metal4  1036.80  0.50
``in0_desc[57]``       input      Metal4  1039.68  0.50
``in0_desc[58]``       input      Metal4  1043.04  0.50
``in0_desc[59]``       input      Metal4  1046.40  0.50
``in0_desc[60]``       input      Metal4  1049.28  0.50
``in0_desc[61]``       input      Metal4  1052.64  0.50
``in0_desc[62]``       input      Metal4  1056.00  0.50
``in0_desc[63]``       input      Metal4  1059.36  0.50
``in1_valid``          input      Metal4  1062.24  0.50
``in1_ready``          output     Metal4  1065.60  0.50
``in1_desc[0]``        input      Metal4  1068.96  0.50
``in1_desc[1]``        input      Metal4  1071.84  0.50
``in1_desc[2]``        input      Metal4  1075.20  0.50
``in1_desc[3]``        input      Metal4  1078.56  0.50
``in1_desc[4]``        input      Metal4  1081.44  0.50
``in1_desc[5]``        input      Metal4  1084.80  0.50
``in1_desc[6]``        input      Metal4  1088.16  0.50
``in1_desc[7]``        input      Metal4  1091.04  0.50
``in1_desc[8]``        input      Metal4  1094.40  0.50
``in1_desc[9]``        input      Metal4  1097.76  0.50
``in1_desc[10]``       input      Metal4  1100.64  0.50
``in1_desc[11]``       input      Metal4  1104.00  0.50
``in1_desc[12]``       input      Metal4  1107.36  0.50
``in1_desc[13]``       input      Metal4  1110.24  0.50
``in1_desc[14]``       input      Metal4  1113.60  0.50
``in1_desc[15]``       input      Metal4  1116.96  0.50
``in1_desc[16]``       input      Metal4  1119.84  0.50
``in1_desc[17]``       input      Metal4  1123.20  0.50
``in1_desc[18]``       input      Metal4  1126.56  0.50
``in1_desc[19]``       input      Metal4  1129.44  0.50
``in1_desc[20]``       input      Metal4  1132.80  0.50
``in1_desc[21]``       input      Metal4  1136.16  0.50
``in1_desc[22]``       input      Metal4  1139.04  0.50
``in1_desc[23]``       input      Metal4  1142.40  0.50
``in1_desc[24]``       input      Metal4  1145.76  0.50
``in1_desc[25]``       input      Metal4  1148.64  0.50
``in1_desc[26]``       input      Metal4  1152.00  0.50
``in1_desc[27]``       input      Metal4  1155.36  0.50
``in1_desc[28]``       input      Metal4  1158.24  0.50
``in1_desc[29]``       input      Metal4  1161.60  0.50
``in1_desc[30]``       input      Metal4  1164.96  0.50
``in1_desc[31]``       input      Metal4  1167.84  0.50
``in1_desc[32]``       input      Metal4  1171.20  0.50
``in1_desc[33]``       input      Metal4  1174.56  0.50
``in1_desc[34]``       input      Metal4  1177.44  0.50
``in1_desc[35]``       input      Metal4  1180.80  0.50
``in1_desc[36]``       input      Metal4  1184.16  0.50
``in1_desc[37]``       input      Metal4  1187.04  0.50
``in1_desc[38]``       input      Metal4  1190.40  0.50
``in1_desc[39]``       input      Metal4  1193.76  0.50
``in1_desc[40]``       input      Metal4  1196.64  0.50
``in1_desc[41]``       input      Metal4  1200.00  0.50
``in1_desc[42]``       input      Metal4  1203.36  0.50
``in1_desc[43]``       input      Metal4  1206.24  0.50
``in1_desc[44]``       input      Metal4  1209.60  0.50
``in1_desc[45]``       input      Metal4  1212.96  0.50
``in1_desc[46]``       input      Metal4  1216.32  0.50
``in1_desc[47]``       input      Metal4  1219.20  0.50
``in1_desc[48]``       input      Metal4  1222.56  0.50
``in1_desc[49]``       input      Metal4  1225.92  0.50
``in1_desc[50]``       input      Metal4  1228.80  0.50
``in1_desc[51]``       input      Metal4  1232.16  0.50
``in1_desc[52]``       input      Metal4  1235.52  0.50
``in1_desc[53]``       input      Metal4  1238.40  0.50
``in1_desc[54]``       input      Metal4  1241.76  0.50
``in1_desc[55]``       input      Metal4  1245.12  0.50
``in1_desc[56]``       input      Metal4  1248.00  0.50
``in1_desc[57]``       input      Metal4  1251.36  0.50
``in1_desc[58]``       input      Metal4  1254.72  0.50
``in1_desc[59]``       input      Metal4  1257.60  0.50
``in1_desc[60]``       input      Metal4  1260.96  0.50
``in1_desc[61]``       input      Metal4  1264.32  0.50
``in1_desc[62]``       input      Metal4  1267.20  0.50
``in1_desc[63]``       input      Metal4  1270.56  0.50
``in2_valid``          input      Metal4  1273.92  0.50
``in2_ready``          output     Metal4  1276.80  0.50
``in2_desc[0]``        input      Metal4  1280.16  0.50
``in2_desc[1]``        input      Metal4  1283.52  0.50
``in2_desc[2]``        input      Metal4  1286.40  0.50
``in2_desc[3]``        input      Metal4  1289.76  0.50
``in2_desc[4]``        input      Metal4  1293.12  0.50
``in2_desc[5]``        input      Metal4  1296.00  0.50
``in2_desc[6]``        input      Metal4  1299.36  0.50
``in2_desc[7]``        input      Metal4  1302.72  0.50
``in2_desc[8]``        input      Metal4  1305.60  0.50
``in2_desc[9]``        input      Metal4  1308.96  0.50
``in2_desc[10]``       input      Metal4  1312.32  0.50
``in2_desc[11]``       input      Metal4  1315.20  0.50
``in2_desc[12]``       input      Metal4  1318.56  0.50
``in2_desc[13]``       input      Metal4  1321.92  0.50
``in2_desc[14]``       input      Metal4  1324.80  0.50
``in2_desc[15]``       input      Metal4  1328.16  0.50
``in2_desc[16]``       input      Metal4  1331.52  0.50
``in2_desc[17]``       input      Metal4  1334.40  0.50
``in2_desc[18]``       input      Metal4  1337.76  0.50
``in2_desc[19]``       input      Metal4  1341.12  0.50
``in2_desc[20]``       input      Metal4  1344.00  0.50
``in2_desc[21]``       input      Metal4  1347.36  0.50
``in2_desc[22]``       input      Metal4  1350.72  0.50
``in2_desc[23]``       input      Metal4  1353.60  0.50
``in2_desc[24]``       input      Metal4  1356.96  0.50
``in2_desc[25]``       input      Metal4  1360.32  0.50
``in2_desc[26]``       input      Metal4  1363.20  0.50
``in2_desc[27]``       input      Metal4  1366.56  0.50
``in2_desc[28]``       input      Metal4  1369.92  0.50
``in2_desc[29]``       input      Metal4  1372.80  0.50
``in2_desc[30]``       input      Metal4  1376.16  0.50
``in2_desc[31]``       input      Metal4  1379.52  0.50
``in2_desc[32]``       input      Metal4  1382.88  0.50
``in2_desc[33]``       input      Metal4  1385.76  0.50
``in2_desc[34]``       input      Metal4  1389.12  0.50
``in2_desc[35]``       input      Metal4  1392.48  0.50
``in2_desc[36]``       input      Metal4  1395.36  0.50
``in2_desc[37]``       input      Metal4  1398.72  0.50
``in2_desc[38]``       input      Metal4  1402.08  0.50
``in2_desc[39]``       input      Metal4  1404.96  0.50
``in2_desc[40]``       input      Metal4  1408.32  0.50
``in2_desc[41]``       input      Metal4  1411.68  0.50
``in2_desc[42]``       input      Metal4  1414.56  0.50
``in2_desc[43]``       input      Metal4  1417.92  0.50
``in2_desc[44]``       input      Metal4  1421.28  0.50
``in2_desc[45]``       input      Metal4  1424.16  0.50
``in2_desc[46]``       input      Metal4  1427.52  0.50
``in2_desc[47]``       input      Metal4  1430.88  0.50
``in2_desc[48]``       input      Metal4  1433.76  0.50
``in2_desc[49]``       input      Metal4  1437.12  0.50
``in2_desc[50]``       input      Metal4  1440.48  0.50
``in2_desc[51]``       input      Metal4  1443.36  0.50
``in2_desc[52]``       input      Metal4  1446.72  0.50
``in2_desc[53]``       input      Metal4  1450.08  0.50
``in2_desc[54]``       input      Metal4  1452.96  0.50
``in2_desc[55]``       input      Metal4  1456.32  0.50
``in2_desc[56]``       input      Metal4  1459.68  0.50
``in2_desc[57]``       input      Metal4  1462.56  0.50
``in2_desc[58]``       input      Metal4  1465.92  0.50
``in2_desc[59]``       input      Metal4  1469.28  0.50
``in2_desc[60]``       input      Metal4  1472.16  0.50
``in2_desc[61]``       input      Metal4  1475.52  0.50
``in2_desc[62]``       input      Metal4  1478.88  0.50
``in2_desc[63]``       input      Metal4  1481.76  0.50
``in3_valid``          input      Metal4  1485.12  0.50
``in3_ready``          output     Metal4  1488.48  0.50
``in3_desc[0]``        input      Metal4  1491.36  0.50
``in3_desc[1]``        input      Metal4  1494.72  0.50
``in3_desc[2]``        input      Metal4  1498.08  0.50
``in3_desc[3]``        input      Metal4  1500.96  0.50
``in3_desc[4]``        input      Metal4  1504.32  0.50
``in3_desc[5]``        input      Metal4  1507.68  0.50
``in3_desc[6]``        input      Metal4  1510.56  0.50
``in3_desc[7]``        input      Metal4  1513.92  0.50
``in3_desc[8]``        input      Metal4  1517.28  0.50
``in3_desc[9]``        input      Metal4  1520.16  0.50
``in3_desc[10]``       input      Metal4  1523.52  0.50
``in3_desc[11]``       input      Metal4  1526.88  0.50
``in3_desc[12]``       input      Metal4  1529.76  0.50
``in3_desc[13]``       input      Metal4  1533.12  0.50
``in3_desc[14]``       input      Metal4  1536.48  0.50
``in3_desc[15]``       input      Metal4  1539.84  0.50
``in3_desc[16]``       input      Metal4  1542.72  0.50
``in3_desc[17]``       input      Metal4  1546.08  0.50
``in3_desc[18]``       input      Metal4  1549.44  0.50
``in3_desc[19]``       input      Metal4  1552.32  0.50
``in3_desc[20]``       input      Metal4  1555.68  0.50
``in3_desc[21]``       input      Metal4  1559.04  0.50
``in3_desc[22]``       input      Metal4  1561.92  0.50
``in3_desc[23]``       input      Metal4  1565.28  0.50
``in3_desc[24]``       input      Metal4  1568.64  0.50
``in3_desc[25]``       input      Metal4  1571.52  0.50
``in3_desc[26]``       input      Metal4  1574.88  0.50
``in3_desc[27]``       input      Metal4  1578.24  0.50
``in3_desc[28]``       input      Metal4  1581.12  0.50
``in3_desc[29]``       input      Metal4  1584.48  0.50
``in3_desc[30]``       input      Metal4  1587.84  0.50
``in3_desc[31]``       input      Metal4  1590.72  0.50
``in3_desc[32]``       input      Metal4  1594.08  0.50
``in3_desc[33]``       input      Metal4  1597.44  0.50
``in3_desc[34]``       input      Metal4  1600.32  0.50
``in3_desc[35]``       input      Metal4  1603.68  0.50
``in3_desc[36]``       input      Metal4  1607.04  0.50
``in3_desc[37]``       input      Metal4  1609.92  0.50
``in3_desc[38]``       input      Metal4  1613.28  0.50
``in3_desc[39]``       input      Metal4  1616.64  0.50
``in3_desc[40]``       input      Metal4  1619.52  0.50
``in3_desc[41]``       input      Metal4  1622.88  0.50
``in3_desc[42]``       input      Metal4  1626.24  0.50
``in3_desc[43]``       input      Metal4  1629.12  0.50
``in3_desc[44]``       input      Metal4  1632.48  0.50
``in3_desc[45]``       input      Metal4  1635.84  0.50
``in3_desc[46]``       input      Metal4  1638.72  0.50
``in3_desc[47]``       input      Metal4  1642.08  0.50
``in3_desc[48]``       input      Metal4  1645.44  0.50
``in3_desc[49]``       input      Metal4  1648.32  0.50
``in3_desc[50]``       input      Metal4  1651.68  0.50
``in3_desc[51]``       input      Metal4  1655.04  0.50
``in3_desc[52]``       input      Metal4  1657.92  0.50
``in3_desc[53]``       input      Metal4  1661.28  0.50
``in3_desc[54]``       input      Metal4  1664.64  0.50
``in3_desc[55]``       input      Metal4  1667.52  0.50
``in3_desc[56]``       input      Metal4  1670.88  0.50
``in3_desc[57]``       input      Metal4  1674.24  0.50
``in3_desc[58]``       input      Metal4  1677.12  0.50
``in3_desc[59]``       input      Metal4  1680.48  0.50
``in3_desc[60]``       input      Metal4  1683.84  0.50
``in3_desc[61]``       input      Metal4  1686.72  0.50
``in3_desc[62]``       input      Metal4  1690.08  0.50
``in3_desc[63]``       input      Metal4  1693.44  0.50
``cr_valid``           input      Metal4  1696.32  0.50
``cr_dies[0]``         input      Metal4  1699.68  0.50
``cr_dies[1]``         input      Metal4  1703.04  0.50
``cr_dies[2]``         input      Metal4  1706.40  0.50
``cr_dies[3]``         input      Metal4  1709.28  0.50
``cr_dies[4]``         input      Metal4  1712.64  0.50
``cr_dies[5]``         input      Metal4  1716.00  0.50
``cr_dies[6]``         input      Metal4  1718.88  0.50
``cr_dies[7]``         input      Metal4  1722.24  0.50
``cr_dies[8]``         input      Metal4  1725.60  0.50
``cr_dies[9]``         input      Metal4  1728.48  0.50
``cr_dies[10]``        input      Metal4  1731.84  0.50
``cr_dies[11]``        input      Metal4  1735.20  0.50
``cr_dies[12]``        input      Metal4  1738.08  0.50
``cr_dies[13]``        input      Metal4  1741.44  0.50
``cr_dies[14]``        input      Metal4  1744.80  0.50
``cr_dies[15]``        input      Metal4  1747.68  0.50
``cr_dies[16]``        input      Metal4  1751.04  0.50
``cr_dies[17]``        input      Metal4  1754.40  0.50
``cr_dies[18]``        input      Metal4  1757.28  0.50
``cr_dies[19]``        input      Metal4  1760.64  0.50
``cr_dies[20]``        input      Metal4  1764.00  0.50
``cr_dies[21]``        input      Metal4  1766.88  0.50
``cr_dies[22]``        input      Metal4  1770.24  0.50
``cr_dies[23]``        input      Metal4  1773.60  0.50
``cr_dies[24]``        input      Metal4  1776.48  0.50
``cr_dies[25]``        input      Metal4  1779.84  0.50
``cr_dies[26]``        input      Metal4  1783.20  0.50
``cr_dies[27]``        input      Metal4  1786.08  0.50
``cr_dies[28]``        input      Metal4  1789.44  0.50
``cr_dies[29]``        input      Metal4  1792.80  0.50
``cr_dies[30]``        input      Metal4  1795.68  0.50
``cr_dies[31]``        input      Metal4  1799.04  0.50
``core_clk``           input      Metal4  1802.40  0.50
``core_rst_n``         input      Metal4  1805.28  0.50
``ring_clk``           input      Metal4  1808.64  0.50
``ring_rst_n``         input      Metal4  1812.00  0.50
``ring_in_valid``      input      Metal4  1814.88  0.50
``ring_in_data[0]``    input      Metal4  1818.24  0.50
``ring_in_data[1]``    input      Metal4  1821.60  0.50
``ring_in_data[2]``    input      Metal4  1824.48  0.50
``ring_in_data[3]``    input      Metal4  1827.84  0.50
``ring_in_data[4]``    input      Metal4  1831.20  0.50
``ring_in_data[5]``    input      Metal4  1834.08  0.50
``ring_in_data[6]``    input      Metal4  1837.44  0.50
``ring_in_data[7]``    input      Metal4  1840.80  0.50
``ring_in_data[8]``    input      Metal4  1843.68  0.50
``ring_in_data[9]``    input      Metal4  1847.04  0.50
``ring_in_data[10]``   input      Metal4  1850.40  0.50
``ring_in_data[11]``   input      Metal4  1853.28  0.50
``ring_in_data[12]``   input      Metal4  1856.64  0.50
``ring_in_data[13]``   input      Metal4  1860.00  0.50
``ring_in_data[14]``   input      Metal4  1863.36  0.50
``ring_in_data[15]``   input      Metal4  1866.24  0.50
``ring_out_valid``     output     Metal4  1869.60  0.50
``ring_out_data[0]``   output     Metal4  1872.96  0.50
``ring_out_data[1]``   output     Metal4  1875.84  0.50
``ring_out_data[2]``   output     Metal4  1879.20  0.50
``ring_out_data[3]``   output     Metal4  1882.56  0.50
``ring_out_data[4]``   output     Metal4  1885.44  0.50
``ring_out_data[5]``   output     Metal4  1888.80  0.50
``ring_out_data[6]``   output     Metal4  1892.16  0.50
``ring_out_data[7]``   output     Metal4  1895.04  0.50
``ring_out_data[8]``   output     Metal4  1898.40  0.50
``ring_out_data[9]``   output     Metal4  1901.76  0.50
``ring_out_data[10]``  output     Metal4  1904.64  0.50
``ring_out_data[11]``  output     Metal4  1908.00  0.50
``ring_out_data[12]``  output     Metal4  1911.36  0.50
``ring_out_data[13]``  output     Metal4  1914.24  0.50
``ring_out_data[14]``  output     Metal4  1917.60  0.50
``ring_out_data[15]``  output     Metal4  1920.96  0.50
``test_mode``          input      Metal4  1923.84  0.50
``scan_en``            input      Metal4  1927.20  0.50
``scan_in[0]``         input      Metal4  1930.56  0.50
``scan_in[1]``         input      Metal4  1933.44  0.50
``scan_in[2]``         input      Metal4  1936.80  0.50
``scan_in[3]``         input      Metal4  1940.16  0.50
``scan_in[4]``         input      Metal4  1943.04  0.50
``scan_in[5]``         input      Metal4  1946.40  0.50
``scan_in[6]``         input      Metal4  1949.76  0.50
``scan_in[7]``         input      Metal4  1952.64  0.50
``scan_in[8]``         input      Metal4  1956.00  0.50
``scan_in[9]``         input      Metal4  1959.36  0.50
``scan_in[10]``        input      Metal4  1962.24  0.50
``scan_in[11]``        input      Metal4  1965.60  0.50
``scan_in[12]``        input      Metal4  1968.96  0.50
``scan_in[13]``        input      Metal4  1971.84  0.50
``scan_in[14]``        input      Metal4  1975.20  0.50
``scan_in[15]``        input      Metal4  1978.56  0.50
``scan_in[16]``        input      Metal4  1981.44  0.50
``scan_in[17]``        input      Metal4  1984.80  0.50
``scan_in[18]``        input      Metal4  1988.16  0.50
``scan_in[19]``        input      Metal4  1991.04  0.50
``scan_in[20]``        input      Metal4  1994.40  0.50
``scan_out[0]``        output     Metal4  1997.76  0.50
``scan_out[1]``        output     Metal4  2000.64  0.50
``scan_out[2]``        output     Metal4  2004.00  0.50
``scan_out[3]``        output     Metal4  2007.36  0.50
``scan_out[4]``        output     Metal4  2010.24  0.50
``scan_out[5]``        output     Metal4  2013.60  0.50
``scan_out[6]``        output     Metal4  2016.96  0.50
``scan_out[7]``        output     Metal4  2020.32  0.50
``scan_out[8]``        output     Metal4  2023.20  0.50
``scan_out[9]``        output     Metal4  2026.56  0.50
``scan_out[10]``       output     Metal4  2029.92  0.50
``scan_out[11]``       output     Metal4  2032.80  0.50
``scan_out[12]``       output     Metal4  2036.16  0.50
``scan_out[13]``       output     Metal4  2039.52  0.50
``scan_out[14]``       output     Metal4  2042.40  0.50
``scan_out[15]``       output     Metal4  2045.76  0.50
``scan_out[16]``       output     Metal4  2049.12  0.50
``scan_out[17]``       output     Metal4  2052.00  0.50
``scan_out[18]``       output     Metal4  2055.36  0.50
``scan_out[19]``       output     Metal4  2058.72  0.50
``scan_out[20]``       output     Metal4  2061.60  0.50
``dr2_valid``          output     Metal4  2064.96  0.50
``dr2_ready``          input      Metal4  2068.32  0.50
``dr2_last``           output     Metal4  2071.20  0.50
``dr2_data[0]``        output     Metal4  2074.56  0.50
``dr2_data[1]``        output     Metal4  2077.92  0.50
``dr2_data[2]``        output     Metal4  2080.80  0.50
``dr2_data[3]``        output     Metal4  2084.16  0.50
``dr2_data[4]``        output     Metal4  2087.52  0.50
``dr2_data[5]``        output     Metal4  2090.40  0.50
``dr2_data[6]``        output     Metal4  2093.76  0.50
``dr2_data[7]``        output     Metal4  2097.12  0.50
``dr2_data[8]``        output     Metal4  2100.00  0.50
``dr2_data[9]``        output     Metal4  2103.36  0.50
``dr2_data[10]``       output     Metal4  2106.72  0.50
``dr2_data[11]``       output     Metal4  2109.60  0.50
``dr2_data[12]``       output     Metal4  2112.96  0.50
``dr2_data[13]``       output     Metal4  2116.32  0.50
``dr2_data[14]``       output     Metal4  2119.20  0.50
``dr2_data[15]``       output     Metal4  2122.56  0.50
``dr2_data[16]``       output     Metal4  2125.92  0.50
``dr2_data[17]``       output     Metal4  2128.80  0.50
``dr2_data[18]``       output     Metal4  2132.16  0.50
``dr2_data[19]``       output     Metal4  2135.52  0.50
``dr2_data[20]``       output     Metal4  2138.40  0.50
``dr2_data[21]``       output     Metal4  2141.76  0.50
``dr2_data[22]``       output     Metal4  2145.12  0.50
``dr2_data[23]``       output     Metal4  2148.00  0.50
``dr2_data[24]``       output     Metal4  2151.36  0.50
``dr2_data[25]``       output     Metal4  2154.72  0.50
``dr2_data[26]``       output     Metal4  2157.60  0.50
``dr2_data[27]``       output     Metal4  2160.96  0.50
``dr2_data[28]``       output     Metal4  2164.32  0.50
``dr2_data[29]``       output     Metal4  2167.20  0.50
``dr2_data[30]``       output     Metal4  2170.56  0.50
``dr2_data[31]``       output     Metal4  2173.92  0.50
``dr2_data[32]``       output     Metal4  2176.80  0.50
``dr2_data[33]``       output     Metal4  2180.16  0.50
``dr2_data[34]``       output     Metal4  2183.52  0.50
``dr2_data[35]``       output     Metal4  2186.88  0.50
``dr2_data[36]``       output     Metal4  2189.76  0.50
``dr2_data[37]``       output     Metal4  2193.12  0.50
``dr2_data[38]``       output     Metal4  2196.48  0.50
``dr2_data[39]``       output     Metal4  2199.36  0.50
``dr2_data[40]``       output     Metal4  2202.72  0.50
``dr2_data[41]``       output     Metal4  2206.08  0.50
``dr2_data[42]``       output     Metal4  2208.96  0.50
``dr2_data[43]``       output     Metal4  2212.32  0.50
``dr2_data[44]``       output     Metal4  2215.68  0.50
``dr2_data[45]``       output     Metal4  2218.56  0.50
``dr2_data[46]``       output     Metal4  2221.92  0.50
``dr2_data[47]``       output     Metal4  2225.28  0.50
``dr2_data[48]``       output     Metal4  2228.16  0.50
``dr2_data[49]``       output     Metal4  2231.52  0.50
``dr2_data[50]``       output     Metal4  2234.88  0.50
``dr2_data[51]``       output     Metal4  2237.76  0.50
``dr2_data[52]``       output     Metal4  2241.12  0.50
``dr2_data[53]``       output     Metal4  2244.48  0.50
``dr2_data[54]``       output     Metal4  2247.36  0.50
``dr2_data[55]``       output     Metal4  2250.72  0.50
``dr2_data[56]``       output     Metal4  2254.08  0.50
``dr2_data[57]``       output     Metal4  2256.96  0.50
``dr2_data[58]``       output     Metal4  2260.32  0.50
``dr2_data[59]``       output     Metal4  2263.68  0.50
``dr2_data[60]``       output     Metal4  2266.56  0.50
``dr2_data[61]``       output     Metal4  2269.92  0.50
``dr2_data[62]``       output     Metal4  2273.28  0.50
``dr2_data[63]``       output     Metal4  2276.16  0.50
``dr2_data[64]``       output     Metal4  2279.52  0.50
``dr2_data[65]``       output     Metal4  2282.88  0.50
``dr2_data[66]``       output     Metal4  2285.76  0.50
``dr2_data[67]``       output     Metal4  2289.12  0.50
``dr2_data[68]``       output     Metal4  2292.48  0.50
``dr2_data[69]``       output     Metal4  2295.36  0.50
``dr2_data[70]``       output     Metal4  2298.72  0.50
``dr2_data[71]``       output     Metal4  2302.08  0.50
``dr2_data[72]``       output     Metal4  2304.96  0.50
``dr2_data[73]``       output     Metal4  2308.32  0.50
``dr2_data[74]``       output     Metal4  2311.68  0.50
``dr2_data[75]``       output     Metal4  2314.56  0.50
``dr2_data[76]``       output     Metal4  2317.92  0.50
``dr2_data[77]``       output     Metal4  2321.28  0.50
``dr2_data[78]``       output     Metal4  2324.16  0.50
``dr2_data[79]``       output     Metal4  2327.52  0.50
``dr2_data[80]``       output     Metal4  2330.88  0.50
``dr2_data[81]``       output     Metal4  2333.76  0.50
``dr2_data[82]``       output     Metal4  2337.12  0.50
``dr2_data[83]``       output     Metal4  2340.48  0.50
``dr2_data[84]``       output     Metal4  2343.84  0.50
``dr2_data[85]``       output     Metal4  2346.72  0.50
``dr2_data[86]``       output     Metal4  2350.08  0.50
``dr2_data[87]``       output     Metal4  2353.44  0.50
``dr2_data[88]``       output     Metal4  2356.32  0.50
``dr2_data[89]``       output     Metal4  2359.68  0.50
``dr2_data[90]``       output     Metal4  2363.04  0.50
``dr2_data[91]``       output     Metal4  2365.92  0.50
``dr2_data[92]``       output     Metal4  2369.28  0.50
``dr2_data[93]``       output     Metal4  2372.64  0.50
``dr2_data[94]``       output     Metal4  2375.52  0.50
``dr2_data[95]``       output     Metal4  2378.88  0.50
``dr2_data[96]``       output     Metal4  2382.24  0.50
``dr2_data[97]``       output     Metal4  2385.12  0.50
``dr2_data[98]``       output     Metal4  2388.48  0.50
``dr2_data[99]``       output     Metal4  2391.84  0.50
``dr2_data[100]``      output     Metal4  2394.72  0.50
``dr2_data[101]``      output     Metal4  2398.08  0.50
``dr2_data[102]``      output     Metal4  2401.44  0.50
``dr2_data[103]``      output     Metal4  2404.32  0.50
``dr2_data[104]``      output     Metal4  2407.68  0.50
``dr2_data[105]``      output     Metal4  2411.04  0.50
``dr2_data[106]``      output     Metal4  2413.92  0.50
``dr2_data[107]``      output     Metal4  2417.28  0.50
``dr2_data[108]``      output     Metal4  2420.64  0.50
``dr2_data[109]``      output     Metal4  2423.52  0.50
``dr2_data[110]``      output     Metal4  2426.88  0.50
``dr2_data[111]``      output     Metal4  2430.24  0.50
``dr2_data[112]``      output     Metal4  2433.12  0.50
``dr2_data[113]``      output     Metal4  2436.48  0.50
``dr2_data[114]``      output     Metal4  2439.84  0.50
``dr2_data[115]``      output     Metal4  2442.72  0.50
``dr2_data[116]``      output     Metal4  2446.08  0.50
``dr2_data[117]``      output     Metal4  2449.44  0.50
``dr2_data[118]``      output     Metal4  2452.32  0.50
``dr2_data[119]``      output     Metal4  2455.68  0.50
``dr2_data[120]``      output     Metal4  2459.04  0.50
``dr2_data[121]``      output     Metal4  2461.92  0.50
``dr2_data[122]``      output     Metal4  2465.28  0.50
``dr2_data[123]``      output     Metal4  2468.64  0.50
``dr2_data[124]``      output     Metal4  2471.52  0.50
``dr2_data[125]``      output     Metal4  2474.88  0.50
``dr2_data[126]``      output     Metal4  2478.24  0.50
``dr2_data[127]``      output     Metal4  2481.12  0.50
``dr3_valid``          output     Metal4  2484.48  0.50
``dr3_ready``          input      Metal4  2487.84  0.50
``dr3_last``           output     Metal4  2490.72  0.50
``dr3_data[0]``        output     Metal4  2494.08  0.50
``dr3_data[1]``        output     Metal4  2497.44  0.50
``dr3_data[2]``        output     Metal4  2500.32  0.50
``dr3_data[3]``        output     Metal4  2503.68  0.50
``dr3_data[4]``        output     Metal4  2507.04  0.50
``dr3_data[5]``        output     Metal4  2510.40  0.50
``dr3_data[6]``        output     Metal4  2513.28  0.50
``dr3_data[7]``        output     Metal4  2516.64  0.50
``dr3_data[8]``        output     Metal4  2520.00  0.50
``dr3_data[9]``        output     Metal4  2522.88  0.50
``dr3_data[10]``       output     Metal4  2526.24  0.50
``dr3_data[11]``       output     Metal4  2529.60  0.50
``dr3_data[12]``       output     Metal4  2532.48  0.50
``dr3_data[13]``       output     Metal4  2535.84  0.50
``dr3_data[14]``       output     Metal4  2539.20  0.50
``dr3_data[15]``       output     Metal4  2542.08  0.50
``dr3_data[16]``       output     Metal4  2545.44  0.50
``dr3_data[17]``       output     Metal4  2548.80  0.50
``dr3_data[18]``       output     Metal4  2551.68  0.50
``dr3_data[19]``       output     Metal4  2555.04  0.50
``dr3_data[20]``       output     Metal4  2558.40  0.50
``dr3_data[21]``       output     Metal4  2561.28  0.50
``dr3_data[22]``       output     Metal4  2564.64  0.50
``dr3_data[23]``       output     Metal4  2568.00  0.50
``dr3_data[24]``       output     Metal4  2570.88  0.50
``dr3_data[25]``       output     Metal4  2574.24  0.50
``dr3_data[26]``       output     Metal4  2577.60  0.50
``dr3_data[27]``       output     Metal4  2580.48  0.50
``dr3_data[28]``       output     Metal4  2583.84  0.50
``dr3_data[29]``       output     Metal4  2587.20  0.50
``dr3_data[30]``       output     Metal4  2590.08  0.50
``dr3_data[31]``       output     Metal4  2593.44  0.50
``dr3_data[32]``       output     Metal4  2596.80  0.50
``dr3_data[33]``       output     Metal4  2599.68  0.50
``dr3_data[34]``       output     Metal4  2603.04  0.50
``dr3_data[35]``       output     Metal4  2606.40  0.50
``dr3_data[36]``       output     Metal4  2609.28  0.50
``dr3_data[37]``       output     Metal4  2612.64  0.50
``dr3_data[38]``       output     Metal4  2616.00  0.50
``dr3_data[39]``       output     Metal4  2618.88  0.50
``dr3_data[40]``       output     Metal4  2622.24  0.50
``dr3_data[41]``       output     Metal4  2625.60  0.50
``dr3_data[42]``       output     Metal4  2628.48  0.50
``dr3_data[43]``       output     Metal4  2631.84  0.50
``dr3_data[44]``       output     Metal4  2635.20  0.50
``dr3_data[45]``       output     Metal4  2638.08  0.50
``dr3_data[46]``       output     Metal4  2641.44  0.50
``dr3_data[47]``       output     Metal4  2644.80  0.50
``dr3_data[48]``       output     Metal4  2647.68  0.50
``dr3_data[49]``       output     Metal4  2651.04  0.50
``dr3_data[50]``       output     Metal4  2654.40  0.50
``dr3_data[51]``       output     Metal4  2657.28  0.50
``dr3_data[52]``       output     Metal4  2660.64  0.50
``dr3_data[53]``       output     Metal4  2664.00  0.50
``dr3_data[54]``       output     Metal4  2667.36  0.50
``dr3_data[55]``       output     Metal4  2670.24  0.50
``dr3_data[56]``       output     Metal4  2673.60  0.50
``dr3_data[57]``       output     Metal4  2676.96  0.50
``dr3_data[58]``       output     Metal4  2679.84  0.50
``dr3_data[59]``       output     Metal4  2683.20  0.50
``dr3_data[60]``       output     Metal4  2686.56  0.50
``dr3_data[61]``       output     Metal4  2689.44  0.50
``dr3_data[62]``       output     Metal4  2692.80  0.50
``dr3_data[63]``       output     Metal4  2696.16  0.50
``dr3_data[64]``       output     Metal4  2699.04  0.50
``dr3_data[65]``       output     Metal4  2702.40  0.50
``dr3_data[66]``       output     Metal4  2705.76  0.50
``dr3_data[67]``       output     Metal4  2708.64  0.50
``dr3_data[68]``       output     Metal4  2712.00  0.50
``dr3_data[69]``       output     Metal4  2715.36  0.50
``dr3_data[70]``       output     Metal4  2718.24  0.50
``dr3_data[71]``       output     Metal4  2721.60  0.50
``dr3_data[72]``       output     Metal4  2724.96  0.50
``dr3_data[73]``       output     Metal4  2727.84  0.50
``dr3_data[74]``       output     Metal4  2731.20  0.50
``dr3_data[75]``       output     Metal4  2734.56  0.50
``dr3_data[76]``       output     Metal4  2737.44  0.50
``dr3_data[77]``       output     Metal4  2740.80  0.50
``dr3_data[78]``       output     Metal4  2744.16  0.50
``dr3_data[79]``       output     Metal4  2747.04  0.50
``dr3_data[80]``       output     Metal4  2750.40  0.50
``dr3_data[81]``       output     Metal4  2753.76  0.50
``dr3_data[82]``       output     Metal4  2756.64  0.50
``dr3_data[83]``       output     Metal4  2760.00  0.50
``dr3_data[84]``       output     Metal4  2763.36  0.50
``dr3_data[85]``       output     Metal4  2766.24  0.50
``dr3_data[86]``       output     Metal4  2769.60  0.50
``dr3_data[87]``       output     Metal4  2772.96  0.50
``dr3_data[88]``       output     Metal4  2775.84  0.50
``dr3_data[89]``       output     Metal4  2779.20  0.50
``dr3_data[90]``       output     Metal4  2782.56  0.50
``dr3_data[91]``       output     Metal4  2785.44  0.50
``dr3_data[92]``       output     Metal4  2788.80  0.50
``dr3_data[93]``       output     Metal4  2792.16  0.50
``dr3_data[94]``       output     Metal4  2795.04  0.50
``dr3_data[95]``       output     Metal4  2798.40  0.50
``dr3_data[96]``       output     Metal4  2801.76  0.50
``dr3_data[97]``       output     Metal4  2804.64  0.50
``dr3_data[98]``       output     Metal4  2808.00  0.50
``dr3_data[99]``       output     Metal4  2811.36  0.50
``dr3_data[100]``      output     Metal4  2814.24  0.50
``dr3_data[101]``      output     Metal4  2817.60  0.50
``dr3_data[102]``      output     Metal4  2820.96  0.50
``dr3_data[103]``      output     Metal4  2824.32  0.50
``dr3_data[104]``      output     Metal4  2827.20  0.50
``dr3_data[105]``      output     Metal4  2830.56  0.50
``dr3_data[106]``      output     Metal4  2833.92  0.50
``dr3_data[107]``      output     Metal4  2836.80  0.50
``dr3_data[108]``      output     Metal4  2840.16  0.50
``dr3_data[109]``      output     Metal4  2843.52  0.50
``dr3_data[110]``      output     Metal4  2846.40  0.50
``dr3_data[111]``      output     Metal4  2849.76  0.50
``dr3_data[112]``      output     Metal4  2853.12  0.50
``dr3_data[113]``      output     Metal4  2856.00  0.50
``dr3_data[114]``      output     Metal4  2859.36  0.50
``dr3_data[115]``      output     Metal4  2862.72  0.50
``dr3_data[116]``      output     Metal4  2865.60  0.50
``dr3_data[117]``      output     Metal4  2868.96  0.50
``dr3_data[118]``      output     Metal4  2872.32  0.50
``dr3_data[119]``      output     Metal4  2875.20  0.50
``dr3_data[120]``      output     Metal4  2878.56  0.50
``dr3_data[121]``      output     Metal4  2881.92  0.50
``dr3_data[122]``      output     Metal4  2884.80  0.50
``dr3_data[123]``      output     Metal4  2888.16  0.50
``dr3_data[124]``      output     Metal4  2891.52  0.50
``dr3_data[125]``      output     Metal4  2894.40  0.50
``dr3_data[126]``      output     Metal4  2897.76  0.50
``dr3_data[127]``      output     Metal4  2901.12  0.50
=====================  =========  ======  =======  ====
