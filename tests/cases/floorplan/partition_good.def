VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aspp_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 1031 BY 1 STEP 54 0 ;
PINS 26 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 25000 ) N ;
    - tap_valid + NET tap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -9 ) ( 9 9 )
        + PLACED ( 10000 50000 ) N ;
    - wgt_valid + NET wgt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -9 ) ( 9 9 )
        + PLACED ( 12000 50000 ) N ;
    - seq_start + NET seq_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -9 ) ( 9 9 )
        + PLACED ( 14000 50000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -9 ) ( 9 9 )
        + PLACED ( 16000 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 2000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 4000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 5000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 6000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 7000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 8000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 9000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 10000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 11000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 12000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 13000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 14000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 15000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 16000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 17000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 18000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 19000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 20000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 21000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 22000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 23000 0 ) N ;
END PINS
COMPONENTS 34 ;
    - u_weights_low.u_macro fakeram7_256x32 + PLACED ( 40000 4320 ) N ;
    - u_weights_high.u_macro fakeram7_256x32 + PLACED ( 48600 4320 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_mac0.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 4320 ) N ;
    - u_mac0.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 4320 ) N ;
    - u_mac0.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 4320 ) N ;
    - u_mac1.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 6480 ) N ;
    - u_mac1.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 6480 ) N ;
    - u_mac1.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 6480 ) N ;
    - u_mac2.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 8640 ) N ;
    - u_mac2.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 8640 ) N ;
    - hold_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 30000 8640 ) N ;
    - u_mac2.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 8640 ) N ;
    - u_mac3.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 10800 ) N ;
    - u_mac3.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 10800 ) N ;
    - u_mac3.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 10800 ) N ;
    - u_mac4.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 12960 ) N ;
    - u_mac4.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 12960 ) N ;
    - u_mac4.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 12960 ) N ;
    - u_mac5.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 15120 ) N ;
    - u_mac5.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 15120 ) N ;
    - u_mac5.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 15120 ) N ;
    - u_mac6.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 17280 ) N ;
    - u_mac6.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 17280 ) N ;
    - u_mac6.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 17280 ) N ;
    - u_mac7.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 19440 ) N ;
    - u_mac7.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 19440 ) N ;
    - u_mac7.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 19440 ) N ;
    - u_mac8.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 21600 ) N ;
    - u_mac8.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 21600 ) N ;
    - u_mac8.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 21600 ) N ;
    - u_mac9.accumulator_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 23760 ) N ;
    - u_mac9.accumulator_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 8000 23760 ) N ;
    - u_mac9.accumulator_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 23760 ) N ;
END COMPONENTS
NETS 43 ;
    - core_clk ( PIN core_clk ) ( u_mac0.accumulator_reg[0] CLK ) ( u_mac0.accumulator_reg[1] CLK ) ( u_mac0.accumulator_reg[2] CLK ) ( u_mac1.accumulator_reg[0] CLK ) ( u_mac1.accumulator_reg[1] CLK ) ( u_mac1.accumulator_reg[2] CLK ) ( u_mac2.accumulator_reg[0] CLK ) ( u_mac2.accumulator_reg[1] CLK ) ( u_mac2.accumulator_reg[2] CLK ) ( u_mac3.accumulator_reg[0] CLK ) ( u_mac3.accumulator_reg[1] CLK ) ( u_mac3.accumulator_reg[2] CLK ) ( u_mac4.accumulator_reg[0] CLK ) ( u_mac4.accumulator_reg[1] CLK ) ( u_mac4.accumulator_reg[2] CLK ) ( u_mac5.accumulator_reg[0] CLK ) ( u_mac5.accumulator_reg[1] CLK ) ( u_mac5.accumulator_reg[2] CLK ) ( u_mac6.accumulator_reg[0] CLK ) ( u_mac6.accumulator_reg[1] CLK ) ( u_mac6.accumulator_reg[2] CLK ) ( u_mac7.accumulator_reg[0] CLK ) ( u_mac7.accumulator_reg[1] CLK ) ( u_mac7.accumulator_reg[2] CLK ) ( u_mac8.accumulator_reg[0] CLK ) ( u_mac8.accumulator_reg[1] CLK ) ( u_mac8.accumulator_reg[2] CLK ) ( u_mac9.accumulator_reg[0] CLK ) ( u_mac9.accumulator_reg[1] CLK ) ( u_mac9.accumulator_reg[2] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_mac0.accumulator_reg[0] SE ) ( u_mac0.accumulator_reg[1] SE ) ( u_mac0.accumulator_reg[2] SE ) ( u_mac1.accumulator_reg[0] SE ) ( u_mac1.accumulator_reg[1] SE ) ( u_mac1.accumulator_reg[2] SE ) ( u_mac2.accumulator_reg[0] SE ) ( u_mac2.accumulator_reg[1] SE ) ( u_mac2.accumulator_reg[2] SE ) ( u_mac3.accumulator_reg[0] SE ) ( u_mac3.accumulator_reg[1] SE ) ( u_mac3.accumulator_reg[2] SE ) ( u_mac4.accumulator_reg[0] SE ) ( u_mac4.accumulator_reg[1] SE ) ( u_mac4.accumulator_reg[2] SE ) ( u_mac5.accumulator_reg[0] SE ) ( u_mac5.accumulator_reg[1] SE ) ( u_mac5.accumulator_reg[2] SE ) ( u_mac6.accumulator_reg[0] SE ) ( u_mac6.accumulator_reg[1] SE ) ( u_mac6.accumulator_reg[2] SE ) ( u_mac7.accumulator_reg[0] SE ) ( u_mac7.accumulator_reg[1] SE ) ( u_mac7.accumulator_reg[2] SE ) ( u_mac8.accumulator_reg[0] SE ) ( u_mac8.accumulator_reg[1] SE ) ( u_mac8.accumulator_reg[2] SE ) ( u_mac9.accumulator_reg[0] SE ) ( u_mac9.accumulator_reg[1] SE ) ( u_mac9.accumulator_reg[2] SE ) + USE SIGNAL ;
    - scan_net_0_0 ( PIN scan_in[0] ) ( u_mac0.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_0_1 ( u_mac0.accumulator_reg[0] QN ) ( u_mac0.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_0_2 ( u_mac0.accumulator_reg[1] QN ) ( u_mac0.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_0 ( u_mac0.accumulator_reg[2] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_net_1_0 ( PIN scan_in[1] ) ( u_mac1.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_1_1 ( u_mac1.accumulator_reg[0] QN ) ( u_mac1.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_1_2 ( u_mac1.accumulator_reg[1] QN ) ( u_mac1.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_1 ( u_mac1.accumulator_reg[2] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_net_2_0 ( PIN scan_in[2] ) ( u_mac2.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_2_1 ( u_mac2.accumulator_reg[0] QN ) ( hold_buffer_2 A ) + USE SIGNAL ;
    - scan_net_2_1_held ( hold_buffer_2 Y ) ( u_mac2.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_2_2 ( u_mac2.accumulator_reg[1] QN ) ( u_mac2.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_2 ( u_mac2.accumulator_reg[2] QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_net_3_0 ( PIN scan_in[3] ) ( u_mac3.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_3_1 ( u_mac3.accumulator_reg[0] QN ) ( u_mac3.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_3_2 ( u_mac3.accumulator_reg[1] QN ) ( u_mac3.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_3 ( u_mac3.accumulator_reg[2] QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_net_4_0 ( PIN scan_in[4] ) ( u_mac4.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_4_1 ( u_mac4.accumulator_reg[0] QN ) ( u_mac4.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_4_2 ( u_mac4.accumulator_reg[1] QN ) ( u_mac4.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_4 ( u_mac4.accumulator_reg[2] QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_net_5_0 ( PIN scan_in[5] ) ( u_mac5.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_5_1 ( u_mac5.accumulator_reg[0] QN ) ( u_mac5.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_5_2 ( u_mac5.accumulator_reg[1] QN ) ( u_mac5.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_5 ( u_mac5.accumulator_reg[2] QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_net_6_0 ( PIN scan_in[6] ) ( u_mac6.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_6_1 ( u_mac6.accumulator_reg[0] QN ) ( u_mac6.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_6_2 ( u_mac6.accumulator_reg[1] QN ) ( u_mac6.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_6 ( u_mac6.accumulator_reg[2] QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_net_7_0 ( PIN scan_in[7] ) ( u_mac7.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_7_1 ( u_mac7.accumulator_reg[0] QN ) ( u_mac7.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_7_2 ( u_mac7.accumulator_reg[1] QN ) ( u_mac7.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_7 ( u_mac7.accumulator_reg[2] QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_net_8_0 ( PIN scan_in[8] ) ( u_mac8.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_8_1 ( u_mac8.accumulator_reg[0] QN ) ( u_mac8.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_8_2 ( u_mac8.accumulator_reg[1] QN ) ( u_mac8.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_8 ( u_mac8.accumulator_reg[2] QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_net_9_0 ( PIN scan_in[9] ) ( u_mac9.accumulator_reg[0] SI ) + USE SIGNAL ;
    - scan_net_9_1 ( u_mac9.accumulator_reg[0] QN ) ( u_mac9.accumulator_reg[1] SI ) + USE SIGNAL ;
    - scan_net_9_2 ( u_mac9.accumulator_reg[1] QN ) ( u_mac9.accumulator_reg[2] SI ) + USE SIGNAL ;
    - scan_out_9 ( u_mac9.accumulator_reg[2] QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
END NETS
END DESIGN
