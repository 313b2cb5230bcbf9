# a placed partition with spare groups, written by ../spare_cells.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsl_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 469440 703080 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 15120 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 18900 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 22680 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 26460 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 30240 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 34020 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 37800 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 41580 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 45360 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 49140 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 52920 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 56700 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 60480 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 64260 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 68040 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 71820 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 75600 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 79380 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 83160 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 86940 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 90720 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 94500 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 98280 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 102060 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 105840 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 109620 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 113400 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 117180 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 120960 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 124740 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 128520 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 132300 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 136080 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 139860 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 143640 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 147420 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 151200 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 154980 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 158760 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 162540 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 166320 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 170100 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 173880 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 177660 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 181440 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 185220 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 189000 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 192780 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4800 196560 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4800 200340 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4800 204120 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4800 207900 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 211680 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4800 215460 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4800 219240 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4800 223020 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4800 226800 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4800 230580 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4800 234360 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4800 238140 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4800 241920 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4800 245700 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4800 249480 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4800 253260 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 4800 257040 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 4800 260820 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 4800 264600 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 4800 268380 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 4800 272160 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 4800 275940 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 4800 279720 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 4800 283500 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 4800 287280 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 291060 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 4800 294840 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 4800 298620 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 4800 302400 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 4800 306180 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 4800 309960 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 4800 313740 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 4800 317520 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 4800 321300 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 4800 325080 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 4800 328860 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 4800 332640 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 4800 336420 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 4800 340200 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 4800 343980 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 4800 347760 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 4800 351540 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 4800 355320 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 4800 359100 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 4800 362880 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 4800 366660 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 4800 370440 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 4800 374220 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 4800 378000 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 4800 381780 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 4800 385560 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 4800 389340 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 4800 393120 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 4800 396900 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 4800 400680 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 4800 404460 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 4800 408240 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 4800 412020 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 4800 415800 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 4800 419580 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 4800 423360 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 4800 427140 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 4800 430920 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 4800 434700 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 4800 438480 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 4800 442260 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 4800 446040 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 4800 449820 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 4800 453600 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 4800 457380 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 4800 461160 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 4800 464940 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 4800 468720 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 4800 472500 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 4800 476280 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 4800 480060 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 4800 483840 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 4800 487620 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 4800 491400 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 4800 495180 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 4800 498960 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 4800 502740 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 4800 506520 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 4800 510300 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 4800 514080 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 4800 517860 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 4800 521640 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 4800 525420 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 4800 529200 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 4800 532980 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 4800 536760 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 4800 540540 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 4800 544320 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 4800 548100 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 4800 551880 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 4800 555660 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 4800 559440 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 4800 563220 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 4800 567000 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 4800 570780 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 4800 574560 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 4800 578340 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 4800 582120 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 4800 585900 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 4800 589680 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 4800 593460 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 4800 597240 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 4800 601020 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 4800 604800 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 4800 608580 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 4800 612360 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 4800 616140 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 4800 619920 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 4800 623700 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 4800 627480 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 4800 631260 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 4800 635040 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 4800 638820 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 4800 642600 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 4800 646380 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 4800 650160 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 4800 653940 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 4800 657720 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 4800 661500 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 4800 665280 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 4800 669060 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 4800 672840 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 4800 676620 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 4800 680400 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 4800 684180 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 4800 687960 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 4800 691740 FS DO 958 BY 1 STEP 480 0 ;
COMPONENTS 400 ;
    - spare_r0c0_0 sg13g2_inv_2 + PLACED ( 61440 90720 ) N ;
    - spare_r0c0_1 sg13g2_inv_2 + PLACED ( 63360 90720 ) N ;
    - spare_r0c0_2 sg13g2_buf_2 + PLACED ( 65280 90720 ) N ;
    - spare_r0c0_3 sg13g2_buf_2 + PLACED ( 67680 90720 ) N ;
    - spare_r0c0_4 sg13g2_nand2_2 + PLACED ( 70080 90720 ) N ;
    - spare_r0c0_5 sg13g2_nand2_2 + PLACED ( 72960 90720 ) N ;
    - spare_r0c0_6 sg13g2_nor2_2 + PLACED ( 75840 90720 ) N ;
    - spare_r0c0_7 sg13g2_nor2_2 + PLACED ( 78720 90720 ) N ;
    - spare_r0c0_8 sg13g2_a21oi_2 + PLACED ( 81600 90720 ) N ;
    - spare_r0c0_9 sg13g2_o21ai_1 + PLACED ( 85440 90720 ) N ;
    - spare_r0c0_10 sg13g2_mux2_2 + PLACED ( 87840 90720 ) N ;
    - spare_r0c0_11 sg13g2_xor2_1 + PLACED ( 93120 90720 ) N ;
    - spare_r0c0_12 sg13g2_sdfrbpq_1 + PLACED ( 61440 94500 ) FS ;
    - spare_r0c0_13 sg13g2_sdfrbpq_1 + PLACED ( 78240 94500 ) FS ;
    - spare_r0c0_tie0 sg13g2_tielo + PLACED ( 95040 94500 ) FS ;
    - spare_r0c0_tie1 sg13g2_tiehi + PLACED ( 96960 94500 ) FS ;
    - spare_r0c1_0 sg13g2_inv_2 + PLACED ( 214560 90720 ) N ;
    - spare_r0c1_1 sg13g2_inv_2 + PLACED ( 216480 90720 ) N ;
    - spare_r0c1_2 sg13g2_buf_2 + PLACED ( 218400 90720 ) N ;
    - spare_r0c1_3 sg13g2_buf_2 + PLACED ( 220800 90720 ) N ;
    - spare_r0c1_4 sg13g2_nand2_2 + PLACED ( 223200 90720 ) N ;
    - spare_r0c1_5 sg13g2_nand2_2 + PLACED ( 226080 90720 ) N ;
    - spare_r0c1_6 sg13g2_nor2_2 + PLACED ( 228960 90720 ) N ;
    - spare_r0c1_7 sg13g2_nor2_2 + PLACED ( 231840 90720 ) N ;
    - spare_r0c1_8 sg13g2_a21oi_2 + PLACED ( 234720 90720 ) N ;
    - spare_r0c1_9 sg13g2_o21ai_1 + PLACED ( 238560 90720 ) N ;
    - spare_r0c1_10 sg13g2_mux2_2 + PLACED ( 240960 90720 ) N ;
    - spare_r0c1_11 sg13g2_xor2_1 + PLACED ( 246240 90720 ) N ;
    - spare_r0c1_12 sg13g2_sdfrbpq_1 + PLACED ( 214560 94500 ) FS ;
    - spare_r0c1_13 sg13g2_sdfrbpq_1 + PLACED ( 231360 94500 ) FS ;
    - spare_r0c1_tie0 sg13g2_tielo + PLACED ( 248160 94500 ) FS ;
    - spare_r0c1_tie1 sg13g2_tiehi + PLACED ( 250080 94500 ) FS ;
    - spare_r0c2_0 sg13g2_inv_2 + PLACED ( 368160 90720 ) N ;
    - spare_r0c2_1 sg13g2_inv_2 + PLACED ( 370080 90720 ) N ;
    - spare_r0c2_2 sg13g2_buf_2 + PLACED ( 372000 90720 ) N ;
    - spare_r0c2_3 sg13g2_buf_2 + PLACED ( 374400 90720 ) N ;
    - spare_r0c2_4 sg13g2_nand2_2 + PLACED ( 376800 90720 ) N ;
    - spare_r0c2_5 sg13g2_nand2_2 + PLACED ( 379680 90720 ) N ;
    - spare_r0c2_6 sg13g2_nor2_2 + PLACED ( 382560 90720 ) N ;
    - spare_r0c2_7 sg13g2_nor2_2 + PLACED ( 385440 90720 ) N ;
    - spare_r0c2_8 sg13g2_a21oi_2 + PLACED ( 388320 90720 ) N ;
    - spare_r0c2_9 sg13g2_o21ai_1 + PLACED ( 392160 90720 ) N ;
    - spare_r0c2_10 sg13g2_mux2_2 + PLACED ( 394560 90720 ) N ;
    - spare_r0c2_11 sg13g2_xor2_1 + PLACED ( 399840 90720 ) N ;
    - spare_r0c2_12 sg13g2_sdfrbpq_1 + PLACED ( 368160 94500 ) FS ;
    - spare_r0c2_13 sg13g2_sdfrbpq_1 + PLACED ( 384960 94500 ) FS ;
    - spare_r0c2_tie0 sg13g2_tielo + PLACED ( 401760 94500 ) FS ;
    - spare_r0c2_tie1 sg13g2_tiehi + PLACED ( 403680 94500 ) FS ;
    - spare_r1c0_0 sg13g2_inv_2 + PLACED ( 61440 260820 ) N ;
    - spare_r1c0_1 sg13g2_inv_2 + PLACED ( 63360 260820 ) N ;
    - spare_r1c0_2 sg13g2_buf_2 + PLACED ( 65280 260820 ) N ;
    - spare_r1c0_3 sg13g2_buf_2 + PLACED ( 67680 260820 ) N ;
    - spare_r1c0_4 sg13g2_nand2_2 + PLACED ( 70080 260820 ) N ;
    - spare_r1c0_5 sg13g2_nand2_2 + PLACED ( 72960 260820 ) N ;
    - spare_r1c0_6 sg13g2_nor2_2 + PLACED ( 75840 260820 ) N ;
    - spare_r1c0_7 sg13g2_nor2_2 + PLACED ( 78720 260820 ) N ;
    - spare_r1c0_8 sg13g2_a21oi_2 + PLACED ( 81600 260820 ) N ;
    - spare_r1c0_9 sg13g2_o21ai_1 + PLACED ( 85440 260820 ) N ;
    - spare_r1c0_10 sg13g2_mux2_2 + PLACED ( 87840 260820 ) N ;
    - spare_r1c0_11 sg13g2_xor2_1 + PLACED ( 93120 260820 ) N ;
    - spare_r1c0_12 sg13g2_sdfrbpq_1 + PLACED ( 61440 264600 ) FS ;
    - spare_r1c0_13 sg13g2_sdfrbpq_1 + PLACED ( 78240 264600 ) FS ;
    - spare_r1c0_tie0 sg13g2_tielo + PLACED ( 95040 264600 ) FS ;
    - spare_r1c0_tie1 sg13g2_tiehi + PLACED ( 96960 264600 ) FS ;
    - spare_r1c1_0 sg13g2_inv_2 + PLACED ( 214560 260820 ) N ;
    - spare_r1c1_1 sg13g2_inv_2 + PLACED ( 216480 260820 ) N ;
    - spare_r1c1_2 sg13g2_buf_2 + PLACED ( 218400 260820 ) N ;
    - spare_r1c1_3 sg13g2_buf_2 + PLACED ( 220800 260820 ) N ;
    - spare_r1c1_4 sg13g2_nand2_2 + PLACED ( 223200 260820 ) N ;
    - spare_r1c1_5 sg13g2_nand2_2 + PLACED ( 226080 260820 ) N ;
    - spare_r1c1_6 sg13g2_nor2_2 + PLACED ( 228960 260820 ) N ;
    - spare_r1c1_7 sg13g2_nor2_2 + PLACED ( 231840 260820 ) N ;
    - spare_r1c1_8 sg13g2_a21oi_2 + PLACED ( 234720 260820 ) N ;
    - spare_r1c1_9 sg13g2_o21ai_1 + PLACED ( 238560 260820 ) N ;
    - spare_r1c1_10 sg13g2_mux2_2 + PLACED ( 240960 260820 ) N ;
    - spare_r1c1_11 sg13g2_xor2_1 + PLACED ( 246240 260820 ) N ;
    - spare_r1c1_12 sg13g2_sdfrbpq_1 + PLACED ( 214560 264600 ) FS ;
    - spare_r1c1_13 sg13g2_sdfrbpq_1 + PLACED ( 231360 264600 ) FS ;
    - spare_r1c1_tie0 sg13g2_tielo + PLACED ( 248160 264600 ) FS ;
    - spare_r1c1_tie1 sg13g2_tiehi + PLACED ( 250080 264600 ) FS ;
    - spare_r1c2_0 sg13g2_inv_2 + PLACED ( 368160 260820 ) N ;
    - spare_r1c2_1 sg13g2_inv_2 + PLACED ( 370080 260820 ) N ;
    - spare_r1c2_2 sg13g2_buf_2 + PLACED ( 372000 260820 ) N ;
    - spare_r1c2_3 sg13g2_buf_2 + PLACED ( 374400 260820 ) N ;
    - spare_r1c2_4 sg13g2_nand2_2 + PLACED ( 376800 260820 ) N ;
    - spare_r1c2_5 sg13g2_nand2_2 + PLACED ( 379680 260820 ) N ;
    - spare_r1c2_6 sg13g2_nor2_2 + PLACED ( 382560 260820 ) N ;
    - spare_r1c2_7 sg13g2_nor2_2 + PLACED ( 385440 260820 ) N ;
    - spare_r1c2_8 sg13g2_a21oi_2 + PLACED ( 388320 260820 ) N ;
    - spare_r1c2_9 sg13g2_o21ai_1 + PLACED ( 392160 260820 ) N ;
    - spare_r1c2_10 sg13g2_mux2_2 + PLACED ( 394560 260820 ) N ;
    - spare_r1c2_11 sg13g2_xor2_1 + PLACED ( 399840 260820 ) N ;
    - spare_r1c2_12 sg13g2_sdfrbpq_1 + PLACED ( 368160 264600 ) FS ;
    - spare_r1c2_13 sg13g2_sdfrbpq_1 + PLACED ( 384960 264600 ) FS ;
    - spare_r1c2_tie0 sg13g2_tielo + PLACED ( 401760 264600 ) FS ;
    - spare_r1c2_tie1 sg13g2_tiehi + PLACED ( 403680 264600 ) FS ;
    - spare_r2c0_0 sg13g2_inv_2 + PLACED ( 61440 434700 ) N ;
    - spare_r2c0_1 sg13g2_inv_2 + PLACED ( 63360 434700 ) N ;
    - spare_r2c0_2 sg13g2_buf_2 + PLACED ( 65280 434700 ) N ;
    - spare_r2c0_3 sg13g2_buf_2 + PLACED ( 67680 434700 ) N ;
    - spare_r2c0_4 sg13g2_nand2_2 + PLACED ( 70080 434700 ) N ;
    - spare_r2c0_5 sg13g2_nand2_2 + PLACED ( 72960 434700 ) N ;
    - spare_r2c0_6 sg13g2_nor2_2 + PLACED ( 75840 434700 ) N ;
    - spare_r2c0_7 sg13g2_nor2_2 + PLACED ( 78720 434700 ) N ;
    - spare_r2c0_8 sg13g2_a21oi_2 + PLACED ( 81600 434700 ) N ;
    - spare_r2c0_9 sg13g2_o21ai_1 + PLACED ( 85440 434700 ) N ;
    - spare_r2c0_10 sg13g2_mux2_2 + PLACED ( 87840 434700 ) N ;
    - spare_r2c0_11 sg13g2_xor2_1 + PLACED ( 93120 434700 ) N ;
    - spare_r2c0_12 sg13g2_sdfrbpq_1 + PLACED ( 61440 438480 ) FS ;
    - spare_r2c0_13 sg13g2_sdfrbpq_1 + PLACED ( 78240 438480 ) FS ;
    - spare_r2c0_tie0 sg13g2_tielo + PLACED ( 95040 438480 ) FS ;
    - spare_r2c0_tie1 sg13g2_tiehi + PLACED ( 96960 438480 ) FS ;
    - spare_r2c1_0 sg13g2_inv_2 + PLACED ( 214560 434700 ) N ;
    - spare_r2c1_1 sg13g2_inv_2 + PLACED ( 216480 434700 ) N ;
    - spare_r2c1_2 sg13g2_buf_2 + PLACED ( 218400 434700 ) N ;
    - spare_r2c1_3 sg13g2_buf_2 + PLACED ( 220800 434700 ) N ;
    - spare_r2c1_4 sg13g2_nand2_2 + PLACED ( 223200 434700 ) N ;
    - spare_r2c1_5 sg13g2_nand2_2 + PLACED ( 226080 434700 ) N ;
    - spare_r2c1_6 sg13g2_nor2_2 + PLACED ( 228960 434700 ) N ;
    - spare_r2c1_7 sg13g2_nor2_2 + PLACED ( 231840 434700 ) N ;
    - spare_r2c1_8 sg13g2_a21oi_2 + PLACED ( 234720 434700 ) N ;
    - spare_r2c1_9 sg13g2_o21ai_1 + PLACED ( 238560 434700 ) N ;
    - spare_r2c1_10 sg13g2_mux2_2 + PLACED ( 240960 434700 ) N ;
    - spare_r2c1_11 sg13g2_xor2_1 + PLACED ( 246240 434700 ) N ;
    - spare_r2c1_12 sg13g2_sdfrbpq_1 + PLACED ( 214560 438480 ) FS ;
    - spare_r2c1_13 sg13g2_sdfrbpq_1 + PLACED ( 231360 438480 ) FS ;
    - spare_r2c1_tie0 sg13g2_tielo + PLACED ( 248160 438480 ) FS ;
    - spare_r2c1_tie1 sg13g2_tiehi + PLACED ( 250080 438480 ) FS ;
    - spare_r2c2_0 sg13g2_inv_2 + PLACED ( 368160 434700 ) N ;
    - spare_r2c2_1 sg13g2_inv_2 + PLACED ( 370080 434700 ) N ;
    - spare_r2c2_2 sg13g2_buf_2 + PLACED ( 372000 434700 ) N ;
    - spare_r2c2_3 sg13g2_buf_2 + PLACED ( 374400 434700 ) N ;
    - spare_r2c2_4 sg13g2_nand2_2 + PLACED ( 376800 434700 ) N ;
    - spare_r2c2_5 sg13g2_nand2_2 + PLACED ( 379680 434700 ) N ;
    - spare_r2c2_6 sg13g2_nor2_2 + PLACED ( 382560 434700 ) N ;
    - spare_r2c2_7 sg13g2_nor2_2 + PLACED ( 385440 434700 ) N ;
    - spare_r2c2_8 sg13g2_a21oi_2 + PLACED ( 388320 434700 ) N ;
    - spare_r2c2_9 sg13g2_o21ai_1 + PLACED ( 392160 434700 ) N ;
    - spare_r2c2_10 sg13g2_mux2_2 + PLACED ( 394560 434700 ) N ;
    - spare_r2c2_11 sg13g2_xor2_1 + PLACED ( 399840 434700 ) N ;
    - spare_r2c2_12 sg13g2_sdfrbpq_1 + PLACED ( 368160 438480 ) FS ;
    - spare_r2c2_13 sg13g2_sdfrbpq_1 + PLACED ( 384960 438480 ) FS ;
    - spare_r2c2_tie0 sg13g2_tielo + PLACED ( 401760 438480 ) FS ;
    - spare_r2c2_tie1 sg13g2_tiehi + PLACED ( 403680 438480 ) FS ;
    - spare_r3c0_0 sg13g2_inv_2 + PLACED ( 61440 604800 ) N ;
    - spare_r3c0_1 sg13g2_inv_2 + PLACED ( 63360 604800 ) N ;
    - spare_r3c0_2 sg13g2_buf_2 + PLACED ( 65280 604800 ) N ;
    - spare_r3c0_3 sg13g2_buf_2 + PLACED ( 67680 604800 ) N ;
    - spare_r3c0_4 sg13g2_nand2_2 + PLACED ( 70080 604800 ) N ;
    - spare_r3c0_5 sg13g2_nand2_2 + PLACED ( 72960 604800 ) N ;
    - spare_r3c0_6 sg13g2_nor2_2 + PLACED ( 75840 604800 ) N ;
    - spare_r3c0_7 sg13g2_nor2_2 + PLACED ( 78720 604800 ) N ;
    - spare_r3c0_8 sg13g2_a21oi_2 + PLACED ( 81600 604800 ) N ;
    - spare_r3c0_9 sg13g2_o21ai_1 + PLACED ( 85440 604800 ) N ;
    - spare_r3c0_10 sg13g2_mux2_2 + PLACED ( 87840 604800 ) N ;
    - spare_r3c0_11 sg13g2_xor2_1 + PLACED ( 93120 604800 ) N ;
    - spare_r3c0_12 sg13g2_sdfrbpq_1 + PLACED ( 61440 608580 ) FS ;
    - spare_r3c0_13 sg13g2_sdfrbpq_1 + PLACED ( 78240 608580 ) FS ;
    - spare_r3c0_tie0 sg13g2_tielo + PLACED ( 95040 608580 ) FS ;
    - spare_r3c0_tie1 sg13g2_tiehi + PLACED ( 96960 608580 ) FS ;
    - spare_r3c1_0 sg13g2_inv_2 + PLACED ( 214560 604800 ) N ;
    - spare_r3c1_1 sg13g2_inv_2 + PLACED ( 216480 604800 ) N ;
    - spare_r3c1_2 sg13g2_buf_2 + PLACED ( 218400 604800 ) N ;
    - spare_r3c1_3 sg13g2_buf_2 + PLACED ( 220800 604800 ) N ;
    - spare_r3c1_4 sg13g2_nand2_2 + PLACED ( 223200 604800 ) N ;
    - spare_r3c1_5 sg13g2_nand2_2 + PLACED ( 226080 604800 ) N ;
    - spare_r3c1_6 sg13g2_nor2_2 + PLACED ( 228960 604800 ) N ;
    - spare_r3c1_7 sg13g2_nor2_2 + PLACED ( 231840 604800 ) N ;
    - spare_r3c1_8 sg13g2_a21oi_2 + PLACED ( 234720 604800 ) N ;
    - spare_r3c1_9 sg13g2_o21ai_1 + PLACED ( 238560 604800 ) N ;
    - spare_r3c1_10 sg13g2_mux2_2 + PLACED ( 240960 604800 ) N ;
    - spare_r3c1_11 sg13g2_xor2_1 + PLACED ( 246240 604800 ) N ;
    - spare_r3c1_12 sg13g2_sdfrbpq_1 + PLACED ( 214560 608580 ) FS ;
    - spare_r3c1_13 sg13g2_sdfrbpq_1 + PLACED ( 231360 608580 ) FS ;
    - spare_r3c1_tie0 sg13g2_tielo + PLACED ( 248160 608580 ) FS ;
    - spare_r3c1_tie1 sg13g2_tiehi + PLACED ( 250080 608580 ) FS ;
    - spare_r3c2_0 sg13g2_inv_2 + PLACED ( 368160 604800 ) N ;
    - spare_r3c2_1 sg13g2_inv_2 + PLACED ( 370080 604800 ) N ;
    - spare_r3c2_2 sg13g2_buf_2 + PLACED ( 372000 604800 ) N ;
    - spare_r3c2_3 sg13g2_buf_2 + PLACED ( 374400 604800 ) N ;
    - spare_r3c2_4 sg13g2_nand2_2 + PLACED ( 376800 604800 ) N ;
    - spare_r3c2_5 sg13g2_nand2_2 + PLACED ( 379680 604800 ) N ;
    - spare_r3c2_6 sg13g2_nor2_2 + PLACED ( 382560 604800 ) N ;
    - spare_r3c2_7 sg13g2_nor2_2 + PLACED ( 385440 604800 ) N ;
    - spare_r3c2_8 sg13g2_a21oi_2 + PLACED ( 388320 604800 ) N ;
    - spare_r3c2_9 sg13g2_o21ai_1 + PLACED ( 392160 604800 ) N ;
    - spare_r3c2_10 sg13g2_mux2_2 + PLACED ( 394560 604800 ) N ;
    - spare_r3c2_11 sg13g2_xor2_1 + PLACED ( 399840 604800 ) N ;
    - spare_r3c2_12 sg13g2_sdfrbpq_1 + PLACED ( 368160 608580 ) FS ;
    - spare_r3c2_13 sg13g2_sdfrbpq_1 + PLACED ( 384960 608580 ) FS ;
    - spare_r3c2_tie0 sg13g2_tielo + PLACED ( 401760 608580 ) FS ;
    - spare_r3c2_tie1 sg13g2_tiehi + PLACED ( 403680 608580 ) FS ;
    - logic0 sg13g2_buf_1 + PLACED ( 14880 18900 ) N ;
    - logic1 sg13g2_buf_1 + PLACED ( 14880 56700 ) N ;
    - logic2 sg13g2_buf_1 + PLACED ( 14880 98280 ) N ;
    - logic3 sg13g2_buf_1 + PLACED ( 14880 136080 ) N ;
    - logic4 sg13g2_buf_1 + PLACED ( 14880 177660 ) N ;
    - logic5 sg13g2_buf_1 + PLACED ( 14880 219240 ) N ;
    - logic6 sg13g2_buf_1 + PLACED ( 14880 257040 ) N ;
    - logic7 sg13g2_buf_1 + PLACED ( 14880 298620 ) N ;
    - logic8 sg13g2_buf_1 + PLACED ( 14880 336420 ) N ;
    - logic9 sg13g2_buf_1 + PLACED ( 14880 378000 ) N ;
    - logic10 sg13g2_buf_1 + PLACED ( 14880 415800 ) N ;
    - logic11 sg13g2_buf_1 + PLACED ( 14880 457380 ) N ;
    - logic12 sg13g2_buf_1 + PLACED ( 14880 498960 ) N ;
    - logic13 sg13g2_buf_1 + PLACED ( 14880 536760 ) N ;
    - logic14 sg13g2_buf_1 + PLACED ( 14880 578340 ) N ;
    - logic15 sg13g2_buf_1 + PLACED ( 14880 616140 ) N ;
    - logic16 sg13g2_buf_1 + PLACED ( 14880 657720 ) N ;
    - logic17 sg13g2_buf_1 + PLACED ( 54720 18900 ) N ;
    - logic18 sg13g2_buf_1 + PLACED ( 54720 56700 ) N ;
    - logic19 sg13g2_buf_1 + PLACED ( 54720 98280 ) N ;
    - logic20 sg13g2_buf_1 + PLACED ( 54720 136080 ) N ;
    - logic21 sg13g2_buf_1 + PLACED ( 54720 177660 ) N ;
    - logic22 sg13g2_buf_1 + PLACED ( 54720 219240 ) N ;
    - logic23 sg13g2_buf_1 + PLACED ( 54720 257040 ) N ;
    - logic24 sg13g2_buf_1 + PLACED ( 54720 298620 ) N ;
    - logic25 sg13g2_buf_1 + PLACED ( 54720 336420 ) N ;
    - logic26 sg13g2_buf_1 + PLACED ( 54720 378000 ) N ;
    - logic27 sg13g2_buf_1 + PLACED ( 54720 415800 ) N ;
    - logic28 sg13g2_buf_1 + PLACED ( 54720 457380 ) N ;
    - logic29 sg13g2_buf_1 + PLACED ( 54720 498960 ) N ;
    - logic30 sg13g2_buf_1 + PLACED ( 54720 536760 ) N ;
    - logic31 sg13g2_buf_1 + PLACED ( 54720 578340 ) N ;
    - logic32 sg13g2_buf_1 + PLACED ( 54720 616140 ) N ;
    - logic33 sg13g2_buf_1 + PLACED ( 54720 657720 ) N ;
    - logic34 sg13g2_buf_1 + PLACED ( 95040 18900 ) N ;
    - logic35 sg13g2_buf_1 + PLACED ( 95040 56700 ) N ;
    - logic36 sg13g2_buf_1 + PLACED ( 95040 98280 ) N ;
    - logic37 sg13g2_buf_1 + PLACED ( 95040 136080 ) N ;
    - logic38 sg13g2_buf_1 + PLACED ( 95040 177660 ) N ;
    - logic39 sg13g2_buf_1 + PLACED ( 95040 219240 ) N ;
    - logic40 sg13g2_buf_1 + PLACED ( 95040 257040 ) N ;
    - logic41 sg13g2_buf_1 + PLACED ( 95040 298620 ) N ;
    - logic42 sg13g2_buf_1 + PLACED ( 95040 336420 ) N ;
    - logic43 sg13g2_buf_1 + PLACED ( 95040 378000 ) N ;
    - logic44 sg13g2_buf_1 + PLACED ( 95040 415800 ) N ;
    - logic45 sg13g2_buf_1 + PLACED ( 95040 457380 ) N ;
    - logic46 sg13g2_buf_1 + PLACED ( 95040 498960 ) N ;
    - logic47 sg13g2_buf_1 + PLACED ( 95040 536760 ) N ;
    - logic48 sg13g2_buf_1 + PLACED ( 95040 578340 ) N ;
    - logic49 sg13g2_buf_1 + PLACED ( 95040 616140 ) N ;
    - logic50 sg13g2_buf_1 + PLACED ( 95040 657720 ) N ;
    - logic51 sg13g2_buf_1 + PLACED ( 134880 18900 ) N ;
    - logic52 sg13g2_buf_1 + PLACED ( 134880 56700 ) N ;
    - logic53 sg13g2_buf_1 + PLACED ( 134880 98280 ) N ;
    - logic54 sg13g2_buf_1 + PLACED ( 134880 136080 ) N ;
    - logic55 sg13g2_buf_1 + PLACED ( 134880 177660 ) N ;
    - logic56 sg13g2_buf_1 + PLACED ( 134880 219240 ) N ;
    - logic57 sg13g2_buf_1 + PLACED ( 134880 257040 ) N ;
    - logic58 sg13g2_buf_1 + PLACED ( 134880 298620 ) N ;
    - logic59 sg13g2_buf_1 + PLACED ( 134880 336420 ) N ;
    - logic60 sg13g2_buf_1 + PLACED ( 134880 378000 ) N ;
    - logic61 sg13g2_buf_1 + PLACED ( 134880 415800 ) N ;
    - logic62 sg13g2_buf_1 + PLACED ( 134880 457380 ) N ;
    - logic63 sg13g2_buf_1 + PLACED ( 134880 498960 ) N ;
    - logic64 sg13g2_buf_1 + PLACED ( 134880 536760 ) N ;
    - logic65 sg13g2_buf_1 + PLACED ( 134880 578340 ) N ;
    - logic66 sg13g2_buf_1 + PLACED ( 134880 616140 ) N ;
    - logic67 sg13g2_buf_1 + PLACED ( 134880 657720 ) N ;
    - logic68 sg13g2_buf_1 + PLACED ( 174720 18900 ) N ;
    - logic69 sg13g2_buf_1 + PLACED ( 174720 56700 ) N ;
    - logic70 sg13g2_buf_1 + PLACED ( 174720 98280 ) N ;
    - logic71 sg13g2_buf_1 + PLACED ( 174720 136080 ) N ;
    - logic72 sg13g2_buf_1 + PLACED ( 174720 177660 ) N ;
    - logic73 sg13g2_buf_1 + PLACED ( 174720 219240 ) N ;
    - logic74 sg13g2_buf_1 + PLACED ( 174720 257040 ) N ;
    - logic75 sg13g2_buf_1 + PLACED ( 174720 298620 ) N ;
    - logic76 sg13g2_buf_1 + PLACED ( 174720 336420 ) N ;
    - logic77 sg13g2_buf_1 + PLACED ( 174720 378000 ) N ;
    - logic78 sg13g2_buf_1 + PLACED ( 174720 415800 ) N ;
    - logic79 sg13g2_buf_1 + PLACED ( 174720 457380 ) N ;
    - logic80 sg13g2_buf_1 + PLACED ( 174720 498960 ) N ;
    - logic81 sg13g2_buf_1 + PLACED ( 174720 536760 ) N ;
    - logic82 sg13g2_buf_1 + PLACED ( 174720 578340 ) N ;
    - logic83 sg13g2_buf_1 + PLACED ( 174720 616140 ) N ;
    - logic84 sg13g2_buf_1 + PLACED ( 174720 657720 ) N ;
    - logic85 sg13g2_buf_1 + PLACED ( 215040 18900 ) N ;
    - logic86 sg13g2_buf_1 + PLACED ( 215040 56700 ) N ;
    - logic87 sg13g2_buf_1 + PLACED ( 215040 98280 ) N ;
    - logic88 sg13g2_buf_1 + PLACED ( 215040 136080 ) N ;
    - logic89 sg13g2_buf_1 + PLACED ( 215040 177660 ) N ;
    - logic90 sg13g2_buf_1 + PLACED ( 215040 219240 ) N ;
    - logic91 sg13g2_buf_1 + PLACED ( 215040 257040 ) N ;
    - logic92 sg13g2_buf_1 + PLACED ( 215040 298620 ) N ;
    - logic93 sg13g2_buf_1 + PLACED ( 215040 336420 ) N ;
    - logic94 sg13g2_buf_1 + PLACED ( 215040 378000 ) N ;
    - logic95 sg13g2_buf_1 + PLACED ( 215040 415800 ) N ;
    - logic96 sg13g2_buf_1 + PLACED ( 215040 457380 ) N ;
    - logic97 sg13g2_buf_1 + PLACED ( 215040 498960 ) N ;
    - logic98 sg13g2_buf_1 + PLACED ( 215040 536760 ) N ;
    - logic99 sg13g2_buf_1 + PLACED ( 215040 578340 ) N ;
    - logic100 sg13g2_buf_1 + PLACED ( 215040 616140 ) N ;
    - logic101 sg13g2_buf_1 + PLACED ( 215040 657720 ) N ;
    - logic102 sg13g2_buf_1 + PLACED ( 254880 18900 ) N ;
    - logic103 sg13g2_buf_1 + PLACED ( 254880 56700 ) N ;
    - logic104 sg13g2_buf_1 + PLACED ( 254880 98280 ) N ;
    - logic105 sg13g2_buf_1 + PLACED ( 254880 136080 ) N ;
    - logic106 sg13g2_buf_1 + PLACED ( 254880 177660 ) N ;
    - logic107 sg13g2_buf_1 + PLACED ( 254880 219240 ) N ;
    - logic108 sg13g2_buf_1 + PLACED ( 254880 257040 ) N ;
    - logic109 sg13g2_buf_1 + PLACED ( 254880 298620 ) N ;
    - logic110 sg13g2_buf_1 + PLACED ( 254880 336420 ) N ;
    - logic111 sg13g2_buf_1 + PLACED ( 254880 378000 ) N ;
    - logic112 sg13g2_buf_1 + PLACED ( 254880 415800 ) N ;
    - logic113 sg13g2_buf_1 + PLACED ( 254880 457380 ) N ;
    - logic114 sg13g2_buf_1 + PLACED ( 254880 498960 ) N ;
    - logic115 sg13g2_buf_1 + PLACED ( 254880 536760 ) N ;
    - logic116 sg13g2_buf_1 + PLACED ( 254880 578340 ) N ;
    - logic117 sg13g2_buf_1 + PLACED ( 254880 616140 ) N ;
    - logic118 sg13g2_buf_1 + PLACED ( 254880 657720 ) N ;
    - logic119 sg13g2_buf_1 + PLACED ( 294720 18900 ) N ;
    - logic120 sg13g2_buf_1 + PLACED ( 294720 56700 ) N ;
    - logic121 sg13g2_buf_1 + PLACED ( 294720 98280 ) N ;
    - logic122 sg13g2_buf_1 + PLACED ( 294720 136080 ) N ;
    - logic123 sg13g2_buf_1 + PLACED ( 294720 177660 ) N ;
    - logic124 sg13g2_buf_1 + PLACED ( 294720 219240 ) N ;
    - logic125 sg13g2_buf_1 + PLACED ( 294720 257040 ) N ;
    - logic126 sg13g2_buf_1 + PLACED ( 294720 298620 ) N ;
    - logic127 sg13g2_buf_1 + PLACED ( 294720 336420 ) N ;
    - logic128 sg13g2_buf_1 + PLACED ( 294720 378000 ) N ;
    - logic129 sg13g2_buf_1 + PLACED ( 294720 415800 ) N ;
    - logic130 sg13g2_buf_1 + PLACED ( 294720 457380 ) N ;
    - logic131 sg13g2_buf_1 + PLACED ( 294720 498960 ) N ;
    - logic132 sg13g2_buf_1 + PLACED ( 294720 536760 ) N ;
    - logic133 sg13g2_buf_1 + PLACED ( 294720 578340 ) N ;
    - logic134 sg13g2_buf_1 + PLACED ( 294720 616140 ) N ;
    - logic135 sg13g2_buf_1 + PLACED ( 294720 657720 ) N ;
    - logic136 sg13g2_buf_1 + PLACED ( 335040 18900 ) N ;
    - logic137 sg13g2_buf_1 + PLACED ( 335040 56700 ) N ;
    - logic138 sg13g2_buf_1 + PLACED ( 335040 98280 ) N ;
    - logic139 sg13g2_buf_1 + PLACED ( 335040 136080 ) N ;
    - logic140 sg13g2_buf_1 + PLACED ( 335040 177660 ) N ;
    - logic141 sg13g2_buf_1 + PLACED ( 335040 219240 ) N ;
    - logic142 sg13g2_buf_1 + PLACED ( 335040 257040 ) N ;
    - logic143 sg13g2_buf_1 + PLACED ( 335040 298620 ) N ;
    - logic144 sg13g2_buf_1 + PLACED ( 335040 336420 ) N ;
    - logic145 sg13g2_buf_1 + PLACED ( 335040 378000 ) N ;
    - logic146 sg13g2_buf_1 + PLACED ( 335040 415800 ) N ;
    - logic147 sg13g2_buf_1 + PLACED ( 335040 457380 ) N ;
    - logic148 sg13g2_buf_1 + PLACED ( 335040 498960 ) N ;
    - logic149 sg13g2_buf_1 + PLACED ( 335040 536760 ) N ;
    - logic150 sg13g2_buf_1 + PLACED ( 335040 578340 ) N ;
    - logic151 sg13g2_buf_1 + PLACED ( 335040 616140 ) N ;
    - logic152 sg13g2_buf_1 + PLACED ( 335040 657720 ) N ;
    - logic153 sg13g2_buf_1 + PLACED ( 374880 18900 ) N ;
    - logic154 sg13g2_buf_1 + PLACED ( 374880 56700 ) N ;
    - logic155 sg13g2_buf_1 + PLACED ( 374880 98280 ) N ;
    - logic156 sg13g2_buf_1 + PLACED ( 374880 136080 ) N ;
    - logic157 sg13g2_buf_1 + PLACED ( 374880 177660 ) N ;
    - logic158 sg13g2_buf_1 + PLACED ( 374880 219240 ) N ;
    - logic159 sg13g2_buf_1 + PLACED ( 374880 257040 ) N ;
    - logic160 sg13g2_buf_1 + PLACED ( 374880 298620 ) N ;
    - logic161 sg13g2_buf_1 + PLACED ( 374880 336420 ) N ;
    - logic162 sg13g2_buf_1 + PLACED ( 374880 378000 ) N ;
    - logic163 sg13g2_buf_1 + PLACED ( 374880 415800 ) N ;
    - logic164 sg13g2_buf_1 + PLACED ( 374880 457380 ) N ;
    - logic165 sg13g2_buf_1 + PLACED ( 374880 498960 ) N ;
    - logic166 sg13g2_buf_1 + PLACED ( 374880 536760 ) N ;
    - logic167 sg13g2_buf_1 + PLACED ( 374880 578340 ) N ;
    - logic168 sg13g2_buf_1 + PLACED ( 374880 616140 ) N ;
    - logic169 sg13g2_buf_1 + PLACED ( 374880 657720 ) N ;
    - logic170 sg13g2_buf_1 + PLACED ( 414720 18900 ) N ;
    - logic171 sg13g2_buf_1 + PLACED ( 414720 56700 ) N ;
    - logic172 sg13g2_buf_1 + PLACED ( 414720 98280 ) N ;
    - logic173 sg13g2_buf_1 + PLACED ( 414720 136080 ) N ;
    - logic174 sg13g2_buf_1 + PLACED ( 414720 177660 ) N ;
    - logic175 sg13g2_buf_1 + PLACED ( 414720 219240 ) N ;
    - logic176 sg13g2_buf_1 + PLACED ( 414720 257040 ) N ;
    - logic177 sg13g2_buf_1 + PLACED ( 414720 298620 ) N ;
    - logic178 sg13g2_buf_1 + PLACED ( 414720 336420 ) N ;
    - logic179 sg13g2_buf_1 + PLACED ( 414720 378000 ) N ;
    - logic180 sg13g2_buf_1 + PLACED ( 414720 415800 ) N ;
    - logic181 sg13g2_buf_1 + PLACED ( 414720 457380 ) N ;
    - logic182 sg13g2_buf_1 + PLACED ( 414720 498960 ) N ;
    - logic183 sg13g2_buf_1 + PLACED ( 414720 536760 ) N ;
    - logic184 sg13g2_buf_1 + PLACED ( 414720 578340 ) N ;
    - logic185 sg13g2_buf_1 + PLACED ( 414720 616140 ) N ;
    - logic186 sg13g2_buf_1 + PLACED ( 414720 657720 ) N ;
    - logic187 sg13g2_buf_1 + PLACED ( 455040 18900 ) N ;
    - logic188 sg13g2_buf_1 + PLACED ( 455040 56700 ) N ;
    - logic189 sg13g2_buf_1 + PLACED ( 455040 98280 ) N ;
    - logic190 sg13g2_buf_1 + PLACED ( 455040 136080 ) N ;
    - logic191 sg13g2_buf_1 + PLACED ( 455040 177660 ) N ;
    - logic192 sg13g2_buf_1 + PLACED ( 455040 219240 ) N ;
    - logic193 sg13g2_buf_1 + PLACED ( 455040 257040 ) N ;
    - logic194 sg13g2_buf_1 + PLACED ( 455040 298620 ) N ;
    - logic195 sg13g2_buf_1 + PLACED ( 455040 336420 ) N ;
    - logic196 sg13g2_buf_1 + PLACED ( 455040 378000 ) N ;
    - logic197 sg13g2_buf_1 + PLACED ( 455040 415800 ) N ;
    - logic198 sg13g2_buf_1 + PLACED ( 455040 457380 ) N ;
    - logic199 sg13g2_buf_1 + PLACED ( 455040 498960 ) N ;
    - logic200 sg13g2_buf_1 + PLACED ( 455040 536760 ) N ;
    - logic201 sg13g2_buf_1 + PLACED ( 455040 578340 ) N ;
    - logic202 sg13g2_buf_1 + PLACED ( 455040 616140 ) N ;
    - logic203 sg13g2_buf_1 + PLACED ( 455040 657720 ) N ;
    - logic204 sg13g2_buf_1 + PLACED ( 4800 7560 ) N ;
    - logic205 sg13g2_buf_1 + PLACED ( 462720 7560 ) N ;
    - logic206 sg13g2_buf_1 + PLACED ( 4800 691740 ) N ;
    - logic207 sg13g2_buf_1 + PLACED ( 462720 691740 ) N ;
END COMPONENTS
PINS 13 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 20000 702720 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 30000 702720 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 40000 702720 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 50000 702720 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 60000 702720 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 70000 702720 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 80000 702720 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 90000 702720 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 100000 702720 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 110000 702720 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 120000 702720 ) N ;
    - enc_rx[0] + NET enc_rx[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 200000 360 ) N ;
    - enc_tx[0] + NET enc_tx[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 210000 360 ) N ;
END PINS
NETS 25 ;
    - spare_r0c0_low ( spare_r0c0_tie0 L_LO ) ( spare_r0c0_0 A ) ( spare_r0c0_1 A ) ( spare_r0c0_2 A ) ( spare_r0c0_3 A ) ( spare_r0c0_4 A ) ( spare_r0c0_4 B ) ( spare_r0c0_5 A ) ( spare_r0c0_5 B ) ( spare_r0c0_6 A ) ( spare_r0c0_6 B ) ( spare_r0c0_7 A ) ( spare_r0c0_7 B ) ( spare_r0c0_8 A1 ) ( spare_r0c0_8 A2 ) ( spare_r0c0_8 B1 ) ( spare_r0c0_9 A1 ) ( spare_r0c0_9 A2 ) ( spare_r0c0_9 B1 ) ( spare_r0c0_10 A0 ) ( spare_r0c0_10 A1 ) ( spare_r0c0_10 S ) ( spare_r0c0_11 A ) ( spare_r0c0_11 B ) ( spare_r0c0_12 D ) ( spare_r0c0_12 SCD ) ( spare_r0c0_12 SCE ) ( spare_r0c0_13 D ) ( spare_r0c0_13 SCD ) ( spare_r0c0_13 SCE ) + USE SIGNAL ;
    - spare_r0c0_high ( spare_r0c0_tie1 L_HI ) ( spare_r0c0_12 RESET_B ) ( spare_r0c0_13 RESET_B ) + USE SIGNAL ;
    - spare_r0c1_low ( spare_r0c1_tie0 L_LO ) ( spare_r0c1_0 A ) ( spare_r0c1_1 A ) ( spare_r0c1_2 A ) ( spare_r0c1_3 A ) ( spare_r0c1_4 A ) ( spare_r0c1_4 B ) ( spare_r0c1_5 A ) ( spare_r0c1_5 B ) ( spare_r0c1_6 A ) ( spare_r0c1_6 B ) ( spare_r0c1_7 A ) ( spare_r0c1_7 B ) ( spare_r0c1_8 A1 ) ( spare_r0c1_8 A2 ) ( spare_r0c1_8 B1 ) ( spare_r0c1_9 A1 ) ( spare_r0c1_9 A2 ) ( spare_r0c1_9 B1 ) ( spare_r0c1_10 A0 ) ( spare_r0c1_10 A1 ) ( spare_r0c1_10 S ) ( spare_r0c1_11 A ) ( spare_r0c1_11 B ) ( spare_r0c1_12 D ) ( spare_r0c1_12 SCD ) ( spare_r0c1_12 SCE ) ( spare_r0c1_13 D ) ( spare_r0c1_13 SCD ) ( spare_r0c1_13 SCE ) + USE SIGNAL ;
    - spare_r0c1_high ( spare_r0c1_tie1 L_HI ) ( spare_r0c1_12 RESET_B ) ( spare_r0c1_13 RESET_B ) + USE SIGNAL ;
    - spare_r0c2_low ( spare_r0c2_tie0 L_LO ) ( spare_r0c2_0 A ) ( spare_r0c2_1 A ) ( spare_r0c2_2 A ) ( spare_r0c2_3 A ) ( spare_r0c2_4 A ) ( spare_r0c2_4 B ) ( spare_r0c2_5 A ) ( spare_r0c2_5 B ) ( spare_r0c2_6 A ) ( spare_r0c2_6 B ) ( spare_r0c2_7 A ) ( spare_r0c2_7 B ) ( spare_r0c2_8 A1 ) ( spare_r0c2_8 A2 ) ( spare_r0c2_8 B1 ) ( spare_r0c2_9 A1 ) ( spare_r0c2_9 A2 ) ( spare_r0c2_9 B1 ) ( spare_r0c2_10 A0 ) ( spare_r0c2_10 A1 ) ( spare_r0c2_10 S ) ( spare_r0c2_11 A ) ( spare_r0c2_11 B ) ( spare_r0c2_12 D ) ( spare_r0c2_12 SCD ) ( spare_r0c2_12 SCE ) ( spare_r0c2_13 D ) ( spare_r0c2_13 SCD ) ( spare_r0c2_13 SCE ) + USE SIGNAL ;
    - spare_r0c2_high ( spare_r0c2_tie1 L_HI ) ( spare_r0c2_12 RESET_B ) ( spare_r0c2_13 RESET_B ) + USE SIGNAL ;
    - spare_r1c0_low ( spare_r1c0_tie0 L_LO ) ( spare_r1c0_0 A ) ( spare_r1c0_1 A ) ( spare_r1c0_2 A ) ( spare_r1c0_3 A ) ( spare_r1c0_4 A ) ( spare_r1c0_4 B ) ( spare_r1c0_5 A ) ( spare_r1c0_5 B ) ( spare_r1c0_6 A ) ( spare_r1c0_6 B ) ( spare_r1c0_7 A ) ( spare_r1c0_7 B ) ( spare_r1c0_8 A1 ) ( spare_r1c0_8 A2 ) ( spare_r1c0_8 B1 ) ( spare_r1c0_9 A1 ) ( spare_r1c0_9 A2 ) ( spare_r1c0_9 B1 ) ( spare_r1c0_10 A0 ) ( spare_r1c0_10 A1 ) ( spare_r1c0_10 S ) ( spare_r1c0_11 A ) ( spare_r1c0_11 B ) ( spare_r1c0_12 D ) ( spare_r1c0_12 SCD ) ( spare_r1c0_12 SCE ) ( spare_r1c0_13 D ) ( spare_r1c0_13 SCD ) ( spare_r1c0_13 SCE ) + USE SIGNAL ;
    - spare_r1c0_high ( spare_r1c0_tie1 L_HI ) ( spare_r1c0_12 RESET_B ) ( spare_r1c0_13 RESET_B ) + USE SIGNAL ;
    - spare_r1c1_low ( spare_r1c1_tie0 L_LO ) ( spare_r1c1_0 A ) ( spare_r1c1_1 A ) ( spare_r1c1_2 A ) ( spare_r1c1_3 A ) ( spare_r1c1_4 A ) ( spare_r1c1_4 B ) ( spare_r1c1_5 A ) ( spare_r1c1_5 B ) ( spare_r1c1_6 A ) ( spare_r1c1_6 B ) ( spare_r1c1_7 A ) ( spare_r1c1_7 B ) ( spare_r1c1_8 A1 ) ( spare_r1c1_8 A2 ) ( spare_r1c1_8 B1 ) ( spare_r1c1_9 A1 ) ( spare_r1c1_9 A2 ) ( spare_r1c1_9 B1 ) ( spare_r1c1_10 A0 ) ( spare_r1c1_10 A1 ) ( spare_r1c1_10 S ) ( spare_r1c1_11 A ) ( spare_r1c1_11 B ) ( spare_r1c1_12 D ) ( spare_r1c1_12 SCD ) ( spare_r1c1_12 SCE ) ( spare_r1c1_13 D ) ( spare_r1c1_13 SCD ) ( spare_r1c1_13 SCE ) + USE SIGNAL ;
    - spare_r1c1_high ( spare_r1c1_tie1 L_HI ) ( spare_r1c1_12 RESET_B ) ( spare_r1c1_13 RESET_B ) + USE SIGNAL ;
    - spare_r1c2_low ( spare_r1c2_tie0 L_LO ) ( spare_r1c2_0 A ) ( spare_r1c2_1 A ) ( spare_r1c2_2 A ) ( spare_r1c2_3 A ) ( spare_r1c2_4 A ) ( spare_r1c2_4 B ) ( spare_r1c2_5 A ) ( spare_r1c2_5 B ) ( spare_r1c2_6 A ) ( spare_r1c2_6 B ) ( spare_r1c2_7 A ) ( spare_r1c2_7 B ) ( spare_r1c2_8 A1 ) ( spare_r1c2_8 A2 ) ( spare_r1c2_8 B1 ) ( spare_r1c2_9 A1 ) ( spare_r1c2_9 A2 ) ( spare_r1c2_9 B1 ) ( spare_r1c2_10 A0 ) ( spare_r1c2_10 A1 ) ( spare_r1c2_10 S ) ( spare_r1c2_11 A ) ( spare_r1c2_11 B ) ( spare_r1c2_12 D ) ( spare_r1c2_12 SCD ) ( spare_r1c2_12 SCE ) ( spare_r1c2_13 D ) ( spare_r1c2_13 SCD ) ( spare_r1c2_13 SCE ) + USE SIGNAL ;
    - spare_r1c2_high ( spare_r1c2_tie1 L_HI ) ( spare_r1c2_12 RESET_B ) ( spare_r1c2_13 RESET_B ) + USE SIGNAL ;
    - spare_r2c0_low ( spare_r2c0_tie0 L_LO ) ( spare_r2c0_0 A ) ( spare_r2c0_1 A ) ( spare_r2c0_2 A ) ( spare_r2c0_3 A ) ( spare_r2c0_4 A ) ( spare_r2c0_4 B ) ( spare_r2c0_5 A ) ( spare_r2c0_5 B ) ( spare_r2c0_6 A ) ( spare_r2c0_6 B ) ( spare_r2c0_7 A ) ( spare_r2c0_7 B ) ( spare_r2c0_8 A1 ) ( spare_r2c0_8 A2 ) ( spare_r2c0_8 B1 ) ( spare_r2c0_9 A1 ) ( spare_r2c0_9 A2 ) ( spare_r2c0_9 B1 ) ( spare_r2c0_10 A0 ) ( spare_r2c0_10 A1 ) ( spare_r2c0_10 S ) ( spare_r2c0_11 A ) ( spare_r2c0_11 B ) ( spare_r2c0_12 D ) ( spare_r2c0_12 SCD ) ( spare_r2c0_12 SCE ) ( spare_r2c0_13 D ) ( spare_r2c0_13 SCD ) ( spare_r2c0_13 SCE ) + USE SIGNAL ;
    - spare_r2c0_high ( spare_r2c0_tie1 L_HI ) ( spare_r2c0_12 RESET_B ) ( spare_r2c0_13 RESET_B ) + USE SIGNAL ;
    - spare_r2c1_low ( spare_r2c1_tie0 L_LO ) ( spare_r2c1_0 A ) ( spare_r2c1_1 A ) ( spare_r2c1_2 A ) ( spare_r2c1_3 A ) ( spare_r2c1_4 A ) ( spare_r2c1_4 B ) ( spare_r2c1_5 A ) ( spare_r2c1_5 B ) ( spare_r2c1_6 A ) ( spare_r2c1_6 B ) ( spare_r2c1_7 A ) ( spare_r2c1_7 B ) ( spare_r2c1_8 A1 ) ( spare_r2c1_8 A2 ) ( spare_r2c1_8 B1 ) ( spare_r2c1_9 A1 ) ( spare_r2c1_9 A2 ) ( spare_r2c1_9 B1 ) ( spare_r2c1_10 A0 ) ( spare_r2c1_10 A1 ) ( spare_r2c1_10 S ) ( spare_r2c1_11 A ) ( spare_r2c1_11 B ) ( spare_r2c1_12 D ) ( spare_r2c1_12 SCD ) ( spare_r2c1_12 SCE ) ( spare_r2c1_13 D ) ( spare_r2c1_13 SCD ) ( spare_r2c1_13 SCE ) + USE SIGNAL ;
    - spare_r2c1_high ( spare_r2c1_tie1 L_HI ) ( spare_r2c1_12 RESET_B ) ( spare_r2c1_13 RESET_B ) + USE SIGNAL ;
    - spare_r2c2_low ( spare_r2c2_tie0 L_LO ) ( spare_r2c2_0 A ) ( spare_r2c2_1 A ) ( spare_r2c2_2 A ) ( spare_r2c2_3 A ) ( spare_r2c2_4 A ) ( spare_r2c2_4 B ) ( spare_r2c2_5 A ) ( spare_r2c2_5 B ) ( spare_r2c2_6 A ) ( spare_r2c2_6 B ) ( spare_r2c2_7 A ) ( spare_r2c2_7 B ) ( spare_r2c2_8 A1 ) ( spare_r2c2_8 A2 ) ( spare_r2c2_8 B1 ) ( spare_r2c2_9 A1 ) ( spare_r2c2_9 A2 ) ( spare_r2c2_9 B1 ) ( spare_r2c2_10 A0 ) ( spare_r2c2_10 A1 ) ( spare_r2c2_10 S ) ( spare_r2c2_11 A ) ( spare_r2c2_11 B ) ( spare_r2c2_12 D ) ( spare_r2c2_12 SCD ) ( spare_r2c2_12 SCE ) ( spare_r2c2_13 D ) ( spare_r2c2_13 SCD ) ( spare_r2c2_13 SCE ) + USE SIGNAL ;
    - spare_r2c2_high ( spare_r2c2_tie1 L_HI ) ( spare_r2c2_12 RESET_B ) ( spare_r2c2_13 RESET_B ) + USE SIGNAL ;
    - spare_r3c0_low ( spare_r3c0_tie0 L_LO ) ( spare_r3c0_0 A ) ( spare_r3c0_1 A ) ( spare_r3c0_2 A ) ( spare_r3c0_3 A ) ( spare_r3c0_4 A ) ( spare_r3c0_4 B ) ( spare_r3c0_5 A ) ( spare_r3c0_5 B ) ( spare_r3c0_6 A ) ( spare_r3c0_6 B ) ( spare_r3c0_7 A ) ( spare_r3c0_7 B ) ( spare_r3c0_8 A1 ) ( spare_r3c0_8 A2 ) ( spare_r3c0_8 B1 ) ( spare_r3c0_9 A1 ) ( spare_r3c0_9 A2 ) ( spare_r3c0_9 B1 ) ( spare_r3c0_10 A0 ) ( spare_r3c0_10 A1 ) ( spare_r3c0_10 S ) ( spare_r3c0_11 A ) ( spare_r3c0_11 B ) ( spare_r3c0_12 D ) ( spare_r3c0_12 SCD ) ( spare_r3c0_12 SCE ) ( spare_r3c0_13 D ) ( spare_r3c0_13 SCD ) ( spare_r3c0_13 SCE ) + USE SIGNAL ;
    - spare_r3c0_high ( spare_r3c0_tie1 L_HI ) ( spare_r3c0_12 RESET_B ) ( spare_r3c0_13 RESET_B ) + USE SIGNAL ;
    - spare_r3c1_low ( spare_r3c1_tie0 L_LO ) ( spare_r3c1_0 A ) ( spare_r3c1_1 A ) ( spare_r3c1_2 A ) ( spare_r3c1_3 A ) ( spare_r3c1_4 A ) ( spare_r3c1_4 B ) ( spare_r3c1_5 A ) ( spare_r3c1_5 B ) ( spare_r3c1_6 A ) ( spare_r3c1_6 B ) ( spare_r3c1_7 A ) ( spare_r3c1_7 B ) ( spare_r3c1_8 A1 ) ( spare_r3c1_8 A2 ) ( spare_r3c1_8 B1 ) ( spare_r3c1_9 A1 ) ( spare_r3c1_9 A2 ) ( spare_r3c1_9 B1 ) ( spare_r3c1_10 A0 ) ( spare_r3c1_10 A1 ) ( spare_r3c1_10 S ) ( spare_r3c1_11 A ) ( spare_r3c1_11 B ) ( spare_r3c1_12 D ) ( spare_r3c1_12 SCD ) ( spare_r3c1_12 SCE ) ( spare_r3c1_13 D ) ( spare_r3c1_13 SCD ) ( spare_r3c1_13 SCE ) + USE SIGNAL ;
    - spare_r3c1_high ( spare_r3c1_tie1 L_HI ) ( spare_r3c1_12 RESET_B ) ( spare_r3c1_13 RESET_B ) + USE SIGNAL ;
    - spare_r3c2_low ( spare_r3c2_tie0 L_LO ) ( spare_r3c2_0 A ) ( spare_r3c2_1 A ) ( spare_r3c2_2 A ) ( spare_r3c2_3 A ) ( spare_r3c2_4 A ) ( spare_r3c2_4 B ) ( spare_r3c2_5 A ) ( spare_r3c2_5 B ) ( spare_r3c2_6 A ) ( spare_r3c2_6 B ) ( spare_r3c2_7 A ) ( spare_r3c2_7 B ) ( spare_r3c2_8 A1 ) ( spare_r3c2_8 A2 ) ( spare_r3c2_8 B1 ) ( spare_r3c2_9 A1 ) ( spare_r3c2_9 A2 ) ( spare_r3c2_9 B1 ) ( spare_r3c2_10 A0 ) ( spare_r3c2_10 A1 ) ( spare_r3c2_10 S ) ( spare_r3c2_11 A ) ( spare_r3c2_11 B ) ( spare_r3c2_12 D ) ( spare_r3c2_12 SCD ) ( spare_r3c2_12 SCE ) ( spare_r3c2_13 D ) ( spare_r3c2_13 SCD ) ( spare_r3c2_13 SCE ) + USE SIGNAL ;
    - spare_r3c2_high ( spare_r3c2_tie1 L_HI ) ( spare_r3c2_12 RESET_B ) ( spare_r3c2_13 RESET_B ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( spare_r0c0_12 CLK ) ( spare_r0c0_13 CLK ) ( spare_r0c1_12 CLK ) ( spare_r0c1_13 CLK ) ( spare_r0c2_12 CLK ) ( spare_r0c2_13 CLK ) ( spare_r1c0_12 CLK ) ( spare_r1c0_13 CLK ) ( spare_r1c1_12 CLK ) ( spare_r1c1_13 CLK ) ( spare_r1c2_12 CLK ) ( spare_r1c2_13 CLK ) ( spare_r2c0_12 CLK ) ( spare_r2c0_13 CLK ) ( spare_r2c1_12 CLK ) ( spare_r2c1_13 CLK ) ( spare_r2c2_12 CLK ) ( spare_r2c2_13 CLK ) ( spare_r3c0_12 CLK ) ( spare_r3c0_13 CLK ) ( spare_r3c1_12 CLK ) ( spare_r3c1_13 CLK ) ( spare_r3c2_12 CLK ) ( spare_r3c2_13 CLK ) + USE CLOCK ;
END NETS
END DESIGN
