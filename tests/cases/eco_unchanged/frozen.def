VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laburnum_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 371520 92880 ) ;
COMPONENTS 2 ;
    - u_walker.u_emit_pass.walk_visit$_DFFE_PP_ SDFHx2_ASAP7_75t_L + PLACED ( 120960 43200 ) N ;
    - _071911_ INVx5_ASAP7_75t_SL + PLACED ( 121500 43200 ) N ;
END COMPONENTS
END DESIGN
