VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rename_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204120 103410 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 2160 100980 N DO 3700 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_checkpoint_0 fakeregfile_32x46 + FIXED ( 20000 10000 ) N ;
    - u_checkpoint_1 fakeregfile_32x46 + FIXED ( 20000 26800 ) N ;
    - u_checkpoint_2 fakeregfile_32x46 + FIXED ( 20000 43600 ) N ;
    - u_checkpoint_3 fakeregfile_32x46 + FIXED ( 50000 10000 ) FN ;
    - u_checkpoint_4 fakeregfile_32x46 + FIXED ( 50000 26800 ) FS ;
    - u_checkpoint_5 fakeregfile_32x46 + FIXED ( 50000 43600 ) FN ;
    - u_checkpoint_6 fakeregfile_32x46 + FIXED ( 80000 10000 ) N ;
    - u_checkpoint_7 fakeregfile_32x46 + FIXED ( 196000 26800 ) N ;
    - u_checkpoint_8 fakeregfile_32x46 + FIXED ( 80000 43600 ) N ;
    - u_checkpoint_9 fakeregfile_32x46 + FIXED ( 110000 10000 ) FN ;
    - u_checkpoint_10 fakeregfile_32x46 + FIXED ( 110000 26800 ) FN ;
    - u_checkpoint_11 fakeregfile_32x46 + FIXED ( 110000 43600 ) FN ;
    - u_checkpoint_12 fakeregfile_32x46 + UNPLACED ;
    - u_history_0 fakeregfile_64x64 + FIXED ( 140000 20000 ) N ;
    - u_history_1 fakeregfile_64x64 + FIXED ( 140000 60000 ) N ;
    - u_gate NAND2xp5_ASAP7_75t_R + PLACED ( 10000 4320 ) N ;
END COMPONENTS
END DESIGN
