VERSION 5.8 ;
DESIGN nagara_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

COMPONENTS 10 ;
    - u_ring probe_ram + FIXED ( 0 0 ) N ;
    - u_cell_0 probe_cell + PLACED ( 130000 10000 ) N ;
    - u_cell_1 probe_cell + PLACED ( 130000 13780 ) FS ;
    - u_cell_2 probe_cell + PLACED ( 130000 17560 ) N ;
    - u_cell_3 probe_cell + PLACED ( 130000 21340 ) FS ;
    - u_cell_4 probe_cell + PLACED ( 130000 25120 ) N ;
    - u_cell_5 probe_cell + PLACED ( 130000 28900 ) FS ;
    - u_fill_0 probe_fill + PLACED ( 180000 10000 ) N ;
    - u_fill_1 probe_fill + PLACED ( 181000 10000 ) N ;
    - u_loose probe_cell ;
END COMPONENTS

END DESIGN
