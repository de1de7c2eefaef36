VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN missing_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
COMPONENTS 2 ;
- u_inv INVx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
- u_gone INVx1_ASAP7_75t_XL + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
