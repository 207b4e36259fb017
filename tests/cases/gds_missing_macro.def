# Expected: ERROR: reader lost geometry: Warning: Macro not found in LEF file: INVx1_ASAP7_75t_X
# No LEF defines the component's master, so the reader puts an empty dummy in its place.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_missing_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 2 ;
    - inv_rvt INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - inv_unknown INVx1_ASAP7_75t_X + PLACED ( 1080 270 ) N ;
END COMPONENTS
END DESIGN
