VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seychelles_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 29160 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) FS ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - _0101_ NAND2xp5_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - _0102_ INVx1_ASAP7_75t_R + PLACED ( 11340 1620 ) N ;
    - lanes\[0\].u_lane.u_c1.level_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - lanes\[0\].u_lane.u_c1.level_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8100 1890 ) FS ;
    - lanes\[0\].u_lane.u_d6.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - lanes\[0\].u_lane.u_d6.state_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24840 1890 ) FS ;
    - spare_g00_flop_core_0 SDFHx1_ASAP7_75t_R + FIXED ( 3780 1350 ) FS ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 5130 1350 ) FS ;
    - spare_g00_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 5454 1350 ) FS ;
    - spare_g00_tie_lo_0 TIELOx1_ASAP7_75t_R + FIXED ( 5724 1350 ) FS ;
    - spare_g00_flop_cfg_0 SDFHx1_ASAP7_75t_R + FIXED ( 3780 1620 ) N ;
    - spare_g00_delay_short_0 HB1xp67_ASAP7_75t_R + FIXED ( 5130 1620 ) N ;
    - spare_g00_tie_hi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 5346 1620 ) N ;
    - spare_g01_flop_core_0 SDFHx1_ASAP7_75t_R + FIXED ( 18900 1350 ) FS ;
    - spare_g01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 20250 1350 ) FS ;
    - spare_g01_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 20574 1350 ) FS ;
    - spare_g01_tie_lo_0 TIELOx1_ASAP7_75t_R + FIXED ( 20844 1350 ) FS ;
    - spare_g01_flop_cfg_0 SDFHx1_ASAP7_75t_R + FIXED ( 18900 1620 ) N ;
    - spare_g01_delay_short_0 HB1xp67_ASAP7_75t_R + FIXED ( 20250 1620 ) N ;
    - spare_g01_tie_hi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 20466 1620 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( lanes\[0\].u_lane.u_c1.level_q\[0\]$_DFF_P_ CLK )
      ( lanes\[0\].u_lane.u_c1.level_q\[1\]$_DFF_P_ CLK ) ( lanes\[0\].u_lane.u_d6.state_q\[0\]$_DFF_P_ CLK )
      ( lanes\[0\].u_lane.u_d6.state_q\[1\]$_DFF_P_ CLK ) ( spare_g00_flop_core_0 CLK ) ( spare_g01_flop_core_0 CLK ) + USE CLOCK ;
    - clk_cfg ( PIN clk_cfg ) ( spare_g00_flop_cfg_0 CLK ) ( spare_g01_flop_cfg_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( lanes\[0\].u_lane.u_c1.level_q\[0\]$_DFF_P_ SE ) ( lanes\[0\].u_lane.u_c1.level_q\[1\]$_DFF_P_ SE )
      ( lanes\[0\].u_lane.u_d6.state_q\[0\]$_DFF_P_ SE ) ( lanes\[0\].u_lane.u_d6.state_q\[1\]$_DFF_P_ SE ) ( spare_g01_flop_core_0 SE ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( _0101_ A ) ( lanes\[0\].u_lane.u_c1.level_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _0001_ ( lanes\[0\].u_lane.u_c1.level_q\[0\]$_DFF_P_ QN ) ( _0101_ B ) ( lanes\[0\].u_lane.u_c1.level_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _0002_ ( _0101_ Y ) ( _0102_ A ) + USE SIGNAL ;
    - _0003_ ( _0102_ Y ) ( lanes\[0\].u_lane.u_c1.level_q\[0\]$_DFF_P_ D ) ( lanes\[0\].u_lane.u_c1.level_q\[1\]$_DFF_P_ D )
      ( lanes\[0\].u_lane.u_d6.state_q\[0\]$_DFF_P_ D ) ( lanes\[0\].u_lane.u_d6.state_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _0004_ ( lanes\[0\].u_lane.u_c1.level_q\[1\]$_DFF_P_ QN ) ( lanes\[0\].u_lane.u_d6.state_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _0005_ ( lanes\[0\].u_lane.u_d6.state_q\[0\]$_DFF_P_ QN ) ( lanes\[0\].u_lane.u_d6.state_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _0006_ ( lanes\[0\].u_lane.u_d6.state_q\[1\]$_DFF_P_ QN ) ( spare_g01_flop_core_0 D ) ( spare_g01_flop_core_0 SI ) ( spare_g00_nand2_0 A ) + USE SIGNAL ;
    - data_out ( spare_g01_flop_core_0 QN ) ( PIN data_out ) + USE SIGNAL ;
    - spare_g00_tie_lo_0_low ( spare_g00_tie_lo_0 L ) ( spare_g00_flop_core_0 D ) ( spare_g00_flop_core_0 SE ) ( spare_g00_flop_core_0 SI )
      ( spare_g00_flop_cfg_0 D ) ( spare_g00_flop_cfg_0 SE ) ( spare_g00_flop_cfg_0 SI ) ( spare_g00_nand2_0 B )
      ( spare_g00_buf_0 A ) ( spare_g00_delay_short_0 A ) + USE SIGNAL ;
    - spare_g01_tie_lo_0_low ( spare_g01_tie_lo_0 L ) ( spare_g01_flop_cfg_0 D ) ( spare_g01_flop_cfg_0 SE ) ( spare_g01_flop_cfg_0 SI ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B )
      ( spare_g01_buf_0 A ) ( spare_g01_delay_short_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
