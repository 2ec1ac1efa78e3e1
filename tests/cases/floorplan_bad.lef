VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END TAPCELL_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R

MACRO BLOCKAGE_CELL
  CLASS CORE ;
  SIZE 20.0 BY 10.0 ;
END BLOCKAGE_CELL

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END fakeram_256x64

END LIBRARY
