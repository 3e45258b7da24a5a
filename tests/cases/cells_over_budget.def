# Hold buffers over 10% of the cell area, half the cells SLVT, and a square die that is not the frozen outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - u_logic_1 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 2160 ) FS ;
    - u_logic_2 NAND2x1_ASAP7_75t_L + PLACED ( 4320 2160 ) FS ;
    - u_logic_3 NAND2x1_ASAP7_75t_SL + PLACED ( 5400 2160 ) FS ;
    - u_logic_4 NAND2x1_ASAP7_75t_L + PLACED ( 6480 2160 ) FS ;
    - u_logic_5 NAND2x1_ASAP7_75t_SL + PLACED ( 7560 2160 ) FS ;
    - u_logic_6 NAND2x1_ASAP7_75t_L + PLACED ( 8640 2160 ) FS ;
    - u_logic_7 NAND2x1_ASAP7_75t_SL + PLACED ( 9720 2160 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 2160 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 11880 2160 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_SL + PLACED ( 12960 2160 ) FS ;
    - u_flop_3 SDFHx1_ASAP7_75t_SL + PLACED ( 14040 2160 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 15120 2160 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 16200 2160 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 17280 2160 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 18360 2160 ) FS ;
    - u_delay_0 HB2xp67_ASAP7_75t_R + PLACED ( 19440 2160 ) FS ;
END COMPONENTS
END DESIGN
