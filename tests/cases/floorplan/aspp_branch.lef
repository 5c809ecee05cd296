VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO aspp_branch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[4]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[5]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[6]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[7]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[8]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[9]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[9]
END aspp_branch
END LIBRARY
