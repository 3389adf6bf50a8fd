VERSION 5.8 ;
MACRO qm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
END qm_slice
END LIBRARY
