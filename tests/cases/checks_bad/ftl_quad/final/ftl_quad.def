# bad case of the own checks, written by make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ftl_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 40000 ) ;
COMPONENTS 8 ;
    - u_chan0 ftl_channel + PLACED ( 2160 2160 ) N ;
    - u_chan1 ftl_channel + PLACED ( 56160 2160 ) N ;
    - u_chan2 ftl_channel + PLACED ( 110160 2160 ) N ;
    - u_chan3 ftl_channel + PLACED ( 164160 2160 ) N ;
    - top_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - top_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 11000 30000 ) N ;
    - top_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - top_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 13000 30000 ) N ;
END COMPONENTS
END DESIGN
