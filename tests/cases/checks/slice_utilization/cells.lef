VERSION 5.8 ;

MACRO probe_ram
  CLASS BLOCK ;
  SIZE 120 BY 80 ;
END probe_ram

MACRO probe_cell
  CLASS CORE ;
  SIZE 50 BY 3.78 ;
END probe_cell

MACRO probe_fill
  CLASS CORE SPACER ;
  SIZE 1 BY 3.78 ;
END probe_fill

END LIBRARY
