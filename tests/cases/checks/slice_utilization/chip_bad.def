VERSION 5.8 ;
DESIGN nagara_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;

COMPONENTS 4 ;
    - u_slice_0 nagara_slice + FIXED ( 0 200000 ) N ;
    - u_slice_1 nagara_slice + FIXED ( 230000 200000 ) N ;
    - u_slice_2 nagara_slice + FIXED ( 475000 200000 ) N ;
    - u_slice_3 nagara_slice + FIXED ( 670000 200000 ) N ;
END COMPONENTS

END DESIGN
