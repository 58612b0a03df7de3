VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105600 30240 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 212 ;
    - u0 sg13g2_inv_1 + PLACED ( 4800 3780 ) FS ;
    - u1 sg13g2_inv_1 + PLACED ( 6240 3780 ) FS ;
    - u2 sg13g2_inv_1 + PLACED ( 7680 3780 ) FS ;
    - u3 sg13g2_inv_1 + PLACED ( 9120 3780 ) FS ;
    - u4 sg13g2_inv_1 + PLACED ( 10560 3780 ) FS ;
    - u5 sg13g2_inv_1 + PLACED ( 12000 3780 ) FS ;
    - u6 sg13g2_inv_1 + PLACED ( 13440 3780 ) FS ;
    - u7 sg13g2_inv_1 + PLACED ( 14880 3780 ) FS ;
    - u8 sg13g2_inv_1 + PLACED ( 16320 3780 ) FS ;
    - u9 sg13g2_inv_1 + PLACED ( 17760 3780 ) FS ;
    - u10 sg13g2_inv_1 + PLACED ( 19200 3780 ) FS ;
    - u11 sg13g2_inv_1 + PLACED ( 20640 3780 ) FS ;
    - u12 sg13g2_inv_1 + PLACED ( 22080 3780 ) FS ;
    - u13 sg13g2_inv_1 + PLACED ( 23520 3780 ) FS ;
    - u14 sg13g2_inv_1 + PLACED ( 24960 3780 ) FS ;
    - u15 sg13g2_inv_1 + PLACED ( 26400 3780 ) FS ;
    - u16 sg13g2_inv_1 + PLACED ( 27840 3780 ) FS ;
    - u17 sg13g2_inv_1 + PLACED ( 29280 3780 ) FS ;
    - u18 sg13g2_inv_1 + PLACED ( 30720 3780 ) FS ;
    - u19 sg13g2_inv_1 + PLACED ( 32160 3780 ) FS ;
    - u20 sg13g2_inv_1 + PLACED ( 33600 3780 ) FS ;
    - u21 sg13g2_inv_1 + PLACED ( 35040 3780 ) FS ;
    - u22 sg13g2_inv_1 + PLACED ( 36480 3780 ) FS ;
    - u23 sg13g2_inv_1 + PLACED ( 37920 3780 ) FS ;
    - u24 sg13g2_inv_1 + PLACED ( 39360 3780 ) FS ;
    - u25 sg13g2_inv_1 + PLACED ( 40800 3780 ) FS ;
    - u26 sg13g2_inv_1 + PLACED ( 42240 3780 ) FS ;
    - u27 sg13g2_inv_1 + PLACED ( 43680 3780 ) FS ;
    - u28 sg13g2_inv_1 + PLACED ( 45120 3780 ) FS ;
    - u29 sg13g2_inv_1 + PLACED ( 46560 3780 ) FS ;
    - u30 sg13g2_inv_1 + PLACED ( 48000 3780 ) FS ;
    - u31 sg13g2_inv_1 + PLACED ( 49440 3780 ) FS ;
    - u32 sg13g2_inv_1 + PLACED ( 50880 3780 ) FS ;
    - u33 sg13g2_inv_1 + PLACED ( 52320 3780 ) FS ;
    - u34 sg13g2_inv_1 + PLACED ( 53760 3780 ) FS ;
    - u35 sg13g2_inv_1 + PLACED ( 55200 3780 ) FS ;
    - u36 sg13g2_inv_1 + PLACED ( 4800 7560 ) N ;
    - u37 sg13g2_inv_1 + PLACED ( 6240 7560 ) N ;
    - u38 sg13g2_inv_1 + PLACED ( 7680 7560 ) N ;
    - u39 sg13g2_inv_1 + PLACED ( 9120 7560 ) N ;
    - u40 sg13g2_inv_1 + PLACED ( 10560 7560 ) N ;
    - u41 sg13g2_inv_1 + PLACED ( 12000 7560 ) N ;
    - u42 sg13g2_inv_1 + PLACED ( 13440 7560 ) N ;
    - u43 sg13g2_inv_1 + PLACED ( 14880 7560 ) N ;
    - u44 sg13g2_inv_1 + PLACED ( 16320 7560 ) N ;
    - u45 sg13g2_inv_1 + PLACED ( 17760 7560 ) N ;
    - u46 sg13g2_inv_1 + PLACED ( 19200 7560 ) N ;
    - u47 sg13g2_inv_1 + PLACED ( 20640 7560 ) N ;
    - u48 sg13g2_inv_1 + PLACED ( 22080 7560 ) N ;
    - u49 sg13g2_inv_1 + PLACED ( 23520 7560 ) N ;
    - u50 sg13g2_inv_1 + PLACED ( 24960 7560 ) N ;
    - u51 sg13g2_inv_1 + PLACED ( 26400 7560 ) N ;
    - u52 sg13g2_inv_1 + PLACED ( 27840 7560 ) N ;
    - u53 sg13g2_inv_1 + PLACED ( 29280 7560 ) N ;
    - u54 sg13g2_inv_1 + PLACED ( 30720 7560 ) N ;
    - u55 sg13g2_inv_1 + PLACED ( 32160 7560 ) N ;
    - u56 sg13g2_inv_1 + PLACED ( 33600 7560 ) N ;
    - u57 sg13g2_inv_1 + PLACED ( 35040 7560 ) N ;
    - u58 sg13g2_inv_1 + PLACED ( 36480 7560 ) N ;
    - u59 sg13g2_inv_1 + PLACED ( 37920 7560 ) N ;
    - u60 sg13g2_inv_1 + PLACED ( 39360 7560 ) N ;
    - u61 sg13g2_inv_1 + PLACED ( 40800 7560 ) N ;
    - u62 sg13g2_inv_1 + PLACED ( 42240 7560 ) N ;
    - u63 sg13g2_inv_1 + PLACED ( 43680 7560 ) N ;
    - u64 sg13g2_inv_1 + PLACED ( 45120 7560 ) N ;
    - u65 sg13g2_inv_1 + PLACED ( 46560 7560 ) N ;
    - u66 sg13g2_inv_1 + PLACED ( 48000 7560 ) N ;
    - u67 sg13g2_inv_1 + PLACED ( 49440 7560 ) N ;
    - u68 sg13g2_inv_1 + PLACED ( 50880 7560 ) N ;
    - u69 sg13g2_inv_1 + PLACED ( 52320 7560 ) N ;
    - u70 sg13g2_inv_1 + PLACED ( 53760 7560 ) N ;
    - u71 sg13g2_inv_1 + PLACED ( 55200 7560 ) N ;
    - u72 sg13g2_inv_1 + PLACED ( 4800 11340 ) FS ;
    - u73 sg13g2_inv_1 + PLACED ( 6240 11340 ) FS ;
    - u74 sg13g2_inv_1 + PLACED ( 7680 11340 ) FS ;
    - u75 sg13g2_inv_1 + PLACED ( 9120 11340 ) FS ;
    - u76 sg13g2_inv_1 + PLACED ( 10560 11340 ) FS ;
    - u77 sg13g2_inv_1 + PLACED ( 12000 11340 ) FS ;
    - u78 sg13g2_inv_1 + PLACED ( 13440 11340 ) FS ;
    - u79 sg13g2_inv_1 + PLACED ( 14880 11340 ) FS ;
    - u80 sg13g2_inv_1 + PLACED ( 16320 11340 ) FS ;
    - u81 sg13g2_inv_1 + PLACED ( 17760 11340 ) FS ;
    - u82 sg13g2_inv_1 + PLACED ( 19200 11340 ) FS ;
    - u83 sg13g2_inv_1 + PLACED ( 20640 11340 ) FS ;
    - u84 sg13g2_inv_1 + PLACED ( 22080 11340 ) FS ;
    - u85 sg13g2_inv_1 + PLACED ( 23520 11340 ) FS ;
    - u86 sg13g2_inv_1 + PLACED ( 24960 11340 ) FS ;
    - u87 sg13g2_inv_1 + PLACED ( 26400 11340 ) FS ;
    - u88 sg13g2_inv_1 + PLACED ( 27840 11340 ) FS ;
    - u89 sg13g2_inv_1 + PLACED ( 29280 11340 ) FS ;
    - u90 sg13g2_inv_1 + PLACED ( 30720 11340 ) FS ;
    - u91 sg13g2_inv_1 + PLACED ( 32160 11340 ) FS ;
    - u92 sg13g2_inv_1 + PLACED ( 33600 11340 ) FS ;
    - u93 sg13g2_inv_1 + PLACED ( 35040 11340 ) FS ;
    - u94 sg13g2_inv_1 + PLACED ( 36480 11340 ) FS ;
    - u95 sg13g2_inv_1 + PLACED ( 37920 11340 ) FS ;
    - u96 sg13g2_inv_1 + PLACED ( 39360 11340 ) FS ;
    - u97 sg13g2_inv_1 + PLACED ( 40800 11340 ) FS ;
    - u98 sg13g2_inv_1 + PLACED ( 42240 11340 ) FS ;
    - u99 sg13g2_inv_1 + PLACED ( 43680 11340 ) FS ;
    - u100 sg13g2_inv_1 + PLACED ( 45120 11340 ) FS ;
    - u101 sg13g2_inv_1 + PLACED ( 46560 11340 ) FS ;
    - u102 sg13g2_inv_1 + PLACED ( 48000 11340 ) FS ;
    - u103 sg13g2_inv_1 + PLACED ( 49440 11340 ) FS ;
    - u104 sg13g2_inv_1 + PLACED ( 50880 11340 ) FS ;
    - u105 sg13g2_inv_1 + PLACED ( 52320 11340 ) FS ;
    - u106 sg13g2_inv_1 + PLACED ( 53760 11340 ) FS ;
    - u107 sg13g2_inv_1 + PLACED ( 55200 11340 ) FS ;
    - u108 sg13g2_inv_1 + PLACED ( 4800 15120 ) N ;
    - u109 sg13g2_inv_1 + PLACED ( 6240 15120 ) N ;
    - u110 sg13g2_inv_1 + PLACED ( 7680 15120 ) N ;
    - u111 sg13g2_inv_1 + PLACED ( 9120 15120 ) N ;
    - u112 sg13g2_inv_1 + PLACED ( 10560 15120 ) N ;
    - u113 sg13g2_inv_1 + PLACED ( 12000 15120 ) N ;
    - u114 sg13g2_inv_1 + PLACED ( 13440 15120 ) N ;
    - u115 sg13g2_inv_1 + PLACED ( 14880 15120 ) N ;
    - u116 sg13g2_inv_1 + PLACED ( 16320 15120 ) N ;
    - u117 sg13g2_inv_1 + PLACED ( 17760 15120 ) N ;
    - u118 sg13g2_inv_1 + PLACED ( 19200 15120 ) N ;
    - u119 sg13g2_inv_1 + PLACED ( 20640 15120 ) N ;
    - u120 sg13g2_inv_1 + PLACED ( 22080 15120 ) N ;
    - u121 sg13g2_inv_1 + PLACED ( 23520 15120 ) N ;
    - u122 sg13g2_inv_1 + PLACED ( 24960 15120 ) N ;
    - u123 sg13g2_inv_1 + PLACED ( 26400 15120 ) N ;
    - u124 sg13g2_inv_1 + PLACED ( 27840 15120 ) N ;
    - u125 sg13g2_inv_1 + PLACED ( 29280 15120 ) N ;
    - u126 sg13g2_inv_1 + PLACED ( 30720 15120 ) N ;
    - u127 sg13g2_inv_1 + PLACED ( 32160 15120 ) N ;
    - u128 sg13g2_inv_1 + PLACED ( 33600 15120 ) N ;
    - u129 sg13g2_inv_1 + PLACED ( 35040 15120 ) N ;
    - u130 sg13g2_inv_1 + PLACED ( 36480 15120 ) N ;
    - u131 sg13g2_inv_1 + PLACED ( 37920 15120 ) N ;
    - u132 sg13g2_inv_1 + PLACED ( 39360 15120 ) N ;
    - u133 sg13g2_inv_1 + PLACED ( 40800 15120 ) N ;
    - u134 sg13g2_inv_1 + PLACED ( 42240 15120 ) N ;
    - u135 sg13g2_inv_1 + PLACED ( 43680 15120 ) N ;
    - u136 sg13g2_inv_1 + PLACED ( 45120 15120 ) N ;
    - u137 sg13g2_inv_1 + PLACED ( 46560 15120 ) N ;
    - u138 sg13g2_inv_1 + PLACED ( 48000 15120 ) N ;
    - u139 sg13g2_inv_1 + PLACED ( 49440 15120 ) N ;
    - u140 sg13g2_inv_1 + PLACED ( 50880 15120 ) N ;
    - u141 sg13g2_inv_1 + PLACED ( 52320 15120 ) N ;
    - u142 sg13g2_inv_1 + PLACED ( 53760 15120 ) N ;
    - u143 sg13g2_inv_1 + PLACED ( 55200 15120 ) N ;
    - u144 sg13g2_inv_1 + PLACED ( 4800 18900 ) FS ;
    - u145 sg13g2_inv_1 + PLACED ( 6240 18900 ) FS ;
    - u146 sg13g2_inv_1 + PLACED ( 7680 18900 ) FS ;
    - u147 sg13g2_inv_1 + PLACED ( 9120 18900 ) FS ;
    - u148 sg13g2_inv_1 + PLACED ( 10560 18900 ) FS ;
    - u149 sg13g2_inv_1 + PLACED ( 12000 18900 ) FS ;
    - u150 sg13g2_inv_1 + PLACED ( 13440 18900 ) FS ;
    - u151 sg13g2_inv_1 + PLACED ( 14880 18900 ) FS ;
    - u152 sg13g2_inv_1 + PLACED ( 16320 18900 ) FS ;
    - u153 sg13g2_inv_1 + PLACED ( 17760 18900 ) FS ;
    - u154 sg13g2_inv_1 + PLACED ( 19200 18900 ) FS ;
    - u155 sg13g2_inv_1 + PLACED ( 20640 18900 ) FS ;
    - u156 sg13g2_inv_1 + PLACED ( 22080 18900 ) FS ;
    - u157 sg13g2_inv_1 + PLACED ( 23520 18900 ) FS ;
    - u158 sg13g2_inv_1 + PLACED ( 24960 18900 ) FS ;
    - u159 sg13g2_inv_1 + PLACED ( 26400 18900 ) FS ;
    - u160 sg13g2_inv_1 + PLACED ( 27840 18900 ) FS ;
    - u161 sg13g2_inv_1 + PLACED ( 29280 18900 ) FS ;
    - u162 sg13g2_inv_1 + PLACED ( 30720 18900 ) FS ;
    - u163 sg13g2_inv_1 + PLACED ( 32160 18900 ) FS ;
    - u164 sg13g2_inv_1 + PLACED ( 33600 18900 ) FS ;
    - u165 sg13g2_inv_1 + PLACED ( 35040 18900 ) FS ;
    - u166 sg13g2_inv_1 + PLACED ( 36480 18900 ) FS ;
    - u167 sg13g2_inv_1 + PLACED ( 37920 18900 ) FS ;
    - u168 sg13g2_inv_1 + PLACED ( 39360 18900 ) FS ;
    - u169 sg13g2_inv_1 + PLACED ( 40800 18900 ) FS ;
    - u170 sg13g2_inv_1 + PLACED ( 42240 18900 ) FS ;
    - u171 sg13g2_inv_1 + PLACED ( 43680 18900 ) FS ;
    - u172 sg13g2_inv_1 + PLACED ( 45120 18900 ) FS ;
    - u173 sg13g2_inv_1 + PLACED ( 46560 18900 ) FS ;
    - u174 sg13g2_inv_1 + PLACED ( 48000 18900 ) FS ;
    - u175 sg13g2_inv_1 + PLACED ( 49440 18900 ) FS ;
    - u176 sg13g2_inv_1 + PLACED ( 50880 18900 ) FS ;
    - u177 sg13g2_inv_1 + PLACED ( 52320 18900 ) FS ;
    - u178 sg13g2_inv_1 + PLACED ( 53760 18900 ) FS ;
    - u179 sg13g2_inv_1 + PLACED ( 55200 18900 ) FS ;
    - u180 sg13g2_inv_1 + PLACED ( 4800 22680 ) N ;
    - u181 sg13g2_inv_1 + PLACED ( 6240 22680 ) N ;
    - u182 sg13g2_inv_1 + PLACED ( 7680 22680 ) N ;
    - u183 sg13g2_inv_1 + PLACED ( 9120 22680 ) N ;
    - u184 sg13g2_inv_1 + PLACED ( 10560 22680 ) N ;
    - u185 sg13g2_inv_1 + PLACED ( 12000 22680 ) N ;
    - u186 sg13g2_inv_1 + PLACED ( 13440 22680 ) N ;
    - u187 sg13g2_inv_1 + PLACED ( 14880 22680 ) N ;
    - u188 sg13g2_inv_1 + PLACED ( 16320 22680 ) N ;
    - u189 sg13g2_inv_1 + PLACED ( 17760 22680 ) N ;
    - u190 sg13g2_inv_1 + PLACED ( 19200 22680 ) N ;
    - u191 sg13g2_inv_1 + PLACED ( 20640 22680 ) N ;
    - u192 sg13g2_inv_1 + PLACED ( 22080 22680 ) N ;
    - u193 sg13g2_inv_1 + PLACED ( 23520 22680 ) N ;
    - u194 sg13g2_inv_1 + PLACED ( 24960 22680 ) N ;
    - u195 sg13g2_inv_1 + PLACED ( 26400 22680 ) N ;
    - u196 sg13g2_inv_1 + PLACED ( 27840 22680 ) N ;
    - u197 sg13g2_inv_1 + PLACED ( 29280 22680 ) N ;
    - u198 sg13g2_inv_1 + PLACED ( 30720 22680 ) N ;
    - u199 sg13g2_inv_1 + PLACED ( 32160 22680 ) N ;
    - u200 sg13g2_inv_1 + PLACED ( 33600 22680 ) N ;
    - u201 sg13g2_inv_1 + PLACED ( 35040 22680 ) N ;
    - u202 sg13g2_inv_1 + PLACED ( 36480 22680 ) N ;
    - u203 sg13g2_inv_1 + PLACED ( 37920 22680 ) N ;
    - u204 sg13g2_inv_1 + PLACED ( 39360 22680 ) N ;
    - u205 sg13g2_inv_1 + PLACED ( 40800 22680 ) N ;
    - u206 sg13g2_inv_1 + PLACED ( 42240 22680 ) N ;
    - u207 sg13g2_inv_1 + PLACED ( 43680 22680 ) N ;
    - u208 sg13g2_inv_1 + PLACED ( 45120 22680 ) N ;
    - u209 sg13g2_inv_1 + PLACED ( 46560 22680 ) N ;
    - u210 sg13g2_inv_1 + PLACED ( 48000 22680 ) N ;
    - u211 sg13g2_inv_1 + PLACED ( 49440 22680 ) N ;
END COMPONENTS
END DESIGN
