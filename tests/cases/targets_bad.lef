VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO targets_bad_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.000 BY 10.000 ;
END targets_bad_block

MACRO targets_bad_memory
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.000 BY 8.000 ;
END targets_bad_memory

END LIBRARY
