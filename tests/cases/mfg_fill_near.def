VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfg_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 22680 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 48 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 48 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 48 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 48 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - mfg_clock_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 400 SPACING 240
      + LAYER Metal5 WIDTH 400 SPACING 240
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - u_clkbuf sg13g2_buf_4 + PLACED ( 2880 11340 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 12000 11340 ) N ;
    - r0 sg13g2_dfrbp_1 + PLACED ( 4800 7560 ) FS ;
    - u_and sg13g2_and4_1 + PLACED ( 20160 7560 ) FS ;
    - u_inv sg13g2_inv_1 + PLACED ( 2880 7560 ) FS ;
    - u_fill sg13g2_fill_1 + PLACED ( 4320 7560 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 13860 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2400 7560 ) ( 25440 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2400 15120 ) ( 25440 15120 )
      NEW Metal5 580 + SHAPE STRIPE ( 2400 7560 ) ( 25440 7560 )
      NEW TopMetal1 1640 + SHAPE STRIPE ( 22000 2400 ) ( 22000 20280 )
      NEW Metal5 0 + SHAPE STRIPE ( 22000 7560 ) TopVia1EWNS ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2400 3780 ) ( 25440 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2400 11340 ) ( 25440 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2400 18900 ) ( 25440 18900 )
      NEW Metal5 580 + SHAPE STRIPE ( 2400 3780 ) ( 27400 3780 )
      NEW TopMetal1 1640 + SHAPE STRIPE ( 26400 2400 ) ( 26400 20280 )
      NEW Metal5 0 + SHAPE STRIPE ( 26400 3780 ) TopVia1EWNS ;
END SPECIALNETS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_clkbuf A ) + USE CLOCK + NONDEFAULTRULE mfg_clock_trunk
      + ROUTED Metal3 ( 360 13860 ) ( 600 * ) Via3_XY
      NEW Metal4 ( 600 13860 ) Via4_YX
      NEW Metal5 ( 600 13860 ) ( 3600 * ) Via4_YX
      NEW Metal4 ( 3600 13860 ) ( * 12600 ) Via3_XY
      NEW Metal3 ( 3600 12600 ) Via2_XY
      NEW Metal2 ( 3600 12600 ) Via1_XY ;
    - clk_trunk ( u_clkbuf X ) ( u_gate CLK ) + USE CLOCK + NONDEFAULTRULE mfg_clock_trunk
      + ROUTED Metal1 ( 6000 12600 ) Via1_XY
      NEW Metal2 ( 6000 12600 ) Via2_XY
      NEW Metal3 ( 6000 12600 ) Via3_XY
      NEW Metal4 ( 6000 12600 ) ( * 13860 ) Via4_YX
      NEW Metal5 ( 6000 13860 ) ( 14400 * ) Via4_YX
      NEW Metal4 ( 14400 13860 ) ( * 12600 ) Via3_XY
      NEW Metal3 ( 14400 12600 ) Via2_XY
      NEW Metal2 ( 14400 12600 ) Via1_XY ;
    - gclk ( u_gate GCLK ) ( r0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 19200 12000 ) ( * 9000 ) ;
END NETS
FILLS 1 ;
    - LAYER Metal5 RECT ( 20000 17410 ) ( 24000 17910 ) ;
END FILLS
END DESIGN
