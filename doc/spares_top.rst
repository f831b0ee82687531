.. Written by scripts/check_spares.tcl from the final database of pua_top (make spare-table). Do not edit.

102 clusters of ``pua_top``, by the centre of their cells in um from the block's lower left corner:

=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Cluster  x        y        Cluster  x        y        Cluster  x        y        Cluster  x        y
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
0        75.7     68.6     26       772.6    190.0    52       1415.1   293.2    78       2145.8   419.5
1        214.0    63.9     27       904.3    184.9    53       1590.4   305.0    79       2285.5   443.7
2        349.5    69.7     28       1034.7   189.8    54       1730.9   299.2    80       2419.4   446.2
3        488.8    68.2     29       1180.6   190.0    55       1867.3   303.0    81       2560.7   449.5
4        628.4    65.5     30       1298.6   187.8    56       2005.9   304.7    82       2712.9   420.1
5        762.2    69.5     31       1416.7   189.8    57       2141.7   304.3    83       2792.3   407.9
6        903.3    68.8     32       1595.0   187.3    58       2252.7   300.5    84       290.1    1688.0
7        1041.9   74.8     33       1728.2   185.6    59       2417.7   231.6    85       441.8    1688.4
8        1172.0   61.0     34       1866.0   187.3    60       2557.5   238.7    86       579.9    1692.4
9        1312.2   70.8     35       2005.9   186.7    61       2709.4   301.8    87       730.2    1691.1
10       1425.3   70.4     36       2141.7   183.3    62       2793.9   303.6    88       818.6    1688.2
11       1594.5   66.8     37       2283.1   187.8    63       78.8     420.1    89       973.5    1687.3
12       1728.8   66.4     38       2419.1   189.8    64       197.2    420.4    90       1119.0   1692.2
13       1866.1   71.7     39       2557.3   189.1    65       350.9    448.8    91       1259.5   1691.5
14       2005.4   68.6     40       2693.0   188.9    66       488.7    449.5    92       1410.0   1691.3
15       2140.3   68.2     41       2833.9   185.1    67       621.7    449.9    93       1507.2   1698.9
16       2284.4   69.7     42       74.9     303.4    68       764.7    423.0    94       1657.2   1699.3
17       2423.2   61.5     43       193.9    310.1    69       901.7    422.4    95       1789.8   1683.8
18       2558.9   65.5     44       310.3    232.7    70       1038.6   420.8    96       1933.9   1684.9
19       2691.1   71.9     45       491.7    232.7    71       1181.2   418.4    97       2083.0   1688.4
20       2831.6   68.4     46       656.9    301.2    72       1318.4   419.5    98       2170.7   1688.2
21       74.3     184.4    47       763.1    304.7    73       1422.5   421.0    99       2320.8   1688.0
22       211.4    186.0    48       905.5    303.2    74       1589.4   419.7    100      2463.0   1688.0
23       344.8    184.7    49       1028.0   301.8    75       1734.1   421.2    101      2613.2   1688.0
24       490.7    185.6    50       1175.1   285.2    76       1871.5   425.5
25       627.5    183.1    51       1311.9   297.8    77       2005.8   421.7
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
