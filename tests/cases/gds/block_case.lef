VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO block_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN block_case 0 0 ;
  SIZE 20 BY 30 ;
  SYMMETRY X Y ;
END block_case

END LIBRARY
