VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 1.000 BY 1.000 ;
END TIELOx1_ASAP7_75t_R

MACRO NOR2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END NOR2x1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END INVx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END BUFx2_ASAP7_75t_R

MACRO SDFHx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 4.000 BY 1.000 ;
END SDFHx2_ASAP7_75t_R

MACRO AO21x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 8.000 BY 8.000 ;
END AO21x2_ASAP7_75t_R

MACRO DECAPx10_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 10.000 BY 1.000 ;
END DECAPx10_ASAP7_75t_R

MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 1.000 BY 1.000 ;
END FILLERxp5_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1.000 BY 1.000 ;
END TAPCELL_ASAP7_75t_R

MACRO ram_32x8
  CLASS BLOCK ;
  SIZE 20.000 BY 9.000 ;
END ram_32x8

END LIBRARY
