seconds,used_mb
60,14485
120,17250
180,21715
240,21576
300,29172
360,31426
420,33486
480,33350
540,32037
600,18327
660,21571
720,24214
780,27392
840,30837
900,19729
960,20995
1020,17806
1080,26341
1140,26774
1200,25295
1260,26166
1320,26569
1380,29057
1440,24290
1500,25956
1560,25536
1620,24547
1680,24463
1740,24991
1800,25138
1860,26724
1920,26903
1980,27048
2040,25783
2100,29365
2160,27722
2220,26886
2280,27032
2340,23658
2400,25962
2460,25303
2520,23944
2580,29606
2640,26725
2700,27548
2760,26192
2820,25543
2880,24193
2940,24205
3000,26742
3060,28529
3120,26846
3180,26697
3240,26734
3300,26219
3360,23614
3420,25624
3480,25393
3540,25601
3600,26188
3660,27787
3720,24855
3780,28426
3840,28683
3900,26583
3960,26162
4020,24415
4080,26234
4140,23960
4200,23527
4260,23488
4320,23484
4380,23500
4440,23495
4500,23493
4560,23497
4620,23497
4680,23491
4740,23491
4800,23493
4860,23491
4920,23489
4980,23501
5040,23493
5100,23493
5160,23493
5220,23493
5280,23493
5340,23493
5400,23493
5460,23493
5520,23492
5580,23493
5640,23495
5700,23495
5760,23495
5820,23493
5880,23518
5940,23546
6000,23544
6060,23545
6120,23582
6180,23651
6240,23684
6300,23684
6360,23685
6420,23685
6480,23685
6540,23680
6600,23680
6660,23680
6720,23680
6780,23680
6840,23674
6900,23674
6960,23674
7020,23674
7080,23674
7140,23674
7200,23674
7260,23674
7320,23674
7380,23674
7440,23676
7500,23676
7560,23676
7620,23676
7680,23676
7740,23676
7800,23669
7860,23669
7920,23669
7980,23669
8040,23669
8100,23669
8160,23669
8220,23669
8280,23669
8340,23670
8400,23670
8460,23670
8520,23671
8580,23671
8640,23671
8700,23671
8760,23669
8820,23669
8880,23670
8940,23670
9000,23670
9060,23663
9120,23664
9180,23664
9240,23664
9300,23663
9360,23664
9420,23664
9480,23664
9540,23669
9600,23669
9660,23669
9720,23669
9780,23669
9840,23669
9900,23668
9960,23668
10020,23668
10080,23668
10140,23668
10200,23668
10260,23664
10320,20038
10380,20038
10440,20038
10500,20038
10560,20038
10620,20038
10680,20030
10740,20031
10800,20031
10860,20031
10920,20025
10980,20025
11040,20025
11100,20028
11160,20027
11220,20027
11280,20027
11340,20030
11400,20030
11460,20030
11520,20030
11580,20026
11640,20026
11700,20026
11760,20026
11820,20026
11880,20026
11940,20026
12000,20026
12060,20028
12120,20028
12180,20021
12240,16367
12300,16366
