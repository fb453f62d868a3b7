VERSION 5.8 ;
DESIGN nagara_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

COMPONENTS 4 ;
    - u_ring probe_ram + FIXED ( 0 0 ) N ;
    - u_cell_0 probe_cell + PLACED ( 130000 10000 ) N ;
    - u_cell_1 probe_cell + PLACED ( 130000 13780 ) FS ;
    - u_fill_0 probe_fill + PLACED ( 180000 10000 ) N ;
END COMPONENTS

END DESIGN
