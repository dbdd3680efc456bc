VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO str_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1685.76 BY 842.94 ;
END str_partition
MACRO spine_cells
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1000 BY 567.022 ;
END spine_cells
END LIBRARY
