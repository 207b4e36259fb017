# Expected: ERROR: cell INVx1_ASAP7_75t_SL has no geometry
# The SLVT inverter is in the SLVT cell LEF, but its GDS is left out of the merge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_missing_gds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 2 ;
    - inv_rvt INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - inv_slvt INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
END COMPONENTS
END DESIGN
