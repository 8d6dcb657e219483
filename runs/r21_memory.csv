seconds,used_mb
60,29547
120,29770
180,36022
240,38735
300,35129
360,39541
420,37001
480,37093
541,35284
601,39816
661,34452
721,35445
781,37138
841,39911
901,36717
961,37498
1021,37892
1081,40391
1141,40957
1201,34175
1261,34273
1321,35828
1381,36468
1441,36345
1501,35684
1561,35093
1621,35527
1681,36357
1741,37260
1801,37536
1861,37590
1921,37243
1981,37240
2041,37002
2101,37419
2161,37352
2221,36618
2281,36613
2341,36610
2401,36605
2461,36607
2521,36605
2581,36605
2641,36602
2701,36604
2761,36604
2821,36639
2881,36660
2941,36663
3001,36788
3061,36807
3121,36806
3181,36805
3241,36802
3301,36806
3361,36806
3421,36801
3481,36799
3541,36799
3601,36800
3661,36800
3721,36800
3781,36800
3841,36830
3901,36955
3961,36907
4021,38402
4081,39288
4141,39263
4201,39264
4261,39265
4321,39265
4381,39265
4441,39268
4501,39262
4561,39262
4621,39262
4681,39265
4741,39253
4801,39254
4861,39252
4921,39251
4981,39251
5041,39253
5101,37781
5161,38617
5221,39146
5281,39146
5341,39147
5401,39147
5461,37016
5521,36916
5581,36919
5641,36915
5701,36916
5761,36913
5821,36913
5881,36914
5941,33703
6001,33698
6061,33698
6121,33694
6181,33696
6241,33694
6301,33694
6361,33705
6421,33708
6481,33706
6541,32237
6601,32926
6661,33372
6721,31364
6781,31426
6841,31426
6901,31428
6961,31425
7021,31431
7081,31431
7141,31437
7201,28223
7261,28222
7321,13243
7381,16212
7441,16198
7501,16232
7561,16172
7621,15780
7681,18974
7741,17042
7801,18706
7861,16101
7921,14994
7981,15603
8041,15353
8101,13295
8161,15300
8221,15074
8281,15136
8341,18872
8401,15946
8461,17725
8521,19736
8581,15484
8641,17705
8701,15979
8761,15698
8821,16519
8881,17384
8941,20684
9001,16333
9061,18923
9121,17478
9181,18848
9241,15611
9301,13428
9361,14524
9421,15947
9481,14266
9541,14367
9601,13999
9661,20406
9721,16069
9781,16571
9841,17927
9901,18347
9961,16981
10021,16315
10081,16250
10141,14933
10201,16196
10261,16192
10321,16017
10381,15961
10441,13400
10501,13481
10561,13236
10621,13216
10681,10519
