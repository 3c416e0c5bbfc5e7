# ==============================================================
#  cells.lef   cell view that hides one SLVT cell
# ==============================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx1_ASAP7_75t_SL

END LIBRARY
