VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO INVx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx2_ASAP7_75t_L

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUFx2_ASAP7_75t_L

MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END NAND2x1_ASAP7_75t_L

MACRO NOR2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END NOR2x1_ASAP7_75t_L

MACRO AOI21x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END AOI21x1_ASAP7_75t_L

MACRO OAI21x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END OAI21x1_ASAP7_75t_L

MACRO XOR2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.648 BY 0.27 ;
END XOR2x1_ASAP7_75t_L

MACRO HB1xp67_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END HB1xp67_ASAP7_75t_L

MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_L

MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_L

MACRO ICGx2_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
END ICGx2_ASAP7_75t_L

MACRO AO22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.486 BY 0.27 ;
END AO22x1_ASAP7_75t_L

MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_L

MACRO OAI22xp5_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END OAI22xp5_ASAP7_75t_L

MACRO AOI211xp5_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END AOI211xp5_ASAP7_75t_L

END LIBRARY
