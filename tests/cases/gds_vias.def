# Two inverters and one net routed with the technology LEF's vias, for the
# via guard of flow/gds_merge.py (make gds-bad)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_vias ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 42 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_a sg13g2_inv_1 + PLACED ( 1920 0 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 11520 0 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_a Y ) ( u_b A )
      + ROUTED Metal2 ( 3120 2000 ) ( * 8000 ) Via1_XX
      NEW Metal2 ( 3120 8000 ) ( 12000 * ) Via2_YX
      NEW Metal3 ( 12000 8000 ) ( * 2000 ) Via2_XY ;
END NETS
END DESIGN
