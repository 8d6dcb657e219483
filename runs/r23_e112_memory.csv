seconds,used_mb
60,6231
120,8948
180,13667
240,18454
300,22615
360,27900
420,28905
480,30219
540,29001
600,31173
660,22713
720,22954
780,22287
840,21732
901,26050
961,22370
1021,26319
1081,23909
1141,21076
1201,23353
1261,16434
1321,18423
1381,17161
1441,24377
1501,15746
1561,14320
1621,23097
1681,21483
1741,22911
1801,31589
1861,23251
1921,27958
1981,25780
2041,25842
2101,24515
2161,25875
2221,24286
2281,24062
2341,24498
2401,24160
2461,23145
2521,26186
2581,26994
2641,29335
2701,25592
2761,25446
2821,25451
2881,25624
2941,25089
3001,23600
3061,24085
3121,25066
3181,23726
3241,23548
3301,30075
3361,24307
3421,27001
3481,27221
3541,25334
3601,25174
3661,24530
3721,25179
3781,24366
3841,25327
3901,29976
3961,25095
4021,24596
4081,25392
4141,26170
4201,26536
4261,25044
4321,23970
4381,24206
4441,25300
4501,25049
4561,25912
4621,24281
4681,23679
4741,30072
4801,28490
4861,25091
4921,26523
4981,28285
5041,28384
5101,25847
5161,26180
5221,26177
5281,25720
5341,26157
5401,26163
5461,25764
5521,25906
5581,25906
5641,25911
5701,25470
5761,23189
5821,23177
5881,23173
5941,23177
6001,23173
6061,23173
6121,23175
6181,23172
6241,23165
6301,23170
6361,23167
6421,23169
6481,23179
6541,23202
6601,23228
6661,23225
6721,23225
6781,23224
6841,23224
6901,23224
6961,23287
7021,23320
7081,23359
7141,23359
7201,23359
7261,23359
7321,23359
7381,23359
7441,23359
7501,23359
7561,23357
7621,23358
7681,23359
7741,23358
7801,23358
7861,23358
7921,23360
7981,23360
8041,23353
8101,23353
8161,23353
8221,23350
8281,23350
8341,23343
8401,23341
8461,23342
8521,23338
8581,23339
8641,23339
8701,23338
8761,23338
8821,23329
8881,23329
8941,23329
9001,23329
9061,23329
9121,23329
9181,23328
9241,23328
9301,23323
9361,23325
9421,23325
9481,23323
9541,23323
9601,23326
9661,23326
9721,23326
9781,23326
9841,23325
9901,23325
9961,23325
10021,23326
10081,23326
10141,23325
10201,23325
10261,23334
10321,23334
10381,23342
10441,23331
10501,23331
10561,23331
10621,23331
10681,23331
10742,23331
10802,23331
10862,23331
10922,23330
10982,23330
11042,23331
11102,23331
11162,23331
11222,23331
11282,23331
11342,23331
11402,23322
11462,19878
11522,19873
11582,19873
11642,19873
11702,19875
11762,19873
11822,19873
11882,19873
11942,19876
12002,19874
12062,19874
12122,19882
12182,19881
12242,19871
12302,19871
12362,19871
12422,19871
12482,19873
12542,19873
12602,19873
12662,19867
12722,19868
12782,19868
12842,19868
12902,19867
12962,19868
13022,19868
13082,19868
13142,19871
13202,19871
13262,19871
13322,19866
13382,19866
13442,19866
13502,19866
13562,19874
13622,19874
13682,19874
13742,19872
13802,19872
13862,19873
13922,19873
13982,19872
14042,19872
14102,19872
14162,19872
14222,19870
14282,19870
14342,19870
14402,19871
14462,19878
14522,19878
14582,19880
14642,19879
14702,19880
14762,19880
14822,19878
14882,16426
14942,16425
15002,16425
