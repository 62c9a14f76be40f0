VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 6 ;
- inv0 INVx1_ASAP7_75t_L + PLACED ( 270 270 ) N ;
- inv1 INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
- nand0 NAND2xp5_ASAP7_75t_L + PLACED ( 810 270 ) N ;
- inv2 INVx1_ASAP7_75t_SL + PLACED ( 270 1350 ) FS ;
- nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 540 1350 ) FS ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
END COMPONENTS
END DESIGN
