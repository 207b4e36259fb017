# Expected: ERROR: reader lost geometry: Warning: Invalid via name: VIA12_UNDEFINED
# The route ends on a via that neither the tech LEF nor the DEF defines.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_missing_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 2 ;
    - inv_a INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - inv_b INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( inv_a Y ) ( inv_b A )
      + ROUTED M2 ( 630 405 ) ( 1170 * ) VIA12_UNDEFINED ;
END NETS
END DESIGN
