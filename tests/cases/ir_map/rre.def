VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 2 ;
    - u_store fakeram_256x128 + FIXED ( 5000 5000 ) N ;
    - u_free fakeregfile_64x64
      + FIXED ( 60000 10000 ) FS ;
END COMPONENTS
END DESIGN
