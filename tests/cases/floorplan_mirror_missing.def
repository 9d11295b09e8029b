VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ack_coalescer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 562000 113130 ) ;
COMPONENTS 4 ;
    - u_slice0 ack_slice + FIXED ( 2016 10530 ) N ;
    - u_slice1 ack_slice + FIXED ( 136032 10530 ) N ;
    - u_slice2 ack_slice + FIXED ( 302024 10530 ) N ;
    - u_slice3 ack_slice + FIXED ( 436040 10530 ) FN ;
END COMPONENTS
END DESIGN
