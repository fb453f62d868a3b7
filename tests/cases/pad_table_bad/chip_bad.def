VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 4 ;
    - u_pad_a sg13g2_IOPadIn + FIXED ( 100000 0 ) N ;
    - u_pad_b sg13g2_IOPadOut16mA + FIXED ( 0 200000 ) FE ;
    - u_pad_c sg13g2_IOPadVdd + FIXED ( 400000 300000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * vdd ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u_pad_a pad ) + USE SIGNAL ;
    - b ( PIN b ) ( u_pad_b pad ) + USE SIGNAL ;
