VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unknown_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
COMPONENTS 1 ;
- u_inv INVx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M2 72 + SHAPE STRIPE ( 0 1080 ) ( 2160 1080 )
    NEW M2 0 + SHAPE STRIPE ( 1080 1080 ) VIA23
    NEW M3 0 + SHAPE STRIPE ( 1296 1080 ) VIA23X ;
END SPECIALNETS
END DESIGN
