# ---------------------------------------------------------------------------
# det_group.lef : partition outline and cell-area stand-ins
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO det_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 3090.000 BY 757.000 ;
END det_group

# The partition's cells at its floorplan, 832,253 um2
MACRO cells_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1000.000 BY 832.253 ;
END cells_partition

# The top's own cells, sized so that the die starts at 56.0%
MACRO cells_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 900.000 BY 1598.855 ;
END cells_top

END LIBRARY
