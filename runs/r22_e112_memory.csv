seconds,used_mb
60,8101
120,10027
180,16894
240,21913
300,29147
360,34491
420,30045
480,25884
540,19682
600,18162
660,21744
720,18121
780,23178
840,21708
900,19839
960,28721
1020,17128
1080,17464
1140,15144
1200,19251
1260,20728
1320,23972
1380,25390
1440,25324
1500,25431
1560,24103
1620,30442
1680,26452
1740,24885
1800,25782
1860,23359
1920,31287
1980,27504
2040,29299
2100,30067
2160,37693
2220,37677
2280,36085
2340,36755
2400,37722
2460,37995
2520,36969
2580,34497
2640,34967
2701,35523
2761,38279
2821,36393
2881,38754
2941,37682
3001,36393
3061,38255
3121,35971
3181,32771
3241,35760
3301,36448
3361,36848
3421,35424
3481,34769
3541,35617
3601,36180
3661,37244
3721,37298
3781,37420
3841,37661
3901,37200
3961,37664
4021,37294
4081,37227
4141,36620
4201,36614
4261,36614
4321,36606
4381,36607
4441,36607
4501,36605
4561,36602
4621,36604
4681,36604
4741,36639
4801,36660
4861,36660
4921,36757
4981,36806
5041,36807
5101,36805
5161,36802
5221,36802
5281,36806
5341,36800
5401,36799
5461,36799
5521,36800
5581,36800
5641,36800
5701,36800
5761,36799
5821,36872
5881,36915
5941,37945
6001,39299
6061,39263
6121,39264
6181,39261
6241,39265
6301,39264
6361,39268
6421,39273
6481,39262
6541,39263
6601,39262
6661,39262
6721,39252
6781,39251
6841,39251
6901,39255
6961,39252
7021,37568
7081,38521
7141,39146
7201,39146
7261,39147
7321,39147
7381,36928
7441,36928
7501,36919
7561,36916
7621,36915
7681,36916
7741,36913
7801,36913
7861,33703
7921,33698
7981,33698
8041,33694
8101,33694
8161,33694
8221,33694
8281,33694
8341,33704
8401,33706
8461,31970
8521,32734
8581,33375
8641,33384
8701,31426
8761,31426
8821,31427
8881,31431
8941,31425
9001,31431
9061,31440
9121,31439
9181,28222
9241,24577
