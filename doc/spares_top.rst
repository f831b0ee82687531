.. Written by scripts/check_spares.tcl from the final database of pua_top (make spare-table). Do not edit.

102 clusters of ``pua_top``, by the centre of their cells in um from the block's lower left corner:

=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Cluster  x        y        Cluster  x        y        Cluster  x        y        Cluster  x        y
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
0        75.7     68.6     26       770.2    189.1    52       1415.1   293.4    78       2144.6   422.6
1        212.6    64.4     27       904.3    184.9    53       1590.3   305.2    79       2286.0   444.8
2        349.6    69.7     28       1034.7   189.8    54       1730.3   298.1    80       2421.6   447.5
3        489.0    68.8     29       1180.8   190.9    55       1868.4   302.7    81       2560.7   449.5
4        628.9    65.3     30       1302.1   191.1    56       2005.9   304.7    82       2713.2   419.7
5        762.2    69.5     31       1416.7   189.8    57       2141.4   304.1    83       2792.3   407.9
6        903.3    68.8     32       1595.0   186.9    58       2251.6   301.0    84       290.1    1688.0
7        1042.4   74.6     33       1728.2   185.6    59       2418.2   237.1    85       441.8    1688.4
8        1172.8   61.9     34       1866.8   188.0    60       2558.6   237.8    86       579.8    1692.4
9        1312.2   70.8     35       2005.9   186.7    61       2709.3   302.1    87       730.2    1691.1
10       1424.4   69.9     36       2141.4   182.7    62       2793.9   303.6    88       818.6    1688.2
11       1594.5   66.8     37       2283.1   187.8    63       78.8     420.1    89       973.5    1687.3
12       1729.1   66.6     38       2419.1   189.8    64       197.2    420.4    90       1118.9   1692.2
13       1866.3   70.4     39       2556.6   188.9    65       348.2    455.0    91       1259.5   1691.5
14       2005.4   68.6     40       2693.7   189.3    66       488.3    449.0    92       1410.0   1691.3
15       2140.3   68.2     41       2833.9   185.1    67       621.6    450.2    93       1507.2   1698.9
16       2284.4   69.7     42       74.9     303.4    68       764.5    423.7    94       1657.2   1699.3
17       2419.8   66.8     43       192.0    311.4    69       902.5    421.0    95       1789.8   1683.8
18       2558.2   65.7     44       311.2    231.6    70       1038.6   420.8    96       1933.9   1684.9
19       2691.1   71.9     45       490.9    236.7    71       1181.6   419.7    97       2083.0   1688.4
20       2831.6   68.4     46       656.9    301.2    72       1318.9   419.9    98       2170.7   1688.2
21       74.3     184.4    47       763.1    304.7    73       1422.5   421.0    99       2320.8   1688.0
22       211.4    186.0    48       905.5    301.8    74       1589.2   420.4    100      2463.0   1688.0
23       344.8    184.7    49       1037.7   305.4    75       1734.1   421.2    101      2613.2   1688.0
24       490.7    185.6    50       1177.4   292.7    76       1871.7   425.7
25       627.7    184.7    51       1311.9   297.8    77       2004.9   422.6
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
