# outline of the compact slice's abstract, for the top's floorplan cases
VERSION 5.8 ;
MACRO vpu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 961.44 BY 961.44 ;
END vpu_slice
END LIBRARY
