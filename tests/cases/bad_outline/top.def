# Hand-made top outline that is too square and too large, for check_outline.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tevel_ucm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300240 250020 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 5552 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 249480 FS DO 5552 BY 1 STEP 54 0 ;
END DESIGN
