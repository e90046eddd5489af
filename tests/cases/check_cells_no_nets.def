VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seychelles_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30132 32400 ) ;
ROW ROW_N asap7sc7p5t 1080 1080 N DO 518 BY 56 STEP 54 540 ;
ROW ROW_FS asap7sc7p5t 1080 1350 FS DO 518 BY 56 STEP 54 540 ;
COMPONENTS 23 ;
    - u_mark_queue.u_queue_ram.u_macro fakeregfile_64x64 + FIXED ( 1080 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 1350 ) FS ;
    - lanes\[0\].u_lane.u_r3.phase_q\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - lanes\[0\].u_lane.u_r3.phase_q\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 12150 1080 ) N ;
    - u_issue.read_pointer_gray\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 13500 1080 ) N ;
    - _1234_ AO22x1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - _1235_ NAND2xp5_ASAP7_75t_R + PLACED ( 11286 1350 ) FS ;
    - _1236_ XOR2xp5_ASAP7_75t_SL + PLACED ( 11502 1350 ) FS ;
    - _1237_ INVx1_ASAP7_75t_SL + PLACED ( 11988 1350 ) FS ;
    - _1238_ NOR2xp33_ASAP7_75t_SL + PLACED ( 12150 1350 ) FS ;
    - _1239_ INVx2_ASAP7_75t_R + PLACED ( 12366 1350 ) FS ;
    - rebuffer12 BUFx4_ASAP7_75t_SL + PLACED ( 12582 1350 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 13176 1350 ) FS ;
    - TIE_LO_0 TIELOx1_ASAP7_75t_R + PLACED ( 13446 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 13608 1350 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 13716 1350 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 14850 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 14958 1080 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 15282 1080 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 20000 20000 ) ( 24000 24000 ) ;
END BLOCKAGES
END DESIGN
