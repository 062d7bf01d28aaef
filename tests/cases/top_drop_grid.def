VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drop_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1890 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 2160 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 2430 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2700 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2970 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 3240 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 3510 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3780 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 4050 FS DO 360 BY 1 STEP 54 0 ;
VIAS 8 ;
    - via1_rail + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 540  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_3_2_340_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 11 48 86 11  + ROWCOL 3 2  ;
    - via7_8_544_2000_26_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 9  + ROWCOL 26 7  ;
    - via8_9_2000_2000_17_18_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 68 11 20  + ROWCOL 17 18  ;
END VIAS
COMPONENTS 109 ;
    - u_block drop_block + FIXED ( 6000 10000 ) N ;
    - u_core/cell_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 870 1080 ) N ;
    - u_core/cell_0_1 BUFx2_ASAP7_75t_R + PLACED ( 3840 1080 ) N ;
    - u_core/cell_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4812 1080 ) N ;
    - u_core/cell_0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8268 1080 ) N ;
    - u_core/cell_0_4 BUFx2_ASAP7_75t_R + PLACED ( 11130 1080 ) N ;
    - u_core/cell_0_5 BUFx2_ASAP7_75t_R + PLACED ( 12102 1080 ) N ;
    - u_core/cell_0_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 13614 1080 ) N ;
    - u_core/cell_0_7 INVx1_ASAP7_75t_R + PLACED ( 15504 1080 ) N ;
    - u_core/cell_0_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 17610 1080 ) N ;
    - u_core/cell_1_9 BUFx2_ASAP7_75t_R + PLACED ( 654 1350 ) FS ;
    - u_core/cell_1_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 2922 1350 ) FS ;
    - u_core/cell_1_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 6486 1350 ) FS ;
    - u_core/cell_1_12 BUFx2_ASAP7_75t_R + PLACED ( 8862 1350 ) FS ;
    - u_core/cell_1_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 11670 1350 ) FS ;
    - u_core/cell_1_14 BUFx2_ASAP7_75t_R + PLACED ( 15234 1350 ) FS ;
    - u_core/cell_1_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 17394 1350 ) FS ;
    - u_core/cell_2_16 BUFx2_ASAP7_75t_R + PLACED ( 600 1620 ) N ;
    - u_core/cell_2_17 INVx1_ASAP7_75t_R + PLACED ( 1842 1620 ) N ;
    - u_core/cell_2_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 3948 1620 ) N ;
    - u_core/cell_2_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 7404 1620 ) N ;
    - u_core/cell_2_20 INVx1_ASAP7_75t_R + PLACED ( 10968 1620 ) N ;
    - u_core/cell_2_21 BUFx2_ASAP7_75t_R + PLACED ( 13560 1620 ) N ;
    - u_core/cell_2_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 14964 1620 ) N ;
    - u_core/cell_2_23 BUFx2_ASAP7_75t_R + PLACED ( 18582 1620 ) N ;
    - u_core/cell_3_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 870 1890 ) FS ;
    - u_core/cell_3_25 BUFx2_ASAP7_75t_R + PLACED ( 4380 1890 ) FS ;
    - u_core/cell_3_26 BUFx2_ASAP7_75t_R + PLACED ( 5406 1890 ) FS ;
    - u_core/cell_3_27 BUFx2_ASAP7_75t_R + PLACED ( 6378 1890 ) FS ;
    - u_core/cell_3_28 INVx1_ASAP7_75t_R + PLACED ( 7890 1890 ) FS ;
    - u_core/cell_3_29 INVx1_ASAP7_75t_R + PLACED ( 10428 1890 ) FS ;
    - u_core/cell_3_30 INVx1_ASAP7_75t_R + PLACED ( 12210 1890 ) FS ;
    - u_core/cell_3_31 INVx1_ASAP7_75t_R + PLACED ( 14910 1890 ) FS ;
    - u_core/cell_3_32 INVx1_ASAP7_75t_R + PLACED ( 16854 1890 ) FS ;
    - u_core/cell_3_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 18366 1890 ) FS ;
    - u_core/cell_4_34 BUFx2_ASAP7_75t_R + PLACED ( 654 2160 ) N ;
    - u_core/cell_4_35 BUFx2_ASAP7_75t_R + PLACED ( 2490 2160 ) N ;
    - u_core/cell_4_36 INVx1_ASAP7_75t_R + PLACED ( 4974 2160 ) N ;
    - u_core/cell_4_37 INVx1_ASAP7_75t_R + PLACED ( 7188 2160 ) N ;
    - u_core/cell_4_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 9942 2160 ) N ;
    - u_core/cell_4_39 BUFx2_ASAP7_75t_R + PLACED ( 11940 2160 ) N ;
    - u_core/cell_4_40 DFFHQNx1_ASAP7_75t_R + PLACED ( 14154 2160 ) N ;
    - u_core/cell_4_41 DFFHQNx1_ASAP7_75t_R + PLACED ( 16908 2160 ) N ;
    - u_core/cell_5_42 DFFHQNx1_ASAP7_75t_R + PLACED ( 924 2430 ) FS ;
    - u_core/cell_5_43 BUFx2_ASAP7_75t_R + PLACED ( 2760 2430 ) FS ;
    - u_core/cell_5_44 INVx1_ASAP7_75t_R + PLACED ( 5514 2430 ) FS ;
    - u_core/cell_5_45 BUFx2_ASAP7_75t_R + PLACED ( 7350 2430 ) FS ;
    - u_core/cell_5_46 BUFx2_ASAP7_75t_R + PLACED ( 9348 2430 ) FS ;
    - u_core/cell_5_47 BUFx2_ASAP7_75t_R + PLACED ( 11832 2430 ) FS ;
    - u_core/cell_5_48 DFFHQNx1_ASAP7_75t_R + PLACED ( 14208 2430 ) FS ;
    - u_core/cell_5_49 INVx1_ASAP7_75t_R + PLACED ( 16098 2430 ) FS ;
    - u_core/cell_5_50 BUFx2_ASAP7_75t_R + PLACED ( 18420 2430 ) FS ;
    - u_core/cell_6_51 BUFx2_ASAP7_75t_R + PLACED ( 600 2700 ) N ;
    - u_core/cell_6_52 BUFx2_ASAP7_75t_R + PLACED ( 2436 2700 ) N ;
    - u_core/cell_6_53 BUFx2_ASAP7_75t_R + PLACED ( 5190 2700 ) N ;
    - u_core/cell_6_54 INVx1_ASAP7_75t_R + PLACED ( 7512 2700 ) N ;
    - u_core/cell_6_55 BUFx2_ASAP7_75t_R + PLACED ( 9510 2700 ) N ;
    - u_core/cell_6_56 DFFHQNx1_ASAP7_75t_R + PLACED ( 11508 2700 ) N ;
    - u_core/cell_6_57 INVx1_ASAP7_75t_R + PLACED ( 14694 2700 ) N ;
    - u_core/cell_6_58 BUFx2_ASAP7_75t_R + PLACED ( 15936 2700 ) N ;
    - u_core/cell_6_59 INVx1_ASAP7_75t_R + PLACED ( 17124 2700 ) N ;
    - u_core/cell_6_60 DFFHQNx1_ASAP7_75t_R + PLACED ( 17988 2700 ) N ;
    - u_core/cell_7_61 BUFx2_ASAP7_75t_R + PLACED ( 708 2970 ) FS ;
    - u_core/cell_7_62 INVx1_ASAP7_75t_R + PLACED ( 2328 2970 ) FS ;
    - u_core/cell_7_63 INVx1_ASAP7_75t_R + PLACED ( 4380 2970 ) FS ;
    - u_core/cell_7_64 DFFHQNx1_ASAP7_75t_R + PLACED ( 5352 2970 ) FS ;
    - u_core/cell_7_65 INVx1_ASAP7_75t_R + PLACED ( 8484 2970 ) FS ;
    - u_core/cell_7_66 INVx1_ASAP7_75t_R + PLACED ( 11076 2970 ) FS ;
    - u_core/cell_7_67 INVx1_ASAP7_75t_R + PLACED ( 12210 2970 ) FS ;
    - u_core/cell_7_68 INVx1_ASAP7_75t_R + PLACED ( 14802 2970 ) FS ;
    - u_core/cell_7_69 INVx1_ASAP7_75t_R + PLACED ( 16908 2970 ) FS ;
    - u_core/cell_7_70 DFFHQNx1_ASAP7_75t_R + PLACED ( 18906 2970 ) FS ;
    - u_core/cell_8_71 DFFHQNx1_ASAP7_75t_R + PLACED ( 654 3240 ) N ;
    - u_core/cell_8_72 DFFHQNx1_ASAP7_75t_R + PLACED ( 2760 3240 ) N ;
    - u_core/cell_8_73 DFFHQNx1_ASAP7_75t_R + PLACED ( 5136 3240 ) N ;
    - u_core/cell_8_74 BUFx2_ASAP7_75t_R + PLACED ( 8430 3240 ) N ;
    - u_core/cell_8_75 INVx1_ASAP7_75t_R + PLACED ( 9834 3240 ) N ;
    - u_core/cell_8_76 DFFHQNx1_ASAP7_75t_R + PLACED ( 11508 3240 ) N ;
    - u_core/cell_8_77 INVx1_ASAP7_75t_R + PLACED ( 13614 3240 ) N ;
    - u_core/cell_8_78 INVx1_ASAP7_75t_R + PLACED ( 16152 3240 ) N ;
    - u_core/cell_8_79 BUFx2_ASAP7_75t_R + PLACED ( 18960 3240 ) N ;
    - u_core/cell_9_80 BUFx2_ASAP7_75t_R + PLACED ( 708 3510 ) FS ;
    - u_core/cell_9_81 BUFx2_ASAP7_75t_R + PLACED ( 3246 3510 ) FS ;
    - u_core/cell_9_82 INVx1_ASAP7_75t_R + PLACED ( 4218 3510 ) FS ;
    - u_core/cell_9_83 INVx1_ASAP7_75t_R + PLACED ( 6810 3510 ) FS ;
    - u_core/cell_9_84 INVx1_ASAP7_75t_R + PLACED ( 8862 3510 ) FS ;
    - u_core/cell_9_85 DFFHQNx1_ASAP7_75t_R + PLACED ( 10914 3510 ) FS ;
    - u_core/cell_9_86 BUFx2_ASAP7_75t_R + PLACED ( 14154 3510 ) FS ;
    - u_core/cell_9_87 DFFHQNx1_ASAP7_75t_R + PLACED ( 16314 3510 ) FS ;
    - u_core/cell_9_88 DFFHQNx1_ASAP7_75t_R + PLACED ( 18582 3510 ) FS ;
    - u_core/cell_10_89 DFFHQNx1_ASAP7_75t_R + PLACED ( 978 3780 ) N ;
    - u_core/cell_10_90 INVx1_ASAP7_75t_R + PLACED ( 2976 3780 ) N ;
    - u_core/cell_10_91 DFFHQNx1_ASAP7_75t_R + PLACED ( 5730 3780 ) N ;
    - u_core/cell_10_92 DFFHQNx1_ASAP7_75t_R + PLACED ( 7674 3780 ) N ;
    - u_core/cell_10_93 DFFHQNx1_ASAP7_75t_R + PLACED ( 11238 3780 ) N ;
    - u_core/cell_10_94 DFFHQNx1_ASAP7_75t_R + PLACED ( 14694 3780 ) N ;
    - u_core/cell_10_95 BUFx2_ASAP7_75t_R + PLACED ( 17556 3780 ) N ;
    - u_core/cell_10_96 DFFHQNx1_ASAP7_75t_R + PLACED ( 18420 3780 ) N ;
    - u_core/cell_11_97 INVx1_ASAP7_75t_R + PLACED ( 1086 4050 ) FS ;
    - u_core/cell_11_98 BUFx2_ASAP7_75t_R + PLACED ( 2274 4050 ) FS ;
    - u_core/cell_11_99 INVx1_ASAP7_75t_R + PLACED ( 3948 4050 ) FS ;
    - u_core/cell_11_100 INVx1_ASAP7_75t_R + PLACED ( 6702 4050 ) FS ;
    - u_core/cell_11_101 DFFHQNx1_ASAP7_75t_R + PLACED ( 9024 4050 ) FS ;
    - u_core/cell_11_102 INVx1_ASAP7_75t_R + PLACED ( 11022 4050 ) FS ;
    - u_core/cell_11_103 INVx1_ASAP7_75t_R + PLACED ( 13290 4050 ) FS ;
    - u_core/cell_11_104 INVx1_ASAP7_75t_R + PLACED ( 15612 4050 ) FS ;
    - u_core/cell_11_105 DFFHQNx1_ASAP7_75t_R + PLACED ( 16584 4050 ) FS ;
    - u_core/cell_11_106 BUFx2_ASAP7_75t_R + PLACED ( 18528 4050 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 19980 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 19980 1350 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10260 1350 ) via1_rail
      NEW M2 0 + SHAPE STRIPE ( 5000 1350 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 4955 1350 ) ( 5045 1350 )
      NEW M3 0 + SHAPE STRIPE ( 5000 1350 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 5000 1350 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 15000 1350 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 14955 1350 ) ( 15045 1350 )
      NEW M3 0 + SHAPE STRIPE ( 15000 1350 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 15000 1350 ) VIA45_1_2_58_58
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 19980 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 19980 1890 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10260 1890 ) via1_rail
      NEW M2 0 + SHAPE STRIPE ( 5000 1890 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 4955 1890 ) ( 5045 1890 )
      NEW M3 0 + SHAPE STRIPE ( 5000 1890 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 5000 1890 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 15000 1890 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 14955 1890 ) ( 15045 1890 )
      NEW M3 0 + SHAPE STRIPE ( 15000 1890 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 15000 1890 ) VIA45_1_2_58_58
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2430 ) ( 19980 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 2430 ) ( 19980 2430 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10260 2430 ) via1_rail
      NEW M2 0 + SHAPE STRIPE ( 5000 2430 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 4955 2430 ) ( 5045 2430 )
      NEW M3 0 + SHAPE STRIPE ( 5000 2430 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 5000 2430 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 15000 2430 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 14955 2430 ) ( 15045 2430 )
      NEW M3 0 + SHAPE STRIPE ( 15000 2430 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 15000 2430 ) VIA45_1_2_58_58
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2970 ) ( 19980 2970 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 2970 ) ( 19980 2970 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10260 2970 ) via1_rail
      NEW M2 0 + SHAPE STRIPE ( 5000 2970 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 4955 2970 ) ( 5045 2970 )
      NEW M3 0 + SHAPE STRIPE ( 5000 2970 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 5000 2970 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 15000 2970 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 14955 2970 ) ( 15045 2970 )
      NEW M3 0 + SHAPE STRIPE ( 15000 2970 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 15000 2970 ) VIA45_1_2_58_58
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3510 ) ( 19980 3510 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 3510 ) ( 19980 3510 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10260 3510 ) via1_rail
      NEW M2 0 + SHAPE STRIPE ( 5000 3510 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 4955 3510 ) ( 5045 3510 )
      NEW M3 0 + SHAPE STRIPE ( 5000 3510 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 5000 3510 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 15000 3510 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 14955 3510 ) ( 15045 3510 )
      NEW M3 0 + SHAPE STRIPE ( 15000 3510 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 15000 3510 ) VIA45_1_2_58_58
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4050 ) ( 19980 4050 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 4050 ) ( 19980 4050 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10260 4050 ) via1_rail
      NEW M2 0 + SHAPE STRIPE ( 5000 4050 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 4955 4050 ) ( 5045 4050 )
      NEW M3 0 + SHAPE STRIPE ( 5000 4050 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 5000 4050 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 15000 4050 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 14955 4050 ) ( 15045 4050 )
      NEW M3 0 + SHAPE STRIPE ( 15000 4050 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 15000 4050 ) VIA45_1_2_58_58
      NEW M5 120 + SHAPE STRIPE ( 5000 1000 ) ( 5000 9000 )
      NEW M5 0 + SHAPE STRIPE ( 5000 8000 ) via5_6_120_288_1_2_58_322
      NEW M5 120 + SHAPE STRIPE ( 15000 1000 ) ( 15000 9000 )
      NEW M5 0 + SHAPE STRIPE ( 15000 8000 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 540 8000 ) ( 19980 8000 )
      NEW M7 544 + SHAPE STRIPE ( 5000 540 ) ( 5000 19460 )
      NEW M7 0 + SHAPE STRIPE ( 5000 18000 ) via7_8_544_2000_26_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 10000 540 ) ( 10000 19460 )
      NEW M7 0 + SHAPE STRIPE ( 10000 18000 ) via7_8_544_2000_26_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 15000 540 ) ( 15000 19460 )
      NEW M7 0 + SHAPE STRIPE ( 15000 18000 ) via7_8_544_2000_26_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 5000 8000 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 15000 8000 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 10000 13000 ) via6_7_544_288_3_2_340_80
      NEW M8 2000 + SHAPE STRIPE ( 540 18000 ) ( 19460 18000 )
      NEW M9 2000 + SHAPE STRIPE ( 10000 540 ) ( 10000 19460 )
      NEW M8 0 + SHAPE STRIPE ( 10000 18000 ) via8_9_2000_2000_17_18_114_114 ;
END SPECIALNETS
END DESIGN
