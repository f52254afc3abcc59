VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_flop
  CLASS CORE ;
  SIZE 8 BY 4 ;
  PIN D DIRECTION INPUT ; END D
  PIN SCD DIRECTION INPUT ; END SCD
  PIN SCE DIRECTION INPUT ; END SCE
  PIN CLK DIRECTION INPUT ; END CLK
  PIN Q DIRECTION OUTPUT ; END Q
END case_flop

MACRO case_buffer
  CLASS CORE ;
  SIZE 2 BY 4 ;
  PIN A DIRECTION INPUT ; END A
  PIN X DIRECTION OUTPUT ; END X
END case_buffer

MACRO case_ram_wide
  CLASS BLOCK ;
  SIZE 60 BY 10 ;
  PIN CLK DIRECTION INPUT ; END CLK
END case_ram_wide

MACRO case_ram_narrow
  CLASS BLOCK ;
  SIZE 40 BY 10 ;
  PIN CLK DIRECTION INPUT ; END CLK
END case_ram_narrow
END LIBRARY
