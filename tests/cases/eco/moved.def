# 12 of the 200 standard cells moved 9.6 um east, over the 4% allowance
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2045280 1288980 ) ;
COMPONENTS 222 ;
    - _26171_ sg13g2_inv_2 + PLACED ( 219360 937440 ) FS ;
    - _26172_ sg13g2_o21ai_1 + PLACED ( 99360 929880 ) FS ;
    - _26174_ sg13g2_xnor2_1 + PLACED ( 92640 933660 ) N ;
    - _26175_ sg13g2_inv_2 + PLACED ( 90720 933660 ) N ;
    - _26176_ sg13g2_inv_2 + PLACED ( 94080 937440 ) FS ;
    - _26177_ sg13g2_xor2_1 + PLACED ( 90240 937440 ) FS ;
    - _26178_ sg13g2_and2_2 + PLACED ( 93600 929880 ) FS ;
    - _26179_ sg13g2_inv_1 + PLACED ( 85440 888300 ) N ;
    - _26180_ sg13g2_inv_1 + PLACED ( 91680 967680 ) FS ;
    - _26181_ sg13g2_inv_1 + PLACED ( 87840 990360 ) FS ;
    - _26182_ sg13g2_or2_2 + PLACED ( 84960 933660 ) N ;
    - _26184_ sg13g2_or2_1 + PLACED ( 88320 929880 ) FS ;
    - _26185_ sg13g2_inv_1 + PLACED ( 75360 929880 ) FS ;
    - _26186_ sg13g2_nand2_1 + PLACED ( 75840 1016820 ) N ;
    - _26187_ sg13g2_o21ai_1 + PLACED ( 74400 1020600 ) FS ;
    - _26188_ sg13g2_a21o_1 + PLACED ( 71520 1024380 ) N ;
    - _26189_ sg13g2_inv_1 + PLACED ( 86880 956340 ) N ;
    - _26190_ sg13g2_inv_2 + PLACED ( 68160 952560 ) FS ;
    - _26191_ sg13g2_xnor2_1 + PLACED ( 73440 956340 ) N ;
    - _26192_ sg13g2_a21o_2 + PLACED ( 86880 933660 ) N ;
    - _26193_ sg13g2_xnor2_1 + PLACED ( 78720 948780 ) N ;
    - _26194_ sg13g2_inv_2 + PLACED ( 76800 948780 ) N ;
    - _26195_ sg13g2_nor2_1 + PLACED ( 80160 960120 ) FS ;
    - _26196_ sg13g2_inv_1 + PLACED ( 92160 960120 ) FS ;
    - _26197_ sg13g2_inv_1 + PLACED ( 76320 979020 ) N ;
    - _26198_ sg13g2_inv_1 + PLACED ( 73440 960120 ) FS ;
    - _26199_ sg13g2_buf_1 + PLACED ( 74400 994140 ) N ;
    - _26200_ sg13g2_and2_2 + PLACED ( 72480 929880 ) FS ;
    - _26202_ sg13g2_nor2_1 + PLACED ( 70560 948780 ) N ;
    - _26203_ sg13g2_a22oi_1 + PLACED ( 70560 956340 ) N ;
    - _26204_ sg13g2_o21ai_1 + PLACED ( 74880 963900 ) N ;
    - _26205_ sg13g2_inv_1 + PLACED ( 70560 971460 ) N ;
    - _26206_ sg13g2_nor2_1 + PLACED ( 70080 1028160 ) FS ;
    - _26207_ sg13g2_a21oi_1 + PLACED ( 65280 1028160 ) FS ;
    - _26209_ sg13g2_inv_1 + PLACED ( 77760 997920 ) FS ;
    - _26210_ sg13g2_inv_2 + PLACED ( 70560 929880 ) FS ;
    - _26213_ sg13g2_a22oi_1 + PLACED ( 75360 1009260 ) N ;
    - _26214_ sg13g2_o21ai_1 + PLACED ( 70560 1013040 ) FS ;
    - _26215_ sg13g2_xor2_1 + PLACED ( 91200 926100 ) N ;
    - _26216_ sg13g2_inv_2 + PLACED ( 95040 926100 ) N ;
    - _26217_ sg13g2_inv_2 + PLACED ( 93600 933660 ) N ;
    - _26218_ sg13g2_xnor2_1 + PLACED ( 92160 929880 ) FS ;
    - _26219_ sg13g2_and2_2 + PLACED ( 88800 922320 ) FS ;
    - _26220_ sg13g2_inv_1 + PLACED ( 87360 922320 ) FS ;
    - _26221_ sg13g2_or2_1 + PLACED ( 90720 907200 ) FS ;
    - _26222_ sg13g2_inv_1 + PLACED ( 88800 899640 ) FS ;
    - _26223_ sg13g2_inv_1 + PLACED ( 88320 903420 ) N ;
    - _26224_ sg13g2_and2_1 + PLACED ( 92160 903420 ) N ;
    - _26225_ sg13g2_a22oi_1 + PLACED ( 72480 986580 ) N ;
    - _26226_ sg13g2_o21ai_1 + PLACED ( 71040 1009260 ) N ;
    - _26227_ sg13g2_o21ai_1 + PLACED ( 72960 1013040 ) FS ;
    - _26228_ sg13g2_nand2b_1 + PLACED ( 71040 1016820 ) N ;
    - _26229_ sg13g2_nor2b_1 + PLACED ( 68640 1016820 ) N ;
    - _26230_ sg13g2_a21oi_1 + PLACED ( 66240 1020600 ) FS ;
    - _26231_ sg13g2_xnor2_1 + PLACED ( 58560 1035720 ) FS ;
    - _26232_ sg13g2_inv_1 + PLACED ( 90720 914760 ) FS ;
    - _26233_ sg13g2_inv_1 + PLACED ( 91200 918540 ) N ;
    - _26234_ sg13g2_inv_2 + PLACED ( 92640 918540 ) N ;
    - _26235_ sg13g2_nand2_1 + PLACED ( 82560 910980 ) N ;
    - _26236_ sg13g2_or2_2 + PLACED ( 88320 910980 ) N ;
    - _26237_ sg13g2_inv_1 + PLACED ( 85920 907200 ) FS ;
    - _26238_ sg13g2_nand2_1 + PLACED ( 88320 914760 ) FS ;
    - _26239_ sg13g2_inv_1 + PLACED ( 74400 914760 ) FS ;
    - _26240_ sg13g2_a22oi_1 + PLACED ( 80160 986580 ) N ;
    - _26241_ sg13g2_o21ai_1 + PLACED ( 75360 986580 ) N ;
    - _26243_ sg13g2_inv_1 + PLACED ( 72960 994140 ) N ;
    - _26244_ sg13g2_inv_2 + PLACED ( 76800 918540 ) N ;
    - _26245_ sg13g2_nor2_1 + PLACED ( 70560 1001700 ) N ;
    - _26246_ sg13g2_a221oi_1 + PLACED ( 72480 1005480 ) FS ;
    - _26247_ sg13g2_nor2_1 + PLACED ( 64800 1009260 ) N ;
    - _26248_ sg13g2_a21oi_1 + PLACED ( 66720 1009260 ) N ;
    - _26249_ sg13g2_nor2_1 + PLACED ( 63360 1013040 ) FS ;
    - _26251_ sg13g2_inv_1 + PLACED ( 68160 986580 ) N ;
    - _26252_ sg13g2_inv_1 + PLACED ( 68160 994140 ) N ;
    - _26253_ sg13g2_buf_1 + PLACED ( 79680 990360 ) FS ;
    - _26254_ sg13g2_a221oi_1 + PLACED ( 69600 990360 ) FS ;
    - _26255_ sg13g2_a21oi_1 + PLACED ( 65760 997920 ) FS ;
    - _26256_ sg13g2_nand2_1 + PLACED ( 62880 1016820 ) N ;
    - _26257_ sg13g2_xor2_1 + PLACED ( 64800 1016820 ) N ;
    - _26258_ sg13g2_xnor2_1 + PLACED ( 62400 1020600 ) FS ;
    - _26259_ sg13g2_nor2_1 + PLACED ( 60960 1016820 ) N ;
    - _26260_ sg13g2_a21oi_1 + PLACED ( 60000 1020600 ) FS ;
    - _26261_ sg13g2_buf_2 + PLACED ( 67200 956340 ) N ;
    - _26262_ sg13g2_buf_1 + PLACED ( 81600 990360 ) FS ;
    - _26263_ sg13g2_a21oi_1 + PLACED ( 81120 952560 ) FS ;
    - _26264_ sg13g2_nand2_1 + PLACED ( 81120 956340 ) N ;
    - _26265_ sg13g2_inv_1 + PLACED ( 79680 956340 ) N ;
    - _26266_ sg13g2_or2_1 + PLACED ( 83040 956340 ) N ;
    - _26267_ sg13g2_and2_2 + PLACED ( 83520 960120 ) FS ;
    - _26270_ sg13g2_a22oi_1 + PLACED ( 62880 994140 ) N ;
    - _26271_ sg13g2_nand2_1 + PLACED ( 61440 1028160 ) FS ;
    - _26272_ sg13g2_nor2_1 + PLACED ( 63360 1028160 ) FS ;
    - _26273_ sg13g2_a21oi_1 + PLACED ( 58560 1039500 ) N ;
    - _26274_ sg13g2_a21oi_1 + PLACED ( 67680 1028160 ) FS ;
    - _26275_ sg13g2_nor2_1 + PLACED ( 63360 1031940 ) N ;
    - _26276_ sg13g2_inv_1 + PLACED ( 79200 979020 ) N ;
    - _26278_ sg13g2_a22oi_1 + PLACED ( 67200 1001700 ) N ;
    - _26279_ sg13g2_a221oi_1 + PLACED ( 76320 994140 ) N ;
    - _26280_ sg13g2_a21o_1 + PLACED ( 72480 1001700 ) N ;
    - _26281_ sg13g2_inv_1 + PLACED ( 78720 1016820 ) N ;
    - _26282_ sg13g2_a21oi_1 + PLACED ( 74880 1024380 ) N ;
    - _26283_ sg13g2_xnor2_1 + PLACED ( 69120 1031940 ) N ;
    - _26284_ sg13g2_xor2_1 + PLACED ( 65280 1031940 ) N ;
    - _26285_ sg13g2_xnor2_1 + PLACED ( 61920 1039500 ) N ;
    - _26286_ sg13g2_xnor2_1 + PLACED ( 60480 1043280 ) FS ;
    - _26287_ sg13g2_nor2_1 + PLACED ( 60000 1047060 ) N ;
    - _26288_ sg13g2_inv_2 + PLACED ( 88800 907200 ) FS ;
    - _26289_ sg13g2_and2_1 + PLACED ( 89760 903420 ) N ;
    - _26290_ sg13g2_a22oi_1 + PLACED ( 73440 982800 ) FS ;
    - _26291_ sg13g2_o21ai_1 + PLACED ( 70080 994140 ) N ;
    - _26292_ sg13g2_a22oi_1 + PLACED ( 73440 997920 ) FS ;
    - _26293_ sg13g2_o21ai_1 + PLACED ( 68160 997920 ) FS ;
    - _26294_ sg13g2_or2_1 + PLACED ( 63360 1001700 ) N ;
    - _26295_ sg13g2_a22oi_1 + PLACED ( 60480 1001700 ) N ;
    - _26296_ sg13g2_a221oi_1 + PLACED ( 65760 990360 ) FS ;
    - _26297_ sg13g2_a21oi_1 + PLACED ( 60480 994140 ) N ;
    - _26298_ sg13g2_a21oi_1 + PLACED ( 62400 1009260 ) N ;
    - _26299_ sg13g2_xnor2_1 + PLACED ( 56640 1013040 ) FS ;
    - _26300_ sg13g2_inv_1 + PLACED ( 57600 1009260 ) N ;
    - _26301_ sg13g2_o21ai_1 + PLACED ( 59040 1009260 ) N ;
    - _26302_ sg13g2_nand2_1 + PLACED ( 56640 1005480 ) FS ;
    - _26303_ sg13g2_nand2_1 + PLACED ( 55680 1009260 ) N ;
    - _26304_ sg13g2_inv_1 + PLACED ( 61920 963900 ) N ;
    - _26305_ sg13g2_inv_1 + PLACED ( 66720 952560 ) FS ;
    - _26306_ sg13g2_a22oi_1 + PLACED ( 60960 990360 ) FS ;
    - _26307_ sg13g2_nand2_1 + PLACED ( 54240 1016820 ) N ;
    - _26308_ sg13g2_o21ai_1 + PLACED ( 58560 1016820 ) N ;
    - _26309_ sg13g2_xnor2_1 + PLACED ( 56160 1020600 ) FS ;
    - _26310_ sg13g2_nor2_1 + PLACED ( 56160 1016820 ) N ;
    - _26311_ sg13g2_a21oi_1 + PLACED ( 53760 1020600 ) FS ;
    - _26312_ sg13g2_nand2b_1 + PLACED ( 56160 1039500 ) N ;
    - _26313_ sg13g2_xor2_1 + PLACED ( 52320 1039500 ) N ;
    - _26314_ sg13g2_or2_1 + PLACED ( 56160 1043280 ) FS ;
    - _26315_ sg13g2_nor2b_1 + PLACED ( 56160 1054620 ) N ;
    - _26316_ sg13g2_inv_1 + PLACED ( 922080 1107540 ) N ;
    - _26317_ sg13g2_xnor2_1 + PLACED ( 918240 1107540 ) N ;
    - _26318_ sg13g2_inv_1 + PLACED ( 200160 876960 ) FS ;
    - _26319_ sg13g2_inv_2 + PLACED ( 176640 865620 ) N ;
    - _26320_ sg13g2_a22oi_1 + PLACED ( 191040 979020 ) N ;
    - _26321_ sg13g2_inv_1 + PLACED ( 186720 873180 ) N ;
    - _26323_ sg13g2_a22oi_1 + PLACED ( 196800 948780 ) N ;
    - _26324_ sg13g2_inv_1 + PLACED ( 191040 956340 ) N ;
    - _26325_ sg13g2_inv_1 + PLACED ( 192480 960120 ) FS ;
    - _26326_ sg13g2_a22oi_1 + PLACED ( 196800 956340 ) N ;
    - _26327_ sg13g2_inv_1 + PLACED ( 191040 960120 ) FS ;
    - _26328_ sg13g2_a22oi_1 + PLACED ( 189120 967680 ) FS ;
    - _26329_ sg13g2_inv_1 + PLACED ( 189600 960120 ) FS ;
    - _26330_ sg13g2_a22oi_1 + PLACED ( 198240 952560 ) FS ;
    - _26331_ sg13g2_inv_1 + PLACED ( 195360 956340 ) N ;
    - _26332_ sg13g2_a22oi_1 + PLACED ( 193440 945000 ) FS ;
    - _26333_ sg13g2_buf_1 + PLACED ( 188160 982800 ) FS ;
    - _26334_ sg13g2_a22oi_1 + PLACED ( 195360 929880 ) FS ;
    - _26335_ sg13g2_a22oi_1 + PLACED ( 194400 933660 ) N ;
    - _26336_ sg13g2_inv_1 + PLACED ( 192480 933660 ) N ;
    - _26337_ sg13g2_a22oi_1 + PLACED ( 203520 907200 ) FS ;
    - _26338_ sg13g2_inv_1 + PLACED ( 201120 918540 ) N ;
    - _26339_ sg13g2_a22oi_1 + PLACED ( 193440 922320 ) FS ;
    - _26340_ sg13g2_nor2_1 + PLACED ( 188640 918540 ) N ;
    - _26341_ sg13g2_a22oi_1 + PLACED ( 200640 907200 ) FS ;
    - _26342_ sg13g2_a22oi_1 + PLACED ( 199200 899640 ) FS ;
    - _26343_ sg13g2_inv_1 + PLACED ( 194880 903420 ) N ;
    - _26344_ sg13g2_nor2_1 + PLACED ( 181920 907200 ) FS ;
    - _26345_ sg13g2_a22oi_1 + PLACED ( 187680 888300 ) N ;
    - _26347_ sg13g2_a22oi_1 + PLACED ( 179520 880740 ) N ;
    - _26348_ sg13g2_a22oi_1 + PLACED ( 186720 880740 ) N ;
    - _26349_ sg13g2_inv_1 + PLACED ( 181920 884520 ) FS ;
    - _26352_ sg13g2_a22oi_1 + PLACED ( 175200 869400 ) FS ;
    - _26353_ sg13g2_a22oi_1 + PLACED ( 188160 865620 ) N ;
    - _26354_ sg13g2_inv_1 + PLACED ( 185280 869400 ) FS ;
    - _26355_ sg13g2_a22oi_1 + PLACED ( 169920 854280 ) FS ;
    - _26356_ sg13g2_a22oi_1 + PLACED ( 172800 854280 ) FS ;
    - _26357_ sg13g2_nand2b_1 + PLACED ( 168960 858060 ) N ;
    - _26358_ sg13g2_a22oi_1 + PLACED ( 172800 858060 ) N ;
    - _26359_ sg13g2_a22oi_1 + PLACED ( 170880 861840 ) FS ;
    - _26360_ sg13g2_nand2b_1 + PLACED ( 174240 865620 ) N ;
    - _26361_ sg13g2_nor2b_1 + PLACED ( 171840 865620 ) N ;
    - _26362_ sg13g2_a21oi_1 + PLACED ( 172800 873180 ) N ;
    - _26363_ sg13g2_o21ai_1 + PLACED ( 174720 876960 ) FS ;
    - _26364_ sg13g2_nand2_1 + PLACED ( 177120 876960 ) FS ;
    - _26365_ sg13g2_nand2_1 + PLACED ( 176640 880740 ) N ;
    - _26366_ sg13g2_o21ai_1 + PLACED ( 175200 888300 ) N ;
    - _26367_ sg13g2_nand2_1 + PLACED ( 180000 888300 ) N ;
    - _26368_ sg13g2_nand2_1 + PLACED ( 177120 892080 ) FS ;
    - _26369_ sg13g2_inv_1 + PLACED ( 177600 895860 ) N ;
    - _26370_ sg13g2_inv_1 + PLACED ( 191040 892080 ) FS ;
    - _26371_ sg13g2_a22oi_1 + PLACED ( 186720 892080 ) FS ;
    - _26372_ sg13g2_o21ai_1 + PLACED ( 179040 895860 ) N ;
    - _26373_ sg13g2_o21ai_1 + PLACED ( 180480 899640 ) FS ;
    - _26374_ sg13g2_a21oi_1 + PLACED ( 178080 907200 ) FS ;
    - _26375_ sg13g2_nor2_1 + PLACED ( 181920 914760 ) FS ;
    - _26376_ sg13g2_a21oi_1 + PLACED ( 183840 918540 ) N ;
    - _26377_ sg13g2_nor2_1 + PLACED ( 183840 926100 ) N ;
    - _26378_ sg13g2_o21ai_1 + PLACED ( 185280 933660 ) N ;
    - _26379_ sg13g2_nand2_1 + PLACED ( 190080 933660 ) N ;
    - _26380_ sg13g2_nand2_1 + PLACED ( 186240 937440 ) FS ;
    - _26381_ sg13g2_o21ai_1 + PLACED ( 186240 948780 ) N ;
    - _26382_ sg13g2_nand2_1 + PLACED ( 191040 948780 ) N ;
    - _26383_ sg13g2_nand2_1 + PLACED ( 185760 952560 ) FS ;
    - _26384_ sg13g2_a21oi_1 + PLACED ( 187200 956340 ) N ;
    - _26385_ sg13g2_a21o_1 + PLACED ( 190080 963900 ) N ;
    - FILLER_0_2158 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1055520 11340 ) N ;
    - FILLER_0_2166 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1059360 11340 ) N ;
    - FILLER_0_2174 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1063200 11340 ) N ;
    - FILLER_0_2182 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1067040 11340 ) N ;
    - FILLER_0_2190 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1070880 11340 ) N ;
    - FILLER_0_2198 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1074720 11340 ) N ;
    - FILLER_0_2206 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1078560 11340 ) N ;
    - FILLER_0_2214 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1082400 11340 ) N ;
    - FILLER_0_2222 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1086240 11340 ) N ;
    - FILLER_0_2230 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1090080 11340 ) N ;
    - FILLER_0_2238 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1093920 11340 ) N ;
    - FILLER_0_2246 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1097760 11340 ) N ;
    - FILLER_0_2254 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1101600 11340 ) N ;
    - FILLER_0_2262 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1105440 11340 ) N ;
    - FILLER_0_2270 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1109280 11340 ) N ;
    - FILLER_0_2278 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1113120 11340 ) N ;
    - FILLER_0_2286 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1116960 11340 ) N ;
    - FILLER_0_2294 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1120800 11340 ) N ;
    - FILLER_0_2302 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1124640 11340 ) N ;
    - FILLER_0_2310 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1128480 11340 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 1055040 1092420 ) N ;
    - ANTENNA_2 sg13g2_antennanp + PLACED ( 1101600 1009260 ) N ;
END COMPONENTS
END DESIGN
