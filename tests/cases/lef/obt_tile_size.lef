VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO obt_tile
  CLASS BLOCK ;
  SIZE 104 BY 91.8 ;
END obt_tile
END LIBRARY
