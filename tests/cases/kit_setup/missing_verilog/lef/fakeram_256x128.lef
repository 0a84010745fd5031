VERSION 5.7 ;
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 20.520 BY 63.000 ;
END fakeram_256x128
END LIBRARY
