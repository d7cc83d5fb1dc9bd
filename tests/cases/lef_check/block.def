VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10240 5120 ) ;
TRACKS X 16 DO 160 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 80 STEP 64 LAYER M7 ;
TRACKS X 60 DO 213 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 80 STEP 64 LAYER M6 ;
END DESIGN
