# Written by tests/cases/spares/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0_0 asap7sc7p5t 0 0 N DO 1481 BY 1 ;
ROW ROW_1_0 asap7sc7p5t 0 270 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_2_0 asap7sc7p5t 0 540 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_3_0 asap7sc7p5t 0 810 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_4_0 asap7sc7p5t 0 1080 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_5_0 asap7sc7p5t 0 1350 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_6_0 asap7sc7p5t 0 1620 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_7_0 asap7sc7p5t 0 1890 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_8_0 asap7sc7p5t 0 2160 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_9_0 asap7sc7p5t 0 2430 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_10_0 asap7sc7p5t 0 2700 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_11_0 asap7sc7p5t 0 2970 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_12_0 asap7sc7p5t 0 3240 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_13_0 asap7sc7p5t 0 3510 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_14_0 asap7sc7p5t 0 3780 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_15_0 asap7sc7p5t 0 4050 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_16_0 asap7sc7p5t 0 4320 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_17_0 asap7sc7p5t 0 4590 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_18_0 asap7sc7p5t 0 4860 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_19_0 asap7sc7p5t 0 5130 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_20_0 asap7sc7p5t 0 5400 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_21_0 asap7sc7p5t 0 5670 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_22_0 asap7sc7p5t 0 5940 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_23_0 asap7sc7p5t 0 6210 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_24_0 asap7sc7p5t 0 6480 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_25_0 asap7sc7p5t 0 6750 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_26_0 asap7sc7p5t 0 7020 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_27_0 asap7sc7p5t 0 7290 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_28_0 asap7sc7p5t 0 7560 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_29_0 asap7sc7p5t 0 7830 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_30_0 asap7sc7p5t 0 8100 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_31_0 asap7sc7p5t 0 8370 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_32_0 asap7sc7p5t 0 8640 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_33_0 asap7sc7p5t 0 8910 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_34_0 asap7sc7p5t 0 9180 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_35_0 asap7sc7p5t 0 9450 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_36_0 asap7sc7p5t 0 9720 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_37_0 asap7sc7p5t 0 9990 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_38_0 asap7sc7p5t 0 10260 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_39_0 asap7sc7p5t 0 10530 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_40_0 asap7sc7p5t 0 10800 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_41_0 asap7sc7p5t 0 11070 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_42_0 asap7sc7p5t 0 11340 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_43_0 asap7sc7p5t 0 11610 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_44_0 asap7sc7p5t 0 11880 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_45_0 asap7sc7p5t 0 12150 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_46_0 asap7sc7p5t 0 12420 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_47_0 asap7sc7p5t 0 12690 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_48_0 asap7sc7p5t 0 12960 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_49_0 asap7sc7p5t 0 13230 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_50_0 asap7sc7p5t 0 13500 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_51_0 asap7sc7p5t 0 13770 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_52_0 asap7sc7p5t 0 14040 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_53_0 asap7sc7p5t 0 14310 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_54_0 asap7sc7p5t 0 14580 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_55_0 asap7sc7p5t 0 14850 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_56_0 asap7sc7p5t 0 15120 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_56_1 asap7sc7p5t 50000 15120 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_57_0 asap7sc7p5t 0 15390 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_57_1 asap7sc7p5t 50000 15390 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_58_0 asap7sc7p5t 0 15660 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_58_1 asap7sc7p5t 50000 15660 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_59_0 asap7sc7p5t 0 15930 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_59_1 asap7sc7p5t 50000 15930 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_60_0 asap7sc7p5t 0 16200 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_60_1 asap7sc7p5t 50000 16200 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_61_0 asap7sc7p5t 0 16470 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_61_1 asap7sc7p5t 50000 16470 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_62_0 asap7sc7p5t 0 16740 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_62_1 asap7sc7p5t 50000 16740 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_63_0 asap7sc7p5t 0 17010 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_63_1 asap7sc7p5t 50000 17010 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_64_0 asap7sc7p5t 0 17280 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_64_1 asap7sc7p5t 50000 17280 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_65_0 asap7sc7p5t 0 17550 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_65_1 asap7sc7p5t 50000 17550 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_66_0 asap7sc7p5t 0 17820 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_66_1 asap7sc7p5t 50000 17820 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_67_0 asap7sc7p5t 0 18090 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_67_1 asap7sc7p5t 50000 18090 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_68_0 asap7sc7p5t 0 18360 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_68_1 asap7sc7p5t 50000 18360 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_69_0 asap7sc7p5t 0 18630 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_69_1 asap7sc7p5t 50000 18630 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_70_0 asap7sc7p5t 0 18900 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_70_1 asap7sc7p5t 50000 18900 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_71_0 asap7sc7p5t 0 19170 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_71_1 asap7sc7p5t 50000 19170 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_72_0 asap7sc7p5t 0 19440 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_72_1 asap7sc7p5t 50000 19440 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_73_0 asap7sc7p5t 0 19710 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_73_1 asap7sc7p5t 50000 19710 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_74_0 asap7sc7p5t 0 19980 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_74_1 asap7sc7p5t 50000 19980 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_75_0 asap7sc7p5t 0 20250 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_75_1 asap7sc7p5t 50000 20250 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_76_0 asap7sc7p5t 0 20520 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_76_1 asap7sc7p5t 50000 20520 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_77_0 asap7sc7p5t 0 20790 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_77_1 asap7sc7p5t 50000 20790 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_78_0 asap7sc7p5t 0 21060 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_78_1 asap7sc7p5t 50000 21060 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_79_0 asap7sc7p5t 0 21330 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_79_1 asap7sc7p5t 50000 21330 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_80_0 asap7sc7p5t 0 21600 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_80_1 asap7sc7p5t 50000 21600 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_81_0 asap7sc7p5t 0 21870 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_81_1 asap7sc7p5t 50000 21870 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_82_0 asap7sc7p5t 0 22140 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_82_1 asap7sc7p5t 50000 22140 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_83_0 asap7sc7p5t 0 22410 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_83_1 asap7sc7p5t 50000 22410 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_84_0 asap7sc7p5t 0 22680 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_84_1 asap7sc7p5t 50000 22680 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_85_0 asap7sc7p5t 0 22950 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_85_1 asap7sc7p5t 50000 22950 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_86_0 asap7sc7p5t 0 23220 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_86_1 asap7sc7p5t 50000 23220 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_87_0 asap7sc7p5t 0 23490 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_87_1 asap7sc7p5t 50000 23490 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_88_0 asap7sc7p5t 0 23760 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_88_1 asap7sc7p5t 50000 23760 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_89_0 asap7sc7p5t 0 24030 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_89_1 asap7sc7p5t 50000 24030 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_90_0 asap7sc7p5t 0 24300 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_90_1 asap7sc7p5t 50000 24300 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_91_0 asap7sc7p5t 0 24570 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_91_1 asap7sc7p5t 50000 24570 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_92_0 asap7sc7p5t 0 24840 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_92_1 asap7sc7p5t 50000 24840 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_93_0 asap7sc7p5t 0 25110 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_94_0 asap7sc7p5t 0 25380 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_95_0 asap7sc7p5t 0 25650 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_96_0 asap7sc7p5t 0 25920 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_97_0 asap7sc7p5t 0 26190 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_98_0 asap7sc7p5t 0 26460 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_99_0 asap7sc7p5t 0 26730 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_100_0 asap7sc7p5t 0 27000 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_101_0 asap7sc7p5t 0 27270 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_102_0 asap7sc7p5t 0 27540 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_103_0 asap7sc7p5t 0 27810 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_104_0 asap7sc7p5t 0 28080 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_105_0 asap7sc7p5t 0 28350 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_106_0 asap7sc7p5t 0 28620 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_107_0 asap7sc7p5t 0 28890 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_108_0 asap7sc7p5t 0 29160 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_109_0 asap7sc7p5t 0 29430 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_110_0 asap7sc7p5t 0 29700 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_111_0 asap7sc7p5t 0 29970 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_112_0 asap7sc7p5t 0 30240 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_113_0 asap7sc7p5t 0 30510 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_114_0 asap7sc7p5t 0 30780 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_115_0 asap7sc7p5t 0 31050 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_116_0 asap7sc7p5t 0 31320 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_117_0 asap7sc7p5t 0 31590 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_118_0 asap7sc7p5t 0 31860 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_119_0 asap7sc7p5t 0 32130 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_120_0 asap7sc7p5t 0 32400 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_121_0 asap7sc7p5t 0 32670 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_122_0 asap7sc7p5t 0 32940 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_123_0 asap7sc7p5t 0 33210 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_124_0 asap7sc7p5t 0 33480 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_125_0 asap7sc7p5t 0 33750 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_126_0 asap7sc7p5t 0 34020 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_127_0 asap7sc7p5t 0 34290 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_128_0 asap7sc7p5t 0 34560 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_129_0 asap7sc7p5t 0 34830 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_130_0 asap7sc7p5t 0 35100 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_131_0 asap7sc7p5t 0 35370 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_132_0 asap7sc7p5t 0 35640 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_133_0 asap7sc7p5t 0 35910 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_134_0 asap7sc7p5t 0 36180 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_135_0 asap7sc7p5t 0 36450 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_136_0 asap7sc7p5t 0 36720 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_137_0 asap7sc7p5t 0 36990 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_138_0 asap7sc7p5t 0 37260 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_139_0 asap7sc7p5t 0 37530 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_140_0 asap7sc7p5t 0 37800 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_141_0 asap7sc7p5t 0 38070 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_142_0 asap7sc7p5t 0 38340 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_143_0 asap7sc7p5t 0 38610 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_144_0 asap7sc7p5t 0 38880 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_145_0 asap7sc7p5t 0 39150 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_146_0 asap7sc7p5t 0 39420 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_147_0 asap7sc7p5t 0 39690 FS DO 1481 BY 1 STEP 54 0 ;
COMPONENTS 145 ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - spare_x0y0_inv0 INVx1_ASAP7_75t_L + PLACED ( 7700 5940 ) N ;
    - spare_x0y0_inv1 INVx1_ASAP7_75t_L + PLACED ( 7862 5940 ) N ;
    - spare_x0y0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 8024 5940 ) N ;
    - spare_x0y0_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 8348 5940 ) N ;
    - spare_x0y0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 8672 5940 ) N ;
    - spare_x0y0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 9104 5940 ) N ;
    - spare_x0y0_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 9536 5940 ) N ;
    - spare_x0y0_buf BUFx2_ASAP7_75t_L + PLACED ( 10130 5940 ) N ;
    - spare_x0y0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 10400 5940 ) N ;
    - spare_x0y0_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10886 5940 ) N ;
    - spare_x0y0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 11966 5940 ) N ;
    - spare_x0y0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 12128 5940 ) N ;
    - spare_x0y1_inv0 INVx1_ASAP7_75t_L + PLACED ( 7700 19980 ) N ;
    - spare_x0y1_inv1 INVx1_ASAP7_75t_L + PLACED ( 7862 19980 ) N ;
    - spare_x0y1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 8024 19980 ) N ;
    - spare_x0y1_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 8348 19980 ) N ;
    - spare_x0y1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 8672 19980 ) N ;
    - spare_x0y1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 9104 19980 ) N ;
    - spare_x0y1_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 9536 19980 ) N ;
    - spare_x0y1_buf BUFx2_ASAP7_75t_L + PLACED ( 10130 19980 ) N ;
    - spare_x0y1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 10400 19980 ) N ;
    - spare_x0y1_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10886 19980 ) N ;
    - spare_x0y1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 11966 19980 ) N ;
    - spare_x0y1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 12128 19980 ) N ;
    - spare_x0y2_inv0 INVx1_ASAP7_75t_L + PLACED ( 7700 34020 ) N ;
    - spare_x0y2_inv1 INVx1_ASAP7_75t_L + PLACED ( 7862 34020 ) N ;
    - spare_x0y2_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 8024 34020 ) N ;
    - spare_x0y2_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 8348 34020 ) N ;
    - spare_x0y2_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 8672 34020 ) N ;
    - spare_x0y2_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 9104 34020 ) N ;
    - spare_x0y2_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 9536 34020 ) N ;
    - spare_x0y2_buf BUFx2_ASAP7_75t_L + PLACED ( 10130 34020 ) N ;
    - spare_x0y2_ao22 AO22x1_ASAP7_75t_L + PLACED ( 10400 34020 ) N ;
    - spare_x0y2_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10886 34020 ) N ;
    - spare_x0y2_tielo TIELOx1_ASAP7_75t_L + PLACED ( 11966 34020 ) N ;
    - spare_x0y2_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 12128 34020 ) N ;
    - spare_x1y0_inv0 INVx1_ASAP7_75t_L + PLACED ( 27700 5940 ) N ;
    - spare_x1y0_inv1 INVx1_ASAP7_75t_L + PLACED ( 27862 5940 ) N ;
    - spare_x1y0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 28024 5940 ) N ;
    - spare_x1y0_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 28348 5940 ) N ;
    - spare_x1y0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 28672 5940 ) N ;
    - spare_x1y0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 29104 5940 ) N ;
    - spare_x1y0_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 29536 5940 ) N ;
    - spare_x1y0_buf BUFx2_ASAP7_75t_L + PLACED ( 30130 5940 ) N ;
    - spare_x1y0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 30400 5940 ) N ;
    - spare_x1y0_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30886 5940 ) N ;
    - spare_x1y0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 31966 5940 ) N ;
    - spare_x1y0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 32128 5940 ) N ;
    - spare_x1y1_inv0 INVx1_ASAP7_75t_L + PLACED ( 25700 19980 ) N ;
    - spare_x1y1_inv1 INVx1_ASAP7_75t_L + PLACED ( 25862 19980 ) N ;
    - spare_x1y1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 26024 19980 ) N ;
    - spare_x1y1_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 26348 19980 ) N ;
    - spare_x1y1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 26672 19980 ) N ;
    - spare_x1y1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 27104 19980 ) N ;
    - spare_x1y1_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 27536 19980 ) N ;
    - spare_x1y1_buf BUFx2_ASAP7_75t_L + PLACED ( 28130 19980 ) N ;
    - spare_x1y1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 28400 19980 ) N ;
    - spare_x1y1_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 28886 19980 ) N ;
    - spare_x1y1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 29966 19980 ) N ;
    - spare_x1y1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 30128 19980 ) N ;
    - spare_x1y2_inv0 INVx1_ASAP7_75t_L + PLACED ( 27700 34020 ) N ;
    - spare_x1y2_inv1 INVx1_ASAP7_75t_L + PLACED ( 27862 34020 ) N ;
    - spare_x1y2_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 28024 34020 ) N ;
    - spare_x1y2_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 28348 34020 ) N ;
    - spare_x1y2_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 28672 34020 ) N ;
    - spare_x1y2_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 29104 34020 ) N ;
    - spare_x1y2_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 29536 34020 ) N ;
    - spare_x1y2_buf BUFx2_ASAP7_75t_L + PLACED ( 30130 34020 ) N ;
    - spare_x1y2_ao22 AO22x1_ASAP7_75t_L + PLACED ( 30400 34020 ) N ;
    - spare_x1y2_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30886 34020 ) N ;
    - spare_x1y2_tielo TIELOx1_ASAP7_75t_L + PLACED ( 31966 34020 ) N ;
    - spare_x1y2_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 32128 34020 ) N ;
    - spare_x2y0_inv0 INVx1_ASAP7_75t_L + PLACED ( 47700 5940 ) N ;
    - spare_x2y0_inv1 INVx1_ASAP7_75t_L + PLACED ( 47862 5940 ) N ;
    - spare_x2y0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 48024 5940 ) N ;
    - spare_x2y0_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 48348 5940 ) N ;
    - spare_x2y0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 48672 5940 ) N ;
    - spare_x2y0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 49104 5940 ) N ;
    - spare_x2y0_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 49536 5940 ) N ;
    - spare_x2y0_buf BUFx2_ASAP7_75t_L + PLACED ( 50130 5940 ) N ;
    - spare_x2y0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 50400 5940 ) N ;
    - spare_x2y0_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 50886 5940 ) N ;
    - spare_x2y0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 51966 5940 ) N ;
    - spare_x2y0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 52128 5940 ) N ;
    - spare_x2y1_inv0 INVx1_ASAP7_75t_L + PLACED ( 49700 19980 ) N ;
    - spare_x2y1_inv1 INVx1_ASAP7_75t_L + PLACED ( 49862 19980 ) N ;
    - spare_x2y1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 50024 19980 ) N ;
    - spare_x2y1_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 50348 19980 ) N ;
    - spare_x2y1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 50672 19980 ) N ;
    - spare_x2y1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 51104 19980 ) N ;
    - spare_x2y1_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 51536 19980 ) N ;
    - spare_x2y1_buf BUFx2_ASAP7_75t_L + PLACED ( 52130 19980 ) N ;
    - spare_x2y1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 52400 19980 ) N ;
    - spare_x2y1_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 52886 19980 ) N ;
    - spare_x2y1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 53966 19980 ) N ;
    - spare_x2y1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 54128 19980 ) N ;
    - spare_x2y2_inv0 INVx1_ASAP7_75t_L + PLACED ( 47700 34020 ) N ;
    - spare_x2y2_inv1 INVx1_ASAP7_75t_L + PLACED ( 47862 34020 ) N ;
    - spare_x2y2_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 48024 34020 ) N ;
    - spare_x2y2_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 48348 34020 ) N ;
    - spare_x2y2_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 48672 34020 ) N ;
    - spare_x2y2_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 49104 34020 ) N ;
    - spare_x2y2_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 49536 34020 ) N ;
    - spare_x2y2_buf BUFx2_ASAP7_75t_L + PLACED ( 50130 34020 ) N ;
    - spare_x2y2_ao22 AO22x1_ASAP7_75t_L + PLACED ( 50400 34020 ) N ;
    - spare_x2y2_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 50886 34020 ) N ;
    - spare_x2y2_tielo TIELOx1_ASAP7_75t_L + PLACED ( 51966 34020 ) N ;
    - spare_x2y2_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 52128 34020 ) N ;
    - spare_x3y0_inv0 INVx1_ASAP7_75t_L + PLACED ( 67700 5940 ) N ;
    - spare_x3y0_inv1 INVx1_ASAP7_75t_L + PLACED ( 67862 5940 ) N ;
    - spare_x3y0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 68024 5940 ) N ;
    - spare_x3y0_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 68348 5940 ) N ;
    - spare_x3y0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 68672 5940 ) N ;
    - spare_x3y0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 69104 5940 ) N ;
    - spare_x3y0_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 69536 5940 ) N ;
    - spare_x3y0_buf BUFx2_ASAP7_75t_L + PLACED ( 70130 5940 ) N ;
    - spare_x3y0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 70400 5940 ) N ;
    - spare_x3y0_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 70886 5940 ) N ;
    - spare_x3y0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 71966 5940 ) N ;
    - spare_x3y0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 72128 5940 ) N ;
    - spare_x3y1_inv0 INVx1_ASAP7_75t_L + PLACED ( 67700 19980 ) N ;
    - spare_x3y1_inv1 INVx1_ASAP7_75t_L + PLACED ( 67862 19980 ) N ;
    - spare_x3y1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 68024 19980 ) N ;
    - spare_x3y1_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 68348 19980 ) N ;
    - spare_x3y1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 68672 19980 ) N ;
    - spare_x3y1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 69104 19980 ) N ;
    - spare_x3y1_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 69536 19980 ) N ;
    - spare_x3y1_buf BUFx2_ASAP7_75t_L + PLACED ( 70130 19980 ) N ;
    - spare_x3y1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 70400 19980 ) N ;
    - spare_x3y1_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 70886 19980 ) N ;
    - spare_x3y1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 71966 19980 ) N ;
    - spare_x3y1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 72128 19980 ) N ;
    - spare_x3y2_inv0 INVx1_ASAP7_75t_L + PLACED ( 67700 34020 ) N ;
    - spare_x3y2_inv1 INVx1_ASAP7_75t_L + PLACED ( 67862 34020 ) N ;
    - spare_x3y2_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 68024 34020 ) N ;
    - spare_x3y2_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 68348 34020 ) N ;
    - spare_x3y2_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 68672 34020 ) N ;
    - spare_x3y2_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 69104 34020 ) N ;
    - spare_x3y2_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 69536 34020 ) N ;
    - spare_x3y2_buf BUFx2_ASAP7_75t_L + PLACED ( 70130 34020 ) N ;
    - spare_x3y2_ao22 AO22x1_ASAP7_75t_L + PLACED ( 70400 34020 ) N ;
    - spare_x3y2_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 70886 34020 ) N ;
    - spare_x3y2_tielo TIELOx1_ASAP7_75t_L + PLACED ( 71966 34020 ) N ;
    - spare_x3y2_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 72128 34020 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 26 ;
    - core_clk ( PIN core_clk ) ( spare_x0y0_flop CLK ) ( spare_x0y1_flop CLK ) ( spare_x0y2_flop CLK ) ( spare_x1y0_flop CLK ) ( spare_x1y1_flop CLK ) ( spare_x1y2_flop CLK ) ( spare_x2y0_flop CLK ) ( spare_x2y1_flop CLK ) ( spare_x2y2_flop CLK ) ( spare_x3y0_flop CLK ) ( spare_x3y1_flop CLK ) ( spare_x3y2_flop CLK ) + USE CLOCK ;
    - n_logic ( u_logic Y ) ;
    - spare_x0y0_tie_lo ( spare_x0y0_inv0 A ) ( spare_x0y0_nand2 A ) ( spare_x0y0_nor2 A ) ( spare_x0y0_aoi21 A1 ) ( spare_x0y0_aoi21 B ) ( spare_x0y0_oai21 A2 ) ( spare_x0y0_xor2 A ) ( spare_x0y0_buf A ) ( spare_x0y0_ao22 A2 ) ( spare_x0y0_ao22 B2 ) ( spare_x0y0_tielo L ) ;
    - spare_x0y0_tie_hi ( spare_x0y0_inv1 A ) ( spare_x0y0_nand2 B ) ( spare_x0y0_nor2 B ) ( spare_x0y0_aoi21 A2 ) ( spare_x0y0_oai21 A1 ) ( spare_x0y0_oai21 B ) ( spare_x0y0_xor2 B ) ( spare_x0y0_ao22 A1 ) ( spare_x0y0_ao22 B1 ) ( spare_x0y0_flop D ) ( spare_x0y0_tiehi H ) ;
    - spare_x0y1_tie_lo ( spare_x0y1_inv0 A ) ( spare_x0y1_nand2 A ) ( spare_x0y1_nor2 A ) ( spare_x0y1_aoi21 A1 ) ( spare_x0y1_aoi21 B ) ( spare_x0y1_oai21 A2 ) ( spare_x0y1_xor2 A ) ( spare_x0y1_buf A ) ( spare_x0y1_ao22 A2 ) ( spare_x0y1_ao22 B2 ) ( spare_x0y1_tielo L ) ;
    - spare_x0y1_tie_hi ( spare_x0y1_inv1 A ) ( spare_x0y1_nand2 B ) ( spare_x0y1_nor2 B ) ( spare_x0y1_aoi21 A2 ) ( spare_x0y1_oai21 A1 ) ( spare_x0y1_oai21 B ) ( spare_x0y1_xor2 B ) ( spare_x0y1_ao22 A1 ) ( spare_x0y1_ao22 B1 ) ( spare_x0y1_flop D ) ( spare_x0y1_tiehi H ) ;
    - spare_x0y2_tie_lo ( spare_x0y2_inv0 A ) ( spare_x0y2_nand2 A ) ( spare_x0y2_nor2 A ) ( spare_x0y2_aoi21 A1 ) ( spare_x0y2_aoi21 B ) ( spare_x0y2_oai21 A2 ) ( spare_x0y2_xor2 A ) ( spare_x0y2_buf A ) ( spare_x0y2_ao22 A2 ) ( spare_x0y2_ao22 B2 ) ( spare_x0y2_tielo L ) ;
    - spare_x0y2_tie_hi ( spare_x0y2_inv1 A ) ( spare_x0y2_nand2 B ) ( spare_x0y2_nor2 B ) ( spare_x0y2_aoi21 A2 ) ( spare_x0y2_oai21 A1 ) ( spare_x0y2_oai21 B ) ( spare_x0y2_xor2 B ) ( spare_x0y2_ao22 A1 ) ( spare_x0y2_ao22 B1 ) ( spare_x0y2_flop D ) ( spare_x0y2_tiehi H ) ;
    - spare_x1y0_tie_lo ( spare_x1y0_inv0 A ) ( spare_x1y0_nand2 A ) ( spare_x1y0_nor2 A ) ( spare_x1y0_aoi21 A1 ) ( spare_x1y0_aoi21 B ) ( spare_x1y0_oai21 A2 ) ( spare_x1y0_xor2 A ) ( spare_x1y0_buf A ) ( spare_x1y0_ao22 A2 ) ( spare_x1y0_ao22 B2 ) ( spare_x1y0_tielo L ) ;
    - spare_x1y0_tie_hi ( spare_x1y0_inv1 A ) ( spare_x1y0_nand2 B ) ( spare_x1y0_nor2 B ) ( spare_x1y0_aoi21 A2 ) ( spare_x1y0_oai21 A1 ) ( spare_x1y0_oai21 B ) ( spare_x1y0_xor2 B ) ( spare_x1y0_ao22 A1 ) ( spare_x1y0_ao22 B1 ) ( spare_x1y0_flop D ) ( spare_x1y0_tiehi H ) ;
    - spare_x1y1_tie_lo ( spare_x1y1_inv0 A ) ( spare_x1y1_nand2 A ) ( spare_x1y1_nor2 A ) ( spare_x1y1_aoi21 A1 ) ( spare_x1y1_aoi21 B ) ( spare_x1y1_oai21 A2 ) ( spare_x1y1_xor2 A ) ( spare_x1y1_buf A ) ( spare_x1y1_ao22 A2 ) ( spare_x1y1_ao22 B2 ) ( spare_x1y1_tielo L ) ;
    - spare_x1y1_tie_hi ( spare_x1y1_inv1 A ) ( spare_x1y1_nand2 B ) ( spare_x1y1_nor2 B ) ( spare_x1y1_aoi21 A2 ) ( spare_x1y1_oai21 A1 ) ( spare_x1y1_oai21 B ) ( spare_x1y1_xor2 B ) ( spare_x1y1_ao22 A1 ) ( spare_x1y1_ao22 B1 ) ( spare_x1y1_flop D ) ( spare_x1y1_tiehi H ) ;
    - spare_x1y2_tie_lo ( spare_x1y2_inv0 A ) ( spare_x1y2_nand2 A ) ( spare_x1y2_nor2 A ) ( spare_x1y2_aoi21 A1 ) ( spare_x1y2_aoi21 B ) ( spare_x1y2_oai21 A2 ) ( spare_x1y2_xor2 A ) ( spare_x1y2_buf A ) ( spare_x1y2_ao22 A2 ) ( spare_x1y2_ao22 B2 ) ( spare_x1y2_tielo L ) ;
    - spare_x1y2_tie_hi ( spare_x1y2_inv1 A ) ( spare_x1y2_nand2 B ) ( spare_x1y2_nor2 B ) ( spare_x1y2_aoi21 A2 ) ( spare_x1y2_oai21 A1 ) ( spare_x1y2_oai21 B ) ( spare_x1y2_xor2 B ) ( spare_x1y2_ao22 A1 ) ( spare_x1y2_ao22 B1 ) ( spare_x1y2_flop D ) ( spare_x1y2_tiehi H ) ;
    - spare_x2y0_tie_lo ( spare_x2y0_inv0 A ) ( spare_x2y0_nand2 A ) ( spare_x2y0_nor2 A ) ( spare_x2y0_aoi21 A1 ) ( spare_x2y0_aoi21 B ) ( spare_x2y0_oai21 A2 ) ( spare_x2y0_xor2 A ) ( spare_x2y0_buf A ) ( spare_x2y0_ao22 A2 ) ( spare_x2y0_ao22 B2 ) ( spare_x2y0_tielo L ) ;
    - spare_x2y0_tie_hi ( spare_x2y0_inv1 A ) ( spare_x2y0_nand2 B ) ( spare_x2y0_nor2 B ) ( spare_x2y0_aoi21 A2 ) ( spare_x2y0_oai21 A1 ) ( spare_x2y0_oai21 B ) ( spare_x2y0_xor2 B ) ( spare_x2y0_ao22 A1 ) ( spare_x2y0_ao22 B1 ) ( spare_x2y0_flop D ) ( spare_x2y0_tiehi H ) ;
    - spare_x2y1_tie_lo ( spare_x2y1_inv0 A ) ( spare_x2y1_nand2 A ) ( spare_x2y1_nor2 A ) ( spare_x2y1_aoi21 A1 ) ( spare_x2y1_aoi21 B ) ( spare_x2y1_oai21 A2 ) ( spare_x2y1_xor2 A ) ( spare_x2y1_buf A ) ( spare_x2y1_ao22 A2 ) ( spare_x2y1_ao22 B2 ) ( spare_x2y1_tielo L ) ;
    - spare_x2y1_tie_hi ( spare_x2y1_inv1 A ) ( spare_x2y1_nand2 B ) ( spare_x2y1_nor2 B ) ( spare_x2y1_aoi21 A2 ) ( spare_x2y1_oai21 A1 ) ( spare_x2y1_oai21 B ) ( spare_x2y1_xor2 B ) ( spare_x2y1_ao22 A1 ) ( spare_x2y1_ao22 B1 ) ( spare_x2y1_flop D ) ( spare_x2y1_tiehi H ) ;
    - spare_x2y2_tie_lo ( spare_x2y2_inv0 A ) ( spare_x2y2_nand2 A ) ( spare_x2y2_nor2 A ) ( spare_x2y2_aoi21 A1 ) ( spare_x2y2_aoi21 B ) ( spare_x2y2_oai21 A2 ) ( spare_x2y2_xor2 A ) ( spare_x2y2_buf A ) ( spare_x2y2_ao22 A2 ) ( spare_x2y2_ao22 B2 ) ( spare_x2y2_tielo L ) ;
    - spare_x2y2_tie_hi ( spare_x2y2_inv1 A ) ( spare_x2y2_nand2 B ) ( spare_x2y2_nor2 B ) ( spare_x2y2_aoi21 A2 ) ( spare_x2y2_oai21 A1 ) ( spare_x2y2_oai21 B ) ( spare_x2y2_xor2 B ) ( spare_x2y2_ao22 A1 ) ( spare_x2y2_ao22 B1 ) ( spare_x2y2_flop D ) ( spare_x2y2_tiehi H ) ;
    - spare_x3y0_tie_lo ( spare_x3y0_inv0 A ) ( spare_x3y0_nand2 A ) ( spare_x3y0_nor2 A ) ( spare_x3y0_aoi21 A1 ) ( spare_x3y0_aoi21 B ) ( spare_x3y0_oai21 A2 ) ( spare_x3y0_xor2 A ) ( spare_x3y0_buf A ) ( spare_x3y0_ao22 A2 ) ( spare_x3y0_ao22 B2 ) ( spare_x3y0_tielo L ) ;
    - spare_x3y0_tie_hi ( spare_x3y0_inv1 A ) ( spare_x3y0_nand2 B ) ( spare_x3y0_nor2 B ) ( spare_x3y0_aoi21 A2 ) ( spare_x3y0_oai21 A1 ) ( spare_x3y0_oai21 B ) ( spare_x3y0_xor2 B ) ( spare_x3y0_ao22 A1 ) ( spare_x3y0_ao22 B1 ) ( spare_x3y0_flop D ) ( spare_x3y0_tiehi H ) ;
    - spare_x3y1_tie_lo ( spare_x3y1_inv0 A ) ( spare_x3y1_nand2 A ) ( spare_x3y1_nor2 A ) ( spare_x3y1_aoi21 A1 ) ( spare_x3y1_aoi21 B ) ( spare_x3y1_oai21 A2 ) ( spare_x3y1_xor2 A ) ( spare_x3y1_buf A ) ( spare_x3y1_ao22 A2 ) ( spare_x3y1_ao22 B2 ) ( spare_x3y1_tielo L ) ;
    - spare_x3y1_tie_hi ( spare_x3y1_inv1 A ) ( spare_x3y1_nand2 B ) ( spare_x3y1_nor2 B ) ( spare_x3y1_aoi21 A2 ) ( spare_x3y1_oai21 A1 ) ( spare_x3y1_oai21 B ) ( spare_x3y1_xor2 B ) ( spare_x3y1_ao22 A1 ) ( spare_x3y1_ao22 B1 ) ( spare_x3y1_flop D ) ( spare_x3y1_tiehi H ) ;
    - spare_x3y2_tie_lo ( spare_x3y2_inv0 A ) ( spare_x3y2_nand2 A ) ( spare_x3y2_nor2 A ) ( spare_x3y2_aoi21 A1 ) ( spare_x3y2_aoi21 B ) ( spare_x3y2_oai21 A2 ) ( spare_x3y2_xor2 A ) ( spare_x3y2_buf A ) ( spare_x3y2_ao22 A2 ) ( spare_x3y2_ao22 B2 ) ( spare_x3y2_tielo L ) ;
    - spare_x3y2_tie_hi ( spare_x3y2_inv1 A ) ( spare_x3y2_nand2 B ) ( spare_x3y2_nor2 B ) ( spare_x3y2_aoi21 A2 ) ( spare_x3y2_oai21 A1 ) ( spare_x3y2_oai21 B ) ( spare_x3y2_xor2 B ) ( spare_x3y2_ao22 A1 ) ( spare_x3y2_ao22 B1 ) ( spare_x3y2_flop D ) ( spare_x3y2_tiehi H ) ;
END NETS
END DESIGN
