VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - logic1 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
END COMPONENTS
END DESIGN
