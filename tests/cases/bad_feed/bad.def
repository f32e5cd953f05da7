VERSION 5.8 ;
DESIGN wasp_sse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 263574 189000 ) ;
SPECIALNETS 2 ;
    - VDD
      + ROUTED M9 1200 + SHAPE STRIPE ( 1142 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 8062 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 32463 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 43451 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 54521 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 65591 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 76661 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 87609 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 112010 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 121144 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 136077 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 142244 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 151072 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 180906 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 189764 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 198576 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 228410 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 237284 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 243392 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 258325 0 ) ( * 189000 )
      + USE POWER ;
    - VSS
      + ROUTED M9 1200 + SHAPE STRIPE ( 2842 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 9762 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 34163 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 47151 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 56221 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 67291 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 78361 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 89309 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 113710 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 122844 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 137777 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 143944 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 152772 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 182606 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 191464 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 200276 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 230110 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 238984 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 245092 0 ) ( * 189000 )
      NEW M9 1200 + SHAPE STRIPE ( 260025 0 ) ( * 189000 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
