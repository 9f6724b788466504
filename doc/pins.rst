Olivine-CSD pin table
=====================

This file is written by ``scripts/pin_table.tcl`` (``make pin-table``) from
``build/csd/9_final.odb``. Do not edit it by hand.

Coordinates are in um in the block's own coordinates, with the origin at the
south-west corner of the 2357.28 x 1481.76 um die. The center is that of
the pin shape, which reaches the die edge, and the width is measured along the edge.

Signal pins
-----------

310 pins: 201 north, 109 west.

================  =========  =====  ======  =========  =========  =====
pin               direction  edge   layer   x (um)     y (um)     width
================  =========  =====  ======  =========  =========  =====
``cm_valid``      in         north  Metal4  715.68     1481.26    0.20
``cm_ready``      out        north  Metal4  720.00     1481.26    0.20
``cm_data[0]``    in         north  Metal4  724.32     1481.26    0.20
``cm_data[1]``    in         north  Metal4  728.64     1481.26    0.20
``cm_data[2]``    in         north  Metal4  732.96     1481.26    0.20
``cm_data[3]``    in         north  Metal4  737.28     1481.26    0.20
``cm_data[4]``    in         north  Metal4  741.60     1481.26    0.20
``cm_data[5]``    in         north  Metal4  745.92     1481.26    0.20
``cm_data[6]``    in         north  Metal4  750.24     1481.26    0.20
``cm_data[7]``    in         north  Metal4  754.56     1481.26    0.20
``cm_data[8]``    in         north  Metal4  758.88     1481.26    0.20
``cm_data[9]``    in         north  Metal4  763.20     1481.26    0.20
``cm_data[10]``   in         north  Metal4  767.52     1481.26    0.20
``cm_data[11]``   in         north  Metal4  771.84     1481.26    0.20
``cm_data[12]``   in         north  Metal4  776.16     1481.26    0.20
``cm_data[13]``   in         north  Metal4  780.48     1481.26    0.20
``cm_data[14]``   in         north  Metal4  784.80     1481.26    0.20
``cm_data[15]``   in         north  Metal4  789.12     1481.26    0.20
``cm_data[16]``   in         north  Metal4  793.44     1481.26    0.20
``cm_data[17]``   in         north  Metal4  797.76     1481.26    0.20
``cm_data[18]``   in         north  Metal4  802.08     1481.26    0.20
``cm_data[19]``   in         north  Metal4  806.40     1481.26    0.20
``cm_data[20]``   in         north  Metal4  810.72     1481.26    0.20
``cm_data[21]``   in         north  Metal4  815.04     1481.26    0.20
``cm_data[22]``   in         north  Metal4  819.36     1481.26    0.20
``cm_data[23]``   in         north  Metal4  823.68     1481.26    0.20
``cm_data[24]``   in         north  Metal4  828.00     1481.26    0.20
``cm_data[25]``   in         north  Metal4  832.32     1481.26    0.20
``cm_data[26]``   in         north  Metal4  836.64     1481.26    0.20
``cm_data[27]``   in         north  Metal4  840.96     1481.26    0.20
``cm_data[28]``   in         north  Metal4  845.28     1481.26    0.20
``cm_data[29]``   in         north  Metal4  849.60     1481.26    0.20
``cm_data[30]``   in         north  Metal4  853.92     1481.26    0.20
``cm_data[31]``   in         north  Metal4  858.24     1481.26    0.20
``cm_data[32]``   in         north  Metal4  862.56     1481.26    0.20
``cm_data[33]``   in         north  Metal4  866.88     1481.26    0.20
``cm_data[34]``   in         north  Metal4  871.20     1481.26    0.20
``cm_data[35]``   in         north  Metal4  875.52     1481.26    0.20
``cm_data[36]``   in         north  Metal4  879.84     1481.26    0.20
``cm_data[37]``   in         north  Metal4  884.16     1481.26    0.20
``cm_data[38]``   in         north  Metal4  888.48     1481.26    0.20
``cm_data[39]``   in         north  Metal4  892.80     1481.26    0.20
``cm_data[40]``   in         north  Metal4  897.12     1481.26    0.20
``cm_data[41]``   in         north  Metal4  901.44     1481.26    0.20
``cm_data[42]``   in         north  Metal4  905.76     1481.26    0.20
``cm_data[43]``   in         north  Metal4  910.08     1481.26    0.20
``cm_data[44]``   in         north  Metal4  914.40     1481.26    0.20
``cm_data[45]``   in         north  Metal4  918.72     1481.26    0.20
``cm_data[46]``   in         north  Metal4  923.04     1481.26    0.20
``cm_data[47]``   in         north  Metal4  927.36     1481.26    0.20
``cm_data[48]``   in         north  Metal4  931.68     1481.26    0.20
``cm_data[49]``   in         north  Metal4  936.00     1481.26    0.20
``cm_data[50]``   in         north  Metal4  940.32     1481.26    0.20
``cm_data[51]``   in         north  Metal4  944.64     1481.26    0.20
``cm_data[52]``   in         north  Metal4  948.96     1481.26    0.20
``cm_data[53]``   in         north  Metal4  953.28     1481.26    0.20
``cm_data[54]``   in         north  Metal4  957.60     1481.26    0.20
``cm_data[55]``   in         north  Metal4  961.92     1481.26    0.20
``cm_data[56]``   in         north  Metal4  966.24     1481.26    0.20
``cm_data[57]``   in         north  Metal4  970.56     1481.26    0.20
``cm_data[58]``   in         north  Metal4  974.88     1481.26    0.20
``cm_data[59]``   in         north  Metal4  979.20     1481.26    0.20
``cm_data[60]``   in         north  Metal4  983.52     1481.26    0.20
``cm_data[61]``   in         north  Metal4  987.84     1481.26    0.20
``cm_data[62]``   in         north  Metal4  992.16     1481.26    0.20
``cm_data[63]``   in         north  Metal4  996.48     1481.26    0.20
``cm_last``       in         north  Metal4  1000.80    1481.26    0.20
``mf_valid``      in         north  Metal4  1022.40    1481.26    0.20
``mf_ready``      out        north  Metal4  1026.72    1481.26    0.20
``mf_data[0]``    in         north  Metal4  1031.04    1481.26    0.20
``mf_data[1]``    in         north  Metal4  1035.36    1481.26    0.20
``mf_data[2]``    in         north  Metal4  1039.68    1481.26    0.20
``mf_data[3]``    in         north  Metal4  1044.00    1481.26    0.20
``mf_data[4]``    in         north  Metal4  1048.32    1481.26    0.20
``mf_data[5]``    in         north  Metal4  1052.64    1481.26    0.20
``mf_data[6]``    in         north  Metal4  1056.96    1481.26    0.20
``mf_data[7]``    in         north  Metal4  1061.28    1481.26    0.20
``mf_data[8]``    in         north  Metal4  1065.60    1481.26    0.20
``mf_data[9]``    in         north  Metal4  1069.92    1481.26    0.20
``mf_data[10]``   in         north  Metal4  1074.24    1481.26    0.20
``mf_data[11]``   in         north  Metal4  1078.56    1481.26    0.20
``mf_data[12]``   in         north  Metal4  1082.88    1481.26    0.20
``mf_data[13]``   in         north  Metal4  1087.20    1481.26    0.20
``mf_data[14]``   in         north  Metal4  1091.52    1481.26    0.20
``mf_data[15]``   in         north  Metal4  1095.84    1481.26    0.20
``mf_data[16]``   in         north  Metal4  1100.16    1481.26    0.20
``mf_data[17]``   in         north  Metal4  1104.48    1481.26    0.20
``mf_data[18]``   in         north  Metal4  1108.80    1481.26    0.20
``mf_data[19]``   in         north  Metal4  1113.12    1481.26    0.20
``mf_data[20]``   in         north  Metal4  1117.44    1481.26    0.20
``mf_data[21]``   in         north  Metal4  1121.76    1481.26    0.20
``mf_data[22]``   in         north  Metal4  1126.08    1481.26    0.20
``mf_data[23]``   in         north  Metal4  1130.40    1481.26    0.20
``mf_data[24]``   in         north  Metal4  1134.72    1481.26    0.20
``mf_data[25]``   in         north  Metal4  1139.04    1481.26    0.20
``mf_data[26]``   in         north  Metal4  1143.36    1481.26    0.20
``mf_data[27]``   in         north  Metal4  1147.68    1481.26    0.20
``mf_data[28]``   in         north  Metal4  1152.00    1481.26    0.20
``mf_data[29]``   in         north  Metal4  1156.32    1481.26    0.20
``mf_data[30]``   in         north  Metal4  1160.64    1481.26    0.20
``mf_data[31]``   in         north  Metal4  1164.96    1481.26    0.20
``mf_data[32]``   in         north  Metal4  1169.28    1481.26    0.20
``mf_data[33]``   in         north  Metal4  1173.60    1481.26    0.20
``mf_data[34]``   in         north  Metal4  1177.92    1481.26    0.20
``mf_data[35]``   in         north  Metal4  1182.24    1481.26    0.20
``mf_data[36]``   in         north  Metal4  1186.56    1481.26    0.20
``mf_data[37]``   in         north  Metal4  1190.88    1481.26    0.20
``mf_data[38]``   in         north  Metal4  1195.20    1481.26    0.20
``mf_data[39]``   in         north  Metal4  1199.52    1481.26    0.20
``mf_data[40]``   in         north  Metal4  1203.84    1481.26    0.20
``mf_data[41]``   in         north  Metal4  1208.16    1481.26    0.20
``mf_data[42]``   in         north  Metal4  1212.48    1481.26    0.20
``mf_data[43]``   in         north  Metal4  1216.80    1481.26    0.20
``mf_data[44]``   in         north  Metal4  1221.12    1481.26    0.20
``mf_data[45]``   in         north  Metal4  1225.44    1481.26    0.20
``mf_data[46]``   in         north  Metal4  1229.76    1481.26    0.20
``mf_data[47]``   in         north  Metal4  1234.08    1481.26    0.20
``mf_data[48]``   in         north  Metal4  1238.40    1481.26    0.20
``mf_data[49]``   in         north  Metal4  1242.72    1481.26    0.20
``mf_data[50]``   in         north  Metal4  1247.04    1481.26    0.20
``mf_data[51]``   in         north  Metal4  1251.36    1481.26    0.20
``mf_data[52]``   in         north  Metal4  1255.68    1481.26    0.20
``mf_data[53]``   in         north  Metal4  1260.00    1481.26    0.20
``mf_data[54]``   in         north  Metal4  1264.32    1481.26    0.20
``mf_data[55]``   in         north  Metal4  1268.64    1481.26    0.20
``mf_data[56]``   in         north  Metal4  1272.96    1481.26    0.20
``mf_data[57]``   in         north  Metal4  1277.28    1481.26    0.20
``mf_data[58]``   in         north  Metal4  1281.60    1481.26    0.20
``mf_data[59]``   in         north  Metal4  1285.92    1481.26    0.20
``mf_data[60]``   in         north  Metal4  1290.24    1481.26    0.20
``mf_data[61]``   in         north  Metal4  1294.56    1481.26    0.20
``mf_data[62]``   in         north  Metal4  1298.88    1481.26    0.20
``mf_data[63]``   in         north  Metal4  1303.20    1481.26    0.20
``mf_last``       in         north  Metal4  1307.52    1481.26    0.20
``res_valid``     out        north  Metal4  1329.12    1481.26    0.20
``res_ready``     in         north  Metal4  1333.44    1481.26    0.20
``res_data[0]``   out        north  Metal4  1337.76    1481.26    0.20
``res_data[1]``   out        north  Metal4  1342.08    1481.26    0.20
``res_data[2]``   out        north  Metal4  1346.40    1481.26    0.20
``res_data[3]``   out        north  Metal4  1350.72    1481.26    0.20
``res_data[4]``   out        north  Metal4  1355.04    1481.26    0.20
``res_data[5]``   out        north  Metal4  1359.36    1481.26    0.20
``res_data[6]``   out        north  Metal4  1363.68    1481.26    0.20
``res_data[7]``   out        north  Metal4  1368.00    1481.26    0.20
``res_data[8]``   out        north  Metal4  1372.32    1481.26    0.20
``res_data[9]``   out        north  Metal4  1376.64    1481.26    0.20
``res_data[10]``  out        north  Metal4  1380.96    1481.26    0.20
``res_data[11]``  out        north  Metal4  1385.28    1481.26    0.20
``res_data[12]``  out        north  Metal4  1389.60    1481.26    0.20
``res_data[13]``  out        north  Metal4  1393.92    1481.26    0.20
``res_data[14]``  out        north  Metal4  1398.24    1481.26    0.20
``res_data[15]``  out        north  Metal4  1402.56    1481.26    0.20
``res_data[16]``  out        north  Metal4  1406.88    1481.26    0.20
``res_data[17]``  out        north  Metal4  1411.20    1481.26    0.20
``res_data[18]``  out        north  Metal4  1415.52    1481.26    0.20
``res_data[19]``  out        north  Metal4  1419.84    1481.26    0.20
``res_data[20]``  out        north  Metal4  1424.16    1481.26    0.20
``res_data[21]``  out        north  Metal4  1428.48    1481.26    0.20
``res_data[22]``  out        north  Metal4  1432.80    1481.26    0.20
``res_data[23]``  out        north  Metal4  1437.12    1481.26    0.20
``res_data[24]``  out        north  Metal4  1441.44    1481.26    0.20
``res_data[25]``  out        north  Metal4  1445.76    1481.26    0.20
``res_data[26]``  out        north  Metal4  1450.08    1481.26    0.20
``res_data[27]``  out        north  Metal4  1454.40    1481.26    0.20
``res_data[28]``  out        north  Metal4  1458.72    1481.26    0.20
``res_data[29]``  out        north  Metal4  1463.04    1481.26    0.20
``res_data[30]``  out        north  Metal4  1467.36    1481.26    0.20
``res_data[31]``  out        north  Metal4  1471.68    1481.26    0.20
``res_data[32]``  out        north  Metal4  1476.00    1481.26    0.20
``res_data[33]``  out        north  Metal4  1480.32    1481.26    0.20
``res_data[34]``  out        north  Metal4  1484.64    1481.26    0.20
``res_data[35]``  out        north  Metal4  1488.96    1481.26    0.20
``res_data[36]``  out        north  Metal4  1493.28    1481.26    0.20
``res_data[37]``  out        north  Metal4  1497.60    1481.26    0.20
``res_data[38]``  out        north  Metal4  1501.92    1481.26    0.20
``res_data[39]``  out        north  Metal4  1506.24    1481.26    0.20
``res_data[40]``  out        north  Metal4  1510.56    1481.26    0.20
``res_data[41]``  out        north  Metal4  1514.88    1481.26    0.20
``res_data[42]``  out        north  Metal4  1519.20    1481.26    0.20
``res_data[43]``  out        north  Metal4  1523.52    1481.26    0.20
``res_data[44]``  out        north  Metal4  1527.84    1481.26    0.20
``res_data[45]``  out        north  Metal4  1532.16    1481.26    0.20
``res_data[46]``  out        north  Metal4  1536.48    1481.26    0.20
``res_data[47]``  out        north  Metal4  1540.80    1481.26    0.20
``res_data[48]``  out        north  Metal4  1545.12    1481.26    0.20
``res_data[49]``  out        north  Metal4  1549.44    1481.26    0.20
``res_data[50]``  out        north  Metal4  1553.76    1481.26    0.20
``res_data[51]``  out        north  Metal4  1558.08    1481.26    0.20
``res_data[52]``  out        north  Metal4  1562.40    1481.26    0.20
``res_data[53]``  out        north  Metal4  1566.72    1481.26    0.20
``res_data[54]``  out        north  Metal4  1571.04    1481.26    0.20
``res_data[55]``  out        north  Metal4  1575.36    1481.26    0.20
``res_data[56]``  out        north  Metal4  1579.68    1481.26    0.20
``res_data[57]``  out        north  Metal4  1584.00    1481.26    0.20
``res_data[58]``  out        north  Metal4  1588.32    1481.26    0.20
``res_data[59]``  out        north  Metal4  1592.64    1481.26    0.20
``res_data[60]``  out        north  Metal4  1596.96    1481.26    0.20
``res_data[61]``  out        north  Metal4  1601.28    1481.26    0.20
``res_data[62]``  out        north  Metal4  1605.60    1481.26    0.20
``res_data[63]``  out        north  Metal4  1609.92    1481.26    0.20
``res_last``      out        north  Metal4  1614.24    1481.26    0.20
``hclk``          in         west   Metal3  0.50       21.42      0.20
``hresetn``       in         west   Metal3  0.50       23.94      0.20
``hsel``          in         west   Metal3  0.50       26.46      0.20
``haddr[0]``      in         west   Metal3  0.50       28.98      0.20
``haddr[1]``      in         west   Metal3  0.50       31.50      0.20
``haddr[2]``      in         west   Metal3  0.50       34.02      0.20
``haddr[3]``      in         west   Metal3  0.50       36.54      0.20
``haddr[4]``      in         west   Metal3  0.50       39.06      0.20
``haddr[5]``      in         west   Metal3  0.50       41.58      0.20
``haddr[6]``      in         west   Metal3  0.50       44.10      0.20
``haddr[7]``      in         west   Metal3  0.50       46.62      0.20
``haddr[8]``      in         west   Metal3  0.50       49.14      0.20
``haddr[9]``      in         west   Metal3  0.50       51.66      0.20
``haddr[10]``     in         west   Metal3  0.50       54.18      0.20
``haddr[11]``     in         west   Metal3  0.50       56.70      0.20
``htrans[0]``     in         west   Metal3  0.50       59.22      0.20
``htrans[1]``     in         west   Metal3  0.50       61.74      0.20
``hwrite``        in         west   Metal3  0.50       64.26      0.20
``hsize[0]``      in         west   Metal3  0.50       66.78      0.20
``hsize[1]``      in         west   Metal3  0.50       69.30      0.20
``hsize[2]``      in         west   Metal3  0.50       71.82      0.20
``hwdata[0]``     in         west   Metal3  0.50       74.34      0.20
``hwdata[1]``     in         west   Metal3  0.50       76.86      0.20
``hwdata[2]``     in         west   Metal3  0.50       79.38      0.20
``hwdata[3]``     in         west   Metal3  0.50       81.90      0.20
``hwdata[4]``     in         west   Metal3  0.50       84.42      0.20
``hwdata[5]``     in         west   Metal3  0.50       86.94      0.20
``hwdata[6]``     in         west   Metal3  0.50       89.46      0.20
``hwdata[7]``     in         west   Metal3  0.50       91.98      0.20
``hwdata[8]``     in         west   Metal3  0.50       94.50      0.20
``hwdata[9]``     in         west   Metal3  0.50       97.02      0.20
``hwdata[10]``    in         west   Metal3  0.50       99.54      0.20
``hwdata[11]``    in         west   Metal3  0.50       102.06     0.20
``hwdata[12]``    in         west   Metal3  0.50       104.58     0.20
``hwdata[13]``    in         west   Metal3  0.50       107.10     0.20
``hwdata[14]``    in         west   Metal3  0.50       109.62     0.20
``hwdata[15]``    in         west   Metal3  0.50       112.14     0.20
``hwdata[16]``    in         west   Metal3  0.50       114.66     0.20
``hwdata[17]``    in         west   Metal3  0.50       117.18     0.20
``hwdata[18]``    in         west   Metal3  0.50       119.70     0.20
``hwdata[19]``    in         west   Metal3  0.50       122.22     0.20
``hwdata[20]``    in         west   Metal3  0.50       124.74     0.20
``hwdata[21]``    in         west   Metal3  0.50       127.26     0.20
``hwdata[22]``    in         west   Metal3  0.50       129.78     0.20
``hwdata[23]``    in         west   Metal3  0.50       132.30     0.20
``hwdata[24]``    in         west   Metal3  0.50       134.82     0.20
``hwdata[25]``    in         west   Metal3  0.50       137.34     0.20
``hwdata[26]``    in         west   Metal3  0.50       139.86     0.20
``hwdata[27]``    in         west   Metal3  0.50       142.38     0.20
``hwdata[28]``    in         west   Metal3  0.50       144.90     0.20
``hwdata[29]``    in         west   Metal3  0.50       147.42     0.20
``hwdata[30]``    in         west   Metal3  0.50       149.94     0.20
``hwdata[31]``    in         west   Metal3  0.50       152.46     0.20
``hready``        in         west   Metal3  0.50       154.98     0.20
``hreadyout``     out        west   Metal3  0.50       157.50     0.20
``hresp``         out        west   Metal3  0.50       160.02     0.20
``hrdata[0]``     out        west   Metal3  0.50       162.54     0.20
``hrdata[1]``     out        west   Metal3  0.50       165.06     0.20
``hrdata[2]``     out        west   Metal3  0.50       167.58     0.20
``hrdata[3]``     out        west   Metal3  0.50       170.10     0.20
``hrdata[4]``     out        west   Metal3  0.50       172.62     0.20
``hrdata[5]``     out        west   Metal3  0.50       175.14     0.20
``hrdata[6]``     out        west   Metal3  0.50       177.66     0.20
``hrdata[7]``     out        west   Metal3  0.50       180.18     0.20
``hrdata[8]``     out        west   Metal3  0.50       182.70     0.20
``hrdata[9]``     out        west   Metal3  0.50       185.22     0.20
``hrdata[10]``    out        west   Metal3  0.50       187.74     0.20
``hrdata[11]``    out        west   Metal3  0.50       190.26     0.20
``hrdata[12]``    out        west   Metal3  0.50       192.78     0.20
``hrdata[13]``    out        west   Metal3  0.50       195.30     0.20
``hrdata[14]``    out        west   Metal3  0.50       197.82     0.20
``hrdata[15]``    out        west   Metal3  0.50       200.34     0.20
``hrdata[16]``    out        west   Metal3  0.50       202.86     0.20
``hrdata[17]``    out        west   Metal3  0.50       205.38     0.20
``hrdata[18]``    out        west   Metal3  0.50       207.90     0.20
``hrdata[19]``    out        west   Metal3  0.50       210.42     0.20
``hrdata[20]``    out        west   Metal3  0.50       212.94     0.20
``hrdata[21]``    out        west   Metal3  0.50       215.46     0.20
``hrdata[22]``    out        west   Metal3  0.50       217.98     0.20
``hrdata[23]``    out        west   Metal3  0.50       220.50     0.20
``hrdata[24]``    out        west   Metal3  0.50       223.02     0.20
``hrdata[25]``    out        west   Metal3  0.50       225.54     0.20
``hrdata[26]``    out        west   Metal3  0.50       228.06     0.20
``hrdata[27]``    out        west   Metal3  0.50       230.58     0.20
``hrdata[28]``    out        west   Metal3  0.50       233.10     0.20
``hrdata[29]``    out        west   Metal3  0.50       235.62     0.20
``hrdata[30]``    out        west   Metal3  0.50       238.14     0.20
``hrdata[31]``    out        west   Metal3  0.50       240.66     0.20
``irq``           out        west   Metal3  0.50       243.18     0.20
``clk``           in         west   Metal3  0.50       255.78     0.20
``rst_n``         in         west   Metal3  0.50       258.30     0.20
``scan_en``       in         west   Metal3  0.50       270.90     0.20
``test_mode``     in         west   Metal3  0.50       273.42     0.20
``scan_in[0]``    in         west   Metal3  0.50       275.94     0.20
``scan_in[1]``    in         west   Metal3  0.50       278.46     0.20
``scan_in[2]``    in         west   Metal3  0.50       280.98     0.20
``scan_in[3]``    in         west   Metal3  0.50       283.50     0.20
``scan_in[4]``    in         west   Metal3  0.50       286.02     0.20
``scan_in[5]``    in         west   Metal3  0.50       288.54     0.20
``scan_in[6]``    in         west   Metal3  0.50       291.06     0.20
``scan_in[7]``    in         west   Metal3  0.50       293.58     0.20
``scan_out[0]``   out        west   Metal3  0.50       296.10     0.20
``scan_out[1]``   out        west   Metal3  0.50       298.62     0.20
``scan_out[2]``   out        west   Metal3  0.50       301.14     0.20
``scan_out[3]``   out        west   Metal3  0.50       303.66     0.20
``scan_out[4]``   out        west   Metal3  0.50       306.18     0.20
``scan_out[5]``   out        west   Metal3  0.50       308.70     0.20
``scan_out[6]``   out        west   Metal3  0.50       311.22     0.20
``scan_out[7]``   out        west   Metal3  0.50       313.74     0.20
================  =========  =====  ======  =========  =========  =====

Supply pins
-----------

=====  =========  =====  ===========  =========  =========  =====
net    layer      width  full straps  first x    last x     pitch
=====  =========  =====  ===========  =========  =========  =====
VDD    TopMetal1  2.20   31           61.48      2329.48    75.60
VSS    TopMetal1  2.20   31           23.68      2291.68    75.60
=====  =========  =====  ===========  =========  =========  =====

Short straps, of the same width:

=====  =========  =========  =========  =========
net    layer      x          y from     y to
=====  =========  =========  =========  =========
VSS    TopMetal1  534.98     10.71      163.17
VDD    TopMetal1  539.54     11.12      162.76
VSS    TopMetal1  1282.82    10.71      163.17
=====  =========  =========  =========  =========
