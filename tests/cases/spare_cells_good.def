VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2mc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 21 ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 59000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 99000 0 ) N ;
    - _000_ AO21x2_ASAP7_75t_R + PLACED ( 6000 16000 ) N ;
    - _001_ AO21x2_ASAP7_75t_R + PLACED ( 26000 41000 ) FS ;
    - _002_ AO21x2_ASAP7_75t_R + PLACED ( 36000 21000 ) N ;
    - _003_ AO21x2_ASAP7_75t_R + PLACED ( 51000 41000 ) N ;
    - _004_ AO21x2_ASAP7_75t_R + PLACED ( 76000 16000 ) FS ;
    - _005_ AO21x2_ASAP7_75t_R + PLACED ( 86000 36000 ) N ;
    - ram0 ram_32x8 + FIXED ( 75000 50000 ) N ;
    - spare_00_bufx2_2 BUFx2_ASAP7_75t_R + FIXED ( 21000 30000 ) N ;
    - spare_00_invx1_1 INVx1_ASAP7_75t_R + FIXED ( 20000 30000 ) N ;
    - spare_00_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 19000 30000 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 18000 30000 ) N ;
    - spare_01_bufx2_2 BUFx2_ASAP7_75t_R + FIXED ( 71000 30000 ) N ;
    - spare_01_invx1_1 INVx1_ASAP7_75t_R + FIXED ( 70000 30000 ) N ;
    - spare_01_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 69000 30000 ) N ;
    - spare_01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 68000 30000 ) N ;
    - u_merge.merge_aliased$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 60000 26000 ) N ;
    - u_merge.use_group$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 24000 34000 ) FS ;
    - u_merge.group_mask\[0\]$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 44000 30000 ) N ;
END COMPONENTS
END DESIGN
