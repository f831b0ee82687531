.. Written by scripts/check_spares.tcl from the final database of pua_slice (make spare-table). Do not edit.

63 clusters of ``pua_slice``, by the centre of their cells in um from the block's lower left corner:

=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Cluster  x        y        Cluster  x        y        Cluster  x        y        Cluster  x        y
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
0        73.3     76.2     16       985.1    201.6    32       423.1    586.0    48       782.4    588.0
1        203.3    76.2     17       1114.3   201.3    33       190.6    726.1    49       896.3    589.1
2        331.6    75.9     18       23.8     303.0    34       305.7    718.8    50       1000.8   586.2
3        461.6    78.4     19       203.3    325.6    35       423.9    719.9    51       782.9    718.8
4        595.0    76.8     20       331.8    327.9    36       185.5    849.5    52       893.4    733.4
5        726.5    58.6     21       463.2    324.5    37       270.5    852.2    53       1002.6   720.5
6        853.9    76.2     22       592.2    326.5    38       428.5    851.1    54       782.8    851.1
7        985.1    78.6     23       723.5    325.0    39       189.9    983.4    55       891.8    851.1
8        1114.1   78.4     24       852.8    323.6    40       307.0    983.4    56       1003.9   854.4
9        73.3     200.9    25       984.3    326.1    41       424.1    983.4    57       782.7    983.4
10       203.3    200.9    26       1113.5   327.2    42       189.9    1115.7   58       891.7    983.4
11       333.3    202.9    27       190.9    420.1    43       307.0    1115.7   59       1001.1   983.4
12       463.1    202.7    28       303.7    451.9    44       424.1    1115.7   60       782.7    1115.7
13       592.3    202.2    29       420.7    453.0    45       784.0    456.8    61       891.7    1115.7
14       723.2    201.8    30       202.2    580.7    46       916.2    425.5    62       1001.1   1115.7
15       853.3    198.9    31       305.5    587.1    47       1020.7   457.5
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
