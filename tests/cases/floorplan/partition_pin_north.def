VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtm_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_word.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_word.data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - u_word.data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u_word.data\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
    - u_word.data\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - u_word.data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
    - u_word.data\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - u_word.data\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4590 810 ) FS ;
    - u_word.data\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - u_rx_live.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3240 2118 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1080 2118 ) N ;
END PINS
END DESIGN
